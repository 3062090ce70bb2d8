// Empty boxes for the proofs: the SRAM wrappers, and the input and SPI
// domains, which the proofs replace by free values at their clk-side outputs
module bbmux_sram_sp (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [9:0]  addr,
    input  [63:0] din,
    output [63:0] dout
);
endmodule

module bbmux_sram_tp (
    input         clk,
    input         a_men,
    input         a_wen,
    input  [7:0]  a_addr,
    input  [31:0] a_din,
    input         b_men,
    input         b_ren,
    input  [7:0]  b_addr,
    output [31:0] b_dout
);
endmodule

module bbmux_in_port (
    input         clk,
    input         rst_n,
    input         test_en,
    input  [7:0]  in_data,
    input         in_sop,
    input         in_valid,
    input  [2:0]  in_stream,
    input         fifo_full,
    output        fifo_wr,
    output [69:0] fifo_wdata
);
endmodule

module bbmux_in_fifo (
    input         wr_clk,
    input         wr_rst_n,
    input         wr_en,
    input  [69:0] wr_data,
    output        wr_full,
    input         rd_clk,
    input         rd_rst_n,
    input         test_en,
    input         rd_en,
    output [69:0] rd_data,
    output        rd_empty
);
endmodule

module bbmux_spi (
    input         sclk,
    input         rst_n,
    input         hold_rst_n,
    input         mosi,
    output        miso,
    input         cs_n,
    output        miso_oe,
    output        req_toggle,
    output        req_write,
    output [6:0]  req_addr,
    output [31:0] req_wdata,
    input         rsp_toggle,
    input  [31:0] rsp_rdata
);
endmodule
