// SPI register port, mode 0. The shifter runs on spi_clk and is cleared while spi_cs_n
// is high. A finished command (read, 16th clock) or command and data (write, 48th clock)
// is copied into a holding register that spi_cs_n leaves alone and announced to the core
// by a request toggle. Read data come back through a core_clk register and an acknowledge
// that must arrive before the 32nd clock, which launches data bit 31.
module spi_slave (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        req_valid,
    output logic        req_write,
    output logic [14:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata
);

    // frame position, cleared between frames
    logic [6:0]  bit_count;
    logic        frame_write;
    logic [45:0] mosi_shift;
    logic [31:0] miso_shift;
    logic        read_command;
    logic        write_complete;
    logic        read_launch;

    always_ff @(posedge spi_clk or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            bit_count <= 7'd0;
        end else if (bit_count != 7'd64) begin
            bit_count <= bit_count + 7'd1;
        end
    end

    always_ff @(posedge spi_clk) begin
        mosi_shift <= {mosi_shift[44:0], spi_mosi};
    end

    always_ff @(posedge spi_clk) begin
        if (bit_count == 7'd0) begin
            frame_write <= spi_mosi;
        end
    end

    assign read_command   = (bit_count == 7'd15) && !frame_write;
    assign write_complete = (bit_count == 7'd47) && frame_write;
    assign read_launch    = (bit_count == 7'd31) && !frame_write;

    // holding register and request toggle
    logic        hold_write;
    logic [14:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        request;
    logic        read_tag;

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            hold_write <= 1'b0;
            hold_addr  <= 15'd0;
            hold_wdata <= 32'd0;
            request    <= 1'b0;
            read_tag   <= 1'b0;
        end else if (read_command) begin
            hold_write <= 1'b0;
            hold_addr  <= {mosi_shift[13:0], spi_mosi};
            request    <= !request;
            read_tag   <= !read_tag;
        end else if (write_complete) begin
            hold_write <= 1'b1;
            hold_addr  <= mosi_shift[45:31];
            hold_wdata <= {mosi_shift[30:0], spi_mosi};
            request    <= !request;
        end
    end

    // request into the core
    logic request_sync;
    logic request_seen;

    sync_2ff u_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (request),
        .q    (request_sync)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // The holding register has been stable for two core cycles when the toggle is seen,
    // and the next frame cannot change it before the core has taken the request.
    assign req_valid = (request_sync != request_seen);
    assign req_write = hold_write;
    assign req_addr  = hold_addr;
    assign req_wdata = hold_wdata;

    // read data, core side
    // The acknowledge carries the tag of the read that it answers rather than a plain
    // toggle, so a response that comes too late for its frame cannot be taken for the
    // next read's data.
    logic        pending_tag;
    logic        acknowledge;
    logic [31:0] read_data;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_tag <= 1'b0;
            acknowledge <= 1'b0;
            read_data   <= 32'd0;
        end else begin
            if (req_valid && !req_write) begin
                pending_tag <= read_tag;
            end
            if (rsp_valid) begin
                acknowledge <= pending_tag;
                read_data   <= rsp_rdata;
            end
        end
    end

    // read data, SPI side
    logic acknowledge_sync;
    logic read_ready;

    sync_2ff u_acknowledge_sync (
        .clk  (spi_clk),
        .rst_n(spi_rst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    assign read_ready = (acknowledge_sync == read_tag);

    // all ones when the answer is late
    always_ff @(posedge spi_clk or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            miso_shift <= 32'd0;
        end else if (read_launch) begin
            miso_shift <= read_ready ? read_data : 32'hFFFF_FFFF;
        end else begin
            miso_shift <= {miso_shift[30:0], 1'b0};
        end
    end

    assign spi_miso = miso_shift[31];

endmodule
