// Input capture and packing of transport-packet bytes into 64-bit FIFO words.
// The pins are registered first, then bytes of a packet are shifted into a
// word that is handed to the FIFO through a one-word output register. A data
// word that meets a full FIFO is lost, so the rest of its packet is dropped
// and an abort word is held in the output register until the FIFO takes it.
// A new in_sop inside a packet also ends the packet with an abort word.
module bbmux_in_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic [7:0]  in_data,
    input  logic        in_sop,
    input  logic        in_valid,
    input  logic [2:0]  in_stream,
    input  logic        fifo_full,
    output logic        fifo_wr,
    output logic [69:0] fifo_wdata
);

    // pin capture
    logic [7:0] cap_data;
    logic       cap_sop;
    logic       cap_valid;
    logic [2:0] cap_stream;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_data   <= 8'd0;
            cap_sop    <= 1'b0;
            cap_valid  <= 1'b0;
            cap_stream <= 3'd0;
        end else begin
            cap_data   <= in_data;
            cap_sop    <= in_sop;
            cap_valid  <= in_valid;
            cap_stream <= in_stream;
        end
    end

    // output register state
    logic        pend_valid;
    logic [69:0] pend_word;
    logic        pend_abort;
    logic        accepted;
    logic        lost;
    logic        slot_free;

    assign pend_abort = pend_word[69];
    assign accepted   = pend_valid & ~fifo_full;
    assign lost       = pend_valid & ~pend_abort & fifo_full;
    assign slot_free  = ~pend_valid | accepted;

    // packet framing
    logic       in_packet;
    logic [7:0] byte_count;
    logic [2:0] stream;
    logic       byte_take;
    logic [7:0] byte_index;
    logic       word_end;
    logic       last_byte;
    logic       cut_short;
    logic       word_store;
    logic       word_drop;
    logic       abort_load;
    logic [2:0] abort_stream;

    assign byte_take  = cap_valid & (cap_sop | in_packet);
    assign byte_index = cap_sop ? 8'd0 : byte_count;
    assign last_byte  = (byte_index == 8'd187);
    assign word_end   = byte_take & ((byte_index[2:0] == 3'd7) | last_byte);
    assign cut_short  = cap_valid & cap_sop & in_packet;

    assign word_store = word_end & slot_free;
    assign word_drop  = word_end & ~slot_free;
    assign abort_load = lost | cut_short | word_drop;

    // A lost word names its own stream; otherwise the packet in progress is the one aborted.
    assign abort_stream = lost ? pend_word[66:64] : stream;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            stream    <= 3'd0;
        end else if (cap_valid && cap_sop) begin
            in_packet <= 1'b1;
            stream    <= cap_stream;
        end else if (lost || word_drop || (byte_take && last_byte)) begin
            in_packet <= 1'b0;
        end
    end

    // byte counter and shift register
    logic        shift_clk;
    logic [55:0] shift;
    logic [63:0] word_data;

    bbmux_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (byte_take),
        .test_en   (test_en),
        .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count <= 8'd0;
            shift      <= 56'd0;
        end else begin
            byte_count <= byte_index + 8'd1;
            shift      <= {shift[47:0], cap_data};
        end
    end

    assign word_data = last_byte ? {shift[23:0], cap_data, 32'd0} : {shift, cap_data};

    // output register
    logic        pend_clk;
    logic [69:0] next_word;

    always_comb begin
        if (abort_load) begin
            next_word = {1'b1, 2'b00, abort_stream, 64'd0};
        end else begin
            next_word = {1'b0, byte_index[7:3] == 5'd0, last_byte, stream, word_data};
        end
    end

    bbmux_clock_gate u_pend_gate (
        .clk       (clk),
        .enable    (abort_load | word_store),
        .test_en   (test_en),
        .gated_clk (pend_clk)
    );

    always_ff @(posedge pend_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_word <= 70'd0;
        end else begin
            pend_word <= next_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
        end else if (abort_load || word_store) begin
            pend_valid <= 1'b1;
        end else if (accepted) begin
            pend_valid <= 1'b0;
        end
    end

    assign fifo_wr    = pend_valid;
    assign fifo_wdata = pend_word;

endmodule
