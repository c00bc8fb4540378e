// Crossbar node for one egress port. Every cycle it registers the four readers' requests and
// in the next cycle answers them: one grant, or none while it is moving a packet or when the
// egress writer does not accept the priority. The winner is the highest priority, then round
// robin from the reader after the last one granted. The granted reader's words then pass
// through the output register towards the egress writer, one per cycle.
module xbar_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  req_valid,
    input  logic [1:0]  req_prio [4],
    input  logic [7:0]  req_age [4],
    input  logic [3:0]  accept,
    output logic [3:0]  grant,
    input  logic [3:0]  word_valid,
    input  logic [3:0]  word_last,
    input  logic [31:0] word_data [4],
    output logic        grant_event,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic [31:0] out_data,
    output logic        busy,
    output logic        packet_done,
    output logic        header_valid,
    output logic [7:0]  header_latency
);

    logic [3:0]  req_valid_q;
    logic [1:0]  req_prio_q [4];
    logic [7:0]  req_age_q [4];
    logic [3:0]  eligible;
    logic [1:0]  top_prio;
    logic [3:0]  contender;
    logic        winner_valid;
    logic [1:0]  winner;
    logic [1:0]  last_granted_q;
    logic [3:0]  grant_q;
    logic        grant_event_q;
    logic        active_q;
    logic        active_next;
    logic [3:0]  source_q;
    logic        first_pending_q;
    logic        take;
    logic        take_last;
    logic [31:0] source_data;
    logic        out_valid_q;
    logic        out_first_q;
    logic        out_last_q;
    logic [31:0] out_data_q;
    logic [8:0]  start_latency [4];
    logic [7:0]  start_latency_clamped [4];
    logic [7:0]  latency_q;
    logic        busy_q;
    logic        packet_done_q;
    logic        header_valid_q;
    logic [7:0]  header_latency_q;

    // request registers at the end of the readers' wires
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid_q <= '0;
            for (int reader = 0; reader < 4; reader++) begin
                req_prio_q[reader] <= '0;
                req_age_q[reader]  <= '0;
            end
        end else begin
            req_valid_q <= req_valid;
            for (int reader = 0; reader < 4; reader++) begin
                req_prio_q[reader] <= req_prio[reader];
                req_age_q[reader]  <= req_age[reader];
            end
        end
    end

    // eligible requests
    always_comb begin
        for (int reader = 0; reader < 4; reader++) begin
            eligible[reader] = !active_q && req_valid_q[reader] && accept[req_prio_q[reader]];
        end
    end

    // highest requested priority
    always_comb begin
        top_prio = 2'd0;
        for (int reader = 0; reader < 4; reader++) begin
            if (eligible[reader] && req_prio_q[reader] > top_prio) begin
                top_prio = req_prio_q[reader];
            end
        end
    end

    // round robin among that priority, starting after the last reader granted
    always_comb begin
        for (int reader = 0; reader < 4; reader++) begin
            contender[reader] = eligible[reader] && (req_prio_q[reader] == top_prio);
        end
    end

    always_comb begin
        winner_valid = 1'b0;
        winner       = 2'd0;
        for (int offset = 4; offset >= 1; offset--) begin
            if (contender[2'(32'(last_granted_q) + offset)]) begin
                winner_valid = 1'b1;
                winner       = 2'(32'(last_granted_q) + offset);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q        <= '0;
            grant_event_q  <= 1'b0;
            last_granted_q <= '0;
        end else begin
            grant_q       <= '0;
            grant_event_q <= winner_valid;
            if (winner_valid) begin
                grant_q[winner] <= 1'b1;
                last_granted_q  <= winner;
            end
        end
    end

    assign grant       = grant_q;
    assign grant_event = grant_event_q;

    // word path from the granted reader
    always_comb begin
        source_data = '0;
        for (int reader = 0; reader < 4; reader++) begin
            source_data = source_data | (word_data[reader] & {32{source_q[reader]}});
        end
    end

    assign take        = active_q && |(source_q & word_valid);
    assign take_last   = take && |(source_q & word_last);
    assign active_next = winner_valid || (active_q && !take_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q        <= 1'b0;
            source_q        <= '0;
            first_pending_q <= 1'b0;
        end else begin
            active_q <= active_next;
            if (winner_valid) begin
                source_q        <= 4'b0001 << winner;
                first_pending_q <= 1'b1;
            end else if (take) begin
                first_pending_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_first_q <= 1'b0;
            out_last_q  <= 1'b0;
        end else begin
            out_valid_q <= take;
            out_first_q <= take && first_pending_q;
            out_last_q  <= take_last;
        end
    end

    always_ff @(posedge clk) begin
        out_data_q <= source_data;
    end

    assign out_valid = out_valid_q;
    assign out_first = out_first_q;
    assign out_last  = out_last_q;
    assign out_data  = out_data_q;

    // Header latency in edges from the descriptor's appearance. The request registered one
    // edge before the grant left the reader age cycles after that, so the grant edge is
    // age + 2 and the header is written three edges later when no word is late.
    // The sums are formed for every reader beside the arbiter, which then only selects one.
    always_comb begin
        for (int reader = 0; reader < 4; reader++) begin
            start_latency[reader] = 9'(req_age_q[reader]) + 9'd3;
            start_latency_clamped[reader] = start_latency[reader][8] ? 8'd255 : start_latency[reader][7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_q <= '0;
        end else if (winner_valid) begin
            latency_q <= start_latency_clamped[winner];
        end else if (latency_q != 8'd255) begin
            latency_q <= latency_q + 8'd1;
        end
    end

    // Busy runs from the grant until the last word sits in the writer's write register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q           <= 1'b0;
            packet_done_q    <= 1'b0;
            header_valid_q   <= 1'b0;
            header_latency_q <= '0;
        end else begin
            busy_q         <= active_next || take_last || (out_valid_q && out_last_q);
            packet_done_q  <= out_valid_q && out_last_q;
            header_valid_q <= out_valid_q && out_first_q;
            if (out_valid_q && out_first_q) begin
                header_latency_q <= (latency_q == 8'd255) ? 8'd255 : latency_q + 8'd1;
            end
        end
    end

    assign busy           = busy_q;
    assign packet_done    = packet_done_q;
    assign header_valid   = header_valid_q;
    assign header_latency = header_latency_q;

    // grant checks
    assert property (@(posedge clk) $onehot0(grant_q));

    assert property (@(posedge clk)
        winner_valid |-> req_valid_q[winner] && accept[req_prio_q[winner]] && !active_q);

endmodule
