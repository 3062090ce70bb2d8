// Metadata rings of the eight streams, held in two two-port SRAMs (streams 0
// to 3 and 4 to 7). Commits write {DNP, ISCR} at wr on port A. Port B of each
// macro takes one read a cycle, the frame builder's first, and otherwise
// refreshes a register copy of some stream's head entry (at sch) or oldest
// entry (at rel), chosen round-robin among the eight copies of that macro.
module bbmux_meta (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         test_en,
    input  logic         test_mode,

    input  logic         commit_valid,
    input  logic [2:0]   commit_stream,
    input  logic [21:0]  commit_iscr,
    input  logic [7:0]   commit_dnp,
    input  logic         adv_valid,
    input  logic [2:0]   adv_stream,
    input  logic [5:0]   adv_count,
    input  logic         rel_valid,
    input  logic [2:0]   rel_stream,

    input  logic         frd_valid,
    input  logic [2:0]   frd_stream,
    input  logic [5:0]   frd_index,
    output logic         frd_ready,
    output logic         frd_data_valid,
    output logic [21:0]  frd_iscr,
    output logic [7:0]   frd_dnp,

    output logic [55:0]  chip_count,
    output logic [55:0]  model_occ,
    output logic [7:0]   full,
    output logic [175:0] head_iscr,
    output logic [7:0]   head_valid,
    output logic [175:0] oldest_iscr,
    output logic [7:0]   oldest_valid,

    input  logic         bist_active,
    input  logic         bist_row,
    input  logic         bist_we,
    input  logic         bist_re,
    input  logic [7:0]   bist_addr,
    input  logic         bist_wbit,
    input  logic         bist_ebit,
    output logic [1:0]   bist_fail
);

    logic [6:0] wr_ptr  [8];
    logic [6:0] sch_ptr [8];
    logic [6:0] rel_ptr [8];

    logic [7:0] head_need;
    logic [7:0] head_flight;
    logic [7:0] oldest_need;
    logic [7:0] oldest_flight;

    // port B requests of each macro
    logic [1:0]  frd_hit;
    logic [1:0]  refresh_go;
    logic [2:0]  grant [2];
    logic [2:0]  priority_next [2];
    logic [7:0]  head_issue;
    logic [7:0]  oldest_issue;

    logic [1:0]  a_men;
    logic [7:0]  a_addr [2];
    logic [31:0] a_din  [2];
    logic [1:0]  b_men;
    logic [7:0]  b_addr [2];
    logic [31:0] b_dout [2];

    assign frd_ready = frd_valid && !bist_active;

    // read in flight, one stage a macro
    logic [1:0] read_valid;
    logic [1:0] read_frd;
    logic [1:0] read_oldest;
    logic [1:0] read_stream [2];
    logic [1:0] bist_check;
    logic       bist_expect;

    for (genvar m = 0; m < 2; m++) begin : g_macro
        logic [7:0] request;
        logic [2:0] priority_start;
        logic [1:0] grant_stream;
        logic       grant_oldest;
        logic [5:0] grant_index;

        assign request = {oldest_need[4*m +: 4], head_need[4*m +: 4]};

        always_comb begin
            logic found;
            found    = 1'b0;
            grant[m] = priority_start;
            for (int k = 0; k < 8; k++) begin
                logic [2:0] candidate;
                candidate = priority_start + 3'(k);
                if (!found && request[candidate]) begin
                    found    = 1'b1;
                    grant[m] = candidate;
                end
            end
        end

        assign frd_hit[m]       = frd_ready && frd_stream[2] == m;
        assign refresh_go[m]    = |request && !bist_active && !flush && !frd_hit[m];
        assign priority_next[m] = grant[m] + 3'd1;
        assign grant_stream     = grant[m][1:0];
        assign grant_oldest     = grant[m][2];
        assign grant_index      = grant_oldest ? rel_ptr[4*m + grant_stream][5:0] :
                                                 sch_ptr[4*m + grant_stream][5:0];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                priority_start <= '0;
            end else if (flush) begin
                priority_start <= '0;
            end else if (refresh_go[m]) begin
                priority_start <= priority_next[m];
            end
        end

        for (genvar j = 0; j < 4; j++) begin : g_issue
            assign head_issue[4*m + j]   = refresh_go[m] && !grant_oldest && grant_stream == j;
            assign oldest_issue[4*m + j] = refresh_go[m] && grant_oldest && grant_stream == j;
        end

        // port A, commit or BIST write
        always_comb begin
            if (bist_active) begin
                a_men[m]  = bist_we && bist_row == m;
                a_addr[m] = bist_addr;
                a_din[m]  = {32{bist_wbit}};
            end else begin
                a_men[m]  = commit_valid && commit_stream[2] == m;
                a_addr[m] = {commit_stream[1:0], wr_ptr[commit_stream][5:0]};
                a_din[m]  = {2'b00, commit_dnp, commit_iscr};
            end
        end

        // port B, BIST or frame builder or refresh
        always_comb begin
            if (bist_active) begin
                b_men[m]  = bist_re && bist_row == m;
                b_addr[m] = bist_addr;
            end else if (frd_hit[m]) begin
                b_men[m]  = 1'b1;
                b_addr[m] = {frd_stream[1:0], frd_index};
            end else begin
                b_men[m]  = refresh_go[m];
                b_addr[m] = {grant_stream, grant_index};
            end
        end

        bbmux_sram_tp u_sram (
            .clk    (clk),
            .a_men  (a_men[m]),
            .a_wen  (a_men[m]),
            .a_addr (a_addr[m]),
            .a_din  (a_din[m]),
            .b_men  (b_men[m]),
            .b_ren  (b_men[m]),
            .b_addr (b_addr[m]),
            .b_dout (b_dout[m])
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_valid[m]  <= 1'b0;
                read_frd[m]    <= 1'b0;
                read_oldest[m] <= 1'b0;
                read_stream[m] <= '0;
            end else begin
                read_valid[m]  <= !flush && (frd_hit[m] || refresh_go[m]);
                read_frd[m]    <= frd_hit[m];
                read_oldest[m] <= grant_oldest;
                read_stream[m] <= grant_stream;
            end
        end

        // BIST compare, kept out of the flush
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bist_check[m] <= 1'b0;
                bist_fail[m]  <= 1'b0;
            end else begin
                bist_check[m] <= bist_active && bist_re && bist_row == m;
                bist_fail[m]  <= bist_check[m] && b_dout[m] != {32{bist_expect}};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_expect <= 1'b0;
        end else begin
            bist_expect <= bist_ebit;
        end
    end

    // frame builder data
    logic        frd_return;
    logic        frd_macro;
    logic [31:0] frd_word;
    logic        frd_clk;

    assign frd_return = (read_valid[0] && read_frd[0]) || (read_valid[1] && read_frd[1]);
    assign frd_macro  = read_valid[1] && read_frd[1];
    assign frd_word   = b_dout[frd_macro];

    bbmux_clock_gate u_frd_gate (
        .clk       (clk),
        .enable    (frd_return),
        .test_en   (test_en),
        .gated_clk (frd_clk)
    );

    always_ff @(posedge frd_clk or negedge rst_n) begin
        if (!rst_n) begin
            frd_iscr <= '0;
            frd_dnp  <= '0;
        end else begin
            frd_iscr <= frd_word[21:0];
            frd_dnp  <= frd_word[29:22];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frd_data_valid <= 1'b0;
        end else begin
            frd_data_valid <= !flush && frd_return;
        end
    end

    // per-stream pointers and copies
    logic check_on;

    assign check_on = rst_n && !flush && !test_mode;

    for (genvar s = 0; s < 8; s++) begin : g_stream
        localparam int MACRO = s / 4;
        localparam int LOCAL = s % 4;

        logic        commit_here;
        logic        adv_here;
        logic        rel_here;
        logic [6:0]  wr_next;
        logic [6:0]  sch_next;
        logic [6:0]  rel_next;
        logic [6:0]  count_now;
        logic [6:0]  occ_now;
        logic        head_exists;
        logic        oldest_exists;
        logic        head_direct;
        logic        oldest_event;
        logic        head_return;
        logic        oldest_return;
        logic        head_load;
        logic        oldest_load;
        logic        head_clk;
        logic        oldest_clk;
        logic [21:0] head_copy;
        logic [21:0] oldest_copy;

        assign commit_here = commit_valid && commit_stream == s;
        assign adv_here    = adv_valid && adv_stream == s && adv_count != 6'd0;
        assign rel_here    = rel_valid && rel_stream == s;

        assign wr_next  = wr_ptr[s] + {6'd0, commit_here};
        assign sch_next = sch_ptr[s] + (adv_here ? {1'b0, adv_count} : 7'd0);
        assign rel_next = rel_ptr[s] + {6'd0, rel_here};

        assign count_now     = wr_ptr[s] - sch_ptr[s];
        assign occ_now       = sch_ptr[s] - rel_ptr[s];
        assign head_exists   = wr_next != sch_next;
        assign oldest_exists = sch_next != rel_next;

        assign chip_count[7*s +: 7] = count_now;
        assign model_occ[7*s +: 7]  = occ_now;
        assign full[s]              = wr_ptr[s] == {!rel_ptr[s][6], rel_ptr[s][5:0]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wr_ptr[s]  <= '0;
                sch_ptr[s] <= '0;
                rel_ptr[s] <= '0;
            end else if (flush) begin
                wr_ptr[s]  <= '0;
                sch_ptr[s] <= '0;
                rel_ptr[s] <= '0;
            end else begin
                wr_ptr[s]  <= wr_next;
                sch_ptr[s] <= sch_next;
                rel_ptr[s] <= rel_next;
            end
        end

        // When the new head is the entry being committed, we take it from the
        // commit instead of reading it back.
        assign head_direct   = commit_here && sch_next == wr_ptr[s];
        assign oldest_event  = rel_here || (adv_here && sch_ptr[s] == rel_ptr[s]);
        assign head_return   = read_valid[MACRO] && !read_frd[MACRO] && !read_oldest[MACRO] &&
                               read_stream[MACRO] == 2'(LOCAL);
        assign oldest_return = read_valid[MACRO] && !read_frd[MACRO] && read_oldest[MACRO] &&
                               read_stream[MACRO] == 2'(LOCAL);

        // head copy
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_valid[s]  <= 1'b0;
                head_need[s]   <= 1'b0;
                head_flight[s] <= 1'b0;
            end else if (flush) begin
                head_valid[s]  <= 1'b0;
                head_need[s]   <= 1'b0;
                head_flight[s] <= 1'b0;
            end else if (head_direct) begin
                head_valid[s]  <= 1'b1;
                head_need[s]   <= 1'b0;
                head_flight[s] <= 1'b0;
            end else if (adv_here) begin
                head_valid[s]  <= 1'b0;
                head_need[s]   <= head_exists;
                head_flight[s] <= 1'b0;
            end else if (head_issue[s]) begin
                head_need[s]   <= 1'b0;
                head_flight[s] <= 1'b1;
            end else if (head_return && head_flight[s]) begin
                head_valid[s]  <= 1'b1;
                head_flight[s] <= 1'b0;
            end
        end

        assign head_load = !flush && (head_direct ||
                           (!adv_here && !head_issue[s] && head_return && head_flight[s]));

        bbmux_clock_gate u_head_gate (
            .clk       (clk),
            .enable    (head_load),
            .test_en   (test_en),
            .gated_clk (head_clk)
        );

        always_ff @(posedge head_clk or negedge rst_n) begin
            if (!rst_n) begin
                head_copy <= '0;
            end else begin
                head_copy <= head_direct ? commit_iscr : b_dout[MACRO][21:0];
            end
        end

        // oldest copy
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                oldest_valid[s]  <= 1'b0;
                oldest_need[s]   <= 1'b0;
                oldest_flight[s] <= 1'b0;
            end else if (flush) begin
                oldest_valid[s]  <= 1'b0;
                oldest_need[s]   <= 1'b0;
                oldest_flight[s] <= 1'b0;
            end else if (oldest_event) begin
                oldest_valid[s]  <= 1'b0;
                oldest_need[s]   <= oldest_exists;
                oldest_flight[s] <= 1'b0;
            end else if (oldest_issue[s]) begin
                oldest_need[s]   <= 1'b0;
                oldest_flight[s] <= 1'b1;
            end else if (oldest_return && oldest_flight[s]) begin
                oldest_valid[s]  <= 1'b1;
                oldest_flight[s] <= 1'b0;
            end
        end

        assign oldest_load = !flush && !oldest_event && !oldest_issue[s] &&
                             oldest_return && oldest_flight[s];

        bbmux_clock_gate u_oldest_gate (
            .clk       (clk),
            .enable    (oldest_load),
            .test_en   (test_en),
            .gated_clk (oldest_clk)
        );

        always_ff @(posedge oldest_clk or negedge rst_n) begin
            if (!rst_n) begin
                oldest_copy <= '0;
            end else begin
                oldest_copy <= b_dout[MACRO][21:0];
            end
        end

        assign head_iscr[22*s +: 22]   = head_copy;
        assign oldest_iscr[22*s +: 22] = oldest_copy;

        // interface rules
        assert property (@(posedge clk) disable iff (!check_on)
            commit_here |-> !full[s]);
    end

    assert property (@(posedge clk) disable iff (!check_on)
        adv_valid |-> {1'b0, adv_count} <= chip_count[7*adv_stream +: 7]);

    assert property (@(posedge clk) disable iff (!check_on)
        rel_valid |-> model_occ[7*rel_stream +: 7] != 7'd0 && oldest_valid[rel_stream]);

    assert property (@(posedge clk) disable iff (!check_on)
        frd_valid && !frd_ready |=> frd_valid && $stable(frd_stream) && $stable(frd_index));

endmodule
