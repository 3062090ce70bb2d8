// Clock selection cell, sel = 1 picks clk1
module bbmux_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic sel,
    output logic clk_out
);

    sg13g2_mux2_2 u_mux (
        .X  (clk_out),
        .A0 (clk0),
        .A1 (clk1),
        .S  (sel)
    );

endmodule
