// Switch core: four ports, the crossbar, eight buffers, SPI registers and memory BIST.
// Ingress buffers are written on port_clk and read on core_clk; egress buffers the other way
// round. Every signal that crosses between clocks goes through a wrapper in this file.
module vergennes_core #(
    parameter int ROUTE_DEPTH = 128
) (
    input  logic        core_clk_in,
    input  logic        port_clk_in,
    input  logic        spi_sclk_in,
    input  logic        rst_n_in,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] rx_data,
    input  logic [3:0]  rx_frame,
    output logic [15:0] tx_data,
    output logic [3:0]  tx_frame,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso
);

    // clock roots; scan runs every tree from the port_clk pad
    logic core_clk;
    logic spi_clk;
    logic port_clk;

    assign port_clk = port_clk_in;

    clock_mux u_core_clk_mux (
        .clk_func   (core_clk_in),
        .clk_test   (port_clk_in),
        .select_test(test_mode),
        .clk_out    (core_clk)
    );

    clock_mux u_spi_clk_mux (
        .clk_func   (spi_sclk_in),
        .clk_test   (port_clk_in),
        .select_test(test_mode),
        .clk_out    (spi_clk)
    );

    // pin reset, released per domain
    logic core_rst_n;
    logic port_rst_n;
    logic spi_rst_n;

    reset_sync u_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (rst_n_in),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_port_rst_sync (
        .clk      (port_clk),
        .rst_n_in (rst_n_in),
        .test_mode(test_mode),
        .rst_n_out(port_rst_n)
    );

    reset_sync u_spi_rst_sync (
        .clk      (spi_clk),
        .rst_n_in (rst_n_in),
        .test_mode(test_mode),
        .rst_n_out(spi_rst_n)
    );

    // SPI slave and the register front end
    logic        spi_req_valid;
    logic        spi_req_write;
    logic [14:0] spi_req_addr;
    logic [31:0] spi_req_wdata;
    logic        spi_rsp_valid;
    logic [31:0] spi_rsp_rdata;

    spi_slave u_spi (
        .spi_clk   (spi_clk),
        .spi_rst_n (spi_rst_n),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .req_valid (spi_req_valid),
        .req_write (spi_req_write),
        .req_addr  (spi_req_addr),
        .req_wdata (spi_req_wdata),
        .rsp_valid (spi_rsp_valid),
        .rsp_rdata (spi_rsp_rdata)
    );

    logic        core_reset_req;
    logic        port_reset_req;
    logic        bist_hold_req;
    logic        bist_hold_ack;
    logic        core_in_reset;
    logic        port_in_reset;
    logic        fabric_in_reset;
    logic        core_regs_rst_n;
    logic        port_regs_rst_n;
    logic        fabric_core_rst_n;
    logic        fabric_port_rst_n;

    logic        reg_req_valid;
    logic        reg_req_write;
    logic [14:0] reg_req_addr;
    logic [31:0] reg_req_wdata;
    logic        reg_rsp_valid;
    logic [31:0] reg_rsp_rdata;

    reg_front u_front (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .req_valid      (spi_req_valid),
        .req_write      (spi_req_write),
        .req_addr       (spi_req_addr),
        .req_wdata      (spi_req_wdata),
        .rsp_valid      (spi_rsp_valid),
        .rsp_rdata      (spi_rsp_rdata),
        .core_reset_req (core_reset_req),
        .port_reset_req (port_reset_req),
        .core_in_reset  (core_in_reset),
        .port_in_reset  (port_in_reset),
        .fabric_in_reset(fabric_in_reset),
        .reg_req_valid  (reg_req_valid),
        .reg_req_write  (reg_req_write),
        .reg_req_addr   (reg_req_addr),
        .reg_req_wdata  (reg_req_wdata),
        .reg_rsp_valid  (reg_rsp_valid),
        .reg_rsp_rdata  (reg_rsp_rdata)
    );

    reset_ctrl u_resets (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .port_clk         (port_clk),
        .port_rst_n       (port_rst_n),
        .test_mode        (test_mode),
        .core_reset_req   (core_reset_req),
        .port_reset_req   (port_reset_req),
        .bist_hold_req    (bist_hold_req),
        .core_regs_rst_n  (core_regs_rst_n),
        .port_regs_rst_n  (port_regs_rst_n),
        .fabric_core_rst_n(fabric_core_rst_n),
        .fabric_port_rst_n(fabric_port_rst_n),
        .core_in_reset    (core_in_reset),
        .port_in_reset    (port_in_reset),
        .fabric_in_reset  (fabric_in_reset),
        .bist_hold_ack    (bist_hold_ack)
    );

    // core registers
    logic [11:0] thresholds;
    logic        bist_start;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic [7:0]  bist_fail;
    logic [3:0]  node_busy;
    logic [3:0]  node_packet_done;
    logic [3:0]  node_header_valid;
    logic [7:0]  node_header_latency [4];

    logic        bridge_req_valid;
    logic        bridge_req_write;
    logic [14:0] bridge_req_addr;
    logic [31:0] bridge_req_wdata;
    logic        bridge_rsp_valid;
    logic [31:0] bridge_rsp_rdata;

    reg_file u_regs (
        .clk                (core_clk),
        .rst_n              (core_regs_rst_n),
        .req_valid          (reg_req_valid),
        .req_write          (reg_req_write),
        .req_addr           (reg_req_addr),
        .req_wdata          (reg_req_wdata),
        .rsp_valid          (reg_rsp_valid),
        .rsp_rdata          (reg_rsp_rdata),
        .thresholds         (thresholds),
        .bist_start         (bist_start),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_fail          (bist_fail),
        .node_busy          (node_busy),
        .node_packet_done   (node_packet_done),
        .node_header_valid  (node_header_valid),
        .node_header_latency(node_header_latency),
        .port_req_valid     (bridge_req_valid),
        .port_req_write     (bridge_req_write),
        .port_req_addr      (bridge_req_addr),
        .port_req_wdata     (bridge_req_wdata),
        .port_rsp_valid     (bridge_rsp_valid),
        .port_rsp_rdata     (bridge_rsp_rdata)
    );

    // register access into the port domain: request one way, read data back
    logic        port_req_valid;
    logic        port_req_write;
    logic [14:0] port_req_addr;
    logic [31:0] port_req_wdata;
    logic        port_rsp_valid;
    logic [31:0] port_rsp_rdata;
    logic        bridge_req_busy;
    logic        bridge_rsp_busy;

    handshake_sync #(.WIDTH(48)) u_bridge_req (
        .src_clk  (core_clk),
        .src_rst_n(core_regs_rst_n),
        .src_push (bridge_req_valid),
        .src_data ({bridge_req_write, bridge_req_addr, bridge_req_wdata}),
        .src_busy (bridge_req_busy),
        .dst_clk  (port_clk),
        .dst_rst_n(port_rst_n),
        .dst_valid(port_req_valid),
        .dst_data ({port_req_write, port_req_addr, port_req_wdata})
    );

    handshake_sync #(.WIDTH(32)) u_bridge_rsp (
        .src_clk  (port_clk),
        .src_rst_n(port_rst_n),
        .src_push (port_rsp_valid),
        .src_data (port_rsp_rdata),
        .src_busy (bridge_rsp_busy),
        .dst_clk  (core_clk),
        .dst_rst_n(core_regs_rst_n),
        .dst_valid(bridge_rsp_valid),
        .dst_data (bridge_rsp_rdata)
    );

    // port-domain registers: route table access and link counters
    logic [3:0] route_access_valid;
    logic       route_access_write;
    logic [7:0] route_access_index;
    logic [2:0] route_access_wdata;
    logic [3:0] route_access_done;
    logic [2:0] route_access_rdata [4];
    logic [3:0] rx_accepted;
    logic [3:0] rx_dropped;
    logic [3:0] rx_error;
    logic [3:0] rx_retry;
    logic [3:0] tx_packet;
    logic [3:0] tx_retransmit;
    logic [3:0] rx_symbol_error;
    logic [3:0] tx_symbol_error;

    port_regs u_port_regs (
        .clk               (port_clk),
        .rst_n             (port_rst_n),
        .counters_rst_n    (port_regs_rst_n),
        .req_valid         (port_req_valid),
        .req_write         (port_req_write),
        .req_addr          (port_req_addr),
        .req_wdata         (port_req_wdata),
        .rsp_valid         (port_rsp_valid),
        .rsp_rdata         (port_rsp_rdata),
        .route_access_valid(route_access_valid),
        .route_access_write(route_access_write),
        .route_access_index(route_access_index),
        .route_access_wdata(route_access_wdata),
        .route_access_done (route_access_done),
        .route_access_rdata(route_access_rdata),
        .rx_accepted       (rx_accepted),
        .rx_dropped        (rx_dropped),
        .rx_error          (rx_error),
        .rx_retry          (rx_retry),
        .tx_packet         (tx_packet),
        .tx_retransmit     (tx_retransmit),
        .symbol_error      (rx_symbol_error | tx_symbol_error)
    );

    // memory BIST controller and the port-side clock switch of every buffer
    logic        bist_en;
    logic        bist_clk_sel;
    logic [7:0]  bist_clk_ack;
    logic [7:0]  collar_fail;
    logic [7:0]  collar_done;
    logic        bist_run;
    logic [2:0]  bist_step;
    logic        bist_port_b;
    logic        bist_descending;
    logic        bist_prng;

    mbist_ctrl u_mbist (
        .clk            (core_clk),
        .rst_n          (core_regs_rst_n),
        .start          (bist_start),
        .busy           (bist_busy),
        .done           (bist_done),
        .pass           (bist_pass),
        .fail           (bist_fail),
        .hold_req       (bist_hold_req),
        .hold_ack       (bist_hold_ack),
        .clk_sel_core   (bist_clk_sel),
        .clk_sel_ack    (&bist_clk_ack),
        .bist_en        (bist_en),
        .run            (bist_run),
        .step           (bist_step),
        .port_b         (bist_port_b),
        .descending     (bist_descending),
        .prng           (bist_prng),
        .collar_done    (&collar_done),
        .collar_fail    (collar_fail)
    );

    // per port: link, route table, writer and reader on either side of the buffers
    logic [3:0]  accept_prio [4];
    logic        read_req_valid [4];
    logic [1:0]  read_req_node [4];
    logic [1:0]  read_req_prio [4];
    logic [7:0]  read_req_age [4];
    logic [3:0]  node_grant [4];
    logic        read_word_valid [4];
    logic        read_word_last [4];
    logic [31:0] read_word_data [4];
    logic        grant_event [4];
    logic        node_out_valid [4];
    logic        node_out_first [4];
    logic        node_out_last [4];
    logic [31:0] node_out_data [4];

    genvar port;
    generate
        for (port = 0; port < 4; port++) begin : g_port

            // buffer clocks: the port side follows core_clk during BIST
            logic ingress_port_clk;
            logic egress_port_clk;

            clock_mux_glitchfree u_ingress_clk_mux (
                .clk_port    (port_clk),
                .port_rst_n  (port_rst_n),
                .clk_core    (core_clk),
                .core_rst_n  (core_rst_n),
                .test_mode   (test_mode),
                .select_core (bist_clk_sel),
                .selected_ack(bist_clk_ack[port]),
                .clk_out     (ingress_port_clk)
            );

            clock_mux_glitchfree u_egress_clk_mux (
                .clk_port    (port_clk),
                .port_rst_n  (port_rst_n),
                .clk_core    (core_clk),
                .core_rst_n  (core_rst_n),
                .test_mode   (test_mode),
                .select_core (bist_clk_sel),
                .selected_ack(bist_clk_ack[4+port]),
                .clk_out     (egress_port_clk)
            );

            // ingress buffer: port A written on the port side, port B read on the core side
            logic        ingress_a_men;
            logic        ingress_a_wen;
            logic [8:0]  ingress_a_addr;
            logic [31:0] ingress_a_din;
            logic [31:0] ingress_a_dout_q;
            logic        ingress_b_men;
            logic        ingress_b_ren;
            logic [8:0]  ingress_b_addr;
            logic [31:0] ingress_b_dout_q;
            logic        ingress_bist_a_men;
            logic        ingress_bist_a_wen;
            logic        ingress_bist_a_ren;
            logic [8:0]  ingress_bist_a_addr;
            logic [31:0] ingress_bist_a_din;
            logic        ingress_bist_b_men;
            logic        ingress_bist_b_wen;
            logic        ingress_bist_b_ren;
            logic [8:0]  ingress_bist_b_addr;
            logic [31:0] ingress_bist_b_din;

            sram_buffer u_ingress_buffer (
                .clk_a       (ingress_port_clk),
                .clk_b       (core_clk),
                .test_mode   (test_mode),
                .a_men       (ingress_a_men),
                .a_wen       (ingress_a_wen),
                .a_ren       (1'b0),
                .a_addr      (ingress_a_addr),
                .a_din       (ingress_a_din),
                .a_dout_q    (ingress_a_dout_q),
                .b_men       (ingress_b_men),
                .b_wen       (1'b0),
                .b_ren       (ingress_b_ren),
                .b_addr      (ingress_b_addr),
                .b_din       (32'd0),
                .b_dout_q    (ingress_b_dout_q),
                .bist_en     (bist_en),
                .bist_a_men  (ingress_bist_a_men),
                .bist_a_wen  (ingress_bist_a_wen),
                .bist_a_ren  (ingress_bist_a_ren),
                .bist_a_addr (ingress_bist_a_addr),
                .bist_a_din  (ingress_bist_a_din),
                .bist_b_men  (ingress_bist_b_men),
                .bist_b_wen  (ingress_bist_b_wen),
                .bist_b_ren  (ingress_bist_b_ren),
                .bist_b_addr (ingress_bist_b_addr),
                .bist_b_din  (ingress_bist_b_din)
            );

            mbist_collar #(.MEMORY(port)) u_ingress_collar (
                .clk        (core_clk),
                .rst_n      (core_regs_rst_n),
                .bist_en    (bist_en),
                .run        (bist_run),
                .step       (bist_step),
                .port_b     (bist_port_b),
                .descending (bist_descending),
                .prng       (bist_prng),
                .a_men      (ingress_bist_a_men),
                .a_wen      (ingress_bist_a_wen),
                .a_ren      (ingress_bist_a_ren),
                .a_addr     (ingress_bist_a_addr),
                .a_din      (ingress_bist_a_din),
                .a_dout_q   (ingress_a_dout_q),
                .b_men      (ingress_bist_b_men),
                .b_wen      (ingress_bist_b_wen),
                .b_ren      (ingress_bist_b_ren),
                .b_addr     (ingress_bist_b_addr),
                .b_din      (ingress_bist_b_din),
                .b_dout_q   (ingress_b_dout_q),
                .done       (collar_done[port]),
                .fail       (collar_fail[port])
            );

            // egress buffer: port A written on the core side, port B read on the port side
            logic        egress_a_men;
            logic        egress_a_wen;
            logic [8:0]  egress_a_addr;
            logic [31:0] egress_a_din;
            logic [31:0] egress_a_dout_q;
            logic        egress_b_men;
            logic        egress_b_ren;
            logic [8:0]  egress_b_addr;
            logic [31:0] egress_b_dout_q;
            logic        egress_bist_a_men;
            logic        egress_bist_a_wen;
            logic        egress_bist_a_ren;
            logic [8:0]  egress_bist_a_addr;
            logic [31:0] egress_bist_a_din;
            logic        egress_bist_b_men;
            logic        egress_bist_b_wen;
            logic        egress_bist_b_ren;
            logic [8:0]  egress_bist_b_addr;
            logic [31:0] egress_bist_b_din;

            sram_buffer u_egress_buffer (
                .clk_a       (core_clk),
                .clk_b       (egress_port_clk),
                .test_mode   (test_mode),
                .a_men       (egress_a_men),
                .a_wen       (egress_a_wen),
                .a_ren       (1'b0),
                .a_addr      (egress_a_addr),
                .a_din       (egress_a_din),
                .a_dout_q    (egress_a_dout_q),
                .b_men       (egress_b_men),
                .b_wen       (1'b0),
                .b_ren       (egress_b_ren),
                .b_addr      (egress_b_addr),
                .b_din       (32'd0),
                .b_dout_q    (egress_b_dout_q),
                .bist_en     (bist_en),
                .bist_a_men  (egress_bist_a_men),
                .bist_a_wen  (egress_bist_a_wen),
                .bist_a_ren  (egress_bist_a_ren),
                .bist_a_addr (egress_bist_a_addr),
                .bist_a_din  (egress_bist_a_din),
                .bist_b_men  (egress_bist_b_men),
                .bist_b_wen  (egress_bist_b_wen),
                .bist_b_ren  (egress_bist_b_ren),
                .bist_b_addr (egress_bist_b_addr),
                .bist_b_din  (egress_bist_b_din)
            );

            mbist_collar #(.MEMORY(4 + port)) u_egress_collar (
                .clk        (core_clk),
                .rst_n      (core_regs_rst_n),
                .bist_en    (bist_en),
                .run        (bist_run),
                .step       (bist_step),
                .port_b     (bist_port_b),
                .descending (bist_descending),
                .prng       (bist_prng),
                .a_men      (egress_bist_a_men),
                .a_wen      (egress_bist_a_wen),
                .a_ren      (egress_bist_a_ren),
                .a_addr     (egress_bist_a_addr),
                .a_din      (egress_bist_a_din),
                .a_dout_q   (egress_a_dout_q),
                .b_men      (egress_bist_b_men),
                .b_wen      (egress_bist_b_wen),
                .b_ren      (egress_bist_b_ren),
                .b_addr     (egress_bist_b_addr),
                .b_din      (egress_bist_b_din),
                .b_dout_q   (egress_b_dout_q),
                .done       (collar_done[4+port]),
                .fail       (collar_fail[4+port])
            );

            // receive side
            logic        rx_hdr_valid;
            logic        rx_word_valid;
            logic [31:0] rx_word_data;
            logic        rx_pkt_end;
            logic        rx_pkt_store;
            logic        slot_available;
            logic        route_valid;
            logic [2:0]  free_slots;
            logic        answer_valid;
            logic [2:0]  answer_type;
            logic [2:0]  answer_ackid;
            logic        symbol_valid;
            logic [2:0]  symbol_type;
            logic [2:0]  symbol_ackid;
            logic [2:0]  symbol_free;

            link_rx u_link_rx (
                .clk           (port_clk),
                .rst_n         (port_rst_n),
                .fabric_rst_n  (fabric_port_rst_n),
                .rx_data       (rx_data[4*port +: 4]),
                .rx_frame      (rx_frame[port]),
                .hdr_valid     (rx_hdr_valid),
                .word_valid    (rx_word_valid),
                .word_data     (rx_word_data),
                .pkt_end       (rx_pkt_end),
                .pkt_store     (rx_pkt_store),
                .slot_available(slot_available),
                .route_valid   (route_valid),
                .answer_valid  (answer_valid),
                .answer_type   (answer_type),
                .answer_ackid  (answer_ackid),
                .symbol_valid  (symbol_valid),
                .symbol_type   (symbol_type),
                .symbol_ackid  (symbol_ackid),
                .symbol_free   (symbol_free),
                .accepted      (rx_accepted[port]),
                .dropped       (rx_dropped[port]),
                .error         (rx_error[port]),
                .retry         (rx_retry[port]),
                .symbol_error  (rx_symbol_error[port])
            );

            logic       lookup_valid;
            logic [7:0] lookup_index;
            logic [2:0] lookup_entry;

            route_table #(.DEPTH(ROUTE_DEPTH)) u_route_table (
                .clk          (port_clk),
                .rst_n        (port_rst_n),
                .scan_en      (scan_en),
                .lookup_valid (lookup_valid),
                .lookup_index (lookup_index),
                .lookup_entry (lookup_entry),
                .access_valid (route_access_valid[port]),
                .access_write (route_access_write),
                .access_index (route_access_index),
                .access_wdata (route_access_wdata),
                .access_done  (route_access_done[port]),
                .access_rdata (route_access_rdata[port])
            );

            // descriptors cross in one Gray-pointer queue per priority
            logic [3:0] desc_push;
            logic [4:0] desc_wdata;
            logic [3:0] desc_full;
            logic [3:0] desc_pop;
            logic [3:0] desc_empty;
            logic [4:0] desc_head [4];
            logic [6:0] release_toggle;
            logic [6:0] release_toggle_sync;

            ingress_writer #(.PORT(port)) u_ingress_writer (
                .clk                (port_clk),
                .rst_n              (fabric_port_rst_n),
                .hdr_valid          (rx_hdr_valid),
                .word_valid         (rx_word_valid),
                .word_data          (rx_word_data),
                .pkt_end            (rx_pkt_end),
                .pkt_store          (rx_pkt_store),
                .slot_available     (slot_available),
                .route_valid        (route_valid),
                .free_slots         (free_slots),
                .lookup_valid       (lookup_valid),
                .lookup_index       (lookup_index),
                .lookup_entry       (lookup_entry),
                .mem_men            (ingress_a_men),
                .mem_wen            (ingress_a_wen),
                .mem_addr           (ingress_a_addr),
                .mem_din            (ingress_a_din),
                .desc_push          (desc_push),
                .desc_data          (desc_wdata),
                .desc_full          (desc_full),
                .release_toggle_sync(release_toggle_sync)
            );

            for (genvar prio = 0; prio < 4; prio++) begin : g_queue
                gray_fifo #(.WIDTH(5), .DEPTH(8)) u_desc_fifo (
                    .wr_clk  (port_clk),
                    .wr_rst_n(fabric_port_rst_n),
                    .wr_push (desc_push[prio]),
                    .wr_data (desc_wdata),
                    .wr_full (desc_full[prio]),
                    .rd_clk  (core_clk),
                    .rd_rst_n(fabric_core_rst_n),
                    .rd_pop  (desc_pop[prio]),
                    .rd_data (desc_head[prio]),
                    .rd_empty(desc_empty[prio])
                );
            end

            for (genvar slot = 0; slot < 7; slot++) begin : g_release
                sync_2ff u_release_sync (
                    .clk  (port_clk),
                    .rst_n(fabric_port_rst_n),
                    .d    (release_toggle[slot]),
                    .q    (release_toggle_sync[slot])
                );
            end

            ingress_reader u_ingress_reader (
                .clk           (core_clk),
                .rst_n         (fabric_core_rst_n),
                .desc_empty    (desc_empty),
                .desc_head     (desc_head),
                .desc_pop      (desc_pop),
                .node_accept   (accept_prio),
                .req_valid     (read_req_valid[port]),
                .req_node      (read_req_node[port]),
                .req_prio      (read_req_prio[port]),
                .req_age       (read_req_age[port]),
                .grant         ({node_grant[3][port], node_grant[2][port],
                                 node_grant[1][port], node_grant[0][port]}),
                .mem_men       (ingress_b_men),
                .mem_ren       (ingress_b_ren),
                .mem_addr      (ingress_b_addr),
                .mem_dout_q    (ingress_b_dout_q),
                .word_valid    (read_word_valid[port]),
                .word_last     (read_word_last[port]),
                .word_data     (read_word_data[port]),
                .release_toggle(release_toggle)
            );

            // crossbar node n feeds egress port n
            logic [3:0] node_req_valid;
            logic [1:0] node_req_prio [4];
            logic [7:0] node_req_age [4];
            logic [3:0] node_word_valid;
            logic [3:0] node_word_last;
            logic [31:0] node_word_data [4];

            for (genvar reader = 0; reader < 4; reader++) begin : g_request
                assign node_req_valid[reader]  = read_req_valid[reader] && (read_req_node[reader] == port);
                assign node_req_prio[reader]   = read_req_prio[reader];
                assign node_req_age[reader]    = read_req_age[reader];
                assign node_word_valid[reader] = read_word_valid[reader];
                assign node_word_last[reader]  = read_word_last[reader];
                assign node_word_data[reader]  = read_word_data[reader];
            end

            xbar_node u_node (
                .clk           (core_clk),
                .rst_n         (fabric_core_rst_n),
                .req_valid     (node_req_valid),
                .req_prio      (node_req_prio),
                .req_age       (node_req_age),
                .accept        (accept_prio[port]),
                .grant         (node_grant[port]),
                .word_valid    (node_word_valid),
                .word_last     (node_word_last),
                .word_data     (node_word_data),
                .grant_event   (grant_event[port]),
                .out_valid     (node_out_valid[port]),
                .out_first     (node_out_first[port]),
                .out_last      (node_out_last[port]),
                .out_data      (node_out_data[port]),
                .busy          (node_busy[port]),
                .packet_done   (node_packet_done[port]),
                .header_valid  (node_header_valid[port]),
                .header_latency(node_header_latency[port])
            );

            // egress writer and the credit that link_tx returns
            logic [2:0] commit_gray;
            logic [2:0] commit_gray_sync;
            logic       credit_push;
            logic [5:0] credit_data;
            logic       credit_busy;
            logic       credit_valid;
            logic [5:0] credit_core;

            egress_writer u_egress_writer (
                .clk          (core_clk),
                .rst_n        (fabric_core_rst_n),
                .thresholds   (thresholds),
                .accept       (accept_prio[port]),
                .grant_event  (grant_event[port]),
                .in_valid     (node_out_valid[port]),
                .in_first     (node_out_first[port]),
                .in_last      (node_out_last[port]),
                .in_data      (node_out_data[port]),
                .mem_men      (egress_a_men),
                .mem_wen      (egress_a_wen),
                .mem_addr     (egress_a_addr),
                .mem_din      (egress_a_din),
                .commit_gray  (commit_gray),
                .credit_valid (credit_valid),
                .credit_acked (credit_core[5:3]),
                .credit_free  (credit_core[2:0])
            );

            for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_commit
                sync_2ff u_commit_sync (
                    .clk  (port_clk),
                    .rst_n(fabric_port_rst_n),
                    .d    (commit_gray[bit_index]),
                    .q    (commit_gray_sync[bit_index])
                );
            end

            handshake_sync #(.WIDTH(6)) u_credit (
                .src_clk  (port_clk),
                .src_rst_n(fabric_port_rst_n),
                .src_push (credit_push),
                .src_data (credit_data),
                .src_busy (credit_busy),
                .dst_clk  (core_clk),
                .dst_rst_n(fabric_core_rst_n),
                .dst_valid(credit_valid),
                .dst_data (credit_core)
            );

            link_tx u_link_tx (
                .clk             (port_clk),
                .rst_n           (fabric_port_rst_n),
                .tx_data         (tx_data[4*port +: 4]),
                .tx_frame        (tx_frame[port]),
                .commit_gray_sync(commit_gray_sync),
                .mem_men         (egress_b_men),
                .mem_ren         (egress_b_ren),
                .mem_addr        (egress_b_addr),
                .mem_dout_q      (egress_b_dout_q),
                .answer_valid    (answer_valid),
                .answer_type     (answer_type),
                .answer_ackid    (answer_ackid),
                .symbol_valid    (symbol_valid),
                .symbol_type     (symbol_type),
                .symbol_ackid    (symbol_ackid),
                .symbol_free     (symbol_free),
                .free_slots      (free_slots),
                .credit_push     (credit_push),
                .credit_acked    (credit_data[5:3]),
                .credit_free     (credit_data[2:0]),
                .credit_busy     (credit_busy),
                .packet_sent     (tx_packet[port]),
                .retransmit      (tx_retransmit[port]),
                .symbol_error    (tx_symbol_error[port])
            );
        end
    endgenerate

endmodule
