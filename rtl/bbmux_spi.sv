// SPI slave, mode 0, most significant bit first. A transfer is a read flag,
// a 7-bit address, eight turnaround bits on a read, and 32 data bits. Each
// request is placed in a holding register and handed to the core by flipping
// req_toggle: a read after the 8th rising edge, a write at the 40th. The read
// data comes back with a flip of rsp_toggle, which is synchronized on sclk and
// loads the miso shift register before the 16th edge.
module bbmux_spi (
    input  logic        sclk,
    input  logic        rst_n,
    input  logic        hold_rst_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        cs_n,
    output logic        miso_oe,
    output logic        req_toggle,
    output logic        req_write,
    output logic [6:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_toggle,
    input  logic [31:0] rsp_rdata
);

    // edge counter and receive shift
    logic [5:0]  edge_count;
    logic [30:0] rx_shift;
    logic        is_read;
    logic [6:0]  addr;
    logic [6:0]  addr_next;

    assign addr_next = {rx_shift[5:0], mosi};

    always_ff @(posedge sclk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 6'd0;
            rx_shift   <= 31'd0;
            is_read    <= 1'b0;
            addr       <= 7'd0;
        end else begin
            if (edge_count != 6'd48) begin
                edge_count <= edge_count + 6'd1;
            end

            rx_shift <= {rx_shift[29:0], mosi};

            if (edge_count == 6'd0) begin
                is_read <= mosi;
            end

            if (edge_count == 6'd7) begin
                addr <= addr_next;
            end
        end
    end

    // holding register, cleared by the chip reset only
    logic read_handover;
    logic write_handover;

    assign read_handover  = is_read & (edge_count == 6'd7);
    assign write_handover = ~is_read & (edge_count == 6'd39);

    always_ff @(posedge sclk or negedge hold_rst_n) begin
        if (!hold_rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= 7'd0;
            req_wdata  <= 32'd0;
        end else if (read_handover) begin
            req_toggle <= ~req_toggle;
            req_write  <= 1'b0;
            req_addr   <= addr_next;
        end else if (write_handover) begin
            req_toggle <= ~req_toggle;
            req_write  <= 1'b1;
            req_addr   <= addr;
            req_wdata  <= {rx_shift, mosi};
        end
    end

    // read response
    // The toggle synchronizer and its last seen value survive the SPI reset,
    // because rsp_toggle is never cleared between transfers.
    logic rsp_sync;
    logic rsp_seen;
    logic rsp_new;

    bbmux_sync u_rsp_sync (
        .clk   (sclk),
        .rst_n (hold_rst_n),
        .d     (rsp_toggle),
        .q     (rsp_sync)
    );

    assign rsp_new = rsp_sync ^ rsp_seen;

    always_ff @(posedge sclk or negedge hold_rst_n) begin
        if (!hold_rst_n) begin
            rsp_seen <= 1'b0;
        end else begin
            rsp_seen <= rsp_sync;
        end
    end

    // transmit shift, bit 31 launched at edge 16 and bit 0 at edge 47
    logic [31:0] tx_shift;
    logic [31:0] tx_source;
    logic        launch;

    assign launch    = is_read & (edge_count >= 6'd15) & (edge_count <= 6'd46);
    assign tx_source = rsp_new ? rsp_rdata : tx_shift;

    always_ff @(posedge sclk or negedge rst_n) begin
        if (!rst_n) begin
            tx_shift <= 32'd0;
            miso     <= 1'b0;
        end else if (launch) begin
            tx_shift <= {tx_source[30:0], 1'b0};
            miso     <= tx_source[31];
        end else if (rsp_new) begin
            tx_shift <= rsp_rdata;
        end
    end

    assign miso_oe = ~cs_n;

endmodule
