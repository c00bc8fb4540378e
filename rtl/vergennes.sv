// Vergennes-SW chip top: the 61-pad ring around the switch core
module vergennes (
    input  wire [3:0] p0_rx_data,
    input  wire       p0_rx_frame,
    output wire [3:0] p0_tx_data,
    output wire       p0_tx_frame,
    input  wire [3:0] p1_rx_data,
    input  wire       p1_rx_frame,
    output wire [3:0] p1_tx_data,
    output wire       p1_tx_frame,
    input  wire [3:0] p2_rx_data,
    input  wire       p2_rx_frame,
    output wire [3:0] p2_tx_data,
    output wire       p2_tx_frame,
    input  wire [3:0] p3_rx_data,
    input  wire       p3_rx_frame,
    output wire [3:0] p3_tx_data,
    output wire       p3_tx_frame,
    input  wire       core_clk,
    input  wire       port_clk,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en
);

    wire [15:0] rx_data_pin;
    wire [3:0]  rx_frame_pin;
    wire [15:0] tx_data_pin;
    wire [3:0]  tx_frame_pin;
    wire [15:0] rx_data_core;
    wire [3:0]  rx_frame_core;
    wire [15:0] tx_data_core;
    wire [3:0]  tx_frame_core;

    assign rx_data_pin  = {p3_rx_data, p2_rx_data, p1_rx_data, p0_rx_data};
    assign rx_frame_pin = {p3_rx_frame, p2_rx_frame, p1_rx_frame, p0_rx_frame};
    assign {p3_tx_data, p2_tx_data, p1_tx_data, p0_tx_data}     = tx_data_pin;
    assign {p3_tx_frame, p2_tx_frame, p1_tx_frame, p0_tx_frame} = tx_frame_pin;

    // link pads, port n on bits 4n+3..4n
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index++) begin : g_data
            sg13g2_IOPadIn u_rx_data_pad (
                .pad(rx_data_pin[bit_index]),
                .p2c(rx_data_core[bit_index])
            );
            sg13g2_IOPadOut16mA u_tx_data_pad (
                .pad(tx_data_pin[bit_index]),
                .c2p(tx_data_core[bit_index])
            );
        end
        for (bit_index = 0; bit_index < 4; bit_index++) begin : g_frame
            sg13g2_IOPadIn u_rx_frame_pad (
                .pad(rx_frame_pin[bit_index]),
                .p2c(rx_frame_core[bit_index])
            );
            sg13g2_IOPadOut16mA u_tx_frame_pad (
                .pad(tx_frame_pin[bit_index]),
                .c2p(tx_frame_core[bit_index])
            );
        end
    endgenerate

    // clock, reset, SPI and test pads
    wire core_clk_core;
    wire port_clk_core;
    wire spi_sclk_core;
    wire spi_cs_n_core;
    wire spi_mosi_core;
    wire spi_miso_core;
    wire rst_n_core;
    wire test_mode_core;
    wire scan_en_core;

    sg13g2_IOPadIn u_core_clk_pad (.pad(core_clk), .p2c(core_clk_core));
    sg13g2_IOPadIn u_port_clk_pad (.pad(port_clk), .p2c(port_clk_core));
    sg13g2_IOPadIn u_spi_sclk_pad (.pad(spi_sclk), .p2c(spi_sclk_core));
    sg13g2_IOPadIn u_spi_cs_n_pad (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_spi_mosi_pad (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_spi_miso_pad (.pad(spi_miso), .c2p(spi_miso_core));
    sg13g2_IOPadIn u_rst_n_pad (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn u_test_mode_pad (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn u_scan_en_pad (.pad(scan_en), .p2c(scan_en_core));

    // supply pads: one core pair a side, I/O pairs east and west
    (* keep *) sg13g2_IOPadVdd u_vdd_north_pad ();
    (* keep *) sg13g2_IOPadVss u_vss_north_pad ();
    (* keep *) sg13g2_IOPadVdd u_vdd_east_pad ();
    (* keep *) sg13g2_IOPadVss u_vss_east_pad ();
    (* keep *) sg13g2_IOPadVdd u_vdd_south_pad ();
    (* keep *) sg13g2_IOPadVss u_vss_south_pad ();
    (* keep *) sg13g2_IOPadVdd u_vdd_west_pad ();
    (* keep *) sg13g2_IOPadVss u_vss_west_pad ();
    (* keep *) sg13g2_IOPadIOVdd u_iovdd_east_pad ();
    (* keep *) sg13g2_IOPadIOVss u_iovss_east_pad ();
    (* keep *) sg13g2_IOPadIOVdd u_iovdd_west_pad ();
    (* keep *) sg13g2_IOPadIOVss u_iovss_west_pad ();

    vergennes_core u_core (
        .core_clk_in (core_clk_core),
        .port_clk_in (port_clk_core),
        .spi_sclk_in (spi_sclk_core),
        .rst_n_in    (rst_n_core),
        .test_mode   (test_mode_core),
        .scan_en     (scan_en_core),
        .rx_data     (rx_data_core),
        .rx_frame    (rx_frame_core),
        .tx_data     (tx_data_core),
        .tx_frame    (tx_frame_core),
        .spi_cs_n    (spi_cs_n_core),
        .spi_mosi    (spi_mosi_core),
        .spi_miso    (spi_miso_core)
    );

endmodule
