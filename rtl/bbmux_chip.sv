// BBMUX chip: pad ring around the core

// The pad supply pins stay open here, because the pad ring joins them by abutment.
// The kit's input pad models declare the pad pin inout, so each input port
// reaches its pad through a net of its own.
/* verilator lint_off PINMISSING */

module bbmux_chip (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_clk,
    input  wire  [7:0]  in_data,
    input  wire         in_sop,
    input  wire         in_valid,
    input  wire  [2:0]  in_stream,
    input  wire         out_req,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    input  wire         test_mode,
    input  wire         scan_en,
    output wire         out_clk,
    output wire         out_sof,
    output wire         out_valid,
    output wire  [15:0] out_data,
    output wire         spi_miso
);

    // core side of the pads
    logic        core_clk;
    logic        core_rst_n;
    logic        core_in_clk;
    logic [7:0]  core_in_data;
    logic        core_in_sop;
    logic        core_in_valid;
    logic [2:0]  core_in_stream;
    logic        core_out_req;
    logic        core_spi_sclk;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_out_clk;
    logic        core_out_sof;
    logic        core_out_valid;
    logic [15:0] core_out_data;
    logic        core_spi_miso;
    logic        core_spi_miso_oe;

    // pad side of the input pads
    wire pad_clk;
    wire pad_rst_n;
    wire pad_in_clk;
    wire pad_in_data_0;
    wire pad_in_data_1;
    wire pad_in_data_2;
    wire pad_in_data_3;
    wire pad_in_data_4;
    wire pad_in_data_5;
    wire pad_in_data_6;
    wire pad_in_data_7;
    wire pad_in_sop;
    wire pad_in_valid;
    wire pad_in_stream_0;
    wire pad_in_stream_1;
    wire pad_in_stream_2;
    wire pad_out_req;
    wire pad_spi_sclk;
    wire pad_spi_cs_n;
    wire pad_spi_mosi;
    wire pad_test_mode;
    wire pad_scan_en;

    assign pad_clk = clk;
    assign pad_rst_n = rst_n;
    assign pad_in_clk = in_clk;
    assign pad_in_data_0 = in_data[0];
    assign pad_in_data_1 = in_data[1];
    assign pad_in_data_2 = in_data[2];
    assign pad_in_data_3 = in_data[3];
    assign pad_in_data_4 = in_data[4];
    assign pad_in_data_5 = in_data[5];
    assign pad_in_data_6 = in_data[6];
    assign pad_in_data_7 = in_data[7];
    assign pad_in_sop = in_sop;
    assign pad_in_valid = in_valid;
    assign pad_in_stream_0 = in_stream[0];
    assign pad_in_stream_1 = in_stream[1];
    assign pad_in_stream_2 = in_stream[2];
    assign pad_out_req = out_req;
    assign pad_spi_sclk = spi_sclk;
    assign pad_spi_cs_n = spi_cs_n;
    assign pad_spi_mosi = spi_mosi;
    assign pad_test_mode = test_mode;
    assign pad_scan_en = scan_en;

    // input pads
    sg13g2_IOPadIn u_pad_clk (
        .pad (pad_clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (pad_rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_in_clk (
        .pad (pad_in_clk),
        .p2c (core_in_clk)
    );

    sg13g2_IOPadIn u_pad_in_data_0 (
        .pad (pad_in_data_0),
        .p2c (core_in_data[0])
    );

    sg13g2_IOPadIn u_pad_in_data_1 (
        .pad (pad_in_data_1),
        .p2c (core_in_data[1])
    );

    sg13g2_IOPadIn u_pad_in_data_2 (
        .pad (pad_in_data_2),
        .p2c (core_in_data[2])
    );

    sg13g2_IOPadIn u_pad_in_data_3 (
        .pad (pad_in_data_3),
        .p2c (core_in_data[3])
    );

    sg13g2_IOPadIn u_pad_in_data_4 (
        .pad (pad_in_data_4),
        .p2c (core_in_data[4])
    );

    sg13g2_IOPadIn u_pad_in_data_5 (
        .pad (pad_in_data_5),
        .p2c (core_in_data[5])
    );

    sg13g2_IOPadIn u_pad_in_data_6 (
        .pad (pad_in_data_6),
        .p2c (core_in_data[6])
    );

    sg13g2_IOPadIn u_pad_in_data_7 (
        .pad (pad_in_data_7),
        .p2c (core_in_data[7])
    );

    sg13g2_IOPadIn u_pad_in_sop (
        .pad (pad_in_sop),
        .p2c (core_in_sop)
    );

    sg13g2_IOPadIn u_pad_in_valid (
        .pad (pad_in_valid),
        .p2c (core_in_valid)
    );

    sg13g2_IOPadIn u_pad_in_stream_0 (
        .pad (pad_in_stream_0),
        .p2c (core_in_stream[0])
    );

    sg13g2_IOPadIn u_pad_in_stream_1 (
        .pad (pad_in_stream_1),
        .p2c (core_in_stream[1])
    );

    sg13g2_IOPadIn u_pad_in_stream_2 (
        .pad (pad_in_stream_2),
        .p2c (core_in_stream[2])
    );

    sg13g2_IOPadIn u_pad_out_req (
        .pad (pad_out_req),
        .p2c (core_out_req)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (pad_spi_sclk),
        .p2c (core_spi_sclk)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (pad_spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (pad_spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (pad_test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (pad_scan_en),
        .p2c (core_scan_en)
    );

    // output pads
    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (core_out_clk)
    );

    sg13g2_IOPadOut16mA u_pad_out_sof (
        .pad (out_sof),
        .c2p (core_out_sof)
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (core_out_valid)
    );

    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .pad (out_data[0]),
        .c2p (core_out_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .pad (out_data[1]),
        .c2p (core_out_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .pad (out_data[2]),
        .c2p (core_out_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .pad (out_data[3]),
        .c2p (core_out_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .pad (out_data[4]),
        .c2p (core_out_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .pad (out_data[5]),
        .c2p (core_out_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .pad (out_data[6]),
        .c2p (core_out_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .pad (out_data[7]),
        .c2p (core_out_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_8 (
        .pad (out_data[8]),
        .c2p (core_out_data[8])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_9 (
        .pad (out_data[9]),
        .c2p (core_out_data[9])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_10 (
        .pad (out_data[10]),
        .c2p (core_out_data[10])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_11 (
        .pad (out_data[11]),
        .c2p (core_out_data[11])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_12 (
        .pad (out_data[12]),
        .c2p (core_out_data[12])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_13 (
        .pad (out_data[13]),
        .c2p (core_out_data[13])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_14 (
        .pad (out_data[14]),
        .c2p (core_out_data[14])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_15 (
        .pad (out_data[15]),
        .c2p (core_out_data[15])
    );

    sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (core_spi_miso),
        .c2p_en (core_spi_miso_oe)
    );

    // supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

    (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

    // core
    bbmux_core u_core (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .in_clk      (core_in_clk),
        .in_data     (core_in_data),
        .in_sop      (core_in_sop),
        .in_valid    (core_in_valid),
        .in_stream   (core_in_stream),
        .out_req     (core_out_req),
        .out_clk     (core_out_clk),
        .out_sof     (core_out_sof),
        .out_valid   (core_out_valid),
        .out_data    (core_out_data),
        .spi_sclk    (core_spi_sclk),
        .spi_cs_n    (core_spi_cs_n),
        .spi_mosi    (core_spi_mosi),
        .spi_miso    (core_spi_miso),
        .spi_miso_oe (core_spi_miso_oe)
    );

endmodule

/* verilator lint_on PINMISSING */
