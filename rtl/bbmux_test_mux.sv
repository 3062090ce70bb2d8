// Test-mode selection cell, sel = 1 picks in1; kept as a cell so that case
// analysis on test_mode holds it in every mode
module bbmux_test_mux (
    input  logic in0,
    input  logic in1,
    input  logic sel,
    output logic out
);

    sg13g2_mux2_1 u_mux (
        .X  (out),
        .A0 (in0),
        .A1 (in1),
        .S  (sel)
    );

endmodule
