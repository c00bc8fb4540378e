`timescale 1ns/1ps

// ID and REVISION read over SPI after rst_n, with +revision=HEX as the expected value
module revision_read_tb;

    localparam realtime CORE_PERIOD = 7.5ns;
    localparam realtime PORT_PERIOD = 20ns;
    localparam realtime SPI_HALF = 25ns;
    localparam logic [14:0] REG_ID = 15'h0000;
    localparam logic [14:0] REG_REVISION = 15'h0006;
    localparam logic [31:0] ID_VALUE = 32'h5653_0001;

    logic core_clk = 1'b0;
    logic port_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [3:0] rx_data [4] = '{default: 4'h0};
    logic       rx_frame [4] = '{default: 1'b0};
    wire  [3:0] tx_data [4];
    wire        tx_frame [4];
    wire        spi_miso;

    vergennes dut (
        .p0_rx_data  (rx_data[0]),
        .p0_rx_frame (rx_frame[0]),
        .p0_tx_data  (tx_data[0]),
        .p0_tx_frame (tx_frame[0]),
        .p1_rx_data  (rx_data[1]),
        .p1_rx_frame (rx_frame[1]),
        .p1_tx_data  (tx_data[1]),
        .p1_tx_frame (tx_frame[1]),
        .p2_rx_data  (rx_data[2]),
        .p2_rx_frame (rx_frame[2]),
        .p2_tx_data  (tx_data[2]),
        .p2_tx_frame (tx_frame[2]),
        .p3_rx_data  (rx_data[3]),
        .p3_rx_frame (rx_frame[3]),
        .p3_tx_data  (tx_data[3]),
        .p3_tx_frame (tx_frame[3]),
        .core_clk    (core_clk),
        .port_clk    (port_clk),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    initial begin
        #1.37ns;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #6.91ns;
        forever #(PORT_PERIOD / 2) port_clk = ~port_clk;
    end

    // One read frame: the write bit, 15 address bits and 32 data clocks.
    // The chip shifts its word out on spi_miso in clocks 33 to 64.
    task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
        logic [47:0] bits;
        bits = {1'b0, address, 32'h0};
        data = 32'h0;
        spi_cs_n = 1'b0;
        for (int k = 1; k <= 64; k++) begin
            spi_mosi = k <= 48 ? bits[48 - k] : 1'b0;
            #(SPI_HALF);
            if (k >= 33)
                data = {data[30:0], spi_miso};
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #100ns;
    endtask

    int errors = 0;
    logic [31:0] revision = 32'h0000_0203;

    task automatic expect_read(input logic [14:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        spi_read(address, data);
        $display("%s (%h) reads %h, expected %h", name, address, data, expected);
        if (data !== expected)
            errors++;
    endtask

    // rst_n falls from X before the first SPI clock, as at power-up
    initial begin
        void'($value$plusargs("revision=%h", revision));
        #1ns;
        rst_n = 1'b0;
        #200ns;
        rst_n = 1'b1;
        #2us;
        expect_read(REG_ID, ID_VALUE, "ID");
        expect_read(REG_REVISION, revision, "REVISION");
        if (errors > 0)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
