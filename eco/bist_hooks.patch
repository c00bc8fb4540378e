--- a/tb/vergennes_tb.sv
+++ b/tb/vergennes_tb.sv
@@ -93,9 +93,16 @@
         forever #(core_period / 2) core_clk = ~core_clk;
     end
 
+    // port_clk stops low while port_clock_stopped is set
+    bit port_clock_stopped;
+
     initial begin
         #6.91ns;
-        forever #(PORT_PERIOD / 2) port_clk = ~port_clk;
+        forever begin
+            #(PORT_PERIOD / 2);
+            if (!port_clock_stopped || port_clk)
+                port_clk = ~port_clk;
+        end
     end
 
     // Normal operation keeps both test pins low. The timing of the functional and BIST modes
@@ -120,6 +127,10 @@
     logic [31:0] frame_result;
     realtime cs_high_since;
     realtime spi_extra_gap;
+    bit spi_hold_last_edge;
+    bit spi_at_last_edge;
+    bit spi_last_edge_go;
+    realtime spi_last_edge_at;
 
     task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                              output logic [31:0] result, input int clocks = 0);
@@ -154,6 +165,14 @@
                 frame_result = {frame_result[30:0], spi_miso};
             else if (k <= 64 && spi_miso !== 1'b0)
                 miso_bad = 1;
+            if (k == length && spi_hold_last_edge) begin
+                spi_at_last_edge = 1;
+                wait (spi_last_edge_go);
+                spi_hold_last_edge = 0;
+                spi_last_edge_go = 0;
+                spi_at_last_edge = 0;
+                spi_last_edge_at = $realtime;
+            end
             spi_sclk = 1'b1;
             #(SPI_HALF);
             spi_sclk = 1'b0;
@@ -686,6 +705,786 @@
         wait_settled(200us, "traffic after BIST");
     endtask
 
+    // BIST runs that reach into the clock switches
+    // These runs hold a clock switch or watch the BIST controller through the design's own
+    // names, which differ between the RTL and the flat netlist. Build the bench with
+    // BIST_LATE_ACK_RTL or BIST_LATE_ACK_NETLIST for them. They fail in any other build.
+`ifdef BIST_LATE_ACK_RTL
+`define BIST_LATE_ACK_HOOK
+`elsif BIST_LATE_ACK_NETLIST
+`define BIST_LATE_ACK_HOOK
+`endif
+
+`ifdef BIST_LATE_ACK_HOOK
+    localparam realtime LATE_STOP_HOLD = 10us;
+    localparam realtime FORWARD_STOP_HOLD = 5us;
+    localparam logic [2:0] STATE_SETTLE = 3'd7;
+
+    int late_memory = 6;
+
+    wire       probe_select;
+    wire       probe_hold;
+    wire       probe_busy;
+    wire       probe_bist_en;
+    wire       probe_run;
+    wire [2:0] probe_state;
+    wire [3:0] probe_element;
+    wire       probe_port_reset;
+    wire [7:0] probe_ack;
+    wire [7:0] probe_port_gate;
+    wire [7:0] probe_core_gate;
+    wire [7:0] probe_buffer_clock;
+    wire       probe_late_clock;
+
+    assign probe_late_clock = probe_buffer_clock[late_memory];
+
+`ifdef BIST_LATE_ACK_RTL
+    assign probe_select = dut.u_core.u_mbist.clk_sel_q;
+    assign probe_hold = dut.u_core.u_mbist.hold_req_q;
+    assign probe_busy = dut.u_core.u_mbist.busy_q;
+    assign probe_bist_en = dut.u_core.u_mbist.bist_en_q;
+    assign probe_run = dut.u_core.u_mbist.run_q;
+    assign probe_state = dut.u_core.u_mbist.state_q;
+    assign probe_element = dut.u_core.u_mbist.element_q;
+    assign probe_port_reset = dut.u_core.u_front.port_reset_req;
+    assign probe_ack = dut.u_core.bist_clk_ack;
+    assign probe_port_gate[0] = dut.u_core.g_port[0].u_ingress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[1] = dut.u_core.g_port[1].u_ingress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[2] = dut.u_core.g_port[2].u_ingress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[3] = dut.u_core.g_port[3].u_ingress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[4] = dut.u_core.g_port[0].u_egress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[5] = dut.u_core.g_port[1].u_egress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[6] = dut.u_core.g_port[2].u_egress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_port_gate[7] = dut.u_core.g_port[3].u_egress_clk_mux.u_port_gate.u_gate.GATE;
+    assign probe_core_gate[0] = dut.u_core.g_port[0].u_ingress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[1] = dut.u_core.g_port[1].u_ingress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[2] = dut.u_core.g_port[2].u_ingress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[3] = dut.u_core.g_port[3].u_ingress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[4] = dut.u_core.g_port[0].u_egress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[5] = dut.u_core.g_port[1].u_egress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[6] = dut.u_core.g_port[2].u_egress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_core_gate[7] = dut.u_core.g_port[3].u_egress_clk_mux.u_core_gate.u_gate.GATE;
+    assign probe_buffer_clock[0] = dut.u_core.g_port[0].u_ingress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[1] = dut.u_core.g_port[1].u_ingress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[2] = dut.u_core.g_port[2].u_ingress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[3] = dut.u_core.g_port[3].u_ingress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[4] = dut.u_core.g_port[0].u_egress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[5] = dut.u_core.g_port[1].u_egress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[6] = dut.u_core.g_port[2].u_egress_clk_mux.u_clock_or.X;
+    assign probe_buffer_clock[7] = dut.u_core.g_port[3].u_egress_clk_mux.u_clock_or.X;
+`elsif BIST_LATE_ACK_NETLIST
+    assign probe_select = dut.\u_core.u_mbist.clk_sel_q ;
+    assign probe_hold = dut.\u_core.u_mbist.hold_req_q ;
+    assign probe_busy = dut.\u_core.u_mbist.busy_q ;
+    assign probe_bist_en = dut.\u_core.u_mbist.bist_en_q ;
+    assign probe_run = dut.\u_core.u_mbist.run_q ;
+    assign probe_state = {dut.\u_core.u_mbist.state_q[2] , dut.\u_core.u_mbist.state_q[1] , dut.\u_core.u_mbist.state_q[0] };
+    assign probe_element = {dut.\u_core.u_mbist.element_q[3] , dut.\u_core.u_mbist.element_q[2] ,
+                            dut.\u_core.u_mbist.element_q[1] , dut.\u_core.u_mbist.element_q[0] };
+    assign probe_port_reset = dut.\u_core.u_front.port_reset_req ;
+    assign probe_ack[0] = dut.\u_core.g_port[0].u_ingress_clk_mux.selected_ack ;
+    assign probe_ack[1] = dut.\u_core.g_port[1].u_ingress_clk_mux.selected_ack ;
+    assign probe_ack[2] = dut.\u_core.g_port[2].u_ingress_clk_mux.selected_ack ;
+    assign probe_ack[3] = dut.\u_core.g_port[3].u_ingress_clk_mux.selected_ack ;
+    assign probe_ack[4] = dut.\u_core.g_port[0].u_egress_clk_mux.selected_ack ;
+    assign probe_ack[5] = dut.\u_core.g_port[1].u_egress_clk_mux.selected_ack ;
+    assign probe_ack[6] = dut.\u_core.g_port[2].u_egress_clk_mux.selected_ack ;
+    assign probe_ack[7] = dut.\u_core.g_port[3].u_egress_clk_mux.selected_ack ;
+    assign probe_port_gate[0] = dut.\u_core.g_port[0].u_ingress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[1] = dut.\u_core.g_port[1].u_ingress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[2] = dut.\u_core.g_port[2].u_ingress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[3] = dut.\u_core.g_port[3].u_ingress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[4] = dut.\u_core.g_port[0].u_egress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[5] = dut.\u_core.g_port[1].u_egress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[6] = dut.\u_core.g_port[2].u_egress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_port_gate[7] = dut.\u_core.g_port[3].u_egress_clk_mux.u_port_gate.u_gate .GATE;
+    assign probe_core_gate[0] = dut.\u_core.g_port[0].u_ingress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[1] = dut.\u_core.g_port[1].u_ingress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[2] = dut.\u_core.g_port[2].u_ingress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[3] = dut.\u_core.g_port[3].u_ingress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[4] = dut.\u_core.g_port[0].u_egress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[5] = dut.\u_core.g_port[1].u_egress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[6] = dut.\u_core.g_port[2].u_egress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_core_gate[7] = dut.\u_core.g_port[3].u_egress_clk_mux.u_core_gate.u_gate .GATE;
+    assign probe_buffer_clock[0] = dut.\u_core.g_port[0].u_ingress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[1] = dut.\u_core.g_port[1].u_ingress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[2] = dut.\u_core.g_port[2].u_ingress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[3] = dut.\u_core.g_port[3].u_ingress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[4] = dut.\u_core.g_port[0].u_egress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[5] = dut.\u_core.g_port[1].u_egress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[6] = dut.\u_core.g_port[2].u_egress_clk_mux.u_clock_or .X;
+    assign probe_buffer_clock[7] = dut.\u_core.g_port[3].u_egress_clk_mux.u_clock_or .X;
+`endif
+
+    // Hold the synchronized stop request of memory 0's or memory 6's switch. At 1 the port
+    // gate stays closed and the switch keeps reporting stopped, at 0 the port gate stays open.
+    task automatic hold_stop_request(input int memory, input bit value);
+        case ({memory == 6, value})
+`ifdef BIST_LATE_ACK_RTL
+            2'b00: force dut.u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q = 1'b0;
+            2'b01: force dut.u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q = 1'b1;
+            2'b10: force dut.u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q = 1'b0;
+            2'b11: force dut.u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q = 1'b1;
+`elsif BIST_LATE_ACK_NETLIST
+            2'b00: force dut.\u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q  = 1'b0;
+            2'b01: force dut.\u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q  = 1'b1;
+            2'b10: force dut.\u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q  = 1'b0;
+            2'b11: force dut.\u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q  = 1'b1;
+`endif
+        endcase
+    endtask
+
+    task automatic release_stop_request(input int memory);
+`ifdef BIST_LATE_ACK_RTL
+        if (memory == 6)
+            release dut.u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q;
+        else
+            release dut.u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q;
+`elsif BIST_LATE_ACK_NETLIST
+        if (memory == 6)
+            release dut.\u_core.g_port[2].u_egress_clk_mux.u_port_hold_sync.q ;
+        else
+            release dut.\u_core.g_port[0].u_ingress_clk_mux.u_port_hold_sync.q ;
+`endif
+    endtask
+
+    // No switch may open both branch gates
+    int both_open_count;
+
+    for (genvar k = 0; k < 8; k++) begin : g_branch_watch
+        always @(probe_port_gate[k] or probe_core_gate[k])
+            branch_enables: assert (!(probe_port_gate[k] === 1'b1 && probe_core_gate[k] === 1'b1))
+            else begin
+                both_open_count++;
+                if (both_open_count <= 4)
+                    fail($sformatf("memory %0d's clock switch has both branch enables at 1 at %0.1f ns", k, $realtime / 1ns));
+            end
+    end
+
+    // Edge times
+    realtime ack_fell_at[8];
+    realtime ack_rose_at[8];
+    realtime hold_fell_at;
+    realtime bist_en_rose_at;
+    realtime run_rose_at;
+    realtime tx_frame_from[4];
+    int late_clock_edges;
+    realtime late_clock_armed_at;
+    realtime late_clock_back_at;
+
+    for (genvar k = 0; k < 8; k++) begin : g_ack_watch
+        always @(negedge probe_ack[k])
+            ack_fell_at[k] = $realtime;
+        always @(posedge probe_ack[k])
+            ack_rose_at[k] = $realtime;
+    end
+
+    for (genvar n = 0; n < 4; n++) begin : g_frame_watch
+        always @(posedge tx_frame[n])
+            if (tx_frame_from[n] == 0)
+                tx_frame_from[n] = $realtime;
+    end
+
+    always @(negedge probe_hold)
+        hold_fell_at = $realtime;
+
+    always @(posedge probe_bist_en)
+        bist_en_rose_at = $realtime;
+
+    always @(posedge probe_run)
+        if (run_rose_at == 0)
+            run_rose_at = $realtime;
+
+    always @(posedge probe_late_clock) begin
+        late_clock_edges++;
+        if (late_clock_armed_at > 0 && late_clock_back_at == 0)
+            late_clock_back_at = $realtime;
+    end
+
+    task automatic show_time(input string what, input realtime at, input realtime origin);
+        $display("late switch: %s at %0.1f ns, %0.1f ns after the select fell", what, at / 1ns, (at - origin) / 1ns);
+    endtask
+
+    // BUSY from the status register until it clears, with a read every 2 us
+    task automatic wait_bist_idle(input realtime limit, input string what, output logic [31:0] result);
+        realtime start;
+        start = $realtime;
+        do begin
+            #2us;
+            spi_read(REG_BIST_STATUS, result);
+        end while (result[0] && $realtime - start < limit);
+        check(!result[0], $sformatf("%s: BIST still busy %0.1f us after the wait began", what, ($realtime - start) / 1us));
+    endtask
+
+    // One packet in each direction between ports 0 and 2 and between ports 1 and 3
+    task automatic packets_each_way(input string what);
+        for (int n = 0; n < 4; n++)
+            void'(send(n, 8'h10 + (n + 2) % 4, 1, 4));
+        wait_settled(100us, what);
+    endtask
+`endif
+
+    // Late clock-switch acknowledge at the start or end of a BIST run
+    task automatic test_bist_late_ack();
+        logic [31:0] result;
+        realtime start;
+        realtime select_fell_at;
+        realtime stop_released_at;
+        realtime first_ack_fell_at;
+        realtime late_ack_fell_at;
+        realtime release_due_at;
+        realtime done_read_at;
+        int held_edges;
+        int requests_before[4];
+        Packet early[5];
+
+        bring_up();
+`ifndef BIST_LATE_ACK_HOOK
+        fail("bist_late_ack: this build defines neither BIST_LATE_ACK_RTL nor BIST_LATE_ACK_NETLIST, so it cannot hold the clock switch");
+`else
+        void'($value$plusargs("late_memory=%d", late_memory));
+        if (late_memory != 0 && late_memory != 6) begin
+            fail($sformatf("bist_late_ack: +late_memory=%0d, the hook holds memory 0 or 6 only", late_memory));
+            return;
+        end
+        load_routes(0);
+        wait_links_up(100us);
+        for (int n = 0; n < 4; n++)
+            void'(send(n, 8'h12, n, 4));
+        wait_settled(50us, "traffic before BIST");
+        if ($test$plusargs("late_ack_forward")) begin
+            late_forward();
+            return;
+        end
+
+        // Packets wait at the partners for the chip's link-request after the run. Four of
+        // them leave through the egress buffer of port 2, two of those in one stream, and
+        // two enter through the ingress buffer of port 0 in one stream.
+        foreach (partner[n]) begin
+            partner[n].hold_for_request = 1;
+            requests_before[n] = partner[n].requests_received;
+        end
+        early[0] = send(0, 8'h12, 3, 16);
+        early[1] = send(0, 8'h12, 3, 4);
+        early[2] = send(1, 8'h12, 2, 16);
+        early[3] = send(3, 8'h12, 1, 8);
+        early[4] = send(2, 8'h13, 3, 16);
+
+        spi_write(REG_BIST_CONTROL, 32'h1);
+        start = $realtime;
+        while (probe_select !== 1'b1 && $realtime - start < 20us)
+            #100ns;
+        if (probe_select !== 1'b1) begin
+            fail($sformatf("bist_late_ack: clock select probe reads %b 20 us after the start, so the hook has no hold on the design", probe_select));
+            return;
+        end
+        foreach (tx_frame_from[n])
+            tx_frame_from[n] = 0;
+        foreach (ack_fell_at[k])
+            ack_fell_at[k] = 0;
+        hold_fell_at = 0;
+
+        // Hold the stop from the select's fall
+        @(negedge probe_select);
+        select_fell_at = $realtime;
+        hold_stop_request(late_memory, 1'b1);
+        $display("late switch: select fell at %0.1f ns, holding the port-side stop of memory %0d for %0.1f us",
+                 select_fell_at / 1ns, late_memory, LATE_STOP_HOLD / 1us);
+        fork
+            begin
+                #(200ns);
+                held_edges = late_clock_edges;
+                #(LATE_STOP_HOLD - 200ns);
+                check(late_clock_edges == held_edges,
+                      $sformatf("bist_late_ack: memory %0d's buffer clock ran %0d edges while its stop was held",
+                                late_memory, late_clock_edges - held_edges));
+                check(probe_ack[late_memory] === 1'b1,
+                      $sformatf("bist_late_ack: memory %0d's acknowledge is %b before the stop is released, so the hook did not hold it",
+                                late_memory, probe_ack[late_memory]));
+                late_clock_back_at = 0;
+                late_clock_armed_at = $realtime;
+                release_stop_request(late_memory);
+                stop_released_at = $realtime;
+            end
+            begin
+                // BUSY must stay while the held switch is off port_clk
+                do begin
+                    spi_read(REG_BIST_STATUS, result);
+                    if (result[1] || !result[0]) begin
+                        done_read_at = $realtime;
+                        check(ack_fell_at[late_memory] > select_fell_at,
+                              $sformatf("bist_late_ack: BIST_STATUS %h read at %0.1f ns, while memory %0d's switch is still off port_clk",
+                                        result, $realtime / 1ns, late_memory));
+                    end
+                end while (result[0] && $realtime - select_fell_at < LATE_STOP_HOLD + 20us);
+            end
+        join
+        while (probe_ack[late_memory] === 1'b1 && $realtime - stop_released_at < 1us)
+            #(PORT_PERIOD);
+        #(20 * core_period);
+        check(!result[0] && result[1] && result[2] && result[15:8] == 8'h00,
+              $sformatf("bist_late_ack: BIST_STATUS %h, expected DONE and PASS with no FAIL bit", result));
+
+        // Timeline against the select's fall
+        first_ack_fell_at = 0;
+        foreach (ack_fell_at[k])
+            if (k != late_memory && ack_fell_at[k] > select_fell_at && (first_ack_fell_at == 0 || ack_fell_at[k] < first_ack_fell_at))
+                first_ack_fell_at = ack_fell_at[k];
+        late_ack_fell_at = ack_fell_at[late_memory];
+        release_due_at = late_ack_fell_at + 15 * core_period;
+        show_time("clock select fell", select_fell_at, select_fell_at);
+        show_time("first acknowledge of the other seven fell", first_ack_fell_at, select_fell_at);
+        show_time("fabric hold fell", hold_fell_at, select_fell_at);
+        show_time("forced stop released", stop_released_at, select_fell_at);
+        show_time("first edge of the held memory's clock after it", late_clock_back_at, select_fell_at);
+        show_time("the held memory's acknowledge fell", late_ack_fell_at, select_fell_at);
+        show_time("first BIST_STATUS read with DONE ended", done_read_at, select_fell_at);
+        foreach (tx_frame_from[n])
+            show_time($sformatf("first frame from port %0d began", n), tx_frame_from[n], select_fell_at);
+
+        check(late_clock_back_at > stop_released_at && late_ack_fell_at > late_clock_back_at,
+              $sformatf("bist_late_ack: memory %0d's switch: first clock edge at %0.1f ns, acknowledge fell at %0.1f ns, stop released at %0.1f ns",
+                        late_memory, late_clock_back_at / 1ns, late_ack_fell_at / 1ns, stop_released_at / 1ns));
+        check(hold_fell_at >= release_due_at,
+              $sformatf("bist_late_ack: fabric hold fell at %0.1f ns, %0.1f ns before memory %0d's switch was back on port_clk and 15 core cycles more (%0.1f ns)",
+                        hold_fell_at / 1ns, (release_due_at - hold_fell_at) / 1ns, late_memory, release_due_at / 1ns));
+        foreach (partner[n]) begin
+            check(partner[n].requests_received > requests_before[n],
+                  $sformatf("bist_late_ack: port %0d sent no link-request after the run", n));
+            check(tx_frame_from[n] >= release_due_at,
+                  $sformatf("bist_late_ack: port %0d began a frame at %0.1f ns, before memory %0d's switch was back on port_clk and 15 core cycles more (%0.1f ns)",
+                            n, tx_frame_from[n] / 1ns, late_memory, release_due_at / 1ns));
+        end
+
+        // The packets behind the link-request, delivered intact by the scoreboard
+        wait_settled(50us, "packets right after the run");
+        foreach (early[i]) begin
+            int n;
+            n = early[i].ingress;
+            $display("late switch: packet %0d from port %0d to port %0d written by %0.1f ns (%0.2f us after the hold fell), delivered at %0.1f ns",
+                     early[i].id, n, early[i].egress, early[i].last_end_at / 1ns, (early[i].last_end_at - hold_fell_at) / 1us,
+                     early[i].delivered_at / 1ns);
+            check(early[i].delivered == 1 && early[i].last_end_at - partner[n].request_received_at < 200 * PORT_PERIOD,
+                  $sformatf("bist_late_ack: packet %0d from port %0d: delivered %0d, ended %0.2f us after the chip's link-request",
+                            early[i].id, n, early[i].delivered, (early[i].last_end_at - partner[n].request_received_at) / 1us));
+        end
+
+        // Normal traffic afterwards, and the counters of the whole run
+        for (int i = 0; i < 8; i++)
+            void'(send(i % 4, 8'h12, i % 4, 8));
+        random_traffic(12, 8, 0);
+        wait_settled(200us, "traffic after the late switch-back");
+        for (int n = 0; n < 4; n++) begin
+            expect_counter(n, RX_ACCEPTED, board.accepted_from[n], "RX_ACCEPTED");
+            expect_counter(n, TX_PACKETS, board.delivered_to[n], "TX_PACKETS");
+            expect_counter(n, RX_ERRORS, 0, "RX_ERRORS");
+            expect_counter(n, TX_RETRANSMITS, 0, "TX_RETRANSMITS");
+        end
+`endif
+    endtask
+
+`ifdef BIST_LATE_ACK_HOOK
+    // The held switch stays on port_clk for a few microseconds after the select rises, and
+    // no element may start before its acknowledge is set
+    task automatic late_forward();
+        logic [31:0] result;
+        realtime select_rose_at;
+        realtime stop_released_at;
+        realtime last_ack_rose_at;
+        realtime first_ack_rose_at;
+        int last_ack;
+        int edges_while_held;
+
+        foreach (ack_rose_at[k])
+            ack_rose_at[k] = 0;
+        bist_en_rose_at = 0;
+        run_rose_at = 0;
+        spi_write(REG_BIST_CONTROL, 32'h1);
+        select_rose_at = $realtime;
+        while (probe_select !== 1'b1 && $realtime - select_rose_at < 20us)
+            @(posedge core_clk);
+        if (probe_select !== 1'b1) begin
+            fail($sformatf("bist_late_ack: clock select probe reads %b 20 us after the start, so the hook has no hold on the design", probe_select));
+            return;
+        end
+        select_rose_at = $realtime;
+        hold_stop_request(late_memory, 1'b0);
+        $display("late switch: select rose at %0.1f ns, holding memory %0d's port gate open for %0.1f us",
+                 select_rose_at / 1ns, late_memory, FORWARD_STOP_HOLD / 1us);
+        #(FORWARD_STOP_HOLD / 2);
+        edges_while_held = late_clock_edges;
+        #(FORWARD_STOP_HOLD / 2);
+        edges_while_held = late_clock_edges - edges_while_held;
+        check(probe_ack[late_memory] === 1'b0 && probe_bist_en === 1'b0 && probe_run === 1'b0,
+              $sformatf("bist_late_ack: at the end of the hold, memory %0d's acknowledge is %b, bist_en %b, run %b; expected all 0",
+                        late_memory, probe_ack[late_memory], probe_bist_en, probe_run));
+        release_stop_request(late_memory);
+        stop_released_at = $realtime;
+
+        wait_bist_idle(150us, "bist_late_ack forward", result);
+        check(!result[0] && result[1] && result[2] && result[15:8] == 8'h00,
+              $sformatf("bist_late_ack: BIST_STATUS %h, expected DONE and PASS with no FAIL bit", result));
+        check_bist_contents("BIST with a late forward switch");
+
+        // Every element after the last acknowledge
+        last_ack = 0;
+        last_ack_rose_at = 0;
+        first_ack_rose_at = 0;
+        foreach (ack_rose_at[k]) begin
+            if (ack_rose_at[k] > last_ack_rose_at) begin
+                last_ack_rose_at = ack_rose_at[k];
+                last_ack = k;
+            end
+            if (k != late_memory && (first_ack_rose_at == 0 || ack_rose_at[k] < first_ack_rose_at))
+                first_ack_rose_at = ack_rose_at[k];
+        end
+        $display("late switch: %0d edges of memory %0d's clock in the second half of the hold", edges_while_held, late_memory);
+        $display("late switch: first acknowledge of the other seven rose %0.1f ns after the select",
+                 (first_ack_rose_at - select_rose_at) / 1ns);
+        $display("late switch: stop request released %0.1f ns, last acknowledge (memory %0d) rose %0.1f ns, bist_en rose %0.1f ns, first element began %0.1f ns after the select",
+                 (stop_released_at - select_rose_at) / 1ns, last_ack, (last_ack_rose_at - select_rose_at) / 1ns,
+                 (bist_en_rose_at - select_rose_at) / 1ns, (run_rose_at - select_rose_at) / 1ns);
+        check(edges_while_held > 100,
+              $sformatf("bist_late_ack: memory %0d's clock gave %0d edges while its port gate was held open", late_memory, edges_while_held));
+        check(last_ack == late_memory && last_ack_rose_at > stop_released_at,
+              $sformatf("bist_late_ack: the last acknowledge to rise was memory %0d's, at %0.1f ns, with the hold released at %0.1f ns",
+                        last_ack, last_ack_rose_at / 1ns, stop_released_at / 1ns));
+        check(bist_en_rose_at > last_ack_rose_at && run_rose_at > last_ack_rose_at,
+              $sformatf("bist_late_ack: bist_en rose at %0.1f ns and the first element at %0.1f ns, before the last acknowledge at %0.1f ns",
+                        bist_en_rose_at / 1ns, run_rose_at / 1ns, last_ack_rose_at / 1ns));
+
+        packets_each_way("packets after the late forward switch");
+        for (int n = 0; n < 4; n++) begin
+            expect_counter(n, RX_ERRORS, 0, "RX_ERRORS");
+            expect_counter(n, TX_RETRANSMITS, 0, "TX_RETRANSMITS");
+        end
+    endtask
+`endif
+
+`ifdef BIST_LATE_ACK_HOOK
+    wire probe_done;
+    wire probe_pass;
+
+`ifdef BIST_LATE_ACK_RTL
+    assign probe_done = dut.u_core.u_mbist.done_q;
+    assign probe_pass = dut.u_core.u_mbist.pass_q;
+`elsif BIST_LATE_ACK_NETLIST
+    assign probe_done = dut.\u_core.u_mbist.done_q ;
+    assign probe_pass = dut.\u_core.u_mbist.pass_q ;
+`endif
+
+    realtime busy_rose_at;
+    realtime busy_fell_at;
+    int busy_rises;
+
+    always @(posedge probe_busy) begin
+        busy_rose_at = $realtime;
+        busy_rises++;
+    end
+
+    always @(negedge probe_busy)
+        busy_fell_at = $realtime;
+
+    // Polls every 100 ns until the controller is in the March at ELEMENT
+    task automatic wait_element(input int element, input string what);
+        realtime start;
+        start = $realtime;
+        while (!(probe_bist_en === 1'b1 && probe_run === 1'b1 && probe_element == element) && $realtime - start < 150us)
+            #100ns;
+        check(probe_element == element, $sformatf("%s: element %0d never began", what, element));
+    endtask
+
+    // A write whose last SCLK edge waits for spi_last_edge_go
+    task automatic spi_write_held(input logic [14:0] address, input logic [31:0] data);
+        spi_hold_last_edge = 1;
+        spi_write(address, data);
+    endtask
+
+    // Last SCLK edge 1 ns after the next core edge
+    task automatic spi_release_last_edge();
+        wait (spi_at_last_edge);
+        @(posedge core_clk);
+        #1ns;
+        spi_last_edge_go = 1;
+        wait (!spi_at_last_edge);
+    endtask
+`endif
+
+    // port_clk stopped in the March, then CORE_RESET and a new start before it runs again
+    task automatic test_bist_port_clock_stop();
+        logic [31:0] result;
+        logic [31:0] status;
+        realtime start;
+        realtime stopped_at;
+        bit busy_throughout;
+
+        bring_up();
+`ifndef BIST_LATE_ACK_HOOK
+        fail("bist_port_clock_stop: this build defines neither BIST_LATE_ACK_RTL nor BIST_LATE_ACK_NETLIST, so it cannot watch the clock switches");
+`else
+        load_routes(0);
+        wait_links_up(100us);
+        packets_each_way("packets before BIST");
+
+        // Stop at element 6, with every switch on core_clk
+        spi_write(REG_BIST_CONTROL, 32'h1);
+        start = $realtime;
+        wait_element(6, "bist_port_clock_stop");
+        port_clock_stopped = 1;
+        wait (port_clk === 1'b0);
+        stopped_at = $realtime;
+        $display("port clock stop: port_clk stopped at %0.1f ns, %0.1f us after the start, in element %0d, acknowledges %b",
+                 stopped_at / 1ns, (stopped_at - start) / 1us, probe_element, probe_ack);
+
+        // BUSY must hold far past the normal end of about 97 us
+        busy_throughout = 1;
+        while ($realtime - start < 200us) begin
+            #10us;
+            spi_read(REG_BIST_STATUS, result);
+            if (!result[0])
+                busy_throughout = 0;
+        end
+        $display("port clock stop: %0.1f us after the start BIST_STATUS is %h, select %b, state %0d, acknowledges %b, fabric hold %b",
+                 ($realtime - start) / 1us, result, probe_select, probe_state, probe_ack, probe_hold);
+        check(busy_throughout && result[1:0] == 2'b01,
+              $sformatf("bist_port_clock_stop: BIST_STATUS %h with port_clk stopped, expected BUSY alone throughout", result));
+
+        // Abandon the run
+        spi_write(REG_CONTROL, 32'h1);
+        spi_write(REG_CONTROL, 32'h0);
+        spi_read(REG_BIST_STATUS, result);
+        spi_read(REG_STATUS, status);
+        $display("port clock stop: after CORE_RESET 1 and 0, BIST_STATUS %h, STATUS %h, select %b, acknowledges %b",
+                 result, status, probe_select, probe_ack);
+        check(result[1:0] == 2'b00, $sformatf("bist_port_clock_stop: BIST_STATUS %h after CORE_RESET, expected BUSY and DONE at 0", result));
+
+        // Start again while port_clk is still stopped
+        spi_write(REG_BIST_CONTROL, 32'h1);
+        #3us;
+        spi_read(REG_BIST_STATUS, result);
+        $display("port clock stop: 3 us after the new start, BIST_STATUS %h, select %b, state %0d, bist_en %b, element %0d, acknowledges %b, port gates %b, core gates %b",
+                 result, probe_select, probe_state, probe_bist_en, probe_element, probe_ack, probe_port_gate, probe_core_gate);
+        if (probe_bist_en === 1'b1)
+            $display("port clock stop: NOTE the March began with port_clk stopped, on the acknowledges left set by the abandoned run");
+        #2us;
+
+        // The port side takes the new run's fabric hold only now, and may cut a frame as at a start
+        foreach (partner[n])
+            partner[n].cut_allowed_until = $realtime + 2us;
+        port_clock_stopped = 0;
+        $display("port clock stop: port_clk restarted at %0.1f ns in element %0d (bist_en %b)", $realtime / 1ns, probe_element, probe_bist_en);
+
+        wait_bist_idle(200us, "bist_port_clock_stop", result);
+        $display("port clock stop: restarted run ended with BIST_STATUS %h, %0d times both branch enables of a switch were at 1",
+                 result, both_open_count);
+        check(!result[0] && result[1] && result[2] && result[15:8] == 8'h00,
+              $sformatf("bist_port_clock_stop: BIST_STATUS %h after the restarted run, expected DONE and PASS with no FAIL bit", result));
+        wait_status_clear(50us, "bist_port_clock_stop");
+        packets_each_way("packets after the restarted run");
+`endif
+    endtask
+
+    // PORT_RESET around a BIST run: a before the start and released in the March, b in the
+    // March and released after DONE, c in the switch-back wait
+    task automatic test_bist_port_reset();
+        string variant;
+        logic [31:0] result;
+        logic [31:0] status;
+        realtime plain_busy;
+        realtime busy_length;
+        realtime select_fell_at;
+        realtime request_at;
+
+        bring_up();
+`ifndef BIST_LATE_ACK_HOOK
+        fail("bist_port_reset: this build defines neither BIST_LATE_ACK_RTL nor BIST_LATE_ACK_NETLIST, so it cannot watch the BIST controller");
+`else
+        if (!$value$plusargs("port_reset_case=%s", variant))
+            variant = "a";
+        load_routes(0);
+        wait_links_up(100us);
+        packets_each_way("packets before BIST");
+
+        // Plain run for BUSY's length
+        run_bist(result, "plain run");
+        plain_busy = busy_fell_at - busy_rose_at;
+        check(result[2:1] == 2'b11 && result[15:8] == 8'h00, $sformatf("bist_port_reset: plain run BIST_STATUS %h", result));
+        wait_settled(50us, "links after the plain run");
+
+        case (variant)
+            "a": begin
+                spi_write(REG_CONTROL, 32'h2);
+                spi_write(REG_BIST_CONTROL, 32'h1);
+                wait_element(2, "bist_port_reset a");
+                spi_read(REG_STATUS, status);
+                check(status[2], $sformatf("bist_port_reset a: STATUS %h in the March with PORT_RESET held, expected FABRIC_IN_RESET", status));
+                spi_write(REG_CONTROL, 32'h0);
+                $display("port reset a: PORT_RESET released at %0.1f ns in element %0d", $realtime / 1ns, probe_element);
+                wait_bist_idle(150us, "bist_port_reset a", result);
+            end
+            "b": begin
+                spi_write(REG_BIST_CONTROL, 32'h1);
+                wait_element(2, "bist_port_reset b");
+                spi_write(REG_CONTROL, 32'h2);
+                $display("port reset b: PORT_RESET asserted at %0.1f ns in element %0d", $realtime / 1ns, probe_element);
+                wait_bist_idle(150us, "bist_port_reset b", result);
+            end
+            "c": begin
+                spi_write(REG_BIST_CONTROL, 32'h1);
+                wait_element(13, "bist_port_reset c");
+                fork
+                    spi_write_held(REG_CONTROL, 32'h2);
+                    begin
+                        @(negedge probe_select);
+                        select_fell_at = $realtime;
+                        spi_release_last_edge();
+                    end
+                join
+                wait (probe_port_reset === 1'b1);
+                request_at = $realtime;
+                $display("port reset c: select fell at %0.1f ns, PORT_RESET reached the core at %0.1f ns, fabric hold %b, BUSY %b",
+                         select_fell_at / 1ns, request_at / 1ns, probe_hold, probe_busy);
+                check(probe_hold === 1'b1 && probe_busy === 1'b1,
+                      "bist_port_reset c: PORT_RESET missed the switch-back wait, so the case was not made");
+                wait_bist_idle(150us, "bist_port_reset c", result);
+            end
+            default: begin
+                fail($sformatf("bist_port_reset: unknown +port_reset_case=%s", variant));
+                return;
+            end
+        endcase
+
+        // Result as in a plain run
+        busy_length = busy_fell_at - busy_rose_at;
+        spi_read(REG_STATUS, status);
+        $display("port reset %s: BIST_STATUS %h, STATUS %h at %0.1f ns", variant, result, status, $realtime / 1ns);
+        $display("port reset %s: BUSY lasted %0d core cycles, %0d in the plain run", variant,
+                 int'(busy_length / core_period), int'(plain_busy / core_period));
+        check(result[2:1] == 2'b11 && result[15:8] == 8'h00,
+              $sformatf("bist_port_reset %s: BIST_STATUS %h, expected DONE and PASS with no FAIL bit", variant, result));
+        if (busy_length > plain_busy + 2 * core_period || busy_length < plain_busy - 2 * core_period)
+            $display("port reset %s: NOTE BUSY's length differs from the plain run by %0d core cycles; the specification states no outcome",
+                     variant, int'((busy_length - plain_busy) / core_period));
+
+        // The fabric stays in reset while PORT_RESET is held
+        if (variant != "a") begin
+            check(status[2], $sformatf("bist_port_reset %s: STATUS %h after DONE with PORT_RESET held, expected FABRIC_IN_RESET", variant, status));
+            if (status[2])
+                $display("port reset %s: NOTE BUSY fell on time while FABRIC_IN_RESET stayed 1, so the switches follow rst_n alone and the run completes", variant);
+            #5us;
+            spi_read(REG_STATUS, status);
+            check(status[2], $sformatf("bist_port_reset %s: STATUS %h 5 us after DONE with PORT_RESET held, expected FABRIC_IN_RESET", variant, status));
+            spi_write(REG_CONTROL, 32'h0);
+        end
+        wait_status_clear(50us, $sformatf("bist_port_reset %s", variant));
+        packets_each_way("packets after PORT_RESET");
+`endif
+    endtask
+
+    // A start that reaches the BIST controller in each core cycle from 3 before to 3 after
+    // the release of the previous run
+    task automatic test_bist_start_release();
+        logic [31:0] result;
+        realtime released_at;
+        int latency;
+        int rises_before;
+        int first_offset;
+        int last_offset;
+        int plain_cycles;
+
+        bring_up();
+`ifndef BIST_LATE_ACK_HOOK
+        fail("bist_start_release: this build defines neither BIST_LATE_ACK_RTL nor BIST_LATE_ACK_NETLIST, so it cannot time the start");
+`else
+        first_offset = -3;
+        last_offset = 3;
+        void'($value$plusargs("first_offset=%d", first_offset));
+        void'($value$plusargs("last_offset=%d", last_offset));
+        load_routes(0);
+        wait_links_up(100us);
+
+        // Core edges from the last SCLK edge to the one at which the controller takes a start
+        fork
+            spi_write_held(REG_BIST_CONTROL, 32'h1);
+            spi_release_last_edge();
+        join
+        wait (probe_busy === 1'b1);
+        latency = int'(($realtime - spi_last_edge_at) / core_period);
+        $display("start release: a start is taken at the %0dth core edge after its last SCLK edge", latency);
+        if (16 + first_offset - latency < 0) begin
+            fail($sformatf("bist_start_release: the start takes %0d core edges, too many to reach offset %0d from the settle count",
+                           latency, first_offset));
+            return;
+        end
+
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+            int edges;
+            wait_element(13, "bist_start_release");
+            fork
+                spi_write_held(REG_BIST_CONTROL, 32'h1);
+                begin
+                    // The release comes 16 core edges after the controller enters its settle count
+                    wait (spi_at_last_edge);
+                    do begin
+                        @(posedge core_clk);
+                        #1ns;
+                    end while (probe_state !== STATE_SETTLE);
+                    rises_before = busy_rises;
+                    repeat (16 + offset - latency)
+                        @(posedge core_clk);
+                    #1ns;
+                    spi_last_edge_go = 1;
+                end
+            join
+
+            // Release edge and the fate of the start
+            wait (probe_hold === 1'b0);
+            released_at = $realtime;
+            #1ns;
+            check(probe_done === 1'b1 && probe_pass === 1'b1,
+                  $sformatf("bist_start_release: offset %0d: the previous run released with DONE %b, PASS %b", offset, probe_done, probe_pass));
+            edges = 0;
+            while (edges < 40) begin
+                @(posedge core_clk);
+                edges++;
+            end
+            if (busy_rises > rises_before) begin
+                $display("start release: offset %0d: start accepted, BUSY rose %0.1f ns after the release",
+                         offset, (busy_rose_at - released_at) / 1ns);
+                check(busy_rises == rises_before + 1 && probe_done === 1'b0,
+                      $sformatf("bist_start_release: offset %0d: %0d runs began, DONE %b", offset, busy_rises - rises_before, probe_done));
+            end else begin
+                spi_read(REG_BIST_STATUS, result);
+                $display("start release: offset %0d: start ignored, BIST_STATUS %h", offset, result);
+                check(result[2:0] == 3'b110 && probe_busy === 1'b0,
+                      $sformatf("bist_start_release: offset %0d: ignored start left BIST_STATUS %h, expected DONE and PASS without BUSY", offset, result));
+                if (offset < last_offset)
+                    spi_write(REG_BIST_CONTROL, 32'h1);
+            end
+
+            // Taken in the release cycle itself, the start has no stated outcome
+            if (offset == 0)
+                $display("start release: NOTE a start taken in the cycle in which BUSY clears was %s",
+                         busy_rises > rises_before ? "accepted" : "ignored");
+            else if (offset > 0)
+                check(busy_rises > rises_before, $sformatf("bist_start_release: offset %0d: a start after the release was ignored", offset));
+            else
+                check(busy_rises == rises_before, $sformatf("bist_start_release: offset %0d: a start during the run began another", offset));
+        end
+
+        // The last accepted run must be complete on its own
+        if (probe_busy === 1'b1) begin
+            wait_bist_idle(150us, "bist_start_release", result);
+            plain_cycles = int'((busy_fell_at - busy_rose_at) / core_period);
+            $display("start release: last run took %0d core cycles, BIST_STATUS %h", plain_cycles, result);
+            check(result[2:0] == 3'b110 && result[15:8] == 8'h00,
+                  $sformatf("bist_start_release: last run ended with BIST_STATUS %h", result));
+        end
+        wait_status_clear(50us, "bist_start_release");
+        packets_each_way("packets after the start sweep");
+`endif
+    endtask
+
     // Link errors, lost and late acknowledges, unroutable packets
     task automatic test_errors();
         int dropped[4];
@@ -1574,19 +2373,23 @@
         check(crc_self_test(), "CRC-16 check value over 123456789 is not 0x29B1");
 
         case (test_name)
-            "traffic":    test_traffic();
-            "bist":       test_bist();
-            "bist_fault": test_bist_fault();
-            "errors":     test_errors();
-            "flow":       test_flow();
-            "spi":        test_spi();
-            "reset_pin":  test_reset_pin();
-            "reset_core": test_reset_core();
-            "reset_port": test_reset_port();
-            "reset_all":  test_reset_all();
-            "random":     test_random();
-            "retry":      test_retry();
-            default:      fail($sformatf("unknown run %s", test_name));
+            "traffic":              test_traffic();
+            "bist":                 test_bist();
+            "bist_fault":           test_bist_fault();
+            "bist_late_ack":        test_bist_late_ack();
+            "bist_port_clock_stop": test_bist_port_clock_stop();
+            "bist_port_reset":      test_bist_port_reset();
+            "bist_start_release":   test_bist_start_release();
+            "errors":               test_errors();
+            "flow":                 test_flow();
+            "spi":                  test_spi();
+            "reset_pin":            test_reset_pin();
+            "reset_core":           test_reset_core();
+            "reset_port":           test_reset_port();
+            "reset_all":            test_reset_all();
+            "random":               test_random();
+            "retry":                test_retry();
+            default:                fail($sformatf("unknown run %s", test_name));
         endcase
 
         wait_settled(300us, "end of run");
