// Asynchronous FIFO from the in_clk domain to the core, eight words deep.
// Both pointers are held in Gray code with a wrap bit and cross through
// two-flop synchronizers. The read side is show-ahead: rd_data is the entry at the
// read pointer, so a pop only moves the pointer.
module bbmux_in_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [69:0] wr_data,
    output logic        wr_full,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        test_en,
    input  logic        rd_en,
    output logic [69:0] rd_data,
    output logic        rd_empty
);

    // write pointer
    logic [3:0] wr_bin;
    logic [3:0] wr_bin_next;
    logic [3:0] wr_gray;
    logic [3:0] rd_gray_sync;
    logic       wr_push;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            wr_bin[i] = ^(wr_gray >> i);
        end
    end

    assign wr_full     = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    assign wr_push     = wr_en & ~wr_full;
    assign wr_bin_next = wr_bin + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_gray <= 4'd0;
        end else if (wr_push) begin
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // storage, one gated bank an entry
    logic [559:0] entries;

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_clk;
        logic [69:0] word;

        bbmux_clock_gate u_gate (
            .clk       (wr_clk),
            .enable    (wr_push && (wr_bin[2:0] == 3'(i))),
            .test_en   (test_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                word <= '0;
            end else begin
                word <= wr_data;
            end
        end

        assign entries[70*i +: 70] = word;
    end

    // read pointer
    logic [3:0] rd_bin;
    logic [3:0] rd_bin_next;
    logic [3:0] rd_gray;
    logic [3:0] wr_gray_sync;
    logic       rd_pop;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rd_bin[i] = ^(rd_gray >> i);
        end
    end

    assign rd_empty    = (rd_gray == wr_gray_sync);
    assign rd_pop      = rd_en & ~rd_empty;
    assign rd_bin_next = rd_bin + 4'd1;
    assign rd_data     = entries[70*rd_bin[2:0] +: 70];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_gray <= 4'd0;
        end else if (rd_pop) begin
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // pointer crossings
    for (genvar i = 0; i < 4; i++) begin : g_cross
        bbmux_sync u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_sync[i])
        );

        bbmux_sync u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_sync[i])
        );
    end

endmodule
