// Output port at half the core rate. A toggle register makes out_clk, and
// every core edge at which it rises is an aligned edge: out_req is sampled
// there and the framer's word is registered onto the pins.
module bbmux_out_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        test_mode,
    input  logic        block_req,
    input  logic        out_req,
    input  logic        word_valid,
    input  logic        word_sof,
    input  logic [15:0] word_data,
    output logic        out_phase,
    output logic        req_pending,
    input  logic        req_take,
    output logic        out_clk,
    output logic        out_sof,
    output logic        out_valid,
    output logic [15:0] out_data
);

    // out_clk toggle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_clk <= 1'b0;
        end else begin
            out_clk <= ~out_clk;
        end
    end

    assign out_phase = ~out_clk;

    // frame request
    // Scan shift takes no frame request. With the pin gated by scan_en its
    // path stops in shift, where a hold fix against the 0 ns shift budget
    // would eat the setup margin that the forwarded clock leaves in use.
    logic req_in;

`ifdef BBMUX_GRADE
    // Speed grade BBMUX-120: in scan capture the tester drives out_req against clk with no
    // hold margin, and the delay cells that this needs would sit on the functional path, whose
    // setup the 60 MHz out_clk leaves short. Capture therefore takes the pin through a register
    // of its own, and only that register's input gets the delay; in use (test_mode low) the
    // pin goes straight to req_pending as before, and the register's input is held low, so that
    // no functional path ends there.
    logic req_test_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_test_q <= 1'b0;
        end else begin
            req_test_q <= out_req & test_mode;
        end
    end

    assign req_in = (test_mode ? req_test_q : out_req) & ~test_en;
`else
    assign req_in = out_req & ~test_en;
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pending <= 1'b0;
        end else if (req_take) begin
            req_pending <= 1'b0;
        end else if (out_phase && req_in && !block_req) begin
            req_pending <= 1'b1;
        end
    end

    // output registers
    logic data_clk;

    bbmux_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (out_phase),
        .test_en   (test_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 16'd0;
        end else begin
            out_data <= word_valid ? word_data : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof   <= 1'b0;
        end else if (out_phase) begin
            out_valid <= word_valid;
            out_sof   <= word_valid & word_sof;
        end
    end

    // A request is registered only at an aligned edge. Reset keeps
    // req_pending low, and scan data can set it at any edge.
    property p_pending_aligned;
        @(posedge clk) disable iff (test_mode) (!out_phase && !req_pending) |=> !req_pending;
    endproperty

    a_pending_aligned: assert property (p_pending_aligned);

endmodule
