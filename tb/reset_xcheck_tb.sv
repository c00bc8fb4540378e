`timescale 1ns/1ps

// Four-state check that every output of the chip is known after rst_n
module reset_xcheck_tb;

    localparam realtime CORE_PERIOD = 8.474ns;
    localparam realtime PORT_PERIOD = 20ns;
    localparam realtime RESET_START = 1ns;
    localparam realtime RESET_LENGTH = 100ns;
    localparam realtime SETTLE = 2us;
    localparam realtime CHECK_END = 20us;
    localparam int REPORT_LIMIT = 10;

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

    // clocks at unrelated phases
    initial begin
        #1.37ns;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #6.91ns;
        forever #(PORT_PERIOD / 2) port_clk = ~port_clk;
    end

    // rst_n falls from X before the first clock edge, so that registers
    // reset only by its edge (the SPI side, whose clock is idle) see one.
    initial begin
        #(RESET_START);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
    end

    // outputs at every port_clk edge of the window
    int samples = 0;
    int unknown = 0;

    task automatic check_pin(input string name, input logic [3:0] value, input int width);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= REPORT_LIMIT)
                $display("%0.1f ns: %s is %s", $realtime, name,
                         width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
        end
    endtask

    always @(port_clk) begin
        if ($realtime >= RESET_START + RESET_LENGTH + SETTLE && $realtime <= RESET_START + RESET_LENGTH + CHECK_END) begin
            samples++;
            for (int port = 0; port < 4; port++) begin
                check_pin($sformatf("p%0d_tx_frame", port), {3'b000, tx_frame[port]}, 1);
                check_pin($sformatf("p%0d_tx_data", port), tx_data[port], 4);
            end
            check_pin("spi_miso", {3'b000, spi_miso}, 1);
        end
    end

    initial begin
        #(RESET_START + RESET_LENGTH + CHECK_END + 1ns);
        $display("xcheck: %0d port_clk edges from %0.1f to %0.1f us after reset, %0d unknown outputs",
                 samples, SETTLE / 1us, CHECK_END / 1us, unknown);
        if (samples == 0 || unknown > 0)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
