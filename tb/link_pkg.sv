// Link protocol, packets, scoreboard and link partner model of the testbench
package link_pkg;

    localparam int ACK_TIMEOUT = 4096;
    localparam int STATUS_INTERVAL = 1024;
    localparam int WINDOW_LIMIT = 7;
    localparam realtime PORT_CYCLE = 20ns;

    localparam int PACKET_ACCEPTED = 0;
    localparam int PACKET_RETRY = 1;
    localparam int PACKET_NOT_ACCEPTED = 2;
    localparam int STATUS = 3;
    localparam int LINK_REQUEST = 4;
    localparam int LINK_RESPONSE = 5;

    localparam int RECEIVER_NORMAL = 0;
    localparam int RECEIVER_RETRY_STOPPED = 1;
    localparam int RECEIVER_ERROR_STOPPED = 2;

    typedef logic [3:0] nibble_queue_t[$];

    // Failure reporting
    int failures = 0;
    bit verbose = 0;

    // The report sits in a class so that the simulator keeps one copy of it. A package function
    // is built into each of its callers, and check has about 200.
    class Failure;
        static function void report(string message);
            failures++;
            $display("CHECK FAILED at %0t ps: %s", $time, message);
            $display("BENCH FAIL");
            $error("%s", message);
        endfunction
    endclass

    function automatic void fail(string message);
        Failure::report(message);
    endfunction

    function automatic void check(bit condition, string message);
        if (!condition)
            fail(message);
    endfunction

    function automatic string symbol_name(int kind);
        case (kind)
            PACKET_ACCEPTED:     return "packet-accepted";
            PACKET_RETRY:        return "packet-retry";
            PACKET_NOT_ACCEPTED: return "packet-not-accepted";
            STATUS:              return "status";
            LINK_REQUEST:        return "link-request";
            LINK_RESPONSE:       return "link-response";
            default:             return "invalid";
        endcase
    endfunction

    // CRC-16-CCITT, one nibble at a time, most significant bit first
    function automatic logic [15:0] crc_nibble(logic [15:0] crc, logic [3:0] value);
        for (int b = 3; b >= 0; b--) begin
            logic feedback;
            feedback = crc[15] ^ value[b];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic logic [15:0] crc_over(nibble_queue_t nibbles, int count);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int i = 0; i < count; i++)
            crc = crc_nibble(crc, nibbles[i]);
        return crc;
    endfunction

    function automatic void push_word(ref nibble_queue_t nibbles, input logic [31:0] word, input int width);
        for (int i = width / 4 - 1; i >= 0; i--)
            nibbles.push_back(word[4*i +: 4]);
    endfunction

    function automatic void push_crc(ref nibble_queue_t nibbles);
        logic [15:0] crc;
        crc = crc_over(nibbles, nibbles.size());
        push_word(nibbles, {16'h0, crc}, 16);
    endfunction

    function automatic nibble_queue_t symbol_frame(int kind, logic [2:0] ackid, int free_buffers);
        nibble_queue_t nibbles;
        logic [15:0] body;
        body = {4'hC, 4'(kind), 1'b0, ackid, 1'b0, 3'(free_buffers)};
        push_word(nibbles, {16'h0, body}, 16);
        push_crc(nibbles);
        return nibbles;
    endfunction

    // Check value of the CRC over "123456789"
    function automatic bit crc_self_test();
        nibble_queue_t nibbles;
        string text;
        text = "123456789";
        for (int i = 0; i < text.len(); i++)
            push_word(nibbles, {24'h0, text[i]}, 8);
        return crc_over(nibbles, nibbles.size()) == 16'h29B1;
    endfunction

    function automatic logic [31:0] payload_word(int id, int index);
        logic [31:0] value;
        value = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA6B;
        return {value[20:0], value[31:21]} ^ 32'(index);
    endfunction

    class Packet;
        int id;
        int ingress;
        int egress;
        bit [1:0] priority_level;
        bit [7:0] destination;
        logic [31:0] header;
        logic [31:0] payload[$];
        int sends;
        bit accepted;
        int delivered;
        logic [2:0] delivered_ackid;
        bit may_lose;
        bit abandoned;
        realtime created_at;
        realtime accepted_at;
        realtime delivered_at;
        realtime last_end_at;

        function new(int id, int ingress, int destination, int priority_level, int words, int egress);
            this.id = id;
            this.ingress = ingress;
            this.egress = egress;
            this.priority_level = 2'(priority_level);
            this.destination = 8'(destination);
            header = {4'hA, 3'b000, 1'b0, 2'(priority_level), 2'b00, 4'(id), 8'(destination), 8'(id >> 4)};
            payload.push_back({8'h5A, 24'(id)});
            for (int i = 1; i < words; i++)
                payload.push_back(payload_word(id, i));
            created_at = $realtime;
        endfunction

        function nibble_queue_t frame(logic [2:0] ackid);
            nibble_queue_t nibbles;
            logic [31:0] numbered;
            numbered = header;
            numbered[27:25] = ackid;
            push_word(nibbles, numbered, 32);
            foreach (payload[i])
                push_word(nibbles, payload[i], 32);
            push_crc(nibbles);
            return nibbles;
        endfunction
    endclass

    class Scoreboard;
        Packet packets[$];
        int last_delivered[4][4][4];
        int delivered_to[4];
        int accepted_from[4];
        int dropped_at[4];
        int lost_allowed;

        function new();
            foreach (last_delivered[i, j, p])
                last_delivered[i][j][p] = -1;
        endfunction

        function Packet create(int ingress, int destination, int priority_level, int words, int egress);
            Packet packet;
            packet = new(packets.size(), ingress, destination, priority_level, words, egress);
            packets.push_back(packet);
            return packet;
        endfunction

        function void accepted(Packet packet);
            if (packet.accepted)
                return;
            packet.accepted = 1;
            packet.accepted_at = $realtime;
            accepted_from[packet.ingress]++;
            if (packet.egress < 0)
                dropped_at[packet.ingress]++;
        endfunction

        // Compare a packet frame from the chip with the packet the bench sent, or return null
        function Packet compare(int egress, logic [31:0] header, logic [31:0] payload[$]);
            Packet packet;
            int id;
            logic [31:0] expected_header;
            if (payload.size() == 0 || payload[0][31:24] != 8'h5A || int'(payload[0][23:0]) >= packets.size()) begin
                fail($sformatf("port %0d sent a packet that the bench never sent (header %h, first word %h)",
                               egress, header, payload.size() > 0 ? payload[0] : 32'h0));
                return null;
            end
            id = int'(payload[0][23:0]);
            packet = packets[id];
            if (packet.egress != egress)
                fail($sformatf("packet %0d from port %0d to destination %h left on port %0d, route gives %0d",
                               id, packet.ingress, packet.destination, egress, packet.egress));
            expected_header = packet.header;
            expected_header[27:25] = header[27:25];
            if (header !== expected_header)
                fail($sformatf("packet %0d header %h, expected %h apart from the ackID", id, header, expected_header));
            if (payload.size() != packet.payload.size())
                fail($sformatf("packet %0d has %0d payload words, expected %0d", id, payload.size(), packet.payload.size()));
            else
                foreach (payload[i])
                    if (payload[i] !== packet.payload[i]) begin
                        fail($sformatf("packet %0d payload word %0d is %h, expected %h", id, i, payload[i], packet.payload[i]));
                        break;
                    end
            return packet;
        endfunction

        function void deliver(int egress, logic [31:0] header, logic [31:0] payload[$]);
            Packet packet;
            int id;
            int stream_last;
            packet = compare(egress, header, payload);
            if (packet == null)
                return;
            id = packet.id;
            packet.delivered++;
            packet.delivered_at = $realtime;
            packet.delivered_ackid = header[27:25];
            if (verbose)
                $display("%0t ps: packet %0d delivered at port %0d", $time, id, egress);
            if (packet.delivered > 1)
                fail($sformatf("packet %0d delivered twice (port %0d)", id, egress));
            // Its acknowledge may still be on the way, or lost
            accepted(packet);
            if (packet.egress >= 0 && packet.egress < 4) begin
                stream_last = last_delivered[packet.ingress][packet.egress][packet.priority_level];
                if (id < stream_last)
                    fail($sformatf("packet %0d delivered after packet %0d of the same ingress, egress and priority",
                                   id, stream_last));
                else
                    last_delivered[packet.ingress][packet.egress][packet.priority_level] = id;
            end
            delivered_to[egress]++;
        endfunction

        // A discarded frame still carries one whole packet, under the ackID that it was taken with
        function void discarded(int egress, logic [31:0] header, logic [31:0] payload[$]);
            Packet packet;
            packet = compare(egress, header, payload);
            if (packet != null && packet.delivered > 0 && header[27:25] != packet.delivered_ackid)
                fail($sformatf("port %0d resent packet %0d as ackID %0d, taken as ackID %0d",
                               egress, packet.id, header[27:25], packet.delivered_ackid));
        endfunction

        // Packets inside the chip when a reset or BIST hits may be lost
        function void mark_inside(string cause);
            int count;
            foreach (packets[i])
                if (packets[i].sends > 0 && packets[i].delivered == 0 && !packets[i].may_lose) begin
                    packets[i].may_lose = 1;
                    count++;
                end
            $display("%0t ps: %s hit with %0d packets in flight", $time, cause, count);
        endfunction

        function bit settled(Packet packet);
            if (packet.delivered > 0 || packet.abandoned)
                return 1;
            return packet.accepted && (packet.egress < 0 || packet.may_lose);
        endfunction

        function int unsettled();
            int count;
            foreach (packets[i])
                if (!settled(packets[i]))
                    count++;
            return count;
        endfunction

        function void show_unsettled();
            foreach (packets[i])
                if (!settled(packets[i]))
                    $display("  packet %0d from port %0d to port %0d: sends %0d accepted %0d",
                             i, packets[i].ingress, packets[i].egress, packets[i].sends, packets[i].accepted);
        endfunction

        function void final_check();
            int delivered;
            int lost;
            int dropped;
            foreach (packets[i]) begin
                Packet packet;
                packet = packets[i];
                if (packet.delivered > 0)
                    delivered++;
                else if (packet.egress < 0 && packet.accepted)
                    dropped++;
                else if (packet.may_lose || packet.abandoned)
                    lost++;
                else if (!packet.accepted)
                    fail($sformatf("packet %0d from port %0d was never accepted by the chip", i, packet.ingress));
                else
                    fail($sformatf("packet %0d from port %0d to port %0d was accepted and never delivered",
                                   i, packet.ingress, packet.egress));
            end
            lost_allowed = lost;
            $display("scoreboard: %0d packets, %0d delivered, %0d dropped by route, %0d lost inside a reset or BIST",
                     packets.size(), delivered, dropped, lost);
        endfunction
    endclass

    typedef struct {
        int kind;
        logic [2:0] ackid;
        longint due;
    } control_t;

    class LinkPartner;
        virtual link_if link;
        int port;
        Scoreboard board;
        realtime drive_delay;
        longint cycle;
        bit in_reset;
        realtime cut_allowed_until;

        // Outgoing frame
        logic drive_frame;
        logic [3:0] drive_data;
        nibble_queue_t out_frame;
        bit out_is_packet;
        Packet out_packet;
        realtime last_packet_end;

        // Transmitter toward the chip
        Packet pending[$];
        Packet window[$];
        logic [2:0] window_base;
        int send_index;
        bit stopped;
        bit request_due;
        bit request_sent;
        int ack_timer;
        int request_timer;
        int ack_timeout = ACK_TIMEOUT;
        int chip_free;
        bit respect_flow = 1;
        bit request_after_reset = 1;
        bit peer_injects_errors;
        bit hold_for_request;

        // Receiver of the chip's frames
        nibble_queue_t in_frame;
        bit in_active;
        logic [2:0] expected;
        int state;
        int buffers = 7;
        int occupied;
        longint release_at[$];
        int drain_cycles = 2;
        int drain_spread = 0;
        bit hold_full;
        int report_override = -1;
        int last_reported = -1;
        int quiet_cycles;
        control_t controls[$];
        int thresholds[4] = '{3, 2, 1, 0};

        // Fault hooks, each counts the events still to be affected
        int lose_accepts;
        int corrupt_accepts;
        int delay_accepts;
        int delay_cycles;
        int lose_status;
        int lose_chip_status;
        int corrupt_crc_packets;
        int framing_packets;
        int wrong_ackid_packets;
        int short_symbols;
        bit short_symbol_due;
        int fake_status_free = -1;
        bit fake_status_due;
        int response_delay;
        int stray_nibbles;

        // Packet-accepted answers kept back, and a link-response that still names the oldest of
        // them. The chip then resends packets that the partner holds, and the kept answer of the
        // oldest arrives once the resend has begun.
        int withhold_accepts;
        control_t withheld[$];
        bit stale_response;
        bit [2:0] stale_ackid;
        int stale_span;
        int stale_outstanding;
        bit late_accept_due;
        realtime late_accept_at;
        int stale_frames;

        // Packet-retry and packet-not-accepted for a good packet. A retry stands for buffers that
        // another source took as the header arrived, a packet-not-accepted for a CRC error on the
        // partner's side of the wire. The refusal hits the packet after refuse_skip taken ones.
        int refuse_kind = -1;
        int refuse_skip;
        int refuse_delay;
        bit retry_after_response;
        bit retry_next;
        int retry_permille;
        int reject_permille;

        // A forced retry can also empty the partner's buffers for empty_cycles, so that the
        // retry itself reports 0 free. Resends of a packet refused at an empty partner are then
        // counted and not held to the flow rule.
        int empty_cycles;
        longint refill_at = -1;
        int refilled_buffers;
        int resends_while_full;

        // The chip's answer to each refusal: after packet-retry(a) the next packet it starts is
        // a, after packet-not-accepted it starts none before its link-request. A frame that
        // starts within refusal_allowance cycles of the refusal's last nibble may have been
        // committed before the chip decoded it.
        bit watch_refusals;
        int refusal_allowance = 12;
        int watch_kind = -1;
        logic [2:0] watch_ackid;
        longint watch_end;
        int mid_frame_nibbles = -1;
        int packet_at[8];
        bit counting_stopped;
        int out_kind = -1;
        logic [2:0] out_ackid;
        longint frame_start_cycle;

        // Refusal statistics
        int retries_sent;
        int rejects_sent;
        int answers_mid_packet;
        int resumes;
        int requests_after_reject;
        int frames_in_allowance;
        int symbols_while_stopped;
        int latency_max;
        int frames_from_chip;
        int first_frames;
        bit seen_packet[int];

        // Statistics
        int packets_sent;
        int packets_resent;
        int requests_sent;
        int responses_received;
        int acks_received;
        int retries_received;
        int not_accepted_received;
        int packets_taken;
        int packets_discarded;
        int symbols_ignored;
        int status_received;
        int requests_received;
        realtime request_received_at;
        int keepalive_limit;
        longint last_chip_symbol_cycle;
        longint last_packet_from_chip_cycle;

        function new(virtual link_if link, int port, Scoreboard board, realtime drive_delay);
            this.link = link;
            this.port = port;
            this.board = board;
            this.drive_delay = drive_delay;
            reset_link();
        endfunction

        function void reset_link();
            foreach (window[i]) begin
                window[i].abandoned = 1;
                window[i].may_lose = 1;
            end
            window.delete();
            window_base = 0;
            send_index = 0;
            stopped = request_after_reset;
            request_due = request_after_reset;
            request_sent = 0;
            ack_timer = 0;
            request_timer = 0;
            chip_free = 0;
            out_frame.delete();
            in_frame.delete();
            in_active = 0;
            expected = 0;
            state = RECEIVER_NORMAL;
            occupied = 0;
            release_at.delete();
            last_reported = -1;
            quiet_cycles = 0;
            controls.delete();
            short_symbol_due = 0;
            fake_status_due = 0;
            withheld.delete();
            stale_span = 0;
            late_accept_due = 0;
            watch_kind = -1;
            mid_frame_nibbles = -1;
            counting_stopped = 0;
            if (refill_at >= 0)
                buffers = refilled_buffers;
            refill_at = -1;
            retry_next = 0;
            foreach (packet_at[k])
                packet_at[k] = -1;
        endfunction

        function void send(Packet packet);
            pending.push_back(packet);
        endfunction

        function int real_free();
            return buffers > occupied ? buffers - occupied : 0;
        endfunction

        function int reported_free();
            if (report_override >= 0)
                return report_override;
            return real_free();
        endfunction

        function bit idle();
            return pending.size() == 0 && window.size() == 0 && !stopped;
        endfunction

        function void show_state();
            $display("  partner %0d: pending %0d window %0d stopped %0d chip free %0d",
                     port, pending.size(), window.size(), stopped, chip_free);
        endfunction

        function void note(string message);
            if (verbose)
                $display("%0t ps: partner %0d: %s", $time, port, message);
        endfunction

        // Distance from the oldest outstanding ackID, or -1 outside the window
        function int window_position(logic [2:0] ackid);
            int distance;
            distance = int'(3'(ackid - window_base));
            return distance < send_index ? distance : -1;
        endfunction

        function void acknowledge(int count);
            for (int i = 0; i < count; i++) begin
                board.accepted(window[0]);
                void'(window.pop_front());
                window_base++;
                send_index--;
            end
            if (count > 0)
                ack_timer = 0;
        endfunction

        // Refusal of a good packet with the expected ackID, or -1 to take it
        function int choose_refusal();
            if (retry_next) begin
                retry_next = 0;
                return PACKET_RETRY;
            end
            if (refuse_kind >= 0) begin
                if (refuse_skip > 0)
                    refuse_skip--;
                else begin
                    int kind;
                    kind = refuse_kind;
                    refuse_kind = -1;
                    return kind;
                end
            end
            if (reject_permille > 0 && $urandom_range(999) < reject_permille)
                return PACKET_NOT_ACCEPTED;
            if (retry_permille > 0 && $urandom_range(999) < retry_permille)
                return PACKET_RETRY;
            return -1;
        endfunction

        function void refuse(int kind, logic [2:0] ackid);
            if (kind == PACKET_RETRY && empty_cycles > 0 && refill_at < 0) begin
                refilled_buffers = buffers;
                buffers = 0;
                refill_at = cycle + empty_cycles;
                empty_cycles = 0;
            end
            controls.push_back('{kind, ackid, cycle + refuse_delay});
            if (kind == PACKET_RETRY)
                retries_sent++;
            else
                rejects_sent++;
            watch_kind = kind;
            watch_ackid = ackid;
            watch_end = -1;
        endfunction

        // Last nibble of the refusal is on the wire
        function void refusal_sent();
            watch_end = cycle;
            mid_frame_nibbles = in_active && in_frame[0] == 4'hA ? in_frame.size() : -1;
            if (watch_kind == PACKET_NOT_ACCEPTED)
                counting_stopped = 1;
        endfunction

        function void answered_by_request();
            if (watch_kind >= 0 && watch_end >= 0) begin
                if (watch_kind == PACKET_NOT_ACCEPTED) begin
                    requests_after_reject++;
                    note_latency(frame_start_cycle - watch_end);
                end else
                    fail($sformatf("port %0d sent link-request %0d cycles after packet-retry(%0d) instead of resending the packet",
                                   port, frame_start_cycle - watch_end, watch_ackid));
                watch_kind = -1;
            end
            if (retry_after_response) begin
                retry_after_response = 0;
                retry_next = 1;
            end
        endfunction

        function void note_latency(longint latency);
            if (latency > latency_max)
                latency_max = int'(latency);
        endfunction

        // Every good packet frame from the chip: the counts behind TX_PACKETS and TX_RETRANSMITS,
        // one packet per ackID until the partner takes it, and the answer to the last refusal
        function void observe_frame(logic [2:0] ackid, logic [31:0] first_word);
            int id;
            longint latency;
            id = first_word[31:24] == 8'h5A ? int'(first_word[23:0]) : -1;
            if (verbose)
                note($sformatf("received packet %0d ackID %0d, started at cycle %0d", id, ackid, frame_start_cycle));
            frames_from_chip++;
            if (!seen_packet.exists(id)) begin
                seen_packet[id] = 1;
                first_frames++;
            end
            if (!watch_refusals)
                return;

            if (packet_at[ackid] >= 0 && packet_at[ackid] != id)
                fail($sformatf("port %0d sent packet %0d as ackID %0d, which carried packet %0d and was not yet taken",
                               port, id, ackid, packet_at[ackid]));
            packet_at[ackid] = id;

            if (watch_kind < 0 || watch_end < 0)
                return;
            latency = frame_start_cycle - watch_end;
            if (watch_kind == PACKET_RETRY && ackid == watch_ackid) begin
                resumes++;
                note_latency(latency);
                watch_kind = -1;
            end else if (latency <= 0)
                return;
            else if (latency <= refusal_allowance)
                frames_in_allowance++;
            else begin
                if (watch_kind == PACKET_RETRY)
                    fail($sformatf("port %0d started packet %0d as ackID %0d %0d cycles after packet-retry(%0d), not the retried packet",
                                   port, id, ackid, latency, watch_ackid));
                else
                    fail($sformatf("port %0d started packet %0d as ackID %0d %0d cycles after packet-not-accepted, before any link-request",
                                   port, id, ackid, latency));
                watch_kind = -1;
            end
        endfunction

        // A refusal still without its answer at the end of a case
        function void check_answered(string what);
            if (watch_kind == PACKET_RETRY)
                fail($sformatf("%s: port %0d never resent ackID %0d after packet-retry", what, port, watch_ackid));
            else if (watch_kind == PACKET_NOT_ACCEPTED)
                fail($sformatf("%s: port %0d sent no link-request after packet-not-accepted", what, port));
            watch_kind = -1;
        endfunction

        // Control symbol from the chip
        function void take_symbol(nibble_queue_t nibbles);
            logic [15:0] body;
            int kind;
            int position;
            logic [2:0] ackid;
            body = {nibbles[0], nibbles[1], nibbles[2], nibbles[3]};
            kind = int'(body[11:8]);
            ackid = body[6:4];
            if (nibbles.size() != 8 || crc_over(nibbles, 4) != {nibbles[4], nibbles[5], nibbles[6], nibbles[7]} || kind > 5) begin
                if (!peer_injects_errors && $realtime > cut_allowed_until)
                    fail($sformatf("port %0d sent a malformed control symbol (%0d nibbles, body %h)", port, nibbles.size(), body));
                symbols_ignored++;
                return;
            end
            if (kind == STATUS && lose_chip_status > 0) begin
                lose_chip_status--;
                note("status from the chip lost on the wire");
                return;
            end
            chip_free = int'(body[2:0]);
            last_chip_symbol_cycle = cycle;
            note($sformatf("received %s(%0d) free %0d", symbol_name(kind), ackid, chip_free));
            case (kind)
                PACKET_ACCEPTED: begin
                    position = window_position(ackid);
                    acks_received++;
                    if (position < 0)
                        symbols_ignored++;
                    else
                        acknowledge(position + 1);
                end
                PACKET_RETRY: begin
                    position = window_position(ackid);
                    retries_received++;
                    if (position < 0)
                        symbols_ignored++;
                    else begin
                        acknowledge(position);
                        send_index = 0;
                    end
                end
                PACKET_NOT_ACCEPTED: begin
                    not_accepted_received++;
                    if (!stopped) begin
                        stopped = 1;
                        request_due = 1;
                    end
                end
                STATUS: status_received++;
                LINK_REQUEST: begin
                    requests_received++;
                    request_received_at = $realtime;
                    hold_for_request = 0;
                    stale_span = 0;
                    if (stale_response && withheld.size() > 0) begin
                        stale_response = 0;
                        stale_ackid = withheld[0].ackid;
                        stale_span = int'(3'(expected - stale_ackid));
                        stale_outstanding = withheld.size();
                        late_accept_due = 1;
                        while (withheld.size() > 1)
                            void'(withheld.pop_back());
                        note($sformatf("answers with a stale link-response(%0d)", stale_ackid));
                        controls.push_back('{LINK_RESPONSE, stale_ackid, cycle});
                    end else
                        controls.push_back('{LINK_RESPONSE, expected, cycle + response_delay});
                    state = RECEIVER_NORMAL;
                    answered_by_request();
                    if (fake_status_free >= 0)
                        fake_status_due = 1;
                end
                LINK_RESPONSE: begin
                    responses_received++;
                    if (!request_sent)
                        symbols_ignored++;
                    else begin
                        int distance;
                        distance = int'(3'(ackid - window_base));
                        if (distance <= window.size()) begin
                            send_index = window.size();
                            acknowledge(distance);
                        end
                        window_base = ackid;
                        send_index = 0;
                        stopped = 0;
                        request_due = 0;
                        request_sent = 0;
                        ack_timer = 0;
                    end
                end
            endcase
        endfunction

        // Packet from the chip
        function void take_packet(nibble_queue_t nibbles);
            int words;
            bit good;
            logic [31:0] header;
            logic [31:0] payload[$];
            logic [2:0] ackid;
            int refusal;
            if (mid_frame_nibbles >= 0) begin
                if (nibbles.size() - mid_frame_nibbles >= 4)
                    answers_mid_packet++;
                mid_frame_nibbles = -1;
            end
            words = (nibbles.size() - 12) / 8;
            good = nibbles.size() >= 20 && nibbles.size() <= 524 && (nibbles.size() - 4) % 8 == 0;
            if (good)
                good = crc_over(nibbles, nibbles.size() - 4) ==
                       {nibbles[nibbles.size()-4], nibbles[nibbles.size()-3], nibbles[nibbles.size()-2], nibbles[nibbles.size()-1]};
            if (!good) begin
                // a soft reset or a BIST start may cut the frame in progress
                if (!peer_injects_errors && $realtime > cut_allowed_until)
                    fail($sformatf("port %0d sent a packet frame of %0d nibbles with a framing or CRC error", port, nibbles.size()));
                if (state == RECEIVER_NORMAL) begin
                    controls.push_back('{PACKET_NOT_ACCEPTED, expected, cycle});
                    state = RECEIVER_ERROR_STOPPED;
                end
                return;
            end
            for (int i = 0; i < 8; i++)
                header = {header[27:0], nibbles[i]};
            for (int w = 0; w < words; w++) begin
                logic [31:0] word;
                for (int i = 0; i < 8; i++)
                    word = {word[27:0], nibbles[8 + 8*w + i]};
                payload.push_back(word);
            end
            ackid = header[27:25];
            last_packet_from_chip_cycle = cycle;
            observe_frame(ackid, payload[0]);
            if (state == RECEIVER_ERROR_STOPPED || (state == RECEIVER_RETRY_STOPPED && ackid != expected)) begin
                packets_discarded++;
                board.discarded(port, header, payload);
                return;
            end
            if (ackid != expected) begin
                // After a stale link-response the chip resends what the partner already holds
                if (int'(3'(ackid - stale_ackid)) < stale_span) begin
                    stale_frames++;
                    board.discarded(port, header, payload);
                end else if (!peer_injects_errors)
                    fail($sformatf("port %0d sent ackID %0d while the partner expected %0d", port, ackid, expected));
                controls.push_back('{PACKET_NOT_ACCEPTED, expected, cycle});
                state = RECEIVER_ERROR_STOPPED;
                return;
            end
            refusal = choose_refusal();
            if (refusal == PACKET_NOT_ACCEPTED) begin
                note($sformatf("packet ackID %0d taken as a CRC error", ackid));
                board.discarded(port, header, payload);
                refuse(PACKET_NOT_ACCEPTED, expected);
                state = RECEIVER_ERROR_STOPPED;
                return;
            end
            if (real_free() == 0 || refusal == PACKET_RETRY) begin
                note($sformatf("retry ackID %0d", ackid));
                if (refusal == PACKET_RETRY || watch_refusals) begin
                    board.discarded(port, header, payload);
                    refuse(PACKET_RETRY, ackid);
                end else
                    controls.push_back('{PACKET_RETRY, ackid, cycle});
                state = RECEIVER_RETRY_STOPPED;
                return;
            end
            occupied++;
            packet_at[ackid] = -1;
            release_at.push_back(cycle + drain_cycles + (drain_spread > 0 ? $urandom_range(drain_spread) : 0));
            expected++;
            state = RECEIVER_NORMAL;
            packets_taken++;
            if (withhold_accepts > 0) begin
                withhold_accepts--;
                note($sformatf("packet-accepted(%0d) kept back", ackid));
                withheld.push_back('{PACKET_ACCEPTED, ackid, cycle});
            end else if (lose_accepts > 0) begin
                lose_accepts--;
                note($sformatf("packet-accepted(%0d) lost on the wire", ackid));
            end else if (delay_accepts > 0) begin
                delay_accepts--;
                note($sformatf("packet-accepted(%0d) delayed by %0d cycles", ackid, delay_cycles));
                controls.push_back('{PACKET_ACCEPTED, ackid, cycle + delay_cycles});
            end else
                controls.push_back('{PACKET_ACCEPTED, ackid, cycle});
            board.deliver(port, header, payload);
        endfunction

        // Flow control as the header arrives: priority p only above its threshold
        function void check_flow(nibble_queue_t nibbles);
            int priority_level;
            int available;
            logic [2:0] ackid;
            priority_level = int'(nibbles[2][3:2]);
            ackid = nibbles[1][3:1];
            if (state == RECEIVER_ERROR_STOPPED || (state == RECEIVER_RETRY_STOPPED && ackid != expected))
                return;
            available = report_override >= 0 ? report_override : real_free();
            if (refill_at >= 0 && packet_at[ackid] >= 0) begin
                resends_while_full++;
                return;
            end
            if (available <= thresholds[priority_level])
                fail($sformatf("port %0d sent a priority %0d packet to a partner with %0d free buffers (threshold %0d)",
                               port, priority_level, available, thresholds[priority_level]));
        endfunction

        function void sample();
            logic frame_bit;
            logic [3:0] data;
            frame_bit = link.from_chip_frame;
            data = link.from_chip_data;
            if (in_reset)
                return;
            if (frame_bit === 1'b1) begin
                if ($isunknown(data))
                    fail($sformatf("port %0d drives an unknown nibble inside a frame", port));
                in_frame.push_back(data);
                in_active = 1;
                if (in_frame.size() == 1)
                    frame_start_cycle = cycle;
                if (in_frame.size() == 8 && in_frame[0] == 4'hA) begin
                    check_flow(in_frame);
                    if (late_accept_due) begin
                        late_accept_due = 0;
                        late_accept_at = $realtime;
                        note($sformatf("late packet-accepted(%0d) during the resend", withheld[0].ackid));
                        controls.push_back('{PACKET_ACCEPTED, withheld[0].ackid, cycle});
                        withheld.delete();
                    end
                end
            end else begin
                if (frame_bit !== 1'b0)
                    fail($sformatf("port %0d frame strobe is unknown", port));
                if (in_active) begin
                    if (in_frame[0] == 4'hC)
                        take_symbol(in_frame);
                    else if (in_frame[0] == 4'hA)
                        take_packet(in_frame);
                    else
                        fail($sformatf("port %0d sent a frame starting with %h", port, in_frame[0]));
                    in_frame.delete();
                    in_active = 0;
                end
            end
        endfunction

        function void housekeeping();
            if (refill_at >= 0 && cycle >= refill_at) begin
                buffers = refilled_buffers;
                refill_at = -1;
            end
            if (!hold_full)
                while (release_at.size() > 0 && release_at[0] <= cycle) begin
                    void'(release_at.pop_front());
                    occupied--;
                end
            quiet_cycles++;
            if (keepalive_limit > 0 && cycle - last_chip_symbol_cycle > keepalive_limit) begin
                fail($sformatf("port %0d sent no control symbol for %0d cycles", port, keepalive_limit));
                last_chip_symbol_cycle = cycle;
            end
            if (send_index > 0 && !stopped) begin
                ack_timer++;
                if (ack_timer >= ack_timeout) begin
                    note("acknowledge time-out");
                    stopped = 1;
                    request_due = 1;
                end
            end
            if (request_sent) begin
                request_timer++;
                if (request_timer >= ack_timeout) begin
                    note("link-request unanswered");
                    request_due = 1;
                end
            end
        endfunction

        function void start_symbol(int kind, logic [2:0] ackid);
            out_frame = symbol_frame(kind, ackid, reported_free());
            out_is_packet = 0;
            out_kind = kind;
            out_ackid = ackid;
            if (kind == LINK_RESPONSE)
                counting_stopped = 0;
            if (counting_stopped)
                symbols_while_stopped++;
            last_reported = reported_free();
            quiet_cycles = 0;
            note($sformatf("sends %s(%0d) free %0d", symbol_name(kind), ackid, reported_free()));
        endfunction

        // Choose the next frame: due symbols in order, link-request, status, then a packet
        function void schedule();
            // A two-nibble symbol straight after a bad packet, ahead of everything else
            if (short_symbol_due) begin
                short_symbol_due = 0;
                out_frame = {4'hC, 4'(STATUS)};
                out_is_packet = 0;
                out_kind = -1;
                note("sends a control symbol of two nibbles");
                return;
            end

            for (int i = 0; i < controls.size(); i++)
                if (controls[i].due <= cycle) begin
                    control_t control;
                    control = controls[i];
                    controls.delete(i);
                    start_symbol(control.kind, control.ackid);
                    if (control.kind == PACKET_ACCEPTED && corrupt_accepts > 0) begin
                        corrupt_accepts--;
                        out_frame[7] = out_frame[7] ^ 4'h1;
                        note("packet-accepted corrupted");
                    end
                    return;
                end
            // A status with a made-up free count while the chip waits for its link-response
            if (fake_status_due) begin
                fake_status_due = 0;
                out_frame = symbol_frame(STATUS, 3'd0, fake_status_free);
                out_is_packet = 0;
                out_kind = -1;
                note($sformatf("sends status free %0d while its buffers are full", fake_status_free));
                fake_status_free = -1;
                return;
            end

            if (request_due) begin
                start_symbol(LINK_REQUEST, 3'd0);
                request_due = 0;
                request_sent = 1;
                request_timer = 0;
                requests_sent++;
                return;
            end
            if (reported_free() != last_reported || quiet_cycles >= STATUS_INTERVAL) begin
                if (lose_status > 0) begin
                    lose_status--;
                    last_reported = reported_free();
                    quiet_cycles = 0;
                    note("status lost on the wire");
                end else begin
                    start_symbol(STATUS, 3'd0);
                    return;
                end
            end
            if (stopped || hold_for_request)
                return;
            if (send_index >= window.size()) begin
                if (pending.size() == 0 || window.size() >= WINDOW_LIMIT)
                    return;
                window.push_back(pending.pop_front());
                if (send_index == 0)
                    ack_timer = 0;
            end
            if (respect_flow && chip_free <= send_index)
                return;
            begin
                Packet packet;
                logic [2:0] ackid;
                packet = window[send_index];
                ackid = window_base + 3'(send_index);
                if (wrong_ackid_packets > 0) begin
                    wrong_ackid_packets--;
                    ackid = ackid + 3'd3;
                    note("sends a wrong ackID");
                end
                out_frame = packet.frame(ackid);
                if (corrupt_crc_packets > 0) begin
                    corrupt_crc_packets--;
                    out_frame[out_frame.size() - 1] = out_frame[out_frame.size() - 1] ^ 4'h8;
                    note("sends a bad CRC");
                    if (short_symbols > 0) begin
                        short_symbols--;
                        short_symbol_due = 1;
                    end
                end else if (framing_packets > 0) begin
                    framing_packets--;
                    void'(out_frame.pop_back());
                    note("sends a packet one nibble short");
                end
                out_is_packet = 1;
                out_packet = packet;
                if (packet.sends > 0)
                    packets_resent++;
                else
                    packets_sent++;
                packet.sends++;
                if (send_index == 0)
                    ack_timer = 0;
                send_index++;
                note($sformatf("sends packet %0d ackID %0d", packet.id, ackid));
            end
        endfunction

        // One port cycle: take the chip's outputs, then choose drive_frame and drive_data, which
        // the bench puts on the pins at once
        function void step();
            cycle++;
            sample();

            // A frame of 0x5 nibbles that no protocol rule produces, driven even in reset
            if (stray_nibbles > 0) begin
                stray_nibbles--;
                drive_frame = 1'b1;
                drive_data = 4'h5;
                return;
            end

            if (in_reset) begin
                drive_frame = 1'b0;
                drive_data = 4'h0;
                return;
            end
            housekeeping();

            // A frame starts only after a cycle with the strobe low
            if (out_frame.size() == 0 && !drive_frame)
                schedule();
            if (out_frame.size() > 0) begin
                drive_frame = 1'b1;
                drive_data = out_frame.pop_front();
                if (out_frame.size() == 0 && out_is_packet) begin
                    last_packet_end = $realtime + PORT_CYCLE - drive_delay;
                    out_packet.last_end_at = last_packet_end;
                end
                if (out_frame.size() == 0 && !out_is_packet && out_kind == watch_kind && out_ackid == watch_ackid && watch_end < 0)
                    refusal_sent();
            end else begin
                drive_frame = 1'b0;
                drive_data = 4'($urandom);
            end
        endfunction
    endclass

endpackage
