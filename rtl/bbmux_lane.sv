// Scheduler lane: judges one stream of the snapshot for the coming frame.
// A candidate is taken with load[0] and moves through three register stages,
// each loaded by its own bit of load. The frame size and the deadline slack are
// found in the first stage, the ring slack comes from a short restoring division
// over the first two, and the third takes the smaller slack as the key.
module bbmux_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic [2:0]  load,
    input  logic [6:0]  chip_count,
    input  logic [6:0]  offset,
    input  logic [21:0] due,
    input  logic [6:0]  model_occ,
    input  logic [5:0]  arrivals,
    input  logic [6:0]  bound,
    input  logic [21:0] frame_end,

    output logic        has_data,
    output logic [11:0] words,
    output logic [5:0]  delivered,
    output logic [6:0]  new_offset,
    output logic        occ_ok,
    output logic [21:0] slack,
    output logic        can_wait,
    output logic        urgent,
    output logic [21:0] key
);

    localparam logic [21:0] FRAME_TICKS  = 22'd1819;
    localparam logic [21:0] SLACK_MAX    = 22'h1FFFFF;
    localparam logic [7:0]  FIELD_BLOCKS = 8'd227;
    localparam logic [6:0]  RING_LIMIT   = 7'd41;

    // stage 1: frame size, occupancy, deadline
    // The data field (3632 words) and the UP (96 words) are both whole blocks of
    // 16 words, so every offset is too. Sizes are counted in blocks from here on.
    logic [2:0]  offset_blocks;
    logic        data_0;
    logic        fits_0;
    logic        skip_header_0;
    logic [8:0]  avail_0;
    logic [7:0]  words_0;
    logic [5:0]  delivered_0;
    logic [2:0]  new_offset_0;
    logic [7:0]  occ_sum_0;
    logic        occ_ok_0;
    logic [21:0] raw_slack_0;
    logic [7:0]  ring_demand_0;
    logic        urgent_0;

    always_comb begin
        offset_blocks = offset[6:4];
        data_0        = chip_count != 7'd0;
        skip_header_0 = offset_blocks != 3'd0;

        // 37 packets always fit in 3632 words, a 38th only once 16 words of the first are sent
        fits_0 = (chip_count <= 7'd37) | ((chip_count == 7'd38) & skip_header_0);

        avail_0 = {chip_count, 2'b0} + {1'b0, chip_count, 1'b0} - {6'b0, offset_blocks};
        words_0 = fits_0 ? avail_0[7:0] : FIELD_BLOCKS;

        if (fits_0) begin
            delivered_0  = chip_count[5:0];
            new_offset_0 = 3'd0;
        end else if (skip_header_0) begin
            delivered_0  = 6'd38;
            new_offset_0 = offset_blocks - 3'd1;
        end else begin
            delivered_0  = 6'd37;
            new_offset_0 = offset_blocks + 3'd5;
        end

        occ_sum_0 = {1'b0, model_occ} + {2'b0, delivered_0};
        occ_ok_0  = occ_sum_0 <= {1'b0, bound};

        raw_slack_0 = due - frame_end;

        ring_demand_0 = {1'b0, chip_count} + {1'b0, arrivals, 1'b0};
        urgent_0      = data_0 & (ring_demand_0 > {1'b0, RING_LIMIT});
    end

    // stage 1: free ring slots over arrivals, quotient bits 5 to 3
    logic [5:0]  free_slots_0;
    logic [5:0]  remainder_0;
    logic [2:0]  quotient_high_0;
    logic [11:0] divisor_shifted_0;

    always_comb begin
        free_slots_0 = (chip_count >= RING_LIMIT) ? 6'd0 : 6'(RING_LIMIT - chip_count);
        remainder_0  = free_slots_0;
        for (int k = 5; k >= 3; k--) begin
            divisor_shifted_0 = {6'b0, arrivals} << k;
            quotient_high_0[k - 3] = {6'b0, remainder_0} >= divisor_shifted_0;
            if (quotient_high_0[k - 3]) begin
                remainder_0 = remainder_0 - divisor_shifted_0[5:0];
            end
        end
    end

    logic        gclk_1;
    logic        data_1;
    logic [7:0]  words_1;
    logic [5:0]  delivered_1;
    logic [2:0]  new_offset_1;
    logic        occ_ok_1;
    logic [21:0] raw_slack_1;
    logic        urgent_1;
    logic [5:0]  arrivals_1;
    logic [5:0]  remainder_1;
    logic [2:0]  quotient_high_1;

    bbmux_clock_gate u_gate_1 (
        .clk       (clk),
        .enable    (load[0]),
        .test_en   (test_en),
        .gated_clk (gclk_1)
    );

    always_ff @(posedge gclk_1 or negedge rst_n) begin
        if (!rst_n) begin
            data_1          <= 1'b0;
            words_1         <= '0;
            delivered_1     <= '0;
            new_offset_1    <= '0;
            occ_ok_1        <= 1'b0;
            raw_slack_1     <= '0;
            urgent_1        <= 1'b0;
            arrivals_1      <= '0;
            remainder_1     <= '0;
            quotient_high_1 <= '0;
        end else begin
            data_1          <= data_0;
            words_1         <= words_0;
            delivered_1     <= delivered_0;
            new_offset_1    <= new_offset_0;
            occ_ok_1        <= occ_ok_0;
            raw_slack_1     <= raw_slack_0;
            urgent_1        <= urgent_0;
            arrivals_1      <= arrivals;
            remainder_1     <= remainder_0;
            quotient_high_1 <= quotient_high_0;
        end
    end

    // stage 2: slack flags, quotient bits 2 to 0
    logic [21:0] slack_1;
    logic        can_wait_1;
    logic [13:0] ring_high_1;
    logic [22:0] slack_less_high_1;
    logic [5:0]  remainder_low_1;
    logic [2:0]  quotient_low_1;
    logic [11:0] divisor_shifted_1;
    logic        no_arrivals_1;
    logic        quotient_zero_1;

    always_comb begin
        slack_1    = data_1 ? raw_slack_1 : SLACK_MAX;
        can_wait_1 = !data_1 | ($signed(raw_slack_1) >= $signed(FRAME_TICKS));

        // 8 q_high F without its three zero bits, at most 5 F
        ring_high_1       = 14'(quotient_high_1) * 14'(FRAME_TICKS);
        slack_less_high_1 = {slack_1[21], slack_1} - {6'b0, ring_high_1, 3'b0};

        remainder_low_1 = remainder_1;
        for (int k = 2; k >= 0; k--) begin
            divisor_shifted_1 = {6'b0, arrivals_1} << k;
            quotient_low_1[k] = {6'b0, remainder_low_1} >= divisor_shifted_1;
            if (quotient_low_1[k]) begin
                remainder_low_1 = remainder_low_1 - divisor_shifted_1[5:0];
            end
        end

        no_arrivals_1   = arrivals_1 == 6'd0;
        quotient_zero_1 = (quotient_high_1 == 3'd0) & (quotient_low_1 == 3'd0);
    end

    logic        gclk_2;
    logic        data_2;
    logic [7:0]  words_2;
    logic [5:0]  delivered_2;
    logic [2:0]  new_offset_2;
    logic        occ_ok_2;
    logic        urgent_2;
    logic [21:0] slack_2;
    logic        can_wait_2;
    logic [13:0] ring_high_2;
    logic [19:0] slack_less_high_2;
    logic [2:0]  quotient_low_2;
    logic        no_arrivals_2;
    logic        quotient_zero_2;

    bbmux_clock_gate u_gate_2 (
        .clk       (clk),
        .enable    (load[1]),
        .test_en   (test_en),
        .gated_clk (gclk_2)
    );

    always_ff @(posedge gclk_2 or negedge rst_n) begin
        if (!rst_n) begin
            data_2            <= 1'b0;
            words_2           <= '0;
            delivered_2       <= '0;
            new_offset_2      <= '0;
            occ_ok_2          <= 1'b0;
            urgent_2          <= 1'b0;
            slack_2           <= '0;
            can_wait_2        <= 1'b0;
            ring_high_2       <= '0;
            slack_less_high_2 <= '0;
            quotient_low_2    <= '0;
            no_arrivals_2     <= 1'b0;
            quotient_zero_2   <= 1'b0;
        end else begin
            data_2            <= data_1;
            words_2           <= words_1;
            delivered_2       <= delivered_1;
            new_offset_2      <= new_offset_1;
            occ_ok_2          <= occ_ok_1;
            urgent_2          <= urgent_1;
            slack_2           <= slack_1;
            can_wait_2        <= can_wait_1;
            ring_high_2       <= ring_high_1;
            slack_less_high_2 <= slack_less_high_1[22:3];
            quotient_low_2    <= quotient_low_1;
            no_arrivals_2     <= no_arrivals_1;
            quotient_zero_2   <= quotient_zero_1;
        end
    end

    // stage 3: ring slack and key
    // The ring slack (q - 1) x F is split as 8 q_high F + (q_low - 1) F. Comparing
    // slack - 8 q_high F against the low part in parallel with the sum keeps the
    // key to one compare and a multiplexer. The low three bits of that difference
    // are the slack's own, so they are not stored twice.
    logic [22:0] slack_less_high_full_2;
    logic [22:0] ring_low_2;
    logic [21:0] ring_sum_2;
    logic [21:0] ring_slack_2;
    logic        slack_first_2;
    logic [21:0] key_2;

    always_comb begin
        slack_less_high_full_2 = {slack_less_high_2, slack_2[2:0]};
        ring_low_2 = 23'(quotient_low_2) * 23'(FRAME_TICKS) - 23'(FRAME_TICKS);
        ring_sum_2 = 22'({6'b0, ring_high_2, 3'b0} + ring_low_2);

        if (no_arrivals_2) begin
            ring_slack_2  = SLACK_MAX;
            slack_first_2 = 1'b1;
        end else if (quotient_zero_2) begin
            ring_slack_2  = '0;
            slack_first_2 = slack_2[21];
        end else begin
            ring_slack_2  = ring_sum_2;
            slack_first_2 = $signed(slack_less_high_full_2) < $signed(ring_low_2);
        end

        key_2 = slack_first_2 ? slack_2 : ring_slack_2;
    end

    logic       gclk_3;
    logic [7:0] words_3;
    logic [2:0] new_offset_3;

    bbmux_clock_gate u_gate_3 (
        .clk       (clk),
        .enable    (load[2]),
        .test_en   (test_en),
        .gated_clk (gclk_3)
    );

    always_ff @(posedge gclk_3 or negedge rst_n) begin
        if (!rst_n) begin
            has_data     <= 1'b0;
            words_3      <= '0;
            delivered    <= '0;
            new_offset_3 <= '0;
            occ_ok       <= 1'b0;
            urgent       <= 1'b0;
            slack        <= '0;
            can_wait     <= 1'b0;
            key          <= '0;
        end else begin
            has_data     <= data_2;
            words_3      <= words_2;
            delivered    <= delivered_2;
            new_offset_3 <= new_offset_2;
            occ_ok       <= occ_ok_2;
            urgent       <= urgent_2;
            slack        <= slack_2;
            can_wait     <= can_wait_2;
            key          <= key_2;
        end
    end

    assign words      = {words_3, 4'b0};
    assign new_offset = {new_offset_3, 4'b0};

endmodule
