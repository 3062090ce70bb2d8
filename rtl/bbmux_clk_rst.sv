// Clock selection and reset generation for the core, input and SPI domains.
// In test mode the input and SPI clocks are replaced by clk and every reset
// follows the rst_n pad directly. Otherwise the chip reset and the input-port
// reset are released through synchronizers, and the SPI shift logic is held
// in reset while spi_cs_n is high or the slave has not yet been armed.
module bbmux_clk_rst (
    input  logic clk,
    input  logic in_clk,
    input  logic spi_sclk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic spi_cs_n,
    input  logic in_port_reset,
    output logic in_clk_int,
    output logic spi_clk_int,
    output logic rst_core_n,
    output logic rst_in_n,
    output logic rst_in_core_n,
    output logic rst_spi_n,
    output logic rst_spi_hold_n
);

    // clock selection
    bbmux_clock_mux u_in_clk_mux (
        .clk0    (in_clk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (in_clk_int)
    );

    bbmux_clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (spi_clk_int)
    );

    // chip and input-port reset synchronizers
    logic port_arst_n;
    logic core_sync_n;
    logic in_sync_n;
    logic in_core_sync_n;

    logic port_func_n;

    // The input-port reset comes from core flops, so it is kept off the
    // synchronizers in test mode to avoid scan data resetting them.
    assign port_func_n = rst_n & ~in_port_reset;

    bbmux_test_mux u_port_arst_mux (
        .in0 (port_func_n),
        .in1 (rst_n),
        .sel (test_mode),
        .out (port_arst_n)
    );

    bbmux_reset_sync u_core_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .rst_out_n (core_sync_n)
    );

    bbmux_reset_sync u_in_sync (
        .clk       (in_clk_int),
        .arst_n    (port_arst_n),
        .rst_out_n (in_sync_n)
    );

    bbmux_reset_sync u_in_core_sync (
        .clk       (clk),
        .arst_n    (port_arst_n),
        .rst_out_n (in_core_sync_n)
    );

    // SPI arming
    logic cs_high;
    logic armed;

    bbmux_sync u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (cs_high) begin
            armed <= 1'b1;
        end
    end

    // reset outputs, each selected by a test mux cell
    logic spi_func_n;

    assign spi_func_n = ~spi_cs_n & armed;

    bbmux_test_mux u_core_rst_mux (
        .in0 (core_sync_n),
        .in1 (rst_n),
        .sel (test_mode),
        .out (rst_core_n)
    );

    bbmux_test_mux u_in_rst_mux (
        .in0 (in_sync_n),
        .in1 (rst_n),
        .sel (test_mode),
        .out (rst_in_n)
    );

    bbmux_test_mux u_in_core_rst_mux (
        .in0 (in_core_sync_n),
        .in1 (rst_n),
        .sel (test_mode),
        .out (rst_in_core_n)
    );

    bbmux_test_mux u_spi_rst_mux (
        .in0 (spi_func_n),
        .in1 (rst_n),
        .sel (test_mode),
        .out (rst_spi_n)
    );

    assign rst_spi_hold_n = rst_n;

endmodule
