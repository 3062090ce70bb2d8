// The core's reset in the RTL held inactive, as a second top beside bbmux_tb
`timescale 1ns / 1ps

module bbmux_stuck_core_reset;

    // every clk flop behind the reset synchronizer keeps its start value
    initial force bbmux_tb.dut.u_core.rst_core_n = 1'b1;

endmodule
