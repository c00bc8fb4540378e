`timescale 1ns/1ps

// Chip-level testbench of the switch: four link partners, an SPI master and a scoreboard.
// Each run is chosen with +test=NAME and ends with BENCH PASS or BENCH FAIL.
module vergennes_tb;

    import link_pkg::*;

    localparam logic [14:0] REG_ID = 15'h0000;
    localparam logic [14:0] REG_CONTROL = 15'h0001;
    localparam logic [14:0] REG_STATUS = 15'h0002;
    localparam logic [14:0] REG_THRESHOLDS = 15'h0003;
    localparam logic [14:0] REG_BIST_CONTROL = 15'h0004;
    localparam logic [14:0] REG_BIST_STATUS = 15'h0005;
    localparam int RX_ACCEPTED = 0;
    localparam int RX_DROPPED = 1;
    localparam int RX_ERRORS = 2;
    localparam int RX_RETRIES = 3;
    localparam int TX_PACKETS = 4;
    localparam int TX_RETRANSMITS = 5;
    localparam int SYMBOL_ERRORS = 6;
    localparam int ROUTE_DEPTH = 128;
    localparam logic [31:0] REFUSED = 32'hFFFF_FFFF;
    localparam realtime PORT_PERIOD = 20ns;
    localparam realtime SPI_HALF = 25ns;

    // Clocks and pins
    realtime core_period = 8.474ns;
    logic core_clk = 1'b0;
    logic port_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    wire  spi_miso;

    link_if link0 (port_clk);
    link_if link1 (port_clk);
    link_if link2 (port_clk);
    link_if link3 (port_clk);

    // The partners' outputs reach the pins through plain variables of the bench
    logic [3:0] rx_data [4];
    logic       rx_frame [4];
    wire  [3:0] tx_data [4];
    wire        tx_frame [4];

    assign link0.from_chip_data = tx_data[0];
    assign link1.from_chip_data = tx_data[1];
    assign link2.from_chip_data = tx_data[2];
    assign link3.from_chip_data = tx_data[3];
    assign link0.from_chip_frame = tx_frame[0];
    assign link1.from_chip_frame = tx_frame[1];
    assign link2.from_chip_frame = tx_frame[2];
    assign link3.from_chip_frame = tx_frame[3];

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

    // The two clocks start at unrelated phases
    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            core_period = period_ns * 1ns;
        #1.37ns;
        forever #(core_period / 2) core_clk = ~core_clk;
    end

    initial begin
        #6.91ns;
        forever #(PORT_PERIOD / 2) port_clk = ~port_clk;
    end

    // Normal operation keeps both test pins low. The timing of the functional and BIST modes
    // rests on it: their scan data paths are false paths only while scan_en is 0.
    test_pins_low: assert property (@(posedge port_clk) !test_mode && !scan_en);

    Scoreboard board;
    LinkPartner partner[4];
    string test_name;
    int seed = 1;
    int route[4][256];
    int thresholds[4] = '{3, 2, 1, 0};

    // SPI master
    // One process drives every frame and spi_frame only hands it the request. The simulator
    // builds a task's body into each of its callers, and there are about 200.
    bit frame_pending;
    bit frame_write;
    logic [14:0] frame_address;
    logic [31:0] frame_data;
    int frame_clocks;
    logic [31:0] frame_result;
    realtime cs_high_since;
    realtime spi_extra_gap;

    task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                             output logic [31:0] result, input int clocks = 0);
        frame_write = write;
        frame_address = address;
        frame_data = data;
        frame_clocks = clocks;
        frame_pending = 1;
        wait (!frame_pending);
        result = frame_result;
    endtask

    // A frame of frame_clocks clocks, 48 for a write and 64 for a read when 0
    initial forever begin
        logic [47:0] bits;
        int length;
        bit miso_bad;
        wait (frame_pending);
        length = frame_clocks > 0 ? frame_clocks : (frame_write ? 48 : 64);
        bits = {frame_write, frame_address, frame_write ? frame_data : 32'h0};
        frame_result = 32'h0;
        miso_bad = 0;
        if ($realtime < cs_high_since + 50ns + spi_extra_gap)
            #(cs_high_since + 50ns + spi_extra_gap - $realtime);
        spi_extra_gap = 0;
        check(spi_miso === 1'b0, $sformatf("spi_miso not low between frames (before the frame to %h)", frame_address));
        spi_cs_n = 1'b0;
        for (int k = 1; k <= length; k++) begin
            spi_mosi = k <= 48 ? bits[48 - k] : 1'b0;
            #(SPI_HALF);
            if (!frame_write && k >= 33 && k <= 64)
                frame_result = {frame_result[30:0], spi_miso};
            else if (k <= 64 && spi_miso !== 1'b0)
                miso_bad = 1;
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end

        // Earliest legal end: spi_cs_n rises with the last falling edge
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        cs_high_since = $realtime;
        check(!miso_bad, $sformatf("spi_miso not low outside the data phase (address %h)", frame_address));
        check(!$isunknown(frame_result), $sformatf("SPI read of %h returned unknown bits", frame_address));
        frame_pending = 0;
    end

    task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
        logic [31:0] unused;
        spi_frame(1'b1, address, data, unused);
        if (address == REG_CONTROL || address == REG_BIST_CONTROL) begin
            for (int n = 0; n < 4; n++)
                partner[n].cut_allowed_until = $realtime + 2us;
        end
    endtask

    task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
        spi_frame(1'b0, address, 32'h0, data);
    endtask

    task automatic expect_read(input logic [14:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        spi_read(address, data);
        check(data === expected, $sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
    endtask

    function automatic logic [14:0] counter_address(int port, int index);
        return 15'(32'h20 + 8 * port + index);
    endfunction

    function automatic logic [14:0] node_address(int node, int index);
        return 15'(32'h10 + 4 * node + index);
    endfunction

    function automatic logic [14:0] route_address(int port, int destination);
        return 15'(32'h1000 + 32'h100 * port + destination);
    endfunction

    task automatic read_counter(input int port, input int index, output int value);
        logic [31:0] data;
        spi_read(counter_address(port, index), data);
        value = int'(data);
    endtask

    task automatic expect_counter(input int port, input int index, input int expected, input string name);
        int value;
        read_counter(port, index, value);
        check(value == expected, $sformatf("port %0d %s is %0d, expected %0d", port, name, value, expected));
    endtask

    task automatic clear_counters();
        for (int n = 0; n < 4; n++) begin
            for (int i = 0; i < 7; i++)
                spi_write(counter_address(n, i), 32'h0);
            for (int i = 0; i < 3; i++)
                spi_write(node_address(n, i), 32'h0);
        end
    endtask

    // Every node and port counter against the values given, -1 where anything goes
    task automatic expect_counters(input int node_values[4][3], input int port_values[4][7], input string what);
        string node_names[3] = '{"NODE_BUSY", "NODE_PACKETS", "NODE_HEADER_MAX"};
        string port_names[7] = '{"RX_ACCEPTED", "RX_DROPPED", "RX_ERRORS", "RX_RETRIES", "TX_PACKETS",
                                 "TX_RETRANSMITS", "SYMBOL_ERRORS"};
        for (int m = 0; m < 4; m++)
            for (int i = 0; i < 3; i++)
                if (node_values[m][i] >= 0)
                    expect_read(node_address(m, i), 32'(node_values[m][i]), $sformatf("%s %0d %s", node_names[i], m, what));
        for (int n = 0; n < 4; n++)
            for (int i = 0; i < 7; i++)
                if (port_values[n][i] >= 0)
                    expect_counter(n, i, port_values[n][i], $sformatf("%s %s", port_names[i], what));
    endtask

    // Route tables and thresholds

    task automatic set_route(input int port, input int destination, input int egress);
        // entries at or beyond the table's depth ignore writes and route nowhere
        route[port][destination] = destination < ROUTE_DEPTH ? egress : -1;
        spi_write(route_address(port, destination), egress >= 0 ? 32'(4 + egress) : 32'h1);
    endtask

    // Destination 0x10 + m leads to port m, 0x20 is written invalid and 0x30 is never loaded
    task automatic load_routes(input bit with_invalid);
        for (int n = 0; n < 4; n++) begin
            for (int m = 0; m < 4; m++)
                set_route(n, 8'h10 + m, m);
            if (with_invalid)
                set_route(n, 8'h20, -1);
        end
    endtask

    task automatic set_thresholds(input int t0, input int t1, input int t2, input int t3);
        thresholds = '{t0, t1, t2, t3};
        spi_write(REG_THRESHOLDS, 32'(t0 | t1 << 4 | t2 << 8 | t3 << 12));
        foreach (partner[n])
            partner[n].thresholds = thresholds;
    endtask

    // Check against the lower of the old and the reset thresholds until the reset has acted
    function automatic void relax_thresholds();
        int reset_value[4] = '{3, 2, 1, 0};
        foreach (partner[n])
            for (int p = 0; p < 4; p++)
                partner[n].thresholds[p] = thresholds[p] < reset_value[p] ? thresholds[p] : reset_value[p];
        thresholds = reset_value;
    endfunction

    function automatic void sync_thresholds();
        foreach (partner[n])
            partner[n].thresholds = thresholds;
    endfunction

    function automatic void forget_routes();
        foreach (route[n, d])
            route[n][d] = -1;
    endfunction

    // Traffic

    function automatic Packet send(int ingress, int destination, int priority_level, int words);
        Packet packet;
        packet = board.create(ingress, destination, priority_level, words, route[ingress][destination]);
        partner[ingress].send(packet);
        return packet;
    endfunction

    function automatic bit links_idle();
        foreach (partner[n])
            if (!partner[n].idle() || partner[n].out_frame.size() > 0)
                return 0;
        return 1;
    endfunction

    task automatic wait_settled(input realtime limit, input string what);
        realtime start;
        start = $realtime;
        while (board.unsettled() > 0 || !links_idle()) begin
            if ($realtime - start > limit) begin
                fail($sformatf("%s: %0d packets unsettled after %0t ps", what, board.unsettled(), $realtime - start));
                board.show_unsettled();
                foreach (partner[n])
                    partner[n].show_state();
                return;
            end
            #1us;
        end
        #(4 * PORT_PERIOD);
    endtask

    task automatic wait_links_up(input realtime limit);
        realtime start;
        bit up;
        start = $realtime;
        do begin
            #1us;
            up = 1;
            foreach (partner[n])
                if (partner[n].stopped || partner[n].chip_free == 0 || partner[n].status_received == 0)
                    up = 0;
        end while (!up && $realtime - start < limit);
        check(up, "links did not come up: no link-response or no buffer status from the chip");
    endtask

    task automatic random_traffic(input int count, input int max_words, input bit with_invalid);
        for (int i = 0; i < count; i++) begin
            int ingress;
            int destination;
            ingress = $urandom_range(3);
            destination = 8'h10 + $urandom_range(3);
            if (with_invalid && $urandom_range(7) == 0)
                destination = $urandom_range(1) ? 8'h20 : 8'h30;
            void'(send(ingress, destination, $urandom_range(3), $urandom_range(max_words, 1)));
        end
    endtask

    // Resets

    task automatic pin_reset(input realtime length);
        rst_n = 1'b0;
        board.mark_inside("rst_n");
        foreach (partner[n]) begin
            partner[n].in_reset = 1;
            partner[n].reset_link();
        end
        #(length);
        relax_thresholds();
        rst_n = 1'b1;
        foreach (partner[n])
            partner[n].in_reset = 0;
        forget_routes();
    endtask

    task automatic wait_status_clear(input realtime limit, input string what);
        logic [31:0] status;
        realtime start;
        start = $realtime;
        do
            spi_read(REG_STATUS, status);
        while (status[2:0] != 3'b000 && $realtime - start < limit);
        check(status[2:0] == 3'b000, $sformatf("%s: STATUS still %h after the release", what, status));
    endtask

    // Soft reset of minimum length: asserted and released by consecutive frames
    task automatic soft_reset_pulse(input logic [31:0] bits, input string what);
        spi_write(REG_CONTROL, bits);
        board.mark_inside(what);
        spi_write(REG_CONTROL, 32'h0);
        wait_status_clear(50us, what);
    endtask

    // rst_n starts high and falls, so that every asynchronous reset sees an edge
    task automatic bring_up();
        #2ns;
        rst_n = 1'b0;
        #200ns;
        rst_n = 1'b1;
        foreach (partner[n])
            partner[n].in_reset = 0;
        #1us;
        expect_read(REG_ID, 32'h5653_0001, "ID");
    endtask

    // BIST

    logic [31:0] bist_image [8 * 512];

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

    // Memory j from an instance name: j = port for an ingress buffer, 4 + port for an egress buffer
    function automatic int memory_number(string name);
        int port;
        port = -1;
        for (int i = 0; i + 6 <= name.len() && port < 0; i++)
            if (name.substr(i, i + 5) == "g_port")
                for (int k = i + 6; k < name.len() && port < 0; k++)
                    if (name.getc(k) >= "0" && name.getc(k) <= "3")
                        port = name.getc(k) - "0";
        if (port < 0)
            return -1;
        if (contains(name, "u_ingress"))
            return port;
        if (contains(name, "u_egress"))
            return 4 + port;
        return -1;
    endfunction

    // After a run every memory holds words 0 to 511 of its own pseudo-random stream
    task automatic check_bist_contents(input string what);
        bit seen[8];
        $readmemh("tests/cases/bist_image.hex", bist_image);
        check(sram_fault_pkg::instance_names.size() == 8,
              $sformatf("%s: %0d memory instances, expected 8", what, sram_fault_pkg::instance_names.size()));
        foreach (sram_fault_pkg::instance_names[k]) begin
            int memory;
            int wrong;
            int first_wrong;
            wrong = 0;
            first_wrong = 0;
            memory = memory_number(sram_fault_pkg::instance_names[k]);
            if (memory < 0 || seen[memory]) begin
                fail($sformatf("%s: no memory number for %s", what, sram_fault_pkg::instance_names[k]));
                continue;
            end
            seen[memory] = 1;
            for (int address = 511; address >= 0; address--)
                if (sram_fault_pkg::bist_contents[k][address] !== bist_image[512 * memory + address]) begin
                    wrong++;
                    first_wrong = address;
                end
            check(wrong == 0, $sformatf("%s: memory %0d holds %0d words off its pseudo-random stream, first word %0d is %h, expected %h",
                                        what, memory, wrong, first_wrong, sram_fault_pkg::bist_contents[k][first_wrong],
                                        bist_image[512 * memory + first_wrong]));
        end
        check(sram_fault_pkg::collisions == 0,
              $sformatf("%s: %0d words written through both ports at the same edge, first word %0d of %s", what,
                        sram_fault_pkg::collisions, sram_fault_pkg::collision_address,
                        sram_fault_pkg::collision_instance >= 0 ? sram_fault_pkg::instance_names[sram_fault_pkg::collision_instance] : "none"));
    endtask

    task automatic run_bist(output logic [31:0] result, input string what);
        realtime start;
        spi_write(REG_BIST_CONTROL, 32'h1);
        start = $realtime;
        do begin
            #5us;
            spi_read(REG_BIST_STATUS, result);
        end while (result[0] && $realtime - start < 400us);
        check(!result[0], $sformatf("%s: BIST still busy after %0t ps", what, $realtime - start));
        check(result[1], $sformatf("%s: BIST_STATUS %h without DONE", what, result));
        $display("%s: BIST run took about %0.1f us, BIST_STATUS %h", what, ($realtime - start) / 1us, result);
    endtask

    // Traffic and register figures
    task automatic test_traffic();
        int header_max;
        int crossing_max;
        int per_node[4];
        int counted[4];
        int accepted_before[4];
        int delivered_before[4];

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        clear_counters();

        // Header latency, one packet at a time into an idle switch
        for (int m = 0; m < 4; m++) begin
            void'(send((m + 1) % 4, 8'h10 + m, m, 1));
            wait_settled(50us, "header figure");
            void'(send((m + 2) % 4, 8'h10 + m, 3 - m, 4));
            wait_settled(50us, "header figure");
        end
        header_max = 0;
        for (int m = 0; m < 4; m++) begin
            logic [31:0] value;
            spi_read(node_address(m, 2), value);
            check(value > 0 && value < 256, $sformatf("NODE_HEADER_MAX %0d is %0d after two packets", m, value));
            if (int'(value) > header_max)
                header_max = int'(value);
            expect_read(node_address(m, 1), 2, $sformatf("NODE_PACKETS %0d", m));
        end
        $display("R9: largest header latency over the nodes is %0d core cycles (goal at most 6)", header_max);
        $display("FIGURE header_cycles %0d", header_max);
        check(header_max <= 6, $sformatf("header latency %0d exceeds 6 core cycles", header_max));

        // All four links at line rate with 256-byte payloads
        for (int m = 0; m < 4; m++) begin
            spi_write(node_address(m, 0), 32'h0);
            spi_write(node_address(m, 1), 32'h0);
            delivered_before[m] = board.delivered_to[m];
        end
        for (int round = 0; round < 6; round++)
            for (int n = 0; n < 4; n++)
                void'(send(n, 8'h10 + (n + 1 + round % 3) % 4, (round + n) % 4, 64));
        wait_settled(400us, "line-rate traffic");
        crossing_max = 0;
        for (int m = 0; m < 4; m++) begin
            logic [31:0] busy;
            logic [31:0] packets;
            spi_read(node_address(m, 0), busy);
            spi_read(node_address(m, 1), packets);
            counted[m] = board.delivered_to[m] - delivered_before[m];
            check(int'(packets) == counted[m], $sformatf("NODE_PACKETS %0d is %0d, the partner took %0d", m, packets, counted[m]));
            if (packets > 0) begin
                per_node[m] = int'((busy + packets - 1) / packets);
                $display("node %0d: %0d busy cycles for %0d packets, %0d per packet", m, busy, packets, per_node[m]);
                if (per_node[m] > crossing_max)
                    crossing_max = per_node[m];
            end
        end
        $display("FIGURE crossing_cycles %0d", crossing_max);
        check(crossing_max > 0 && crossing_max <= 72, $sformatf("crossing time %0d cycles is outside 1 to 72", crossing_max));

        // Port counters of a clean run
        for (int n = 0; n < 4; n++) begin
            expect_counter(n, RX_ACCEPTED, board.accepted_from[n], "RX_ACCEPTED");
            expect_counter(n, TX_PACKETS, board.delivered_to[n], "TX_PACKETS");
            expect_counter(n, RX_DROPPED, 0, "RX_DROPPED");
            expect_counter(n, RX_ERRORS, 0, "RX_ERRORS");
            expect_counter(n, RX_RETRIES, 0, "RX_RETRIES");
            expect_counter(n, TX_RETRANSMITS, 0, "TX_RETRANSMITS");
            expect_counter(n, SYMBOL_ERRORS, 0, "SYMBOL_ERRORS");
        end

        // Counters through each reset, on a quiet switch
        begin
            int node_values[4][3];
            int port_values[4][7];
            int accepted[4];

            $display("PORT_RESET clears the port counters and keeps the node counters");
            for (int m = 0; m < 4; m++)
                for (int i = 0; i < 3; i++)
                    node_values[m][i] = -1;
            for (int m = 0; m < 4; m++) begin
                logic [31:0] data;
                spi_read(node_address(m, 1), data);
                node_values[m][1] = int'(data);
            end
            foreach (port_values[n, i])
                port_values[n][i] = 0;
            soft_reset_pulse(32'h2, "PORT_RESET on a quiet switch");
            wait_settled(50us, "links after PORT_RESET");
            expect_counters(node_values, port_values, "after PORT_RESET");

            $display("CORE_RESET clears the node counters and keeps the port counters");
            for (int n = 0; n < 4; n++)
                void'(send(n, 8'h10 + (n + 2) % 4, 1, 2));
            wait_settled(50us, "traffic before CORE_RESET");
            for (int n = 0; n < 4; n++) begin
                read_counter(n, RX_ACCEPTED, accepted[n]);
                check(accepted[n] > 0, $sformatf("port %0d counted no packet before CORE_RESET", n));
            end
            soft_reset_pulse(32'h1, "CORE_RESET on a quiet switch");
            wait_settled(50us, "links after CORE_RESET");
            foreach (node_values[m, i])
                node_values[m][i] = 0;
            foreach (port_values[n, i])
                port_values[n][i] = -1;
            for (int n = 0; n < 4; n++)
                port_values[n][RX_ACCEPTED] = accepted[n];
            expect_counters(node_values, port_values, "after CORE_RESET");

            $display("rst_n clears the counters");
            for (int n = 0; n < 4; n++)
                void'(send(n, 8'h10 + (n + 3) % 4, 2, 2));
            wait_settled(50us, "traffic before rst_n");
            pin_reset(100ns);
            #1us;
            foreach (port_values[n, i])
                port_values[n][i] = i == RX_ACCEPTED || i == TX_PACKETS ? 0 : -1;
            expect_counters(node_values, port_values, "after rst_n");
            expect_read(REG_THRESHOLDS, 32'h0123, "THRESHOLDS after rst_n");
        end
    endtask

    // Memory BIST with live links in both directions
    task automatic test_bist();
        logic [31:0] result;
        realtime start;
        realtime first_busy;
        realtime last_busy;

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        $display("Second review case 3: BIST started with live links in both directions");
        random_traffic(40, 16, 0);
        #8us;

        spi_write(REG_BIST_CONTROL, 32'h1);
        board.mark_inside("BIST start");
        start = $realtime;

        // A second start during the run is ignored
        spi_write(REG_BIST_CONTROL, 32'h1);
        spi_read(REG_BIST_STATUS, result);
        check(result[0] && !result[1], $sformatf("BIST_STATUS %h during the run, expected BUSY alone", result));
        first_busy = $realtime;
        last_busy = first_busy;
        expect_read(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL");
        do begin
            #5us;
            spi_read(REG_BIST_STATUS, result);
            if (result[0])
                last_busy = $realtime;
        end while (result[0] && $realtime - start < 400us);
        $display("BIST: all eight memories took about %0.1f us, BIST_STATUS %h", ($realtime - start) / 1us, result);

        // Power window: between the first and the last status read that saw BUSY
        $display("FIGURE bist_busy_from_ns %0d", longint'(first_busy / 1ns));
        $display("FIGURE bist_busy_to_ns %0d", longint'(last_busy / 1ns));
        check(!result[0] && result[1] && result[2] && result[15:8] == 8'h00,
              $sformatf("BIST_STATUS %h, expected DONE and PASS with no FAIL bit", result));
        check_bist_contents("BIST with live links");

        // Links resume with link-request, and the traffic must finish
        random_traffic(12, 8, 0);
        wait_settled(300us, "traffic after BIST");
        expect_read(REG_BIST_STATUS, result, "BIST_STATUS after the links resumed");
    endtask

    // Stuck bit in one memory, found by which model instances a known packet writes
    task automatic test_bist_fault();
        int ingress_memory;
        int egress_memory;
        logic [31:0] result;
        Packet early[4];

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        sram_fault_pkg::clear_log();
        void'(send(1, 8'h12, 2, 4));
        wait_settled(50us, "memory probe");
        check(sram_fault_pkg::write_order.size() == 2,
              $sformatf("a packet from port 1 to port 2 wrote %0d memories, expected 2", sram_fault_pkg::write_order.size()));
        if (sram_fault_pkg::write_order.size() < 2)
            return;
        ingress_memory = sram_fault_pkg::write_order[0];
        egress_memory = sram_fault_pkg::write_order[1];
        $display("ingress buffer of port 1 is %s", sram_fault_pkg::instance_names[ingress_memory]);
        $display("egress buffer of port 2 is %s", sram_fault_pkg::instance_names[egress_memory]);

        // Memory 6, egress buffer of port 2: bit 13 of word 0x0A5 stuck at 1
        sram_fault_pkg::set_stuck(egress_memory, 9'h0A5, 13, 1'b1);
        run_bist(result, "stuck-at-1 in memory 6");
        check(!result[2] && result[15:8] == 8'h40, $sformatf("BIST_STATUS %h, expected FAIL bit 14 alone", result));

        // Memory 1, ingress buffer of port 1: bit 30 of word 0x1FF stuck at 0
        sram_fault_pkg::set_stuck(ingress_memory, 9'h1FF, 30, 1'b0);
        run_bist(result, "stuck-at-0 in memory 1");
        check(!result[2] && result[15:8] == 8'h02, $sformatf("BIST_STATUS %h, expected FAIL bit 9 alone", result));

        // Without the fault the next run passes. Packets queued before it wait at the partners
        // for the chip's link-request after the run, so they are written into every ingress and
        // egress buffer as early as the link allows after the clocks have switched back.
        sram_fault_pkg::clear_faults();
        foreach (partner[n])
            partner[n].hold_for_request = 1;
        for (int n = 0; n < 4; n++)
            early[n] = send(n, 8'h10 + (n + 1) % 4, 3, 16);
        run_bist(result, "fault removed");
        check(result[2] && result[15:8] == 8'h00, $sformatf("BIST_STATUS %h, expected PASS", result));
        wait_settled(50us, "packets right after the run");
        for (int n = 0; n < 4; n++) begin
            realtime after_request;
            after_request = early[n].last_end_at - partner[n].request_received_at;
            $display("port %0d: packet %0d ended %0.2f us after the chip's link-request", n, early[n].id, after_request / 1us);
            check(early[n].delivered == 1 && after_request < 200 * PORT_PERIOD,
                  $sformatf("packet %0d from port %0d: delivered %0d, ended %0.2f us after the chip's link-request",
                            early[n].id, n, early[n].delivered, after_request / 1us));
        end
        for (int i = 0; i < 6; i++)
            void'(send(1, 8'h12, i % 4, 8));
        wait_settled(200us, "traffic after BIST");
    endtask

    // Link errors, lost and late acknowledges, unroutable packets
    task automatic test_errors();
        int dropped[4];
        int accepted_before;
        realtime start;
        int requests;
        int value;

        bring_up();
        load_routes(1);
        wait_links_up(100us);
        clear_counters();

        $display("R3: packets to unloaded and invalid route entries");
        for (int n = 0; n < 4; n++) begin
            void'(send(n, 8'h20, 0, 2));
            void'(send(n, 8'h10 + (n + 1) % 4, 1, 2));
            void'(send(n, 8'h30, 3, 1));
            void'(send(n, 8'h10 + (n + 2) % 4, 2, 3));
        end
        wait_settled(100us, "R3");
        for (int n = 0; n < 4; n++) begin
            expect_counter(n, RX_DROPPED, 2, "RX_DROPPED");
            expect_counter(n, RX_ACCEPTED, 2, "RX_ACCEPTED");
        end

        // Port 0's table is filled and the others get one more valid entry last, so a write that
        // also lands on another entry, in its own table or another, makes that entry valid.
        $display("R3: a packet to every entry, with port 0's table full and the others as loaded");
        for (int destination = 0; destination < ROUTE_DEPTH; destination++)
            set_route(0, destination, destination % 4);
        for (int n = 1; n < 4; n++)
            set_route(n, 8'h7E, (n + 1) % 4);
        for (int destination = 0; destination < ROUTE_DEPTH; destination++)
            for (int n = 0; n < 4; n++)
                void'(send(n, destination, destination % 4, 1));
        wait_settled(200us, "a packet to every entry");
        for (int n = 0; n < 4; n++)
            expect_counter(n, RX_DROPPED, board.dropped_at[n], "RX_DROPPED");

        $display("R2: lost packet-accepted recovered by the next acknowledge");
        requests = partner[1].requests_received;
        partner[1].lose_accepts = 1;
        void'(send(0, 8'h11, 3, 1));
        void'(send(0, 8'h11, 3, 1));
        start = $realtime;
        wait_settled(60us, "R2 lost acknowledge");
        #5us;
        check(partner[1].requests_received == requests,
              "port 1 sent link-request although a later acknowledge covered the lost one");
        for (int i = 0; i < 9; i++)
            void'(send(2, 8'h11, i % 4, 2));
        wait_settled(100us, "R2 traffic after the lost acknowledge");

        $display("R2: lost packet-accepted of the only outstanding packet, recovered by time-out");
        requests = partner[1].requests_received;
        partner[1].lose_accepts = 1;
        void'(send(0, 8'h11, 3, 1));
        wait_settled(60us, "R2 single lost acknowledge");
        start = $realtime;
        while (partner[1].requests_received == requests && $realtime - start < 120us)
            #200ns;
        check(partner[1].requests_received > requests, "port 1 sent no link-request after its acknowledge was lost");
        $display("port 1 sent link-request %0.1f us after the packet was taken", ($realtime - start) / 1us);
        #2us;
        for (int i = 0; i < 9; i++)
            void'(send(3, 8'h11, i % 4, 2));
        wait_settled(100us, "R2 traffic after the time-out");

        $display("R2: packet-accepted delayed past the 4,096-cycle time-out");
        spi_write(counter_address(1, SYMBOL_ERRORS), 0);
        requests = partner[1].requests_received;
        partner[1].delay_accepts = 1;
        partner[1].delay_cycles = 4300;
        void'(send(2, 8'h11, 1, 1));
        #100us;
        check(partner[1].requests_received > requests, "port 1 sent no link-request while its acknowledge was late");
        read_counter(1, SYMBOL_ERRORS, value);
        check(value >= 1, "the late packet-accepted was not counted in SYMBOL_ERRORS of port 1");
        for (int i = 0; i < 9; i++)
            void'(send(0, 8'h11, i % 4, 2));
        wait_settled(100us, "R2 traffic after the late acknowledge");

        $display("packets with a bad CRC, a framing error and a wrong ackID");
        spi_write(counter_address(2, RX_ERRORS), 0);
        partner[2].corrupt_crc_packets = 1;
        void'(send(2, 8'h13, 0, 4));
        void'(send(2, 8'h10, 3, 4));
        wait_settled(100us, "bad CRC");
        partner[2].framing_packets = 1;
        void'(send(2, 8'h13, 0, 4));
        void'(send(2, 8'h10, 1, 4));
        wait_settled(100us, "framing error");
        partner[2].wrong_ackid_packets = 1;
        void'(send(2, 8'h13, 0, 4));
        void'(send(2, 8'h11, 2, 4));
        wait_settled(100us, "wrong ackID");
        expect_counter(2, RX_ERRORS, 3, "RX_ERRORS");

        // The packet after the short symbol leaves before the packet-not-accepted reaches the partner
        $display("a bad CRC, a control symbol of two nibbles and a packet, back to back");
        begin
            Packet following[4];
            int not_accepted[4];
            for (int n = 0; n < 4; n++) begin
                spi_write(counter_address(n, RX_ERRORS), 0);
                spi_write(counter_address(n, SYMBOL_ERRORS), 0);
            end
            for (int n = 0; n < 4; n++) begin
                not_accepted[n] = partner[n].not_accepted_received;
                partner[n].corrupt_crc_packets = 1;
                partner[n].short_symbols = 1;
                void'(send(n, 8'h10 + (n + 1) % 4, 1, 2));
                following[n] = send(n, 8'h10 + (n + 3) % 4, 2, 2);
            end
            wait_settled(100us, "short symbol while error-stopped");
            for (int n = 0; n < 4; n++) begin
                check(following[n].sends == 2, $sformatf("port %0d: packet %0d was sent %0d times, expected 2",
                                                         n, following[n].id, following[n].sends));
                check(partner[n].not_accepted_received == not_accepted[n] + 1,
                      $sformatf("port %0d answered %0d packet-not-accepted, expected one for the bad CRC alone",
                                n, partner[n].not_accepted_received - not_accepted[n]));
                expect_counter(n, RX_ERRORS, 1, "RX_ERRORS");
                expect_counter(n, SYMBOL_ERRORS, 1, "SYMBOL_ERRORS");
            end
        end

        $display("corrupted packet-accepted toward port 3");
        spi_write(counter_address(3, SYMBOL_ERRORS), 0);
        partner[3].corrupt_accepts = 1;
        void'(send(0, 8'h13, 3, 2));
        void'(send(1, 8'h13, 3, 2));
        void'(send(2, 8'h13, 3, 2));
        wait_settled(120us, "corrupted acknowledge");
        read_counter(3, SYMBOL_ERRORS, value);
        check(value >= 1, "the corrupted packet-accepted was not counted in SYMBOL_ERRORS of port 3");
        for (int i = 0; i < 9; i++)
            void'(send(1, 8'h13, i % 4, 2));
        wait_settled(100us, "traffic after the corrupted acknowledge");

        // Seven packets of 64 words fill port 1's egress ring and an eighth waits for a slot.
        // The oldest slot is freed while its packet is resent, and the eighth must not overwrite
        // it before the frame is out.
        $display("stale link-response, then the late packet-accepted of the resent packet, egress ring full");
        begin
            int retransmits;
            spi_write(counter_address(1, TX_RETRANSMITS), 0);
            partner[1].withhold_accepts = WINDOW_LIMIT;
            partner[1].stale_response = 1;
            partner[1].stale_frames = 0;
            partner[1].late_accept_at = 0;
            for (int i = 0; i <= WINDOW_LIMIT; i++)
                void'(send(i % 2 == 0 ? 0 : 2, 8'h11, 3, 64));
            wait_settled(300us, "stale link-response");
            check(partner[1].stale_outstanding == WINDOW_LIMIT,
                  $sformatf("port 1 had %0d packets outstanding at its time-out, expected %0d",
                            partner[1].stale_outstanding, WINDOW_LIMIT));
            check(partner[1].late_accept_at > 0, "port 1 did not resend after the stale link-response");
            check(partner[1].stale_frames > 0, "no resent frame of port 1 reached the partner after the stale link-response");
            read_counter(1, TX_RETRANSMITS, retransmits);
            check(retransmits >= 2, $sformatf("port 1 counted %0d retransmits, expected at least 2", retransmits));
            $display("stale link-response: %0d retransmits, %0d resent frames checked",
                     retransmits, partner[1].stale_frames);
        end
    endtask

    // Flow control and the blocked-reader cases
    task automatic test_flow();
        Packet low;
        Packet high;
        realtime released;

        bring_up();
        load_routes(0);
        wait_links_up(100us);

        $display("R1 / second review case 1: high priority arrives while a low-priority request waits on a full partner");
        partner[2].buffers = 3;
        #2us;
        low = send(0, 8'h12, 0, 2);
        #3us;
        high = send(0, 8'h11, 3, 2);
        void'(send(0, 8'h12, 3, 2));
        #6us;
        check(high.delivered == 1, "a priority 3 packet was held behind a refused priority 0 request");
        check(low.delivered == 0, "a priority 0 packet passed a partner with 3 free buffers");
        partner[2].buffers = 7;
        wait_settled(50us, "R1 release");

        $display("R1: one node refuses as it becomes free while the reader sees a higher-priority head");
        for (int offset = -6; offset <= 6; offset++) begin
            partner[2].buffers = 3;
            #2us;
            low = send(0, 8'h12, offset & 1, 1);
            #2us;
            @(posedge port_clk);
            high = send(0, 8'h11, 2 + (offset & 1), 1);
            repeat (13 + offset) @(posedge port_clk);
            partner[2].buffers = 7;
            released = $realtime;
            wait_settled(50us, $sformatf("R1 offset %0d", offset));
            check(high.delivered_at < released + 3us,
                  $sformatf("R1 offset %0d: the high-priority packet waited for the low-priority node", offset));
            $display("R1 offset %0d port cycles: high delivered after %0.2f us, low after %0.2f us", offset,
                     (high.delivered_at - high.created_at) / 1us, (low.delivered_at - low.created_at) / 1us);
        end

        $display("Second review case 4: partner reports 4 free buffers with the priority 0 threshold at 3");
        partner[1].buffers = 4;
        partner[1].drain_cycles = 6;
        partner[1].drain_spread = 30;
        for (int i = 0; i < 24; i++)
            void'(send(i % 4 == 1 ? 0 : i % 4, 8'h11, i % 5 == 0 ? 1 : 0, 1 + i % 3));
        wait_settled(200us, "case 4");
        partner[1].buffers = 7;
        partner[1].drain_spread = 0;
        partner[1].drain_cycles = 2;

        $display("Second review case 5: a lost buffer status on an idle link");
        partner[3].buffers = 3;
        #3us;
        partner[3].lose_status = 1;
        partner[3].buffers = 7;
        released = $realtime;
        low = send(0, 8'h13, 0, 1);
        wait_settled(40us, "case 5");
        check(low.delivered_at - released < 1024 * PORT_PERIOD + 2us,
              $sformatf("the chip learned the free count %0.1f us after the status was lost", (low.delivered_at - released) / 1us));
        $display("case 5: delivered %0.1f us after the lost status", (low.delivered_at - released) / 1us);

        $display("status from the chip lost on the wire");
        foreach (partner[n])
            partner[n].keepalive_limit = 1024 + 540;
        partner[0].lose_chip_status = 1;
        for (int i = 0; i < 10; i++)
            void'(send(0, 8'h12, 3, 16));
        wait_settled(100us, "lost chip status");
        #30us;
        foreach (partner[n])
            partner[n].keepalive_limit = 0;

        // Each node's only packet waits at its reader until the partner reports free buffers
        // again, 1.5 us after the packet's end. The header latency includes that wait, less the
        // descriptor's crossing, which we allow 0.5 us. Four rounds give every reader each priority.
        $display("header latency of packets held by flow control");
        for (int round = 0; round < 4; round++) begin
            Packet held[4];
            realtime last_end;
            foreach (partner[n])
                partner[n].buffers = 0;
            #1us;
            for (int m = 0; m < 4; m++)
                spi_write(node_address(m, 2), 32'h0);
            for (int n = 0; n < 4; n++)
                held[n] = send(n, 8'h10 + (n + 1) % 4, (n + round) % 4, 1);
            #1us;
            last_end = 0;
            foreach (held[n]) begin
                check(held[n].last_end_at > 0, $sformatf("partner %0d had not sent packet %0d after 1 us", n, held[n].id));
                if (held[n].last_end_at > last_end)
                    last_end = held[n].last_end_at;
            end
            if (last_end + 1.5us > $realtime)
                #(last_end + 1.5us - $realtime);
            foreach (partner[n])
                partner[n].buffers = 7;
            wait_settled(20us, "packets held by flow control");
            for (int m = 0; m < 4; m++) begin
                logic [31:0] value;
                spi_read(node_address(m, 2), value);
                check(value >= 118 && value < 256,
                      $sformatf("NODE_HEADER_MAX %0d is %0d after a priority %0d packet from port %0d was held 1.5 us",
                                m, value, (m + 3 + round) % 4, (m + 3) % 4));
            end
        end

        $display("status from a full partner while the chip's link-request is outstanding");
        partner[3].buffers = 0;
        #2us;
        partner[3].fake_status_free = 7;
        partner[3].response_delay = 600;
        soft_reset_pulse(32'h1, "CORE_RESET with partner 3 full");
        low = send(0, 8'h13, 0, 1);
        #16us;
        check(partner[3].fake_status_free < 0, "partner 3 got no link-request after CORE_RESET");
        check(low.delivered == 0, "port 3 sent a packet on a free count taken while its link-request was outstanding");
        partner[3].response_delay = 0;
        partner[3].buffers = 7;
        wait_settled(50us, "after partner 3 reported free buffers");
    endtask

    // Register port with the earliest spi_cs_n timing
    task automatic test_spi();
        logic [31:0] value;
        logic [31:0] data;

        bring_up();
        $display("R8: spi_cs_n raised at the earliest legal time after every frame");
        expect_read(REG_CONTROL, 32'h0, "CONTROL after rst_n");
        expect_read(REG_STATUS, 32'h0, "STATUS after rst_n");
        expect_read(REG_THRESHOLDS, 32'h0123, "THRESHOLDS after rst_n");
        expect_read(REG_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n");
        expect_read(route_address(2, 8'h44), 32'h0, "route entry after rst_n");

        for (int i = 0; i < 6; i++) begin
            value = $urandom & 32'h7777;
            spi_write(REG_THRESHOLDS, value | 32'h8888_0000);
            expect_read(REG_THRESHOLDS, value, "THRESHOLDS");
        end
        spi_write(REG_THRESHOLDS, 32'h0123);

        for (int i = 0; i < 24; i++) begin
            int port;
            int destination;
            port = i % 4;
            destination = i < 4 ? (i == 0 ? 0 : 255) : $urandom_range(255);
            value = $urandom;
            spi_write(route_address(port, destination), value);
            expect_read(route_address(port, destination), destination < ROUTE_DEPTH ? value & 32'h7 : 32'h0,
                        $sformatf("route entry %0d of port %0d", destination, port));
        end

        // Two accesses into the port domain 850 ns apart, the least spacing of their requests,
        // with the pair moved over one port_clk period in 2.5 ns steps: a write and its
        // read-back, then a counter read cut after its command and a route read
        $display("R8: port-domain accesses at the least spacing, over one port clock period");
        for (int phase = 0; phase < 8; phase++) begin
            logic [14:0] entry;
            entry = route_address(phase % 4, 8'h60 + phase);
            value = 32'(4 + phase % 4);
            spi_extra_gap = phase * 2.5ns;
            spi_write(entry, value);
            expect_read(entry, value, $sformatf("route entry read 850 ns after its write, phase %0d", phase));
            spi_extra_gap = phase * 2.5ns;
            spi_frame(1'b0, counter_address(phase % 4, RX_ACCEPTED), 32'h0, data, 16);
            expect_read(entry, value, $sformatf("route entry read 850 ns after a cut counter read, phase %0d", phase));
        end

        // Read-only, unlisted and write-clear registers
        spi_write(REG_ID, 32'h1234_5678);
        expect_read(REG_ID, 32'h5653_0001, "ID after a write");
        spi_write(15'h0006, 32'hFFFF_FFFF);
        expect_read(15'h0006, 32'h0, "unlisted register 0x0006");
        expect_read(15'h7FFF, 32'h0, "unlisted register 0x7FFF");
        expect_read(15'h0027, 32'h0, "unlisted register 0x0027");
        expect_read(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL");
        spi_write(REG_CONTROL, 32'h0);
        expect_read(REG_CONTROL, 32'h0, "CONTROL");

        // A frame that ends early is dropped, extra clocks are ignored
        spi_write(route_address(1, 8'h21), 32'h6);
        spi_frame(1'b1, route_address(1, 8'h21), 32'h5, data, 40);
        expect_read(route_address(1, 8'h21), 32'h6, "route entry after a short write frame");
        spi_frame(1'b1, route_address(1, 8'h21), 32'h7, data, 53);
        expect_read(route_address(1, 8'h21), 32'h7, "route entry after a long write frame");
        spi_frame(1'b0, route_address(1, 8'h21), 32'h0, data, 70);
        check(data === 32'h7, $sformatf("a read frame with 70 clocks returned %h", data));
        spi_frame(1'b0, REG_ID, 32'h0, data, 20);
        expect_read(REG_ID, 32'h5653_0001, "ID after a short read frame");

        // Cut after three data bits, so the next bit out is a 1
        spi_frame(1'b0, REG_ID, 32'h0, data, 35);
        #(SPI_HALF);
        check(spi_miso === 1'b0, "spi_miso not low after a read frame that ended in its data phase");
        expect_read(REG_ID, 32'h5653_0001, "ID after a read frame that ended in its data phase");

        // Routes written over SPI steer traffic
        load_routes(0);
        wait_links_up(100us);
        for (int n = 0; n < 4; n++)
            void'(send(n, 8'h10 + (3 - n), n, 2));
        wait_settled(50us, "traffic after the register test");
    endtask

    // rst_n in mid-traffic at its minimum length
    task automatic test_reset_pin();
        logic [31:0] data;
        int not_accepted[4];

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        random_traffic(30, 12, 0);
        #12us;
        foreach (partner[n])
            partner[n].request_after_reset = 1;
        pin_reset(100ns);

        // The partners' link-request goes out in the first cycle; SPI waits the stated 1 us
        #1us;
        expect_read(REG_ID, 32'h5653_0001, "ID in the first frame after rst_n");
        expect_read(REG_CONTROL, 32'h0, "CONTROL after rst_n");
        expect_read(REG_THRESHOLDS, 32'h0123, "THRESHOLDS after rst_n");
        expect_read(route_address(0, 8'h11), 32'h0, "route entry after rst_n");
        expect_counter(0, RX_ACCEPTED, 0, "RX_ACCEPTED after rst_n");
        expect_read(node_address(1, 1), 32'h0, "NODE_PACKETS after rst_n");
        load_routes(0);
        foreach (board.packets[i])
            if (board.packets[i].sends == 0)
                board.packets[i].egress = route[board.packets[i].ingress][board.packets[i].destination];
        wait_settled(300us, "traffic after rst_n");

        // rst_n while a soft reset is held, with a stray frame from every partner that begins
        // in the reset and ends 12 cycles after rst_n rises. Its start was lost, so it can only
        // be discarded and counted as a symbol error.
        random_traffic(10, 6, 0);
        #5us;
        spi_write(REG_CONTROL, 32'h3);
        board.mark_inside("CORE_RESET and PORT_RESET");
        #3us;
        foreach (partner[n]) begin
            not_accepted[n] = partner[n].not_accepted_received;
            partner[n].stray_nibbles = 17;
        end
        pin_reset(100ns);
        #1us;
        expect_read(REG_CONTROL, 32'h0, "CONTROL after rst_n during a soft reset");
        wait_status_clear(20us, "rst_n during a soft reset");
        for (int n = 0; n < 4; n++) begin
            expect_counter(n, SYMBOL_ERRORS, 1, "SYMBOL_ERRORS after a frame across the end of rst_n");
            check(partner[n].not_accepted_received == not_accepted[n],
                  $sformatf("port %0d answered a frame that began in rst_n with packet-not-accepted", n));
        end
        load_routes(0);
        foreach (board.packets[i])
            if (board.packets[i].sends == 0)
                board.packets[i].egress = route[board.packets[i].ingress][board.packets[i].destination];
        wait_settled(300us, "traffic after the second rst_n");
    endtask

    // A soft reset swept over consecutive core cycles of a packet's crossing. The partners find
    // the packets lost in each reset by their own time-out, which we shorten to 1,024 cycles
    // here. That still exceeds the longest round trip of about 620 cycles.
    task automatic reset_sweep(input logic [31:0] bits, input string what, input int steps);
        foreach (partner[n])
            partner[n].ack_timeout = 1024;
        for (int k = 0; k < steps; k++) begin
            realtime edge_at;
            realtime frame_start;
            Packet first;
            Packet second;
            realtime reset_at;
            realtime start;
            wait_settled(200us, $sformatf("%s sweep before step %0d", what, k));
            @(posedge port_clk);
            start = $realtime;

            // Last SPI edge of the assertion k core cycles after the nominal end of the packets
            edge_at = start + 3us;
            reset_at = edge_at + (k - 4) * core_period;
            frame_start = reset_at - 47 * 2 * SPI_HALF - SPI_HALF;
            fork
                begin
                    #(frame_start - start);
                    soft_reset_pulse(bits, $sformatf("%s step %0d", what, k));
                end
                begin
                    #(edge_at - start - 21 * PORT_PERIOD);
                    first = send(0, 8'h12, 3, 1);
                    second = send(1, 8'h13, 2, 1);
                end
            join
            $display("%s sweep step %0d: assertion %0.1f core cycles after the end of the packet", what, k,
                     (reset_at - first.last_end_at) / core_period);
        end
        wait_settled(300us, $sformatf("%s sweep", what));
        foreach (partner[n])
            partner[n].ack_timeout = ACK_TIMEOUT;
    endtask

    task automatic test_reset_core();
        logic [31:0] data;
        int accepted_before;
        int value;

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        set_thresholds(2, 2, 1, 0);
        random_traffic(24, 8, 0);
        #10us;

        $display("R7: CORE_RESET set, held and released over SPI");
        read_counter(0, RX_ACCEPTED, accepted_before);
        spi_write(REG_CONTROL, 32'h1);
        board.mark_inside("CORE_RESET");
        expect_read(REG_CONTROL, 32'h1, "CONTROL while CORE_RESET is set");
        spi_read(REG_STATUS, data);
        check(data[0] && data[2], $sformatf("STATUS %h while CORE_RESET is set", data));
        expect_read(REG_ID, 32'h5653_0001, "ID during CORE_RESET");
        expect_read(REG_THRESHOLDS, REFUSED, "THRESHOLDS during CORE_RESET");
        expect_read(route_address(0, 8'h12), REFUSED, "route entry during CORE_RESET");
        expect_read(counter_address(0, RX_ACCEPTED), REFUSED, "RX_ACCEPTED during CORE_RESET");
        expect_read(REG_BIST_STATUS, REFUSED, "BIST_STATUS during CORE_RESET");
        spi_write(REG_THRESHOLDS, 32'h0333);
        spi_write(route_address(0, 8'h12), 32'h0);
        #20us;
        spi_write(REG_CONTROL, 32'h0);
        spi_read(REG_THRESHOLDS, data);
        check(data === REFUSED || data === 32'h0123,
              $sformatf("THRESHOLDS in the first frame after the release reads %h", data));
        relax_thresholds();
        wait_status_clear(50us, "CORE_RESET");
        sync_thresholds();
        expect_read(REG_THRESHOLDS, 32'h0123, "THRESHOLDS after CORE_RESET");
        expect_read(route_address(0, 8'h12), 32'h6, "route entry kept through CORE_RESET");
        read_counter(0, RX_ACCEPTED, value);
        check(value >= accepted_before, $sformatf("RX_ACCEPTED of port 0 fell from %0d to %0d over CORE_RESET", accepted_before, value));
        wait_settled(300us, "traffic after CORE_RESET");

        $display("R6: CORE_RESET of minimum length in each core cycle of a crossing");
        reset_sweep(32'h1, "CORE_RESET", 16);

        $display("CORE_RESET during a BIST run");
        spi_write(REG_BIST_CONTROL, 32'h1);
        board.mark_inside("BIST start");
        #20us;
        soft_reset_pulse(32'h1, "CORE_RESET during BIST");
        spi_read(REG_BIST_STATUS, data);
        check(data[1:0] == 2'b00, $sformatf("BIST_STATUS %h after CORE_RESET abandoned the run", data));
        random_traffic(8, 4, 0);
        wait_settled(300us, "traffic after the abandoned BIST run");
    endtask

    task automatic test_reset_port();
        logic [31:0] data;
        logic [31:0] node_packets;
        int value;

        bring_up();
        load_routes(0);
        wait_links_up(100us);
        set_thresholds(3, 1, 1, 0);
        random_traffic(24, 8, 0);
        #10us;

        $display("PORT_RESET set, held and released over SPI");
        spi_read(node_address(3, 1), node_packets);
        spi_write(REG_CONTROL, 32'h2);
        board.mark_inside("PORT_RESET");
        spi_read(REG_STATUS, data);
        check(data[1] && data[2], $sformatf("STATUS %h while PORT_RESET is set", data));
        expect_read(counter_address(1, RX_ACCEPTED), REFUSED, "RX_ACCEPTED during PORT_RESET");
        expect_read(REG_THRESHOLDS, 32'h0113, "THRESHOLDS during PORT_RESET");
        expect_read(route_address(3, 8'h11), 32'h5, "route entry during PORT_RESET");
        #10us;
        spi_write(REG_CONTROL, 32'h0);
        spi_read(counter_address(1, RX_ACCEPTED), data);
        check(data === REFUSED || data === 32'h0, $sformatf("RX_ACCEPTED in the first frame after the release reads %h", data));
        wait_status_clear(50us, "PORT_RESET");
        expect_read(REG_THRESHOLDS, 32'h0113, "THRESHOLDS after PORT_RESET");
        spi_read(node_address(3, 1), data);
        check(data >= node_packets, $sformatf("NODE_PACKETS 3 fell from %0d to %0d over PORT_RESET", node_packets, data));
        wait_settled(300us, "traffic after PORT_RESET");

        $display("R6: PORT_RESET of minimum length in each core cycle of a crossing");
        reset_sweep(32'h2, "PORT_RESET", 16);
        random_traffic(8, 4, 0);
        wait_settled(300us, "traffic after the PORT_RESET sweep");
    endtask

    // Resets together, from a random state
    task automatic test_reset_all();
        logic [31:0] result;

        bring_up();
        load_routes(1);
        wait_links_up(100us);
        foreach (partner[n]) begin
            partner[n].buffers = 4 + $urandom_range(3);
            partner[n].drain_spread = 40;
        end
        set_thresholds(3, 2, $urandom_range(2), 0);
        random_traffic(30, 12, 1);
        #($urandom_range(20000, 5000) * 1ns);

        $display("CORE_RESET and PORT_RESET together, minimum length");
        relax_thresholds();
        soft_reset_pulse(32'h3, "CORE_RESET and PORT_RESET");
        sync_thresholds();
        random_traffic(10, 6, 1);
        wait_settled(300us, "after both soft resets");

        $display("CORE_RESET during a BIST run with traffic, then both soft resets overlapping");
        random_traffic(16, 8, 1);
        #($urandom_range(8000, 2000) * 1ns);
        spi_write(REG_BIST_CONTROL, 32'h1);
        board.mark_inside("BIST start");
        #($urandom_range(30000, 5000) * 1ns);
        spi_write(REG_CONTROL, 32'h2);
        spi_write(REG_CONTROL, 32'h3);
        spi_write(REG_CONTROL, 32'h1);
        spi_write(REG_CONTROL, 32'h0);
        wait_status_clear(50us, "overlapping soft resets");
        spi_read(REG_BIST_STATUS, result);
        check(result[1:0] == 2'b00, $sformatf("BIST_STATUS %h after CORE_RESET abandoned the run", result));

        $display("rst_n with traffic from a random state");
        random_traffic(12, 6, 1);
        #($urandom_range(12000, 3000) * 1ns);
        pin_reset(100ns);
        #1us;
        expect_read(REG_THRESHOLDS, 32'h0123, "THRESHOLDS after rst_n");
        load_routes(1);
        foreach (board.packets[i])
            if (board.packets[i].sends == 0)
                board.packets[i].egress = route[board.packets[i].ingress][board.packets[i].destination];
        wait_settled(300us, "after rst_n");
        random_traffic(8, 4, 0);
        wait_settled(100us, "final traffic");
    endtask

    // Random traffic with random routes, thresholds, partner buffers and a few faults
    task automatic test_random();
        int egress;

        bring_up();
        for (int n = 0; n < 4; n++) begin
            for (int m = 0; m < 4; m++)
                set_route(n, 8'h10 + m, $urandom_range(3));
            set_route(n, 8'h20, -1);
        end
        set_thresholds($urandom_range(3, 2), $urandom_range(2, 1), $urandom_range(1), 0);
        foreach (partner[n]) begin
            partner[n].buffers = 4 + $urandom_range(3);
            partner[n].drain_cycles = $urandom_range(20);
            partner[n].drain_spread = $urandom_range(60);
            partner[n].drive_delay = (2 + $urandom_range(8)) * 1ns;
        end
        wait_links_up(100us);
        partner[$urandom_range(3)].corrupt_crc_packets = 1;
        partner[$urandom_range(3)].lose_accepts = 1;
        partner[$urandom_range(3)].lose_status = 1;
        foreach (partner[n]) begin
            partner[n].watch_refusals = 1;
            partner[n].retry_permille = 60;
            partner[n].reject_permille = 30;
        end
        random_traffic(60, 16, 1);
        wait_settled(600us, "random traffic");
        for (int n = 0; n < 4; n++) begin
            expect_counter(n, RX_DROPPED, board.dropped_at[n], "RX_DROPPED");
            partner[n].check_answered("random traffic");
        end
        check_transmit_counters("random traffic", 0);
        foreach (partner[n])
            $display("random traffic: port %0d got %0d packet-retry and %0d packet-not-accepted, sent %0d frames again",
                     n, partner[n].retries_sent, partner[n].rejects_sent, case_resent[n]);
    endtask

    // Transmit counters of every port against the frames that its partner saw since the last
    // call. SYMBOL_ERRORS may count only symbols that the partner sent between a
    // packet-not-accepted and its link-response, while the chip's link-request was due.
    int chip_counts[4][3];
    int frames_counted[4];
    int firsts_counted[4];
    int stopped_symbols[4];
    int case_resent[4];
    int case_symbol_errors[4];

    task automatic check_transmit_counters(input string what, input bit with_symbol_errors);
        for (int n = 0; n < 4; n++) begin
            int index[3] = '{TX_PACKETS, TX_RETRANSMITS, SYMBOL_ERRORS};
            int delta[3];
            int first;
            int again;
            int stopped;
            for (int i = 0; i < 3; i++) begin
                int value;
                read_counter(n, index[i], value);
                delta[i] = (value - chip_counts[n][i]) & 32'hFFFF;
                chip_counts[n][i] = value;
            end
            first = partner[n].first_frames - firsts_counted[n];
            again = partner[n].frames_from_chip - frames_counted[n] - first;
            stopped = partner[n].symbols_while_stopped - stopped_symbols[n];
            firsts_counted[n] = partner[n].first_frames;
            frames_counted[n] = partner[n].frames_from_chip;
            stopped_symbols[n] = partner[n].symbols_while_stopped;
            case_resent[n] = again;
            case_symbol_errors[n] = delta[2];
            check(delta[0] == first, $sformatf("%s: port %0d TX_PACKETS counted %0d, its partner got %0d packets",
                                               what, n, delta[0], first));
            check(delta[1] == again, $sformatf("%s: port %0d TX_RETRANSMITS counted %0d, its partner got %0d frames again",
                                               what, n, delta[1], again));
            if (with_symbol_errors)
                check(delta[2] <= stopped,
                      $sformatf("%s: port %0d SYMBOL_ERRORS counted %0d, its partner sent %0d symbols while the chip's link-request was due",
                                what, n, delta[2], stopped));
        end
    endtask

    function automatic bit all_accepted();
        foreach (board.packets[i])
            if (!board.packets[i].accepted)
                return 0;
        return 1;
    endfunction

    // Packet-retry and packet-not-accepted from every partner, at the edges of the window.
    // In each burst case every partner refuses the packet after skip taken ones, answered delay
    // cycles late. The burst for port e comes from port e + 1 and waits in the chip until that
    // partner reports free buffers, so it leaves back to back. It holds a one-word packet and
    // count - 1 of long_words words. The last case refuses at random in random traffic.
    // The cases run from one loop because the simulator builds a task into each of its callers.
    task automatic test_retry();
        string names[6] = '{"packet-retry of the oldest of five outstanding packets",
                            "packet-retry of the newest of four outstanding packets",
                            "packet-retry while the chip sends a packet",
                            "packet-retry from a partner out of buffers",
                            "packet-not-accepted while the chip sends a packet, then packet-retry after link-response",
                            "packet-retry and packet-not-accepted at random"};
        int kinds[6] = '{PACKET_RETRY, PACKET_RETRY, PACKET_RETRY, PACKET_RETRY, PACKET_NOT_ACCEPTED, -1};
        int skips[6] = '{0, 3, 0, 0, 0, 0};
        int delays[6] = '{120, 0, 24, 0, 24, 0};
        int counts[6] = '{5, 4, 3, 3, 3, 0};
        int long_words[6] = '{1, 1, 8, 1, 8, 0};

        bring_up();
        load_routes(0);
        foreach (partner[n])
            partner[n].watch_refusals = 1;
        wait_links_up(100us);

        // A symbol that the partner began within 10 cycles of rst_n rising may have been counted
        for (int n = 0; n < 4; n++)
            spi_write(counter_address(n, SYMBOL_ERRORS), 32'h0);

        for (int k = 0; k < 6; k++) begin
            string what;
            realtime start;
            int requests[4];
            int resumes[4];
            int mid[4];
            int early[4];
            int retries[4];
            int rejects[4];

            what = names[k];
            $display("%s", what);
            foreach (partner[n]) begin
                partner[n].refuse_kind = kinds[k];
                partner[n].refuse_skip = skips[k];
                partner[n].refuse_delay = delays[k];
                partner[n].latency_max = 0;
                requests[n] = partner[n].requests_received;
                resumes[n] = partner[n].resumes;
                mid[n] = partner[n].answers_mid_packet;
                early[n] = partner[n].frames_in_allowance;
                retries[n] = partner[n].retries_sent;
                rejects[n] = partner[n].rejects_sent;

                // Packet-retry(a) acknowledges every packet before a, so only a goes out again
                if (k == 1)
                    partner[n].lose_accepts = 3;

                // The retry reports 0 free buffers, and they come back 150 cycles later. Until
                // then the partner retries every resend.
                if (k == 3)
                    partner[n].empty_cycles = 150;

                // The first packet after the link-response is refused with packet-retry
                if (k == 4)
                    partner[n].retry_after_response = 1;

                if (k == 5) begin
                    partner[n].retry_permille = 150;
                    partner[n].reject_permille = 60;
                    partner[n].drain_spread = 20;
                end
            end

            if (counts[k] > 0) begin
                foreach (partner[n])
                    partner[n].buffers = 0;
                #1us;
                for (int i = 0; i < counts[k]; i++)
                    for (int e = 0; e < 4; e++)
                        void'(send((e + 1) % 4, 8'h10 + e, 3, i == 0 ? 1 : long_words[k]));
                start = $realtime;
                while (!all_accepted() && $realtime - start < 20us)
                    #500ns;
                foreach (partner[n])
                    partner[n].buffers = 7;
            end else
                random_traffic(40, 4, 0);
            wait_settled(200us, what);

            foreach (partner[n]) begin
                partner[n].check_answered(what);
                check(partner[n].refuse_kind < 0, $sformatf("%s: partner %0d refused no packet", what, n));
                partner[n].refuse_kind = -1;
                partner[n].refuse_delay = 0;
                partner[n].retry_permille = 0;
                partner[n].reject_permille = 0;
            end
            check_transmit_counters(what, 1);

            foreach (partner[n]) begin
                int request_count;
                int resume_count;
                int mid_count;
                request_count = partner[n].requests_received - requests[n];
                resume_count = partner[n].resumes - resumes[n];
                mid_count = partner[n].answers_mid_packet - mid[n];
                $display("%s: port %0d got %0d packet-retry and %0d packet-not-accepted, sent %0d frames again, %0d link-requests, answered within %0d cycles, %0d frames started in the allowance, SYMBOL_ERRORS %0d%s",
                         what, n, partner[n].retries_sent - retries[n], partner[n].rejects_sent - rejects[n], case_resent[n],
                         request_count, partner[n].latency_max, partner[n].frames_in_allowance - early[n],
                         case_symbol_errors[n], mid_count > 0 ? ", refusal inside a packet" : "");
                case (k)
                    0: check(resume_count == 1 && request_count == 0 && case_resent[n] >= 2,
                             $sformatf("port %0d: %0d resends, %0d frames again and %0d link-requests after packet-retry of the oldest packet, expected 1, the window and 0",
                                       n, resume_count, case_resent[n], request_count));
                    1: check(resume_count == 1 && request_count == 0 && case_resent[n] == 1,
                             $sformatf("port %0d: %0d resends, %0d frames again and %0d link-requests after packet-retry of the newest packet, expected 1, 1 and 0",
                                       n, resume_count, case_resent[n], request_count));
                    2: check(mid_count > 0 && resume_count == 1 && request_count == 0,
                             $sformatf("port %0d: packet-retry inside a packet %0d, %0d resends and %0d link-requests",
                                       n, mid_count, resume_count, request_count));
                    3: begin
                        check(resume_count >= 1 && request_count == 0,
                              $sformatf("port %0d: %0d resends and %0d link-requests after packet-retry with 0 free buffers",
                                        n, resume_count, request_count));
                        $display("port %0d resent %0d packets while its partner reported 0 free buffers", n, partner[n].resends_while_full);
                    end
                    4: check(mid_count > 0 && request_count == 1 && resume_count == 1 && !partner[n].retry_next,
                             $sformatf("port %0d: packet-not-accepted inside a packet %0d, %0d link-requests, %0d resends after the retry",
                                       n, mid_count, request_count, resume_count));
                    default: check(request_count == partner[n].rejects_sent - rejects[n],
                                   $sformatf("port %0d sent %0d link-requests for %0d packet-not-accepted", n,
                                             request_count, partner[n].rejects_sent - rejects[n]));
                endcase
            end
        end
    endtask

    // Partner outputs, 2 to 10 ns after the rising edge. The partners drive at the falling
    // edge, 10 ns, because every other time in a cycle costs a full evaluation of the design.
    task automatic drive_link(input int port);
        rx_frame[port] = 1'b0;
        rx_data[port] = 4'h0;
        forever begin
            @(posedge port_clk);
            #(partner[port].drive_delay);
            partner[port].step();
            rx_frame[port] = partner[port].drive_frame;
            rx_data[port] = partner[port].drive_data;
        end
    endtask

    // Watchdog
    initial begin
        realtime limit;
        limit = 4ms;
        #(limit);
        fail($sformatf("watchdog: run %s still going after %0t ps", test_name, limit));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        board = new();
        forget_routes();
        partner[0] = new(link0, 0, board, 10ns);
        partner[1] = new(link1, 1, board, 10ns);
        partner[2] = new(link2, 2, board, 10ns);
        partner[3] = new(link3, 3, board, 10ns);
        foreach (partner[n]) begin
            partner[n].request_after_reset = 0;
            partner[n].reset_link();
            partner[n].in_reset = 1;
        end
        fork
            drive_link(0);
            drive_link(1);
            drive_link(2);
            drive_link(3);
        join_none
        if (!$value$plusargs("test=%s", test_name))
            test_name = "traffic";
        void'($value$plusargs("seed=%d", seed));
        if ($test$plusargs("verbose"))
            verbose = 1;
        void'($urandom(seed));
        $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period / 1ns);
        check(crc_self_test(), "CRC-16 check value over 123456789 is not 0x29B1");

        case (test_name)
            "traffic":    test_traffic();
            "bist":       test_bist();
            "bist_fault": test_bist_fault();
            "errors":     test_errors();
            "flow":       test_flow();
            "spi":        test_spi();
            "reset_pin":  test_reset_pin();
            "reset_core": test_reset_core();
            "reset_port": test_reset_port();
            "reset_all":  test_reset_all();
            "random":     test_random();
            "retry":      test_retry();
            default:      fail($sformatf("unknown run %s", test_name));
        endcase

        wait_settled(300us, "end of run");
        board.final_check();
        $display("run %s finished at %0.1f us", test_name, $realtime / 1us);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
