// Frame scheduler: picks the stream (or a padding frame) for the next BBFRAME.
// pick_start copies the stream levels and the ISCR into a snapshot, the lanes
// judge every stream against that snapshot, and a two-cycle pick applies the
// four rules. With fewer than eight lanes each lane takes a second stream one
// cycle behind the first, and the pick comes out one cycle later.
module bbmux_sched #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         test_en,
    input  logic         test_mode,

    input  logic         pick_start,
    input  logic [21:0]  iscr,
    input  logic [7:0]   cfg_enable,
    input  logic [175:0] cfg_delay,
    input  logic [55:0]  cfg_bound,
    input  logic [55:0]  chip_count,
    input  logic [55:0]  model_occ,
    input  logic [175:0] head_iscr,
    input  logic [7:0]   head_valid,
    input  logic         commit_valid,
    input  logic [2:0]   commit_stream,

    output logic         pick_valid,
    output logic [2:0]   pick_stream,
    output logic [11:0]  pick_words,
    output logic [6:0]   pick_offset,
    output logic         pick_padding,
    output logic [1:0]   pick_rule,
    output logic         adv_valid,
    output logic [2:0]   adv_stream,
    output logic [5:0]   adv_count,
    output logic [7:0]   late,
    output logic         late_valid
);

    localparam logic [21:0] PROJECTION = 22'd1821;
    localparam bit          SHARED     = LANES < 8;

    // phase[k] is high in cycle k + 1 of a pick
    localparam int PICK_PHASE = SHARED ? 4 : 3;
    localparam int OUT_PHASE  = PICK_PHASE + 1;

    logic [5:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (flush) begin
            phase <= '0;
        end else begin
            phase <= {phase[4:0], pick_start};
        end
    end

    // arrivals in the last frame interval
    // Intervals of one frame time run freely and restart at every pick, so back
    // to back picks count exactly the frame before. A pick that comes early
    // after an idle spell drops its short interval and takes the last full one.
    localparam logic [12:0] FRAME_CYCLES = 13'd7274;

    logic [12:0] interval_cycle;
    logic        interval_end;

    assign interval_end = interval_cycle == FRAME_CYCLES - 13'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_cycle <= '0;
        end else if (flush || pick_start || interval_end) begin
            interval_cycle <= '0;
        end else begin
            interval_cycle <= interval_cycle + 13'd1;
        end
    end

    logic [47:0] arrival_count;
    logic [47:0] arrival_last;
    logic [47:0] arrivals_now;
    logic        last_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_count <= '0;
        end else if (flush) begin
            arrival_count <= '0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (pick_start || interval_end) begin
                    arrival_count[6*s +: 6] <= {5'b0, commit_valid & (commit_stream == 3'(s))};
                end else if (commit_valid && commit_stream == 3'(s) && arrival_count[6*s +: 6] != 6'd63) begin
                    arrival_count[6*s +: 6] <= arrival_count[6*s +: 6] + 6'd1;
                end
            end
        end
    end

    bbmux_clock_gate u_gate_last (
        .clk       (clk),
        .enable    (interval_end | flush),
        .test_en   (test_en),
        .gated_clk (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_last <= '0;
        end else begin
            arrival_last <= flush ? '0 : arrival_count;
        end
    end

    assign arrivals_now = interval_end ? arrival_count : arrival_last;

    // snapshot
    // A stream with packets but no current head copy gets h = T, so its slack
    // reads DELAY - P until the copy returns.
    // The due time h + DELAY is formed ahead of the snapshot, so that the
    // lane's first stage holds a single subtraction.
    logic [175:0] head_or_now;
    logic [175:0] due_now;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            head_or_now[22*s +: 22] = head_valid[s] ? head_iscr[22*s +: 22] : iscr;
            due_now[22*s +: 22]     = head_or_now[22*s +: 22] + cfg_delay[22*s +: 22];
        end
    end

    logic         snap_clk;
    logic [21:0]  snap_end;
    logic [7:0]   snap_enable;
    logic [55:0]  snap_count;
    logic [175:0] snap_due;
    logic [55:0]  snap_occ;
    logic [47:0]  snap_arrivals;
    logic [55:0]  snap_bound;

    bbmux_clock_gate u_gate_snap (
        .clk       (clk),
        .enable    (pick_start),
        .test_en   (test_en),
        .gated_clk (snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_end      <= '0;
            snap_enable   <= '0;
            snap_count    <= '0;
            snap_due      <= '0;
            snap_occ      <= '0;
            snap_arrivals <= '0;
            snap_bound    <= '0;
        end else begin
            snap_end      <= iscr + PROJECTION;
            snap_enable   <= cfg_enable;
            snap_count    <= chip_count;
            snap_due      <= due_now;
            snap_occ      <= model_occ;
            snap_arrivals <= arrivals_now;
            snap_bound    <= cfg_bound;
        end
    end

    // scheduling offsets
    // The offsets change only when a pick ends, so the lanes read them directly
    // instead of through the snapshot. They are whole blocks of 16 words, and
    // only the block count is stored.
    logic [23:0] offset_blocks;
    logic [55:0] offset;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            offset[7*s +: 7] = {offset_blocks[3*s +: 3], 4'b0};
        end
    end

    typedef struct packed {
        logic        has_data;
        logic [7:0]  word_blocks;
        logic [5:0]  delivered;
        logic [2:0]  new_offset_blocks;
        logic        occ_ok;
        logic [21:0] slack;
        logic        can_wait;
        logic        urgent;
        logic [21:0] key;
    } lane_result_t;

    lane_result_t lane_result [LANES];
    lane_result_t result [8];

    // lanes
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        localparam bit HAS_SECOND = SHARED && (i + LANES < 8);
        localparam int OTHER      = HAS_SECOND ? i + LANES : i;

        logic        second;
        logic [2:0]  load;
        logic [2:0]  stream;
        logic [11:0] words;
        logic [6:0]  new_offset;

        assign second = HAS_SECOND & phase[1];
        assign load   = HAS_SECOND ? (phase[2:0] | phase[3:1]) : phase[2:0];
        assign stream = second ? 3'(OTHER) : 3'(i);

        bbmux_lane u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_en    (test_en),
            .load       (load),
            .chip_count (snap_count[7*stream +: 7]),
            .offset     (offset[7*stream +: 7]),
            .due        (snap_due[22*stream +: 22]),
            .model_occ  (snap_occ[7*stream +: 7]),
            .arrivals   (snap_arrivals[6*stream +: 6]),
            .bound      (snap_bound[7*stream +: 7]),
            .frame_end  (snap_end),
            .has_data   (lane_result[i].has_data),
            .words      (words),
            .delivered  (lane_result[i].delivered),
            .new_offset (new_offset),
            .occ_ok     (lane_result[i].occ_ok),
            .slack      (lane_result[i].slack),
            .can_wait   (lane_result[i].can_wait),
            .urgent     (lane_result[i].urgent),
            .key        (lane_result[i].key)
        );

        assign lane_result[i].word_blocks       = words[11:4];
        assign lane_result[i].new_offset_blocks = new_offset[6:4];
    end

    // results by stream
    // A shared lane overwrites its first result a cycle later, so the first
    // results are held until the pick has read them.
    if (SHARED) begin : g_hold
        logic         hold_clk;
        lane_result_t hold [LANES];

        bbmux_clock_gate u_gate_hold (
            .clk       (clk),
            .enable    (phase[3]),
            .test_en   (test_en),
            .gated_clk (hold_clk)
        );

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < LANES; i++) begin
                    hold[i] <= '0;
                end
            end else begin
                for (int i = 0; i < LANES; i++) begin
                    hold[i] <= lane_result[i];
                end
            end
        end

        for (genvar s = 0; s < 8; s++) begin : g_result
            if (s < LANES) begin : g_first
                assign result[s] = hold[s];
            end else begin : g_second
                assign result[s] = lane_result[s - LANES];
            end
        end
    end else begin : g_direct
        for (genvar s = 0; s < 8; s++) begin : g_result
            assign result[s] = lane_result[s];
        end
    end

    // pick, first cycle: candidate sets and pairwise comparisons
    // A stream is late exactly when its slack is negative, because a stream
    // without data carries the largest slack.
    function automatic int pair(input int low, input int high);
        return low * (15 - low) / 2 + high - low - 1;
    endfunction

    logic [7:0]  can_wait_all;
    logic [7:0]  feasible;
    logic [7:0]  urgent_enabled;
    logic [7:0]  data_enabled;
    logic [27:0] key_le;
    logic [27:0] slack_le;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            can_wait_all[s] = result[s].can_wait | !snap_enable[s];
        end
        for (int s = 0; s < 8; s++) begin
            feasible[s] = snap_enable[s] & result[s].has_data & result[s].occ_ok & !result[s].slack[21]
                        & (&(can_wait_all | (8'd1 << s)));
            urgent_enabled[s] = snap_enable[s] & result[s].urgent;
            data_enabled[s]   = snap_enable[s] & result[s].has_data;
        end
        for (int low = 0; low < 8; low++) begin
            for (int high = low + 1; high < 8; high++) begin
                key_le[pair(low, high)]   = $signed(result[low].key) <= $signed(result[high].key);
                slack_le[pair(low, high)] = $signed(result[low].slack) <= $signed(result[high].slack);
            end
        end
    end

    logic        pick_clk;
    logic [7:0]  feasible_p;
    logic [7:0]  urgent_p;
    logic [7:0]  data_p;
    logic        padding_ok_p;
    logic [27:0] key_le_p;
    logic [27:0] slack_le_p;

    bbmux_clock_gate u_gate_pick (
        .clk       (clk),
        .enable    (phase[PICK_PHASE]),
        .test_en   (test_en),
        .gated_clk (pick_clk)
    );

    always_ff @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            feasible_p   <= '0;
            urgent_p     <= '0;
            data_p       <= '0;
            padding_ok_p <= 1'b0;
            key_le_p     <= '0;
            slack_le_p   <= '0;
        end else begin
            feasible_p   <= feasible;
            urgent_p     <= urgent_enabled;
            data_p       <= data_enabled;
            padding_ok_p <= &can_wait_all;
            key_le_p     <= key_le;
            slack_le_p   <= slack_le;
        end
    end

    // pick, second cycle: smallest of each set, rule, outputs
    // Stream s is the smallest of a set when it beats every other member, the
    // lower stream winning a tie.
    function automatic logic [7:0] smallest(input logic [7:0] members, input logic [27:0] le);
        logic [7:0] first;
        first = members;
        for (int s = 0; s < 8; s++) begin
            for (int t = 0; t < 8; t++) begin
                if (t < s) begin
                    first[s] = first[s] & (!members[t] | !le[pair(t, s)]);
                end else if (t > s) begin
                    first[s] = first[s] & (!members[t] | le[pair(s, t)]);
                end
            end
        end
        return first;
    endfunction

    logic [7:0]  rule1_first;
    logic [7:0]  rule2_first;
    logic [7:0]  padding_first;
    logic [7:0]  rule4_first;
    logic [7:0]  chosen;
    logic [1:0]  rule;
    logic        padding;
    logic [2:0]  chosen_stream;
    logic [7:0]  chosen_words;
    logic [5:0]  chosen_delivered;
    logic [2:0]  chosen_new_offset;
    logic [2:0]  chosen_offset;
    logic [7:0]  late_all;

    always_comb begin
        rule1_first   = smallest(urgent_p, key_le_p);
        rule2_first   = smallest(feasible_p, key_le_p);
        padding_first = (snap_enable == 8'd0) ? 8'd1 : smallest(snap_enable, key_le_p);
        rule4_first   = smallest(data_p, slack_le_p);

        if (urgent_p != 8'd0) begin
            rule   = 2'd0;
            chosen = rule1_first;
        end else if (feasible_p != 8'd0) begin
            rule   = 2'd1;
            chosen = rule2_first;
        end else if (padding_ok_p || data_p == 8'd0) begin
            rule   = 2'd2;
            chosen = padding_first;
        end else begin
            rule   = 2'd3;
            chosen = rule4_first;
        end
        padding = rule == 2'd2;

        chosen_stream     = '0;
        chosen_words      = '0;
        chosen_delivered  = '0;
        chosen_new_offset = '0;
        chosen_offset     = '0;
        for (int s = 0; s < 8; s++) begin
            chosen_stream     = chosen_stream     | ({3{chosen[s]}} & 3'(s));
            chosen_words      = chosen_words      | ({8{chosen[s]}} & result[s].word_blocks);
            chosen_delivered  = chosen_delivered  | ({6{chosen[s]}} & result[s].delivered);
            chosen_new_offset = chosen_new_offset | ({3{chosen[s]}} & result[s].new_offset_blocks);
            chosen_offset     = chosen_offset     | ({3{chosen[s]}} & offset_blocks[3*s +: 3]);
            late_all[s]       = result[s].slack[21];
        end
    end

    logic       out_load;
    logic       out_clk;
    logic [7:0] pick_word_blocks;
    logic [2:0] pick_offset_blocks;

    assign out_load = phase[OUT_PHASE];

    bbmux_clock_gate u_gate_out (
        .clk       (clk),
        .enable    (out_load),
        .test_en   (test_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_stream        <= '0;
            pick_word_blocks   <= '0;
            pick_offset_blocks <= '0;
            pick_rule          <= '0;
            adv_count          <= '0;
            late               <= '0;
        end else begin
            pick_stream        <= chosen_stream;
            pick_word_blocks   <= padding ? 8'd0 : chosen_words;
            pick_offset_blocks <= chosen_offset;
            pick_rule          <= rule;
            adv_count          <= chosen_delivered;
            late               <= late_all;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= out_load & !flush;
        end
    end

    assign pick_words   = {pick_word_blocks, 4'b0};
    assign pick_offset  = {pick_offset_blocks, 4'b0};
    assign pick_padding = pick_rule == 2'd2;
    assign adv_valid    = pick_valid & !pick_padding;
    assign adv_stream   = pick_stream;
    assign late_valid   = pick_valid;

    // the picked stream moves on to its new offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_blocks <= '0;
        end else if (flush) begin
            offset_blocks <= '0;
        end else if (out_load && !padding) begin
            for (int s = 0; s < 8; s++) begin
                if (chosen[s]) begin
                    offset_blocks[3*s +: 3] <= chosen_new_offset;
                end
            end
        end
    end

    // the framer starts no pick while one is in flight
    assert property (@(posedge clk) disable iff (test_mode) pick_start |-> (phase[OUT_PHASE:0] == '0));

endmodule
