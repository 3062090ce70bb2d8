// Proof harness: the core with test_mode and scan_en from the top, the
// environment flags, and the `differs` property of the mutant that a define
// selects
module bbmux_mutant_proof #(
    parameter int STREAM = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       in_clk,
    input  logic [7:0] in_data,
    input  logic       in_sop,
    input  logic       in_valid,
    input  logic [2:0] in_stream,
    input  logic       out_req,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       core_rst_n,
    output logic       adv_close,
    output logic       frd_repeat,
    output logic       rel_early,
    output logic       pick_close,
    output logic       lemma_broken,
    output logic       differs
);

    logic        out_clk;
    logic        out_sof;
    logic        out_valid;
    logic [15:0] out_data;
    logic        spi_miso;
    logic        spi_miso_oe;

    bbmux_core u_core (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .in_clk      (in_clk),
        .in_data     (in_data),
        .in_sop      (in_sop),
        .in_valid    (in_valid),
        .in_stream   (in_stream),
        .out_req     (out_req),
        .out_clk     (out_clk),
        .out_sof     (out_sof),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe)
    );

    logic flush;

    assign core_rst_n = u_core.rst_core_n;
    assign flush      = u_core.bist_busy;

    // environment: advances at least 63 cycles apart, and no pick starts within
    // 63 cycles after an advance, unless flushed between
    logic [5:0] adv_gap;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            adv_gap <= 6'd63;
        end else if (flush) begin
            adv_gap <= 6'd63;
        end else if (u_core.adv_valid) begin
            adv_gap <= 6'd0;
        end else if (adv_gap != 6'd63) begin
            adv_gap <= adv_gap + 6'd1;
        end
    end

    assign adv_close  = !flush && u_core.adv_valid && adv_gap != 6'd63;
    assign pick_close = !flush && u_core.pick_start && adv_gap != 6'd63;

`ifdef PICK_LEMMAS
    // Lemmas of the pick timing, proved with the flags above so that the pick
    // spacing becomes inductive: pick_age counts the cycles since the last pick
    // start, and each stage of a pick sits at a fixed age.
    logic [6:0] pick_age;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pick_age <= 7'd127;
        end else if (flush) begin
            pick_age <= 7'd127;
        end else if (u_core.pick_start) begin
            pick_age <= 7'd1;
        end else if (pick_age != 7'd127) begin
            pick_age <= pick_age + 7'd1;
        end
    end

    logic [5:0]  phase_now;
    logic        pending;
    logic        active;
    logic [11:0] count;
    logic [11:0] left;
    logic        lanes_ok;

    assign phase_now = u_core.u_sched.phase;
    assign pending   = u_core.u_framer.pend_q;
    assign active    = u_core.u_framer.frame_active_q;
    assign count     = u_core.u_framer.frame_cnt_q;
    assign left      = u_core.u_framer.build_left_q;

    logic [7:0] lane_ok;

    for (genvar i = 0; i < 8; i++) begin : g_lane_ok
        assign lane_ok[i] = (!u_core.u_sched.g_lane[i].u_lane.data_1 ||
                             u_core.u_sched.g_lane[i].u_lane.words_1 <= 8'd227) &&
                            (!u_core.u_sched.g_lane[i].u_lane.data_2 ||
                             u_core.u_sched.g_lane[i].u_lane.words_2 <= 8'd227) &&
                            (!u_core.u_sched.g_lane[i].u_lane.has_data ||
                             u_core.u_sched.g_lane[i].u_lane.words_3 <= 8'd227) &&
                            u_core.u_sched.g_lane[i].u_lane.new_offset_1 <= 3'd5 &&
                            u_core.u_sched.g_lane[i].u_lane.new_offset_2 <= 3'd5 &&
                            u_core.u_sched.g_lane[i].u_lane.new_offset_3 <= 3'd5 &&
                            u_core.u_sched.offset_blocks[3*i +: 3] <= 3'd5;
    end

    assign lanes_ok = &lane_ok;

    logic [11:0] lemma_bits;

    assign lemma_bits = {
        (pick_age >= 7'd1 && pick_age <= 7'd6 ? phase_now != 6'(1 << (pick_age - 7'd1)) : phase_now != 6'd0),
        (pick_age >= 7'd1 && pick_age <= 7'd7 ? !(pending && u_core.u_framer.pend_cnt_q == 4'(pick_age))
                                              : pending),
        (u_core.pick_valid != (pick_age == 7'd6)),
        (pick_age >= 7'd8 && pick_age != 7'd127 && !(active && {5'd0, pick_age} >= count + 12'd8)),
        (active && pick_age >= 7'd1 && pick_age <= 7'd7 && count < 12'd3633),
        (adv_gap != 6'd63 && pick_age != {1'b0, adv_gap} + 7'd7),
        (pick_age != 7'd127 && u_core.out_phase != pick_age[0]),
        (active && {1'b0, left} + {1'b0, count} > (u_core.out_phase ? 13'd3636 : 13'd3637)),
        (active && left > 12'd3632),
        u_core.u_framer.pick_words_q > 12'd3632,
        u_core.u_sched.pick_word_blocks > 8'd227,
        !lanes_ok
    };

    assign lemma_broken = |lemma_bits;
`else
    assign lemma_broken = 1'b0;
`endif

    // environment: a metadata read request lasts one cycle
    logic frd_last;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frd_last <= 1'b0;
        end else begin
            frd_last <= u_core.frd_valid;
        end
    end

    assign frd_repeat = u_core.frd_valid && frd_last;

    // environment: a release only of a valid oldest entry
    assign rel_early = u_core.rel_valid && !u_core.oldest_valid[u_core.rel_stream];

`ifdef MUTANT_HEAD_FLIGHT
    // head_flight set instead of cleared on an advance
    logic head_direct;
    logic adv_here;
    logic head_issue;
    logic head_return;
    logic head_flight;
    logic mutant_flight;

    assign head_direct = u_core.u_meta.g_stream[STREAM].head_direct;
    assign adv_here    = u_core.u_meta.g_stream[STREAM].adv_here;
    assign head_issue  = u_core.u_meta.head_issue[STREAM];
    assign head_return = u_core.u_meta.g_stream[STREAM].head_return;
    assign head_flight = u_core.u_meta.head_flight[STREAM];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mutant_flight <= 1'b0;
        end else if (flush || head_direct) begin
            mutant_flight <= 1'b0;
        end else if (adv_here) begin
            mutant_flight <= 1'b1;
        end else if (head_issue) begin
            mutant_flight <= 1'b1;
        end else if (head_return && mutant_flight) begin
            mutant_flight <= 1'b0;
        end
    end

    assign differs = !flush && !head_direct && !adv_here && !head_issue && head_return &&
                     mutant_flight != head_flight;
`endif

`ifdef MUTANT_HEAD_ISSUE
    // head_issue of the stream also raised when the grant's upper stream bit
    // matches, so a head grant of its neighbour issues it as well; the
    // mutant's head flags of the stream follow in shadow registers
    localparam int MACRO = STREAM / 4;
    localparam int LOCAL = STREAM % 4;

    logic mutant_issue;
    logic mutant_valid;
    logic mutant_need;
    logic mutant_flight;
    logic mutant_load;
    logic head_direct;
    logic adv_here;
    logic head_return;

    assign head_direct  = u_core.u_meta.g_stream[STREAM].head_direct;
    assign adv_here     = u_core.u_meta.g_stream[STREAM].adv_here;
    assign head_return  = u_core.u_meta.g_stream[STREAM].head_return;
    assign mutant_issue = u_core.u_meta.refresh_go[MACRO] && !u_core.u_meta.g_macro[MACRO].grant_oldest &&
                          u_core.u_meta.g_macro[MACRO].grant_stream[1] == 1'(LOCAL / 2);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mutant_valid  <= 1'b0;
            mutant_need   <= 1'b0;
            mutant_flight <= 1'b0;
        end else if (flush) begin
            mutant_valid  <= 1'b0;
            mutant_need   <= 1'b0;
            mutant_flight <= 1'b0;
        end else if (head_direct) begin
            mutant_valid  <= 1'b1;
            mutant_need   <= 1'b0;
            mutant_flight <= 1'b0;
        end else if (adv_here) begin
            mutant_valid  <= 1'b0;
            mutant_need   <= u_core.u_meta.g_stream[STREAM].head_exists;
            mutant_flight <= 1'b0;
        end else if (mutant_issue) begin
            mutant_need   <= 1'b0;
            mutant_flight <= 1'b1;
        end else if (head_return && mutant_flight) begin
            mutant_valid  <= 1'b1;
            mutant_flight <= 1'b0;
        end
    end

    assign mutant_load = !flush && (head_direct ||
                         (!adv_here && !mutant_issue && head_return && mutant_flight));

    assign differs = mutant_valid != u_core.u_meta.head_valid[STREAM] ||
                     mutant_need != u_core.u_meta.head_need[STREAM] ||
                     mutant_load != u_core.u_meta.g_stream[STREAM].head_load;
`endif

`ifdef MUTANT_READ_POS
    // read_pos_q without its reset; it is read only in read steps
    logic loaded;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            loaded <= 1'b0;
        end else if (u_core.u_framer.load || flush) begin
            loaded <= 1'b1;
        end
    end

    assign differs = u_core.u_framer.read_step && !loaded;
`endif

`ifdef MUTANT_READ_Q
    // read_q of the data buffer without its reset
    logic [7:0] mutant_read;

    always_ff @(posedge clk) begin
        mutant_read <= u_core.u_buffer.men_q & u_core.u_buffer.ren_q;
    end

    assign differs = mutant_read != u_core.u_buffer.read_q;
`endif

`ifdef MUTANT_ROW_VALID
    // row_valid_q[0] of the data buffer read inverted by the row's load enable
    logic [63:0] mutant_row;
    logic        mutant_load;

    assign mutant_load = u_core.u_buffer.g_row[0].row_hit || !u_core.u_buffer.row_valid_q[0];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mutant_row <= '0;
        end else if (mutant_load) begin
            mutant_row <= u_core.u_buffer.pair_word[0] | u_core.u_buffer.pair_word[1];
        end
    end

    assign differs = u_core.rd_data_valid && mutant_row != u_core.u_buffer.row_word[0];
`endif

`ifdef MUTANT_OLDEST_FLIGHT
    // oldest_flight set instead of cleared on an oldest event
    logic oldest_event;
    logic oldest_issue;
    logic oldest_return;
    logic oldest_flight;
    logic mutant_flight;

    assign oldest_event  = u_core.u_meta.g_stream[STREAM].oldest_event;
    assign oldest_issue  = u_core.u_meta.oldest_issue[STREAM];
    assign oldest_return = u_core.u_meta.g_stream[STREAM].oldest_return;
    assign oldest_flight = u_core.u_meta.oldest_flight[STREAM];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mutant_flight <= 1'b0;
        end else if (flush) begin
            mutant_flight <= 1'b0;
        end else if (oldest_event) begin
            mutant_flight <= 1'b1;
        end else if (oldest_issue) begin
            mutant_flight <= 1'b1;
        end else if (oldest_return && mutant_flight) begin
            mutant_flight <= 1'b0;
        end
    end

    assign differs = !flush && !oldest_event && !oldest_issue && oldest_return &&
                     mutant_flight != oldest_flight;
`endif

`ifdef MUTANT_OLDEST_RETURN_HIGH
    // oldest_return stuck at 1 where the oldest copy's flags take a return
    assign differs = !flush && !u_core.u_meta.g_stream[STREAM].oldest_event &&
                     !u_core.u_meta.oldest_issue[STREAM] && u_core.u_meta.oldest_flight[STREAM] &&
                     !u_core.u_meta.g_stream[STREAM].oldest_return;
`endif

`ifdef MUTANT_OLDEST_RETURN
    // any port B read of the stream's macro slot taken as its oldest return
    localparam int MACRO = STREAM / 4;
    localparam int LOCAL = STREAM % 4;

    logic mutant_return;

    assign mutant_return = u_core.u_meta.read_stream[MACRO] == 2'(LOCAL);

    assign differs = !flush && !u_core.u_meta.g_stream[STREAM].oldest_event &&
                     !u_core.u_meta.oldest_issue[STREAM] && u_core.u_meta.oldest_flight[STREAM] &&
                     mutant_return != u_core.u_meta.g_stream[STREAM].oldest_return;
`endif

`ifdef MUTANT_SNAP_DUE
    // ISCR bit 10 inverted in the due time of a stream without a head copy,
    // in the multiplexer of any stream. A lane reads the due time only when
    // the stream's snapshot count is nonzero, and the frame builder starts no
    // pick in a flush.
    //
    // The refresh bounds are part of the property, so that it is inductive.
    // Each refresh of a macro moves its round-robin start at least one slot
    // nearer a waiting head slot, and a frame-builder read holds port B at
    // most every other cycle.
    logic [7:0] head_missing;
    logic [7:0] head_broken;

    for (genvar s = 0; s < 8; s++) begin : g_head
        localparam int MACRO = s / 4;
        localparam int LOCAL = s % 4;

        logic [2:0] distance;
        logic [7:0] refresh_bound;
        logic       read_here;

        assign distance      = 3'(LOCAL) - u_core.u_meta.g_macro[MACRO].priority_start;
        assign refresh_bound = {2'b0, adv_gap} + {4'b0, distance, 1'b0} + {7'b0, !frd_last};
        assign read_here     = u_core.u_meta.read_valid[MACRO] && !u_core.u_meta.read_frd[MACRO] &&
                               !u_core.u_meta.read_oldest[MACRO] &&
                               u_core.u_meta.read_stream[MACRO] == 2'(LOCAL);

        assign head_missing[s] = u_core.chip_count[7*s +: 7] != 7'd0 && !u_core.head_valid[s];
        assign head_broken[s]  = (head_missing[s] && !u_core.u_meta.head_need[s] &&
                                  !u_core.u_meta.head_flight[s]) ||
                                 (u_core.u_meta.head_need[s] && refresh_bound > 8'd15) ||
                                 (u_core.u_meta.head_flight[s] && (adv_gap > 6'd16 || !read_here));
    end

    assign differs = (!flush && u_core.pick_start && |head_missing) || |head_broken;
`endif

`ifdef MUTANT_ADV_COUNT
    // the stream advances on adv_valid whatever adv_count is
    assign differs = u_core.adv_valid && u_core.adv_stream == 3'(STREAM) &&
                     u_core.adv_count == 6'd0;
`endif

`ifdef MUTANT_OLDEST_LOAD
    // oldest copy loaded with the event condition inverted; the testbench
    // catches this one, so the proof must fail
    logic mutant_load;

    assign mutant_load = !flush && u_core.u_meta.g_stream[STREAM].oldest_event &&
                         !u_core.u_meta.oldest_issue[STREAM] &&
                         u_core.u_meta.g_stream[STREAM].oldest_return &&
                         u_core.u_meta.oldest_flight[STREAM];

    assign differs = mutant_load != u_core.u_meta.g_stream[STREAM].oldest_load;
`endif

`ifdef MUTANT_REQ_TEST
    // req_test_q loads out_req whatever test_mode is; the port reads it only
    // while test_mode is high
    logic mutant_req;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mutant_req <= 1'b0;
        end else begin
            mutant_req <= out_req;
        end
    end

    assign differs = test_mode && mutant_req != u_core.u_out_port.req_test_q;
`endif

`ifdef MUTANT_NONE
    assign differs = 1'b0;
`endif

endmodule
