// ISCR counter and release engine of the receiver-buffer models.
// The engine visits one stream a cycle in turn. A visit reads the stream's
// oldest timestamp, forms its due time in the next cycle and compares it with
// the ISCR in the one after, so a release leaves three cycles after the visit.
module bbmux_model (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         test_en,
    input  logic         test_mode,

    input  logic [175:0] cfg_delay,
    input  logic         iscr_load,
    input  logic [21:0]  iscr_load_value,
    input  logic [175:0] oldest_iscr,
    input  logic [7:0]   oldest_valid,
    input  logic [55:0]  model_occ,

    output logic [21:0]  iscr,
    output logic         rel_valid,
    output logic [2:0]   rel_stream
);

    // ISCR, one tick every four cycles
    // The flush leaves the ISCR running, because it is the time base of the
    // whole chip and not datapath state.
    logic [1:0] prescale;
    logic       tick;
    logic       iscr_clk;

    assign tick = prescale == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= '0;
        end else begin
            prescale <= prescale + 2'd1;
        end
    end

    bbmux_clock_gate u_gate_iscr (
        .clk       (clk),
        .enable    (tick | iscr_load),
        .test_en   (test_en),
        .gated_clk (iscr_clk)
    );

    always_ff @(posedge iscr_clk or negedge rst_n) begin
        if (!rst_n) begin
            iscr <= '0;
        end else if (iscr_load) begin
            iscr <= iscr_load_value;
        end else begin
            iscr <= iscr + 22'd1;
        end
    end

    // models holding packets
    logic [7:0] holding;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            holding[s] = oldest_valid[s] & (model_occ[7*s +: 7] != 7'd0);
        end
    end

    // visit
    logic [2:0] visit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit <= '0;
        end else if (flush) begin
            visit <= '0;
        end else begin
            visit <= visit + 3'd1;
        end
    end

    logic        read_valid;
    logic [2:0]  read_stream;
    logic        read_clk;
    logic [21:0] read_iscr;
    logic [21:0] read_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            read_stream <= '0;
        end else if (flush) begin
            read_valid  <= 1'b0;
            read_stream <= '0;
        end else begin
            read_valid  <= holding[visit];
            read_stream <= visit;
        end
    end

    bbmux_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (holding[visit]),
        .test_en   (test_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_iscr  <= '0;
            read_delay <= '0;
        end else begin
            read_iscr  <= oldest_iscr[22*visit +: 22];
            read_delay <= cfg_delay[22*visit +: 22];
        end
    end

    // due time
    logic        due_valid;
    logic [2:0]  due_stream;
    logic        due_clk;
    logic [21:0] due;
    logic        read_still;

    assign read_still = read_valid & holding[read_stream];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due_valid  <= 1'b0;
            due_stream <= '0;
        end else if (flush) begin
            due_valid  <= 1'b0;
            due_stream <= '0;
        end else begin
            due_valid  <= read_still;
            due_stream <= read_stream;
        end
    end

    bbmux_clock_gate u_gate_due (
        .clk       (clk),
        .enable    (read_still),
        .test_en   (test_en),
        .gated_clk (due_clk)
    );

    always_ff @(posedge due_clk or negedge rst_n) begin
        if (!rst_n) begin
            due <= '0;
        end else begin
            due <= read_iscr + read_delay;
        end
    end

    // release
    // The entry must have stayed valid since it was read. The next visit of a
    // released stream comes five cycles after rel_valid, when its oldest_valid
    // has already fallen for the moved pointer, so one entry is released once.
    logic [21:0] past_due;
    logic        release_now;

    assign past_due    = iscr - due;
    assign release_now = due_valid & holding[due_stream] & !past_due[21];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid  <= 1'b0;
            rel_stream <= '0;
        end else if (flush) begin
            rel_valid  <= 1'b0;
            rel_stream <= '0;
        end else begin
            rel_valid  <= release_now;
            rel_stream <= due_stream;
        end
    end

    // one release for each entry
    assert property (@(posedge clk) disable iff (test_mode) rel_valid |-> oldest_valid[rel_stream]);

endmodule
