// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps
module bbmux_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_clk = 1'b0;
    logic [7:0]  in_data = 8'h00;
    logic        in_sop = 1'b0;
    logic        in_valid = 1'b0;
    logic [2:0]  in_stream = 3'd0;
    logic        out_req = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire         out_clk;
    wire         out_sof;
    wire         out_valid;
    wire  [15:0] out_data;
    wire         spi_miso;

    bbmux_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_clk    (in_clk),
        .in_data   (in_data),
        .in_sop    (in_sop),
        .in_valid  (in_valid),
        .in_stream (in_stream),
        .out_req   (out_req),
        .out_clk   (out_clk),
        .out_sof   (out_sof),
        .out_valid (out_valid),
        .out_data  (out_data),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    always #4.854 clk = ~clk;
    always #5.0 in_clk = ~in_clk;

    int errors = 0;
    int checked = 0;

    // control outputs sampled on every core edge after reset
    always @(posedge clk) begin
        if (rst_n) begin
            checked++;
            if ($isunknown({out_clk, out_sof, out_valid})) begin
                errors++;
                if (errors < 10)
                    $display("XCHECK unknown control output at %0t: out_clk=%b out_sof=%b out_valid=%b", $time, out_clk, out_sof, out_valid);
            end
        end
    end

    initial begin
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        repeat (200) @(posedge clk);
        out_req = 1'b1;
        repeat (400) @(posedge clk);
        if (checked < 500)
            $error("XCHECK FAIL: only %0d samples", checked);
        else if (errors != 0)
            $error("XCHECK FAIL: %0d samples with an unknown control output", errors);
        else
            $display("XCHECK PASS: %0d samples, no unknown control output", checked);
        $finish;
    end

endmodule
