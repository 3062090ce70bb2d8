// Stuck read-data bit in one SRAM of the final netlist while BIST runs, as a second top beside bbmux_tb
`timescale 1ns / 1ps

`define BBMUX_STICK(PORT) if (stuck) force PORT = 1'b1; else release PORT;

module bbmux_sram_fault;

    int macro;

    // Only one bit of the read port sticks, so every r0 of March C- sees it. The metadata
    // SRAMs are read on port B.
    task automatic stick(input bit stuck);
        case (macro)
            0: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[0].u_sram.u_macro .A_DOUT[17])
            1: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[1].u_sram.u_macro .A_DOUT[17])
            2: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[2].u_sram.u_macro .A_DOUT[17])
            3: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[3].u_sram.u_macro .A_DOUT[17])
            4: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[4].u_sram.u_macro .A_DOUT[17])
            5: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[5].u_sram.u_macro .A_DOUT[17])
            6: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[6].u_sram.u_macro .A_DOUT[17])
            7: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_buffer.g_macro[7].u_sram.u_macro .A_DOUT[17])
            8: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_meta.g_macro[0].u_sram.u_macro .B_DOUT[17])
            9: `BBMUX_STICK(bbmux_tb.dut.\u_core.u_meta.g_macro[1].u_sram.u_macro .B_DOUT[17])
            default: $fatal(1, "fault_macro=%0d names no SRAM", macro);
        endcase
    endtask

    initial begin
        if (!$value$plusargs("fault_macro=%d", macro)) $fatal(1, "no +fault_macro=N");
        wait (bbmux_tb.bist_busy_m);
        $display("fault: read-data bit 17 of %s stuck at 1 while BIST runs", bbmux_tb.bist_macro(macro));
        stick(1);
        wait (!bbmux_tb.bist_busy_m);
        stick(0);
    end

endmodule
