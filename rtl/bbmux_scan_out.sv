// Scan output mux in front of a shared data pad
module bbmux_scan_out (
    input  logic func_data,
    input  logic scan_data,
    input  logic shift,
    output logic pad_data
);

    sg13g2_mux2_1 u_mux (
        .X  (pad_data),
        .A0 (func_data),
        .A1 (scan_data),
        .S  (shift)
    );

endmodule
