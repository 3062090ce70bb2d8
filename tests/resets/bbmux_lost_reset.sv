// STREAM_CTRL of the final netlist without its reset, as a second top beside bbmux_tb
`timescale 1ns / 1ps

// The reset is cut inside each flop's cell model, because a force on its RESET_B pin would
// hold the whole reset net that the pin shares.
`define BBMUX_NO_RESET(FLOP) initial force bbmux_tb.dut.FLOP .int_fwire_r = 1'b0;

module bbmux_lost_reset;

    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[0]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[1]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[2]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[3]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[4]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[5]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[6]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_enable[7]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[0]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[1]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[2]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[3]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[4]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[5]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[6]$_DFF_PN0_ )
    `BBMUX_NO_RESET(\u_core.u_regs.cfg_npd[7]$_DFF_PN0_ )

endmodule
