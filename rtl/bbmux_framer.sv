// Frame builder. A pick starts on a waiting request once no pick is pending
// and the current frame, if any, has reached the word from which the next one
// follows it without a gap, so a late request waits no longer than one on an
// idle port. The frame then runs at one word per out_clk period: a read stage
// fetches the stream's stored words three periods ahead, a build stage forms
// the BBHEADER, the user packets (with CRC-8, ISSY and DNP put in) or zero
// padding, and an output stage scrambles the word and presents it for the next
// aligned edge.
module bbmux_framer #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        test_en,
    input  logic        test_mode,

    input  logic        cfg_ccm,
    input  logic [1:0]  cfg_rolloff,

    input  logic        out_phase,
    input  logic        req_pending,
    output logic        req_take,

    output logic        pick_start,
    input  logic        pick_valid,
    input  logic [2:0]  pick_stream,
    input  logic [11:0] pick_words,
    input  logic [6:0]  pick_offset,

    output logic        rd_valid,
    output logic [2:0]  rd_stream,
    output logic [9:0]  rd_addr,
    input  logic        rd_data_valid,
    input  logic [63:0] rd_data,

    output logic        free_valid,
    output logic [2:0]  free_stream,

    output logic        frd_valid,
    output logic [2:0]  frd_stream,
    output logic [5:0]  frd_index,
    input  logic        frd_ready,
    input  logic        frd_data_valid,
    input  logic [21:0] frd_iscr,
    input  logic [7:0]  frd_dnp,

    output logic        word_valid,
    output logic        word_sof,
    output logic [15:0] word_data,
    output logic        frame_start,
    output logic        busy
);

    // The data path is loaded 4 cycles before the first word is launched, so
    // one cycle after the last word of a previous frame has been built.
    localparam logic [3:0]  PICK_AT  = (LANES < 8) ? 4'd7 : 4'd6;
    localparam logic [3:0]  LOAD_AT  = (LANES < 8) ? 4'd9 : 4'd7;
    localparam logic [11:0] AHEAD_AT = (LANES < 8) ? 12'd3632 : 12'd3633;
    localparam logic [11:0] LAST_WORD = 12'd3636;
    localparam logic [14:0] PRBS_INIT = 15'b000_0000_1010_1001;

    function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
        logic [7:0] c;
        logic       feedback;
        c = crc;
        for (int i = 7; i >= 0; i--) begin
            feedback = c[7] ^ data[i];
            c = {c[6:0], 1'b0} ^ (feedback ? 8'hD5 : 8'h00);
        end
        return c;
    endfunction

    // seq_bits bits in [15:0], next register in [30:16]
    function automatic logic [30:0] prbs_word(input logic [14:0] cells);
        logic [14:0] c;
        logic [15:0] seq_bits;
        logic        bit_out;
        c = cells;
        for (int i = 15; i >= 0; i--) begin
            bit_out = c[13] ^ c[14];
            seq_bits[i] = bit_out;
            c = {c[13:0], bit_out};
        end
        return {c, seq_bits};
    endfunction

    // pick control
    logic       pend_q;
    logic [3:0] pend_cnt_q;
    logic       frame_active_q;
    logic [11:0] frame_cnt_q;
    logic       word_valid_q;
    logic       load;
    logic       next_due;

    assign next_due   = !pend_q && (!frame_active_q || frame_cnt_q >= AHEAD_AT);
    assign pick_start = !flush && !out_phase && req_pending && next_due;
    assign req_take   = pick_start;
    assign load       = pend_q && pend_cnt_q == LOAD_AT;
    assign busy       = pick_start || pend_q || frame_active_q || word_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_q     <= 1'b0;
            pend_cnt_q <= '0;
        end else if (flush) begin
            pend_q     <= 1'b0;
            pend_cnt_q <= '0;
        end else if (pick_start) begin
            pend_q     <= 1'b1;
            pend_cnt_q <= 4'd1;
        end else if (load) begin
            pend_q     <= 1'b0;
            pend_cnt_q <= '0;
        end else if (pend_q) begin
            pend_cnt_q <= pend_cnt_q + 4'd1;
        end
    end

    // pick result
    logic        pick_clk;
    logic [2:0]  pick_stream_q;
    logic [11:0] pick_words_q;
    logic [6:0]  pick_offset_q;
    logic        ccm_q;
    logic [1:0]  rolloff_q;

    bbmux_clock_gate u_pick_gate (
        .clk       (clk),
        .enable    (pick_valid),
        .test_en   (test_en),
        .gated_clk (pick_clk)
    );

    always_ff @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_stream_q <= '0;
            pick_words_q  <= '0;
            pick_offset_q <= '0;
            ccm_q         <= 1'b0;
            rolloff_q     <= '0;
        end else begin
            pick_stream_q <= pick_stream;
            pick_words_q  <= pick_words;
            pick_offset_q <= pick_offset;
            ccm_q         <= cfg_ccm;
            rolloff_q     <= cfg_rolloff;
        end
    end

    // header fields, CRC-8 three bytes a cycle
    logic [2:0]  hdr_step_q;
    logic [6:0]  up_rest_q;
    logic        hdr_clk;
    logic        syncd_clk;
    logic [7:0]  hdr_crc_q;
    logic [15:0] syncd_q;
    logic [7:0]  matype;
    logic [15:0] dfl;
    logic [7:0]  crc_in;
    logic [7:0]  crc_bytes [3];
    logic [7:0]  crc_next;

    assign matype = {2'b11, 1'b0, ccm_q, 1'b1, 1'b1, rolloff_q};
    assign dfl    = {pick_words_q, 4'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_step_q <= '0;
            up_rest_q  <= '0;
        end else begin
            hdr_step_q <= {hdr_step_q[1:0], pick_valid && !flush};
            if (hdr_step_q[0]) begin
                up_rest_q <= 7'd96 - pick_offset_q;
            end
        end
    end

    always_comb begin
        crc_in = hdr_crc_q;
        crc_bytes[0] = 8'h47;
        crc_bytes[1] = syncd_q[15:8];
        crc_bytes[2] = syncd_q[7:0];
        if (hdr_step_q[0]) begin
            crc_in = 8'h00;
            crc_bytes[0] = matype;
            crc_bytes[1] = {5'd0, pick_stream_q};
            crc_bytes[2] = 8'h06;
        end else if (hdr_step_q[1]) begin
            crc_bytes[0] = 8'h00;
            crc_bytes[1] = dfl[15:8];
            crc_bytes[2] = dfl[7:0];
        end
        crc_next = crc8_byte(crc8_byte(crc8_byte(crc_in, crc_bytes[0]), crc_bytes[1]), crc_bytes[2]);
    end

    bbmux_clock_gate u_hdr_gate (
        .clk       (clk),
        .enable    (|hdr_step_q),
        .test_en   (test_en),
        .gated_clk (hdr_clk)
    );

    always_ff @(posedge hdr_clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_crc_q <= '0;
        end else begin
            hdr_crc_q <= crc_next;
        end
    end

    bbmux_clock_gate u_syncd_gate (
        .clk       (clk),
        .enable    (hdr_step_q[1]),
        .test_en   (test_en),
        .gated_clk (syncd_clk)
    );

    always_ff @(posedge syncd_clk or negedge rst_n) begin
        if (!rst_n) begin
            syncd_q <= '0;
        end else if (pick_words_q == 12'd0) begin
            syncd_q <= 16'hFFFF;
        end else if (pick_offset_q == 7'd0) begin
            syncd_q <= 16'h0000;
        end else if ({5'd0, up_rest_q} < pick_words_q) begin
            syncd_q <= {5'd0, up_rest_q, 4'd0};
        end else begin
            syncd_q <= 16'hFFFF;
        end
    end

    // per-stream read slot, metadata index and last packet CRC
    logic [2:0]  stream_q;
    logic [5:0]  slot_q;
    logic [6:0]  base_q;
    logic [5:0]  meta_index_q;
    logic [7:0]  up_crc_q;
    logic [5:0]  slot_next;
    logic [6:0]  base_next;
    logic [5:0]  meta_index_next;
    logic [7:0]  up_crc_next;
    logic [19:0] saved [8];
    logic [19:0] saved_pick;
    logic        cur_clk;
    logic        slot_step;
    logic        meta_step;
    logic        crc_take;
    logic [63:0] data_q;

    assign saved_pick = saved[pick_stream_q];

    always_comb begin
        slot_next       = slot_q;
        base_next       = base_q;
        meta_index_next = meta_index_q;
        up_crc_next     = up_crc_q;
        if (flush) begin
            slot_next       = '0;
            base_next       = '0;
            meta_index_next = '0;
            up_crc_next     = '0;
        end else if (load) begin
            slot_next       = saved_pick[19:14];
            base_next       = {1'b0, saved_pick[19:14]} + {saved_pick[19:14], 1'b0};
            meta_index_next = saved_pick[13:8];
            up_crc_next     = saved_pick[7:0];
        end else begin
            if (slot_step) begin
                slot_next = (slot_q == 6'd41) ? 6'd0 : slot_q + 6'd1;
                base_next = (slot_q == 6'd41) ? 7'd0 : base_q + 7'd3;
            end
            if (meta_step) begin
                meta_index_next = meta_index_q + 6'd1;
            end
            if (crc_take) begin
                up_crc_next = data_q[31:24];
            end
        end
    end

    bbmux_clock_gate u_cur_gate (
        .clk       (clk),
        .enable    (flush || load || slot_step || meta_step || crc_take),
        .test_en   (test_en),
        .gated_clk (cur_clk)
    );

    always_ff @(posedge cur_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_q     <= '0;
            slot_q       <= '0;
            base_q       <= '0;
            meta_index_q <= '0;
            up_crc_q     <= '0;
        end else begin
            stream_q     <= flush ? 3'd0 : (load ? pick_stream_q : stream_q);
            slot_q       <= slot_next;
            base_q       <= base_next;
            meta_index_q <= meta_index_next;
            up_crc_q     <= up_crc_next;
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_saved
        logic        save;
        logic        save_clk;
        logic [19:0] saved_q;

        assign save = flush || (stream_q == s[2:0] && (slot_step || meta_step || crc_take));

        bbmux_clock_gate u_save_gate (
            .clk       (clk),
            .enable    (save),
            .test_en   (test_en),
            .gated_clk (save_clk)
        );

        always_ff @(posedge save_clk or negedge rst_n) begin
            if (!rst_n) begin
                saved_q <= '0;
            end else if (flush) begin
                saved_q <= '0;
            end else begin
                saved_q <= {slot_next, meta_index_next, up_crc_next};
            end
        end

        assign saved[s] = saved_q;
    end

    // frame word counter, counts at aligned edges
    logic count_clk;
    logic count_go;

    assign count_go = flush || load || (out_phase && frame_active_q);

    bbmux_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_go),
        .test_en   (test_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cnt_q <= '0;
        end else if (flush || load) begin
            frame_cnt_q <= '0;
        end else begin
            frame_cnt_q <= frame_cnt_q + 12'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 1'b0;
        end else if (flush) begin
            frame_active_q <= 1'b0;
        end else if (load) begin
            frame_active_q <= 1'b1;
        end else if (out_phase && frame_cnt_q == LAST_WORD) begin
            frame_active_q <= 1'b0;
        end
    end

    // read stage, three periods ahead of the build stage
    logic        read_clk;
    logic        read_step;
    logic        read_need;
    logic [6:0]  read_pos_q;
    logic [11:0] read_left_q;
    logic        read_first_q;
    logic [4:0]  read_word;

    assign read_step = out_phase && frame_active_q && frame_cnt_q != 12'd0 && read_left_q != 12'd0;
    assign read_word = read_pos_q[6:2];
    assign read_need = (read_first_q || read_pos_q[1:0] == 2'd0) && read_pos_q < 7'd94;
    assign slot_step = read_step && read_need && read_word == 5'd23;

    bbmux_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (flush || load || read_step),
        .test_en   (test_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pos_q   <= '0;
            read_left_q  <= '0;
            read_first_q <= 1'b0;
        end else if (flush) begin
            read_pos_q   <= '0;
            read_left_q  <= '0;
            read_first_q <= 1'b0;
        end else if (load) begin
            read_pos_q   <= pick_offset_q;
            read_left_q  <= pick_words_q;
            read_first_q <= 1'b1;
        end else begin
            read_pos_q   <= (read_pos_q == 7'd95) ? 7'd0 : read_pos_q + 7'd1;
            read_left_q  <= read_left_q - 12'd1;
            read_first_q <= 1'b0;
        end
    end

    // read request
    logic rd_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid   <= 1'b0;
            free_valid <= 1'b0;
        end else begin
            rd_valid   <= !flush && read_step && read_need;
            free_valid <= !flush && slot_step;
        end
    end

    bbmux_clock_gate u_rd_gate (
        .clk       (clk),
        .enable    (read_step && read_need),
        .test_en   (test_en),
        .gated_clk (rd_clk)
    );

    always_ff @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_stream <= '0;
            rd_addr   <= '0;
        end else begin
            rd_stream <= stream_q;
            rd_addr   <= {base_q + {5'd0, read_word[4:3]}, read_word[2:0]};
        end
    end

    assign free_stream = rd_stream;

    // stored word return
    logic data_clk;

    bbmux_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (rd_data_valid),
        .test_en   (test_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= '0;
        end else begin
            data_q <= rd_data;
        end
    end

    // build stage counters
    logic        build_clk;
    logic        build_step;
    logic [6:0]  build_pos_q;
    logic [11:0] build_left_q;

    assign build_step = !out_phase && frame_active_q && frame_cnt_q >= 12'd5 && build_left_q != 12'd0;
    assign meta_step  = build_step && build_pos_q == 7'd95;
    assign crc_take   = build_step && (build_pos_q == 7'd92 || build_pos_q == 7'd93);

    bbmux_clock_gate u_build_gate (
        .clk       (clk),
        .enable    (flush || load || build_step),
        .test_en   (test_en),
        .gated_clk (build_clk)
    );

    always_ff @(posedge build_clk or negedge rst_n) begin
        if (!rst_n) begin
            build_pos_q  <= '0;
            build_left_q <= '0;
        end else if (flush) begin
            build_pos_q  <= '0;
            build_left_q <= '0;
        end else if (load) begin
            build_pos_q  <= pick_offset_q;
            build_left_q <= pick_words_q;
        end else begin
            build_pos_q  <= (build_pos_q == 7'd95) ? 7'd0 : build_pos_q + 7'd1;
            build_left_q <= build_left_q - 12'd1;
        end
    end

    // metadata of the packet being built: requested at the load and after
    // each packet's last word when the frame reaches the next packet's ISSY
    logic        meta_request;
    logic        meta_clk;
    logic        meta_ok_q;
    logic [21:0] iscr_q;
    logic [7:0]  dnp_q;

    assign meta_request = (load && pick_words_q != 12'd0) || (meta_step && build_left_q >= 12'd96);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frd_valid <= 1'b0;
            meta_ok_q <= 1'b0;
        end else if (flush) begin
            frd_valid <= 1'b0;
            meta_ok_q <= 1'b0;
        end else if (meta_request) begin
            frd_valid <= 1'b1;
            meta_ok_q <= 1'b0;
        end else begin
            if (frd_ready) begin
                frd_valid <= 1'b0;
            end
            if (frd_data_valid) begin
                meta_ok_q <= 1'b1;
            end
        end
    end

    assign frd_stream = stream_q;
    assign frd_index  = meta_index_q;

    bbmux_clock_gate u_meta_gate (
        .clk       (clk),
        .enable    (frd_data_valid),
        .test_en   (test_en),
        .gated_clk (meta_clk)
    );

    always_ff @(posedge meta_clk or negedge rst_n) begin
        if (!rst_n) begin
            iscr_q <= '0;
            dnp_q  <= '0;
        end else begin
            iscr_q <= frd_iscr;
            dnp_q  <= frd_dnp;
        end
    end

    // word build
    logic [15:0] lane;
    logic [15:0] plain;
    logic        plain_clk;
    logic [15:0] plain_q;
    logic        plain_valid_q;
    logic        plain_sof_q;

    always_comb begin
        case (build_pos_q[1:0])
            2'd0:    lane = data_q[63:48];
            2'd1:    lane = data_q[47:32];
            2'd2:    lane = data_q[31:16];
            default: lane = data_q[15:0];
        endcase
    end

    always_comb begin
        plain = 16'd0;
        if (frame_cnt_q < 12'd5) begin
            case (frame_cnt_q[2:0])
                3'd0:    plain = {matype, 5'd0, pick_stream_q};
                3'd1:    plain = 16'd1536;
                3'd2:    plain = dfl;
                3'd3:    plain = {8'h47, syncd_q[15:8]};
                default: plain = {syncd_q[7:0], hdr_crc_q};
            endcase
        end else if (build_left_q != 12'd0) begin
            if (build_pos_q == 7'd94) begin
                plain = {2'b10, iscr_q[21:8]};
            end else if (build_pos_q == 7'd95) begin
                plain = {iscr_q[7:0], dnp_q};
            end else if (build_pos_q == 7'd0) begin
                plain = {up_crc_q, lane[7:0]};
            end else begin
                plain = lane;
            end
        end
    end

    bbmux_clock_gate u_plain_gate (
        .clk       (clk),
        .enable    (!out_phase),
        .test_en   (test_en),
        .gated_clk (plain_clk)
    );

    always_ff @(posedge plain_clk or negedge rst_n) begin
        if (!rst_n) begin
            plain_q <= '0;
        end else begin
            plain_q <= frame_active_q ? plain : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plain_valid_q <= 1'b0;
            plain_sof_q   <= 1'b0;
        end else if (flush) begin
            plain_valid_q <= 1'b0;
            plain_sof_q   <= 1'b0;
        end else if (!out_phase) begin
            plain_valid_q <= frame_active_q;
            plain_sof_q   <= frame_active_q && frame_cnt_q == 12'd0;
        end
    end

    // scrambler, restarted with the first word of each frame
    logic        prbs_clk;
    logic        prbs_load;
    logic [14:0] prbs_q;
    logic [30:0] prbs;

    assign prbs      = prbs_word(prbs_q);
    assign prbs_load = (!out_phase && frame_active_q && frame_cnt_q == 12'd0) || (out_phase && plain_valid_q);

    bbmux_clock_gate u_prbs_gate (
        .clk       (clk),
        .enable    (prbs_load),
        .test_en   (test_en),
        .gated_clk (prbs_clk)
    );

    always_ff @(posedge prbs_clk or negedge rst_n) begin
        if (!rst_n) begin
            prbs_q <= '0;
        end else if (!out_phase) begin
            prbs_q <= PRBS_INIT;
        end else begin
            prbs_q <= prbs[30:16];
        end
    end

    // output word, presented for the next aligned edge
    logic word_clk;
    logic word_sof_q;
    logic frame_start_q;

    bbmux_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (out_phase),
        .test_en   (test_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_data <= '0;
        end else begin
            word_data <= plain_valid_q ? plain_q ^ prbs[15:0] : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q  <= 1'b0;
            word_sof_q    <= 1'b0;
            frame_start_q <= 1'b0;
        end else begin
            frame_start_q <= out_phase && plain_valid_q && plain_sof_q;
            if (out_phase) begin
                word_valid_q <= plain_valid_q;
                word_sof_q   <= plain_sof_q;
            end
        end
    end

    assign word_valid  = word_valid_q;
    assign word_sof    = word_sof_q;
    assign frame_start = frame_start_q;

    // interface rules
    logic check_armed;
    logic check_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_armed <= 1'b0;
        end else begin
            check_armed <= !flush;
        end
    end

    assign check_on = check_armed && !test_mode;

    assert property (@(posedge clk) disable iff (!check_on || flush)
        pick_valid |-> pend_q && pend_cnt_q == PICK_AT);
    assert property (@(posedge clk) disable iff (!check_on || flush)
        pick_valid && pick_words != 12'd0 |-> pick_offset < 7'd96 && pick_offset != 7'd93);
    assert property (@(posedge clk) disable iff (!check_on || flush)
        pick_valid |-> pick_words <= 12'd3632);
    assert property (@(posedge clk) disable iff (!check_on || flush)
        meta_request |-> !frd_valid || frd_ready);
    assert property (@(posedge clk) disable iff (!check_on || flush)
        build_step && build_pos_q >= 7'd94 |-> meta_ok_q);
    assert property (@(posedge clk) disable iff (!check_on || flush)
        frd_valid && !frd_ready |=> frd_valid && $stable(frd_stream) && $stable(frd_index));
    assert property (@(posedge clk) disable iff (!check_on || flush)
        pick_start |-> !out_phase);

endmodule
