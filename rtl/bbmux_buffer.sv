// Packet rings: one 1024x64 macro a stream, in a north row (streams 0 to 3,
// west to east) and a south row (4 to 7). Every macro has its own address
// stage, where a framer read wins over an adapter write and BIST owns the
// whole row while it runs, and a capture register at its output pins. The
// captured words run east through an OR chain of two stages a row, so a read
// requested in cycle n returns in cycle n + 5.
module bbmux_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        test_en,
    input  logic        test_mode,

    input  logic        wr_valid,
    input  logic [2:0]  wr_stream,
    input  logic [9:0]  wr_addr,
    input  logic [63:0] wr_data,
    output logic        wr_ready,

    input  logic        commit_valid,
    input  logic [2:0]  commit_stream,

    input  logic        rd_valid,
    input  logic [2:0]  rd_stream,
    input  logic [9:0]  rd_addr,
    output logic        rd_data_valid,
    output logic [63:0] rd_data,

    input  logic        free_valid,
    input  logic [2:0]  free_stream,
    output logic [47:0] count,

    input  logic        bist_active,
    input  logic        bist_row,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [9:0]  bist_addr,
    input  logic        bist_wbit,
    input  logic        bist_ebit,
    output logic [7:0]  bist_fail
);

    // write arbitration
    logic wr_take;

    assign wr_ready = !bist_active && !(rd_valid && rd_stream == wr_stream);
    assign wr_take  = wr_valid && wr_ready;

    // shared write data stage
    logic        din_load;
    logic        din_clk;
    logic [63:0] din_q;

    assign din_load = wr_take || (bist_active && bist_we);

    bbmux_clock_gate u_din_gate (
        .clk       (clk),
        .enable    (din_load),
        .test_en   (test_en),
        .gated_clk (din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_n) begin
        if (!rst_n) begin
            din_q <= '0;
        end else if (bist_active) begin
            din_q <= {64{bist_wbit}};
        end else begin
            din_q <= wr_data;
        end
    end

    // macros with address stage and capture register
    logic [7:0]  men_q;
    logic [7:0]  wen_q;
    logic [7:0]  ren_q;
    logic [7:0]  read_q;
    logic [7:0]  cap_valid_q;
    logic [63:0] cap_word [8];

    for (genvar s = 0; s < 8; s++) begin : g_macro
        logic       bist_own;
        logic       rd_hit;
        logic       wr_hit;
        logic       access;
        logic       addr_clk;
        logic [9:0] addr_q;
        logic [63:0] dout;
        logic       cap_load;
        logic       cap_clk;
        logic [63:0] cap_q;

        assign bist_own = bist_active && (bist_row == s[2]);
        assign rd_hit   = rd_valid && rd_stream == s[2:0];
        assign wr_hit   = wr_take && wr_stream == s[2:0];
        assign access   = bist_own ? (bist_we || bist_re) : (rd_hit || wr_hit);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                men_q[s] <= 1'b0;
                wen_q[s] <= 1'b0;
                ren_q[s] <= 1'b0;
            end else begin
                men_q[s] <= access;
                wen_q[s] <= bist_own ? bist_we : (!rd_hit && wr_hit);
                ren_q[s] <= bist_own ? bist_re : rd_hit;
            end
        end

        bbmux_clock_gate u_addr_gate (
            .clk       (clk),
            .enable    (access),
            .test_en   (test_en),
            .gated_clk (addr_clk)
        );

        always_ff @(posedge addr_clk or negedge rst_n) begin
            if (!rst_n) begin
                addr_q <= '0;
            end else if (bist_own) begin
                addr_q <= bist_addr;
            end else if (rd_hit) begin
                addr_q <= rd_addr;
            end else begin
                addr_q <= wr_addr;
            end
        end

        bbmux_sram_sp u_sram (
            .clk  (clk),
            .men  (men_q[s]),
            .wen  (wen_q[s]),
            .ren  (ren_q[s]),
            .addr (addr_q),
            .din  (din_q),
            .dout (dout)
        );

        // capture at the macro pins
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_q[s]      <= 1'b0;
                cap_valid_q[s] <= 1'b0;
            end else begin
                read_q[s]      <= men_q[s] && ren_q[s];
                cap_valid_q[s] <= read_q[s];
            end
        end

`ifdef BBMUX_GRADE
        // Speed grade BBMUX-120: the capture register loads the macro's pins with no gate in
        // front, on reads only, and the word is cleared behind it, where the next stage has a
        // whole cycle. cap_word is the same in every cycle as the clearing register gives.
        assign cap_load = read_q[s];

        bbmux_clock_gate u_cap_gate (
            .clk       (clk),
            .enable    (cap_load),
            .test_en   (test_en),
            .gated_clk (cap_clk)
        );

        always_ff @(posedge cap_clk or negedge rst_n) begin
            if (!rst_n) begin
                cap_q <= '0;
            end else begin
                cap_q <= dout;
            end
        end

        assign cap_word[s] = cap_valid_q[s] ? cap_q : '0;
`else
        assign cap_load = read_q[s] || cap_valid_q[s];

        bbmux_clock_gate u_cap_gate (
            .clk       (clk),
            .enable    (cap_load),
            .test_en   (test_en),
            .gated_clk (cap_clk)
        );

        always_ff @(posedge cap_clk or negedge rst_n) begin
            if (!rst_n) begin
                cap_q <= '0;
            end else if (read_q[s]) begin
                cap_q <= dout;
            end else begin
                cap_q <= '0;
            end
        end

        assign cap_word[s] = cap_q;
`endif
    end

    // eastward OR chain, one register a macro pair
    logic [3:0]  pair_valid_q;
    logic [63:0] pair_word [4];
    logic [1:0]  row_valid_q;
    logic [63:0] row_word [2];

    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic pair_load;
        logic pair_clk;
        logic pair_hit;
        logic [63:0] pair_q;

        assign pair_hit  = cap_valid_q[2 * p] || cap_valid_q[2 * p + 1];
        assign pair_load = pair_hit || pair_valid_q[p];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_valid_q[p] <= 1'b0;
            end else begin
                pair_valid_q[p] <= pair_hit;
            end
        end

        bbmux_clock_gate u_pair_gate (
            .clk       (clk),
            .enable    (pair_load),
            .test_en   (test_en),
            .gated_clk (pair_clk)
        );

        always_ff @(posedge pair_clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_q <= '0;
            end else begin
                pair_q <= cap_word[2 * p] | cap_word[2 * p + 1];
            end
        end

        assign pair_word[p] = pair_q;
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
        logic row_load;
        logic row_clk;
        logic row_hit;
        logic [63:0] row_q;

        assign row_hit  = pair_valid_q[2 * r] || pair_valid_q[2 * r + 1];
        assign row_load = row_hit || row_valid_q[r];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_valid_q[r] <= 1'b0;
            end else begin
                row_valid_q[r] <= row_hit;
            end
        end

        bbmux_clock_gate u_row_gate (
            .clk       (clk),
            .enable    (row_load),
            .test_en   (test_en),
            .gated_clk (row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                row_q <= '0;
            end else begin
                row_q <= pair_word[2 * r] | pair_word[2 * r + 1];
            end
        end

        assign row_word[r] = row_q;
    end

    assign rd_data = row_word[0] | row_word[1];

    // read valid alongside the data
    logic [4:0] rd_pipe_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pipe_q <= '0;
        end else begin
            rd_pipe_q <= {rd_pipe_q[3:0], rd_valid};
        end
    end

    assign rd_data_valid = rd_pipe_q[4];

    // BIST compare at the capture stage
    logic [2:0] bist_read_q;
    logic [2:0] bist_row_q;
    logic [2:0] bist_ebit_q;
    logic [7:0] bist_fail_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_q <= '0;
            bist_row_q  <= '0;
            bist_ebit_q <= '0;
        end else begin
            bist_read_q <= {bist_read_q[1:0], bist_active && bist_re};
            bist_row_q  <= {bist_row_q[1:0], bist_row};
            bist_ebit_q <= {bist_ebit_q[1:0], bist_ebit};
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_fail
        logic mismatch;

        assign mismatch = cap_word[s] != {64{bist_ebit_q[2]}};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bist_fail_q[s] <= 1'b0;
            end else begin
                bist_fail_q[s] <= bist_read_q[2] && bist_row_q[2] == s[2] && mismatch;
            end
        end
    end

    assign bist_fail = bist_fail_q;

    // occupied slots
    logic check_armed;
    logic check_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_armed <= 1'b0;
        end else begin
            check_armed <= 1'b1;
        end
    end

    assign check_on = check_armed && !test_mode;

    for (genvar s = 0; s < 8; s++) begin : g_count
        logic       inc;
        logic       dec;
        logic [5:0] count_q;

        assign inc = commit_valid && commit_stream == s[2:0];
        assign dec = free_valid && free_stream == s[2:0];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (flush) begin
                count_q <= '0;
            end else if (inc && !dec) begin
                count_q <= count_q + 6'd1;
            end else if (dec && !inc) begin
                count_q <= count_q - 6'd1;
            end
        end

        assign count[6 * s +: 6] = count_q;

        assert property (@(posedge clk) disable iff (!check_on) inc && !dec |-> count_q < 6'd42);
        assert property (@(posedge clk) disable iff (!check_on) dec && !inc |-> count_q != 6'd0);
        assert property (@(posedge clk) disable iff (!check_on) men_q[s] |-> !(wen_q[s] && ren_q[s]));
    end

    // interface rules
    assert property (@(posedge clk) disable iff (!check_on) rd_valid |-> !bist_active);
    assert property (@(posedge clk) disable iff (!check_on) rd_valid |-> rd_addr < 10'd1008);
    assert property (@(posedge clk) disable iff (!check_on) wr_valid && !bist_active |-> wr_addr < 10'd1008);
    assert property (@(posedge clk) disable iff (!check_on) wr_take |-> !(rd_valid && rd_stream == wr_stream));
    assert property (@(posedge clk) disable iff (!check_on) free_valid |-> rd_valid && rd_stream == free_stream);
    assert property (@(posedge clk) disable iff (!check_on) bist_active |-> !(bist_we && bist_re));

endmodule
