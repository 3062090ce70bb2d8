// Memory BIST controller running March C- over the ten SRAMs, one row at a
// time: packet macros 0 to 3 with metadata macro 0, then 4 to 7 with
// metadata macro 1. One operation is issued a cycle, so a read-then-write
// element spends two cycles on each address. The buffer and metadata units
// compare the read words and report mismatches, which are collected per
// macro until a short drain after the last read.
module bbmux_bist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_en,
    input  logic       start,
    input  logic       in_reset,
    input  logic       port_busy,
    output logic       busy,
    output logic       done,
    output logic       pass,
    output logic [9:0] fail,
    output logic       refused,
    output logic       bist_active,
    output logic       bist_row,
    output logic       bist_we,
    output logic       bist_re,
    output logic [9:0] bist_addr,
    output logic       bist_wbit,
    output logic       bist_ebit,
    input  logic [7:0] fail_buf,
    input  logic [1:0] fail_meta
);

    // Mismatches arrive up to 5 cycles after a read, so busy is held for a
    // few more cycles after the last operation.
    localparam logic [2:0] DRAIN_CYCLES = 3'd7;

    // start
    logic accept;

    assign accept = start & in_reset & ~port_busy & ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else begin
            refused <= start & ~accept;
        end
    end

    // march sequencer
    logic       running;
    logic [2:0] element;
    logic       phase;
    logic       two_op;
    logic       down;
    logic       addr_last;
    logic       step;
    logic       element_end;
    logic       row_end;
    logic [2:0] next_element;
    logic       next_down;

    assign two_op       = (element >= 3'd1) & (element <= 3'd4);
    assign down         = (element == 3'd3) | (element == 3'd4);
    assign addr_last    = down ? (bist_addr == 10'd0) : (bist_addr == 10'd1023);
    assign step         = running & (~two_op | phase);
    assign element_end  = step & addr_last;
    assign row_end      = element_end & (element == 3'd5);
    assign next_element = element + 3'd1;
    assign next_down    = (next_element == 3'd3) | (next_element == 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            bist_row <= 1'b0;
            element  <= 3'd0;
            phase    <= 1'b0;
        end else if (accept) begin
            running  <= 1'b1;
            bist_row <= 1'b0;
            element  <= 3'd0;
            phase    <= 1'b0;
        end else if (running) begin
            phase <= two_op & ~phase;
            if (row_end) begin
                element  <= 3'd0;
                bist_row <= 1'b1;
                running  <= ~bist_row;
            end else if (element_end) begin
                element <= next_element;
            end
        end
    end

    // address counter
    logic       addr_clk;
    logic [9:0] next_addr;

    always_comb begin
        if (accept || row_end) begin
            next_addr = 10'd0;
        end else if (element_end) begin
            next_addr = next_down ? 10'd1023 : 10'd0;
        end else if (down) begin
            next_addr = bist_addr - 10'd1;
        end else begin
            next_addr = bist_addr + 10'd1;
        end
    end

    bbmux_clock_gate u_addr_gate (
        .clk       (clk),
        .enable    (accept | step),
        .test_en   (test_en),
        .gated_clk (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_addr <= 10'd0;
        end else begin
            bist_addr <= next_addr;
        end
    end

    // memory operations
    assign bist_active = busy;
    assign bist_we     = running & (two_op ? phase : (element == 3'd0));
    assign bist_re     = running & (two_op ? ~phase : (element == 3'd5));
    assign bist_wbit   = (element == 3'd1) | (element == 3'd3);
    assign bist_ebit   = (element == 3'd2) | (element == 3'd4);

    // drain and result
    logic [2:0] drain;
    logic       finish;
    logic [9:0] fail_now;

    assign fail_now = fail | {fail_meta, fail_buf};
    assign finish   = busy & ~running & (drain == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            pass  <= 1'b0;
            drain <= 3'd0;
        end else if (accept) begin
            busy  <= 1'b1;
            done  <= 1'b0;
            pass  <= 1'b0;
            drain <= DRAIN_CYCLES;
        end else if (finish) begin
            busy <= 1'b0;
            done <= 1'b1;
            pass <= (fail_now == 10'd0);
        end else if (busy && !running) begin
            drain <= drain - 3'd1;
        end
    end

    // failing macros, sticky for one run
    logic fail_clk;

    bbmux_clock_gate u_fail_gate (
        .clk       (clk),
        .enable    (accept | busy),
        .test_en   (test_en),
        .gated_clk (fail_clk)
    );

    always_ff @(posedge fail_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 10'd0;
        end else if (accept) begin
            fail <= 10'd0;
        end else begin
            fail <= fail_now;
        end
    end

endmodule
