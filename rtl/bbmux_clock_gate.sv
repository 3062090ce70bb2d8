// Integrated clock gate, transparent while test_en is high
module bbmux_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_en,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_icg (
        .GCLK (gated_clk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_en)
    );

endmodule
