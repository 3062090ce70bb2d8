// Mode adaptation between the input FIFO and the packet rings.
// We register each FIFO word with the ISCR of its pop, judge a packet by its
// first word (disabled, null deleted, dropped or stored) and send the words of
// a stored packet through a one-word holding register to the buffer. The
// user packet's CRC-8 (packet bytes 1 to 187, then its ISSY and DNP bytes)
// goes into the 24th word, and the packet is committed with its timestamp and
// DNP once that word has been taken.
module bbmux_adapter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_rst_n,
    input  logic        flush,
    input  logic        test_en,
    input  logic        test_mode,

    input  logic        fifo_empty,
    input  logic [69:0] fifo_rdata,
    output logic        fifo_pop,

    input  logic [7:0]  cfg_enable,
    input  logic [7:0]  cfg_npd,
    input  logic [21:0] iscr,
    input  logic [47:0] buf_count,
    input  logic [7:0]  meta_full,

    output logic        wr_valid,
    output logic [2:0]  wr_stream,
    output logic [9:0]  wr_addr,
    output logic [63:0] wr_data,
    input  logic        wr_ready,

    output logic        commit_valid,
    output logic [2:0]  commit_stream,
    output logic [21:0] commit_iscr,
    output logic [7:0]  commit_dnp,
    output logic        drop_valid,
    output logic [2:0]  drop_stream,
    output logic        in_error,
    output logic [63:0] dnp_count
);

    localparam logic [7:0] CRC_POLY   = 8'hD5;
    localparam logic [5:0] RING_SLOTS = 6'd42;

    typedef enum logic [1:0] {
        PKT_IDLE,
        PKT_STORE,
        PKT_SKIP
    } pkt_state_t;

    function automatic logic [7:0] crc_bit(input logic [7:0] crc, input logic data_bit);
        logic feedback;
        feedback = crc[7] ^ data_bit;
        crc_bit  = {crc[6:0], 1'b0} ^ (feedback ? CRC_POLY : 8'h00);
    endfunction

    function automatic logic [7:0] crc_word(input logic [7:0] crc, input logic [63:0] data);
        logic [7:0] value;
        value = crc;
        for (int i = 63; i >= 0; i--) begin
            value = crc_bit(value, data[i]);
        end
        crc_word = value;
    endfunction

    // The CRC is linear, so each result bit is the parity of a fixed set of
    // data and state bits. Written as masks, it becomes a balanced XOR tree
    // instead of the 64-deep chain that the bit loop gave in synthesis. The
    // masks are constants, so the loops run once at elaboration.
    function automatic logic [7:0][63:0] data_masks();
        logic [7:0] value;
        for (int i = 0; i < 64; i++) begin
            value = crc_word(8'h00, 64'd1 << i);
            for (int j = 0; j < 8; j++) data_masks[j][i] = value[j];
        end
    endfunction

    function automatic logic [7:0][7:0] state_masks();
        logic [7:0] value;
        for (int i = 0; i < 8; i++) begin
            value = crc_word(8'd1 << i, 64'd0);
            for (int j = 0; j < 8; j++) state_masks[j][i] = value[j];
        end
    endfunction

    localparam logic [7:0][63:0] DATA_MASK  = data_masks();
    localparam logic [7:0][7:0]  STATE_MASK = state_masks();

    // input register
    logic        word_valid;
    logic [69:0] word;
    logic [21:0] word_iscr;
    logic        word_take;
    logic        word_clk;

    assign fifo_pop = !fifo_empty && in_rst_n && !flush && (!word_valid || word_take);

    bbmux_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (fifo_pop),
        .test_en   (test_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word      <= '0;
            word_iscr <= '0;
        end else begin
            word      <= fifo_rdata;
            word_iscr <= iscr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (flush || !in_rst_n) begin
            word_valid <= 1'b0;
        end else if (fifo_pop) begin
            word_valid <= 1'b1;
        end else if (word_take) begin
            word_valid <= 1'b0;
        end
    end

    // word fields
    logic        word_abort;
    logic        word_sop;
    logic [2:0]  word_stream;
    logic [63:0] word_data;

    assign word_abort  = word[69];
    assign word_sop    = word[68];
    assign word_stream = word[66:64];
    assign word_data   = word[63:0];

    // per-stream write slot and DNP counter
    logic [5:0] slot [8];
    logic [7:0] dnp  [8];

    for (genvar s = 0; s < 8; s++) begin : g_dnp_out
        assign dnp_count[8*s +: 8] = dnp[s];
    end

    // open packet
    pkt_state_t  pkt_state;
    logic [4:0]  pkt_index;
    logic [7:0]  pkt_crc;
    logic [2:0]  pkt_stream;
    logic [21:0] pkt_iscr;

    // first-word decision
    logic [5:0] sel_count;
    logic       sel_null;
    logic       sel_delete;
    logic       sel_drop;
    logic       sel_store;

    assign sel_count  = buf_count[6*word_stream +: 6];
    assign sel_null   = &word_data[52:40];
    assign sel_delete = cfg_enable[word_stream] && cfg_npd[word_stream] && sel_null &&
                        dnp[word_stream] != 8'hFF;
    assign sel_drop   = cfg_enable[word_stream] && !sel_delete &&
                        (sel_count >= RING_SLOTS || meta_full[word_stream]);
    assign sel_store  = cfg_enable[word_stream] && !sel_delete && !sel_drop;

    // A first word waits while a commit of its own stream is on its way, because
    // buf_count and meta_full count that packet only from the cycle after
    // commit_valid.
    logic hold_last;
    logic hold_free;
    logic commit_pending;

    assign hold_free      = !wr_valid || wr_ready;
    assign commit_pending = (wr_valid && hold_last && wr_stream == word_stream) ||
                            (commit_valid && commit_stream == word_stream);

    always_comb begin
        word_take = 1'b0;
        if (word_valid) begin
            if (word_abort) begin
                word_take = 1'b1;
            end else if (word_sop) begin
                word_take = hold_free && !commit_pending;
            end else if (pkt_state == PKT_STORE) begin
                word_take = hold_free;
            end else begin
                word_take = 1'b1;
            end
        end
    end

    // word actions
    logic        take_abort;
    logic        take_first;
    logic        take_body;
    logic        body_last;
    logic        hold_load;
    logic        close_error;
    logic        last_load;
    logic [7:0]  crc_first;
    logic [7:0]  crc_body;
    logic [7:0]  crc_final;
    logic [63:0] crc_tail;
    logic [63:0] hold_data_next;
    logic [9:0]  hold_addr_next;
    logic [6:0]  slot_triple;

    assign take_abort  = word_take && word_abort;
    assign take_first  = word_take && !word_abort && word_sop;
    assign take_body   = word_take && !word_abort && !word_sop && pkt_state != PKT_IDLE;
    assign body_last   = pkt_index == 5'd23;
    assign close_error = (take_abort || take_first) && pkt_state != PKT_IDLE;
    assign hold_load   = (take_first && sel_store) || (take_body && pkt_state == PKT_STORE);
    assign last_load   = take_body && pkt_state == PKT_STORE && body_last;

    // The sync byte is zeroed instead of skipped, since a zero byte leaves a
    // cleared register at zero. The last word's CRC runs on over the ISSY and
    // DNP bytes that the framer puts behind bytes 184 to 187.
    assign crc_tail = {word_data[63:32], 2'b10, pkt_iscr, dnp[pkt_stream]};

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            crc_first[j] = ^({8'h00, word_data[55:0]} & DATA_MASK[j]);
            crc_body[j]  = ^(word_data & DATA_MASK[j]) ^ ^(pkt_crc & STATE_MASK[j]);
            crc_final[j] = ^(crc_tail & DATA_MASK[j]) ^ ^(pkt_crc & STATE_MASK[j]);
        end
    end
    assign slot_triple = {1'b0, slot[word_stream]} + {slot[word_stream], 1'b0};

    always_comb begin
        hold_data_next = word_data;
        hold_addr_next = wr_addr + 10'd1;
        if (word_sop) begin
            hold_addr_next = {slot_triple, 3'b000};
        end else if (body_last) begin
            hold_data_next = {word_data[63:32], crc_final, 24'h000000};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_state <= PKT_IDLE;
        end else if (flush || !in_rst_n) begin
            pkt_state <= PKT_IDLE;
        end else if (take_abort) begin
            pkt_state <= PKT_IDLE;
        end else if (take_first) begin
            pkt_state <= sel_store ? PKT_STORE : PKT_SKIP;
        end else if (take_body && body_last) begin
            pkt_state <= PKT_IDLE;
        end
    end

    // word count and CRC
    logic       track_load;
    logic       track_clk;

    assign track_load = flush || !in_rst_n || take_first || take_body;

    bbmux_clock_gate u_track_gate (
        .clk       (clk),
        .enable    (track_load),
        .test_en   (test_en),
        .gated_clk (track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_index <= '0;
            pkt_crc   <= '0;
        end else if (flush || !in_rst_n) begin
            pkt_index <= '0;
            pkt_crc   <= '0;
        end else if (take_first) begin
            pkt_index <= 5'd1;
            pkt_crc   <= crc_first;
        end else begin
            pkt_index <= pkt_index + 5'd1;
            pkt_crc   <= crc_body;
        end
    end

    // packet stream and timestamp
    logic first_store;
    logic first_clk;

    assign first_store = take_first && sel_store;

    bbmux_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (first_store),
        .test_en   (test_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_stream <= '0;
            pkt_iscr   <= '0;
        end else begin
            pkt_stream <= word_stream;
            pkt_iscr   <= word_iscr;
        end
    end

    // holding register
    logic hold_clk;

    bbmux_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .test_en   (test_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_stream <= '0;
            wr_addr   <= '0;
            wr_data   <= '0;
            hold_last <= 1'b0;
        end else begin
            wr_stream <= word_sop ? word_stream : pkt_stream;
            wr_addr   <= hold_addr_next;
            wr_data   <= hold_data_next;
            hold_last <= !word_sop && body_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else if (flush) begin
            wr_valid <= 1'b0;
        end else if (hold_load) begin
            wr_valid <= 1'b1;
        end else if (wr_ready) begin
            wr_valid <= 1'b0;
        end
    end

    // commit
    logic commit_clk;

    bbmux_clock_gate u_commit_gate (
        .clk       (clk),
        .enable    (last_load),
        .test_en   (test_en),
        .gated_clk (commit_clk)
    );

    always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_stream <= '0;
            commit_iscr   <= '0;
            commit_dnp    <= '0;
        end else begin
            commit_stream <= pkt_stream;
            commit_iscr   <= pkt_iscr;
            commit_dnp    <= dnp[pkt_stream];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= !flush && wr_valid && wr_ready && hold_last;
        end
    end

    // slot and DNP updates
    for (genvar s = 0; s < 8; s++) begin : g_stream
        logic stream_next;
        logic stream_null;
        logic stream_load;
        logic stream_clk;
        logic [5:0] slot_reg;
        logic [7:0] dnp_reg;

        assign stream_next = last_load && pkt_stream == s;
        assign stream_null = take_first && sel_delete && word_stream == s;
        assign stream_load = flush || stream_next || stream_null;

        bbmux_clock_gate u_stream_gate (
            .clk       (clk),
            .enable    (stream_load),
            .test_en   (test_en),
            .gated_clk (stream_clk)
        );

        always_ff @(posedge stream_clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_reg <= '0;
                dnp_reg  <= '0;
            end else if (flush) begin
                slot_reg <= '0;
                dnp_reg  <= '0;
            end else if (stream_next) begin
                slot_reg <= (slot_reg == RING_SLOTS - 6'd1) ? 6'd0 : slot_reg + 6'd1;
                dnp_reg  <= '0;
            end else begin
                dnp_reg  <= dnp_reg + 8'd1;
            end
        end

        assign slot[s] = slot_reg;
        assign dnp[s]  = dnp_reg;
    end

    // events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid  <= 1'b0;
            drop_stream <= '0;
            in_error    <= 1'b0;
        end else begin
            drop_valid  <= !flush && take_first && sel_drop;
            drop_stream <= word_stream;
            in_error    <= !flush && close_error;
        end
    end

    // interface rules
    logic check_on;

    assign check_on = rst_n && !flush && !test_mode;

    for (genvar s = 0; s < 8; s++) begin : g_check
        assert property (@(posedge clk) disable iff (!check_on)
            buf_count[6*s +: 6] <= RING_SLOTS);
    end

    assert property (@(posedge clk) disable iff (!check_on)
        wr_valid && !wr_ready |=> wr_valid && $stable(wr_addr) && $stable(wr_data));

endmodule
