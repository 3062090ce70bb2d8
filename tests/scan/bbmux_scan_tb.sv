// Scan shift through the four chains of the final BBMUX netlist, from in_data[i] to out_data[i]
`timescale 1ns/1ps

module bbmux_scan_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD_NS = 40.0;

    // Chains are about 1,750 flops; one that shows no match within this many shifts is broken
    localparam int LONGEST = 4000;
    localparam int COMPARED = 1500;
    localparam int SHIFTS = LONGEST + COMPARED;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;

    wire clk_pin = clk;
    wire rst_n_pin = 1'b1;
    wire test_mode_pin = 1'b1;
    wire scan_en_pin = 1'b1;
    wire [7:0] in_data_pin = {4'b0000, scan_in};
    wire [2:0] in_stream_pin = 3'b000;
    wire in_clk_pin = 1'b0;
    wire in_sop_pin = 1'b0;
    wire in_valid_pin = 1'b0;
    wire out_req_pin = 1'b0;
    wire spi_sclk_pin = 1'b0;
    wire spi_cs_n_pin = 1'b1;
    wire spi_mosi_pin = 1'b0;
    wire [15:0] out_data_pin;
    wire out_clk_pin;
    wire out_sof_pin;
    wire out_valid_pin;
    wire spi_miso_pin;

    bbmux_chip dut (
        .clk(clk_pin),
        .rst_n(rst_n_pin),
        .test_mode(test_mode_pin),
        .scan_en(scan_en_pin),
        .in_clk(in_clk_pin),
        .in_data(in_data_pin),
        .in_stream(in_stream_pin),
        .in_sop(in_sop_pin),
        .in_valid(in_valid_pin),
        .out_clk(out_clk_pin),
        .out_data(out_data_pin),
        .out_sof(out_sof_pin),
        .out_valid(out_valid_pin),
        .out_req(out_req_pin),
        .spi_sclk(spi_sclk_pin),
        .spi_cs_n(spi_cs_n_pin),
        .spi_mosi(spi_mosi_pin),
        .spi_miso(spi_miso_pin)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // Bits go in and are read between rising edges, so a bit sent after edge k is read
    // after edge k + length.
    logic sent [CHAINS][SHIFTS];
    logic read [CHAINS][SHIFTS];

    initial begin
        int length;
        int failures;
        int mismatches;

        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                read[chain][shift] = out_data_pin[chain];
                sent[chain][shift] = 1'($urandom);
                scan_in[chain] = sent[chain][shift];
            end
        end

        // The chain's length is the shift count at which what is read repeats what was sent,
        // over the last bits, which no unknown start state reaches.
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = -1;
            for (int offset = 1; offset < LONGEST && length < 0; offset++) begin
                mismatches = 0;
                for (int shift = LONGEST; shift < SHIFTS && mismatches == 0; shift++) begin
                    if (read[chain][shift] !== sent[chain][shift - offset]) begin
                        mismatches++;
                    end
                end
                if (mismatches == 0) begin
                    length = offset;
                end
            end
            if (length > 0) begin
                $display("PASS chain %0d: in_data[%0d] to out_data[%0d] through %0d flops, %0d bits compared",
                         chain, chain, chain, length, COMPARED);
            end else begin
                $display("FAIL chain %0d: out_data[%0d] repeats in_data[%0d] at no length below %0d",
                         chain, chain, chain, LONGEST);
                failures++;
            end
        end

        if (failures > 0) begin
            $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("scan shift: all %0d chains passed", CHAINS);
        end
        $finish;
    end

endmodule
