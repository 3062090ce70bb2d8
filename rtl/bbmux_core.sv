// BBMUX core: input port, mode adaptation, rings, scheduler, frame builder
module bbmux_core #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        in_clk,
    input  logic [7:0]  in_data,
    input  logic        in_sop,
    input  logic        in_valid,
    input  logic [2:0]  in_stream,

    input  logic        out_req,
    output logic        out_clk,
    output logic        out_sof,
    output logic        out_valid,
    output logic [15:0] out_data,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_oe
);

    // clocks and resets
    logic in_clk_int;
    logic spi_clk_int;
    logic rst_core_n;
    logic rst_in_n;
    logic rst_in_core_n;
    logic rst_spi_n;
    logic rst_spi_hold_n;
    logic in_port_reset;
    logic cfg_in_reset;
    logic bist_busy;

    assign in_port_reset = cfg_in_reset | bist_busy;

    bbmux_clk_rst u_clk_rst (
        .clk            (clk),
        .in_clk         (in_clk),
        .spi_sclk       (spi_sclk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .spi_cs_n       (spi_cs_n),
        .in_port_reset  (in_port_reset),
        .in_clk_int     (in_clk_int),
        .spi_clk_int    (spi_clk_int),
        .rst_core_n     (rst_core_n),
        .rst_in_n       (rst_in_n),
        .rst_in_core_n  (rst_in_core_n),
        .rst_spi_n      (rst_spi_n),
        .rst_spi_hold_n (rst_spi_hold_n)
    );

    // input port and FIFO
    logic        fifo_wr;
    logic [69:0] fifo_wdata;
    logic        fifo_full;
    logic        fifo_empty;
    logic        fifo_pop;
    logic [69:0] fifo_rdata;

    bbmux_in_port u_in_port (
        .clk        (in_clk_int),
        .rst_n      (rst_in_n),
        .test_en    (scan_en),
        .in_data    (in_data),
        .in_sop     (in_sop),
        .in_valid   (in_valid),
        .in_stream  (in_stream),
        .fifo_full  (fifo_full),
        .fifo_wr    (fifo_wr),
        .fifo_wdata (fifo_wdata)
    );

    bbmux_in_fifo u_in_fifo (
        .wr_clk   (in_clk_int),
        .wr_rst_n (rst_in_n),
        .wr_en    (fifo_wr),
        .wr_data  (fifo_wdata),
        .wr_full  (fifo_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_in_core_n),
        .test_en  (scan_en),
        .rd_en    (fifo_pop),
        .rd_data  (fifo_rdata),
        .rd_empty (fifo_empty)
    );

    // configuration from the register file
    logic [7:0]   cfg_enable;
    logic [7:0]   cfg_npd;
    logic         cfg_ccm;
    logic [1:0]   cfg_rolloff;
    logic [175:0] cfg_delay;
    logic [55:0]  cfg_bound;

    // adapter to rings
    logic [21:0]  iscr;
    logic         iscr_load;
    logic [21:0]  iscr_load_value;
    logic [47:0]  buf_count;
    logic [7:0]   meta_full;
    logic         wr_valid;
    logic [2:0]   wr_stream;
    logic [9:0]   wr_addr;
    logic [63:0]  wr_data;
    logic         wr_ready;
    logic         commit_valid;
    logic [2:0]   commit_stream;
    logic [21:0]  commit_iscr;
    logic [7:0]   commit_dnp;
    logic         drop_valid;
    logic [2:0]   drop_stream;
    logic         in_error;
    logic [63:0]  dnp_count;

    bbmux_adapter u_adapter (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .in_rst_n      (rst_in_core_n),
        .flush         (bist_busy),
        .test_en       (scan_en),
        .test_mode     (test_mode),
        .fifo_empty    (fifo_empty),
        .fifo_rdata    (fifo_rdata),
        .fifo_pop      (fifo_pop),
        .cfg_enable    (cfg_enable),
        .cfg_npd       (cfg_npd),
        .iscr          (iscr),
        .buf_count     (buf_count),
        .meta_full     (meta_full),
        .wr_valid      (wr_valid),
        .wr_stream     (wr_stream),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .wr_ready      (wr_ready),
        .commit_valid  (commit_valid),
        .commit_stream (commit_stream),
        .commit_iscr   (commit_iscr),
        .commit_dnp    (commit_dnp),
        .drop_valid    (drop_valid),
        .drop_stream   (drop_stream),
        .in_error      (in_error),
        .dnp_count     (dnp_count)
    );

    // packet rings
    logic        rd_valid;
    logic [2:0]  rd_stream;
    logic [9:0]  rd_addr;
    logic        rd_data_valid;
    logic [63:0] rd_data;
    logic        free_valid;
    logic [2:0]  free_stream;
    logic        bist_active;
    logic        bist_row;
    logic        bist_we;
    logic        bist_re;
    logic [9:0]  bist_addr;
    logic        bist_wbit;
    logic        bist_ebit;
    logic [7:0]  bist_fail_buf;
    logic [1:0]  bist_fail_meta;
    logic        bist_meta_we;
    logic        bist_meta_re;

    // the metadata macros hold 256 words, so BIST skips them above that
    assign bist_meta_we = bist_we & (bist_addr[9:8] == 2'b00);
    assign bist_meta_re = bist_re & (bist_addr[9:8] == 2'b00);

    bbmux_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .flush         (bist_busy),
        .test_en       (scan_en),
        .test_mode     (test_mode),
        .wr_valid      (wr_valid),
        .wr_stream     (wr_stream),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .wr_ready      (wr_ready),
        .commit_valid  (commit_valid),
        .commit_stream (commit_stream),
        .rd_valid      (rd_valid),
        .rd_stream     (rd_stream),
        .rd_addr       (rd_addr),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .free_valid    (free_valid),
        .free_stream   (free_stream),
        .count         (buf_count),
        .bist_active   (bist_active),
        .bist_row      (bist_row),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_wbit     (bist_wbit),
        .bist_ebit     (bist_ebit),
        .bist_fail     (bist_fail_buf)
    );

    // metadata rings
    logic         adv_valid;
    logic [2:0]   adv_stream;
    logic [5:0]   adv_count;
    logic         rel_valid;
    logic [2:0]   rel_stream;
    logic         frd_valid;
    logic [2:0]   frd_stream;
    logic [5:0]   frd_index;
    logic         frd_ready;
    logic         frd_data_valid;
    logic [21:0]  frd_iscr;
    logic [7:0]   frd_dnp;
    logic [55:0]  chip_count;
    logic [55:0]  model_occ;
    logic [175:0] head_iscr;
    logic [7:0]   head_valid;
    logic [175:0] oldest_iscr;
    logic [7:0]   oldest_valid;

    bbmux_meta u_meta (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .flush          (bist_busy),
        .test_en        (scan_en),
        .test_mode      (test_mode),
        .commit_valid   (commit_valid),
        .commit_stream  (commit_stream),
        .commit_iscr    (commit_iscr),
        .commit_dnp     (commit_dnp),
        .adv_valid      (adv_valid),
        .adv_stream     (adv_stream),
        .adv_count      (adv_count),
        .rel_valid      (rel_valid),
        .rel_stream     (rel_stream),
        .frd_valid      (frd_valid),
        .frd_stream     (frd_stream),
        .frd_index      (frd_index),
        .frd_ready      (frd_ready),
        .frd_data_valid (frd_data_valid),
        .frd_iscr       (frd_iscr),
        .frd_dnp        (frd_dnp),
        .chip_count     (chip_count),
        .model_occ      (model_occ),
        .full           (meta_full),
        .head_iscr      (head_iscr),
        .head_valid     (head_valid),
        .oldest_iscr    (oldest_iscr),
        .oldest_valid   (oldest_valid),
        .bist_active    (bist_active),
        .bist_row       (bist_row),
        .bist_we        (bist_meta_we),
        .bist_re        (bist_meta_re),
        .bist_addr      (bist_addr[7:0]),
        .bist_wbit      (bist_wbit),
        .bist_ebit      (bist_ebit),
        .bist_fail      (bist_fail_meta)
    );

    // receiver models and ISCR
    bbmux_model u_model (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .flush        (bist_busy),
        .test_en      (scan_en),
        .test_mode    (test_mode),
        .cfg_delay    (cfg_delay),
        .iscr_load    (iscr_load),
        .iscr_load_value (iscr_load_value),
        .oldest_iscr  (oldest_iscr),
        .oldest_valid (oldest_valid),
        .model_occ    (model_occ),
        .iscr         (iscr),
        .rel_valid    (rel_valid),
        .rel_stream   (rel_stream)
    );

    // scheduler
    logic        pick_start;
    logic        pick_valid;
    logic [2:0]  pick_stream;
    logic [11:0] pick_words;
    logic [6:0]  pick_offset;
    logic        pick_padding;
    logic [1:0]  pick_rule;
    logic [7:0]  late;
    logic        late_valid;

    bbmux_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .flush         (bist_busy),
        .test_en       (scan_en),
        .test_mode     (test_mode),
        .pick_start    (pick_start),
        .iscr          (iscr),
        .cfg_enable    (cfg_enable),
        .cfg_delay     (cfg_delay),
        .cfg_bound     (cfg_bound),
        .chip_count    (chip_count),
        .model_occ     (model_occ),
        .head_iscr     (head_iscr),
        .head_valid    (head_valid),
        .commit_valid  (commit_valid),
        .commit_stream (commit_stream),
        .pick_valid    (pick_valid),
        .pick_stream   (pick_stream),
        .pick_words    (pick_words),
        .pick_offset   (pick_offset),
        .pick_padding  (pick_padding),
        .pick_rule     (pick_rule),
        .adv_valid     (adv_valid),
        .adv_stream    (adv_stream),
        .adv_count     (adv_count),
        .late          (late),
        .late_valid    (late_valid)
    );

    // frame builder and output port
    logic        out_phase;
    logic        req_pending;
    logic        req_take;
    logic        word_valid;
    logic        word_sof;
    logic [15:0] word_data;
    logic        frame_start;
    logic        framer_busy;

    bbmux_framer #(
        .LANES (LANES)
    ) u_framer (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .flush          (bist_busy),
        .test_en        (scan_en),
        .test_mode      (test_mode),
        .cfg_ccm        (cfg_ccm),
        .cfg_rolloff    (cfg_rolloff),
        .out_phase      (out_phase),
        .req_pending    (req_pending),
        .req_take       (req_take),
        .pick_start     (pick_start),
        .pick_valid     (pick_valid),
        .pick_stream    (pick_stream),
        .pick_words     (pick_words),
        .pick_offset    (pick_offset),
        .rd_valid       (rd_valid),
        .rd_stream      (rd_stream),
        .rd_addr        (rd_addr),
        .rd_data_valid  (rd_data_valid),
        .rd_data        (rd_data),
        .free_valid     (free_valid),
        .free_stream    (free_stream),
        .frd_valid      (frd_valid),
        .frd_stream     (frd_stream),
        .frd_index      (frd_index),
        .frd_ready      (frd_ready),
        .frd_data_valid (frd_data_valid),
        .frd_iscr       (frd_iscr),
        .frd_dnp        (frd_dnp),
        .word_valid     (word_valid),
        .word_sof       (word_sof),
        .word_data      (word_data),
        .frame_start    (frame_start),
        .busy           (framer_busy)
    );

    logic [15:0] port_data;

    bbmux_out_port u_out_port (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_en     (scan_en),
        .test_mode   (test_mode),
        .block_req   (bist_busy),
        .out_req     (out_req),
        .word_valid  (word_valid),
        .word_sof    (word_sof),
        .word_data   (word_data),
        .out_phase   (out_phase),
        .req_pending (req_pending),
        .req_take    (req_take),
        .out_clk     (out_clk),
        .out_sof     (out_sof),
        .out_valid   (out_valid),
        .out_data    (port_data)
    );

    // scan outputs share out_data[3:0]; the chains are stitched after placement
    logic [3:0] scan_out;
    logic       scan_shift;

    assign scan_out   = 4'b0000;
    assign scan_shift = test_mode & scan_en;

    for (genvar i = 0; i < 4; i++) begin : g_scan_out
        bbmux_scan_out u_scan_out (
            .func_data (port_data[i]),
            .scan_data (scan_out[i]),
            .shift     (scan_shift),
            .pad_data  (out_data[i])
        );
    end

    assign out_data[15:4] = port_data[15:4];

    // SPI slave and register file
    logic        spi_req_toggle;
    logic        spi_req_write;
    logic [6:0]  spi_req_addr;
    logic [31:0] spi_req_wdata;
    logic        spi_rsp_toggle;
    logic [31:0] spi_rsp_rdata;

    bbmux_spi u_spi (
        .sclk        (spi_clk_int),
        .rst_n       (rst_spi_n),
        .hold_rst_n  (rst_spi_hold_n),
        .mosi        (spi_mosi),
        .miso        (spi_miso),
        .cs_n        (spi_cs_n),
        .miso_oe     (spi_miso_oe),
        .req_toggle  (spi_req_toggle),
        .req_write   (spi_req_write),
        .req_addr    (spi_req_addr),
        .req_wdata   (spi_req_wdata),
        .rsp_toggle  (spi_rsp_toggle),
        .rsp_rdata   (spi_rsp_rdata)
    );

    logic       bist_start;
    logic       bist_refused;
    logic       bist_done;
    logic       bist_pass;
    logic [9:0] bist_fail;

    bbmux_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .test_en        (scan_en),
        .spi_req_toggle (spi_req_toggle),
        .spi_req_write  (spi_req_write),
        .spi_req_addr   (spi_req_addr),
        .spi_req_wdata  (spi_req_wdata),
        .spi_rsp_toggle (spi_rsp_toggle),
        .spi_rsp_rdata  (spi_rsp_rdata),
        .cfg_in_reset   (cfg_in_reset),
        .cfg_ccm        (cfg_ccm),
        .cfg_rolloff    (cfg_rolloff),
        .cfg_enable     (cfg_enable),
        .cfg_npd        (cfg_npd),
        .cfg_delay      (cfg_delay),
        .cfg_bound      (cfg_bound),
        .bist_start     (bist_start),
        .bist_refused   (bist_refused),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail      (bist_fail),
        .iscr           (iscr),
        .iscr_load      (iscr_load),
        .iscr_load_value(iscr_load_value),
        .in_error       (in_error),
        .drop_valid     (drop_valid),
        .drop_stream    (drop_stream),
        .late_valid     (late_valid),
        .late           (late),
        .pick_valid     (pick_valid),
        .pick_stream    (pick_stream),
        .pick_words     (pick_words),
        .pick_padding   (pick_padding),
        .pick_rule      (pick_rule),
        .frame_start    (frame_start),
        .chip_count     (chip_count),
        .model_occ      (model_occ),
        .buf_count      (buf_count),
        .dnp_count      (dnp_count)
    );

    bbmux_bist u_bist (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .test_en      (scan_en),
        .start        (bist_start),
        .in_reset     (cfg_in_reset),
        .port_busy    (framer_busy | req_pending),
        .busy         (bist_busy),
        .done         (bist_done),
        .pass         (bist_pass),
        .fail         (bist_fail),
        .refused      (bist_refused),
        .bist_active  (bist_active),
        .bist_row     (bist_row),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_wbit    (bist_wbit),
        .bist_ebit    (bist_ebit),
        .fail_buf     (bist_fail_buf),
        .fail_meta    (bist_fail_meta)
    );

endmodule
