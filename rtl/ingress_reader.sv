// Core-side reader of one ingress buffer. It offers the highest-priority queued packet whose
// node accepts it and holds that offer unchanged until the node grants it. To change the offer
// it withdraws for two cycles, so that the node's answer to the last copy it registered is
// seen, and honoured, before anything else is offered. While an offer is held we keep the header
// in a holding register and word 1 in the read capture, so the stream after a grant runs at one
// word per cycle.
module ingress_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  desc_empty,
    input  logic [4:0]  desc_head [4],
    output logic [3:0]  desc_pop,
    input  logic [3:0]  node_accept [4],
    output logic        req_valid,
    output logic [1:0]  req_node,
    output logic [1:0]  req_prio,
    output logic [7:0]  req_age,
    input  logic [3:0]  grant,
    output logic        mem_men,
    output logic        mem_ren,
    output logic [8:0]  mem_addr,
    input  logic [31:0] mem_dout_q,
    output logic        word_valid,
    output logic        word_last,
    output logic [31:0] word_data,
    output logic [6:0]  release_toggle
);

    typedef enum logic [1:0] {
        SELECT,
        OFFER,
        WAIT,
        STREAM
    } state_t;

    state_t      state_q;
    state_t      state_next;
    logic [3:0]  accept_q [4];
    logic [7:0]  age_q [4];
    logic        candidate_valid;
    logic [1:0]  candidate_prio;
    logic [1:0]  candidate_node;
    logic [2:0]  candidate_slot;
    logic [8:0]  candidate_base;
    logic        hold_offer;
    logic        granted;
    logic [1:0]  offer_prio_q;
    logic [2:0]  offer_slot_q;
    logic [8:0]  word1_addr_q;
    logic [8:0]  stream_addr_q;
    logic [1:0]  fetch_stage_q;
    logic [1:0]  fetch_stage_next;
    logic [31:0] header_q;
    logic        use_header_q;
    logic        word_valid_q;
    logic        word_last_q;
    logic [6:0]  beats;
    logic [6:0]  words_left_q;
    logic [6:0]  reads_left_q;
    logic [3:0]  pop_q;
    logic [6:0]  release_q;

    // accept flags, registered at the end of their long wire
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int node = 0; node < 4; node++) begin
                accept_q[node] <= '0;
            end
        end else begin
            for (int node = 0; node < 4; node++) begin
                accept_q[node] <= node_accept[node];
            end
        end
    end

    // cycles since each head became visible
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int prio = 0; prio < 4; prio++) begin
                age_q[prio] <= '0;
            end
        end else begin
            for (int prio = 0; prio < 4; prio++) begin
                if (desc_empty[prio] || desc_pop[prio]) begin
                    age_q[prio] <= '0;
                end else if (age_q[prio] != 8'd255) begin
                    age_q[prio] <= age_q[prio] + 8'd1;
                end
            end
        end
    end

    // highest non-empty head whose node accepts it
    always_comb begin
        candidate_valid = 1'b0;
        candidate_prio  = 2'd0;
        for (int prio = 0; prio < 4; prio++) begin
            if (!desc_empty[prio] && accept_q[desc_head[prio][4:3]][prio]) begin
                candidate_valid = 1'b1;
                candidate_prio  = prio[1:0];
            end
        end
    end

    assign candidate_node = desc_head[candidate_prio][4:3];
    assign candidate_slot = desc_head[candidate_prio][2:0];

    // slot s starts at word 73 s
    always_comb begin
        case (candidate_slot)
            3'd0:    candidate_base = 9'd0;
            3'd1:    candidate_base = 9'd73;
            3'd2:    candidate_base = 9'd146;
            3'd3:    candidate_base = 9'd219;
            3'd4:    candidate_base = 9'd292;
            3'd5:    candidate_base = 9'd365;
            default: candidate_base = 9'd438;
        endcase
    end

    // Requests leave without a register on this side; the node registers them.
    // The head of the offered priority cannot change until it is popped, so an equal
    // priority means the same packet.
    assign hold_offer = candidate_valid && (candidate_prio == offer_prio_q);
    assign req_valid  = (state_q == SELECT && candidate_valid) || (state_q == OFFER && hold_offer);
    assign req_node   = candidate_node;
    assign req_prio   = candidate_prio;
    assign req_age    = age_q[candidate_prio];

    // A grant answers the offer of two cycles before, which is always the held one.
    assign granted = |grant;

    // offer and stream sequence
    always_comb begin
        state_next = state_q;
        case (state_q)
            SELECT: begin
                if (candidate_valid) begin
                    state_next = OFFER;
                end
            end
            OFFER: begin
                if (granted) begin
                    state_next = STREAM;
                end else if (!hold_offer) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (granted) begin
                    state_next = STREAM;
                end else begin
                    state_next = SELECT;
                end
            end
            default: begin
                if (word_valid_q && word_last_q) begin
                    state_next = SELECT;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= SELECT;
        end else begin
            state_q <= state_next;
        end
    end

    // offered packet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_prio_q <= '0;
            offer_slot_q <= '0;
            word1_addr_q <= '0;
        end else if (state_q == SELECT && candidate_valid) begin
            offer_prio_q <= candidate_prio;
            offer_slot_q <= candidate_slot;
            word1_addr_q <= candidate_base + 9'd1;
        end
    end

    // Header prefetch. Stage 1: header address sampled. Stage 2: header in the capture
    // register. Stage 3: header in header_q and word 1 in the capture register.
    always_comb begin
        fetch_stage_next = 2'd0;
        if (state_q == SELECT && candidate_valid) begin
            fetch_stage_next = 2'd1;
        end else if ((state_q == OFFER || state_q == WAIT) && state_next != SELECT && !granted) begin
            if (fetch_stage_q != 2'd3) begin
                fetch_stage_next = fetch_stage_q + 2'd1;
            end else begin
                fetch_stage_next = 2'd3;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_stage_q <= '0;
        end else begin
            fetch_stage_q <= fetch_stage_next;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_stage_q == 2'd2) begin
            header_q <= mem_dout_q;
        end
    end

    // read port
    always_comb begin
        case (state_q)
            SELECT: begin
                mem_men  = candidate_valid;
                mem_addr = candidate_base;
            end
            OFFER, WAIT: begin
                mem_men  = 1'b1;
                mem_addr = granted ? stream_addr_q : word1_addr_q;
            end
            default: begin
                mem_men  = reads_left_q != 7'd0;
                mem_addr = stream_addr_q;
            end
        endcase
    end

    assign mem_ren = mem_men;

    // Word 2 is read in the grant cycle itself, so stream_addr_q already points at it then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_addr_q <= '0;
        end else if (state_q == SELECT) begin
            stream_addr_q <= candidate_base + 9'd2;
        end else if (mem_men && (granted || state_q == STREAM)) begin
            stream_addr_q <= stream_addr_q + 9'd1;
        end
    end

    // word bus towards the nodes
    assign word_data  = use_header_q ? header_q : mem_dout_q;
    assign word_valid = word_valid_q;
    assign word_last  = word_last_q;
    assign beats      = word_data[6:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_last_q  <= 1'b0;
            use_header_q <= 1'b0;
            words_left_q <= '0;
            reads_left_q <= '0;
        end else if ((state_q == OFFER || state_q == WAIT) && granted) begin
            word_valid_q <= 1'b1;
            word_last_q  <= beats <= 7'd1;
            use_header_q <= 1'b0;
            words_left_q <= beats - 7'd1;
            reads_left_q <= (beats > 7'd2) ? beats - 7'd2 : 7'd0;
        end else if (state_q == STREAM) begin
            word_valid_q <= !word_last_q;
            word_last_q  <= words_left_q == 7'd1;
            use_header_q <= 1'b0;
            words_left_q <= words_left_q - 7'd1;
            if (reads_left_q != 7'd0) begin
                reads_left_q <= reads_left_q - 7'd1;
            end
        end else begin
            word_valid_q <= fetch_stage_next[1];
            word_last_q  <= 1'b0;
            use_header_q <= fetch_stage_next == 2'd3;
        end
    end

    // pop the descriptor and release the slot once its last word is read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_q     <= '0;
            release_q <= '0;
        end else begin
            pop_q <= '0;
            if ((state_q == OFFER || state_q == WAIT) && granted) begin
                pop_q[offer_prio_q] <= 1'b1;
            end
            for (int slot = 0; slot < 7; slot++) begin
                if (state_q == STREAM && word_valid_q && word_last_q && offer_slot_q == 3'(slot)) begin
                    release_q[slot] <= !release_q[slot];
                end
            end
        end
    end

    assign desc_pop       = pop_q;
    assign release_toggle = release_q;

    // offer protocol checks
    assert property (@(posedge clk) $onehot0(grant));

    assert property (@(posedge clk)
        granted |-> $past(req_valid, 2) && (grant == (4'b0001 << $past(req_node, 2))));

    assert property (@(posedge clk)
        granted |-> (state_q == OFFER || state_q == WAIT) && fetch_stage_q[1]);

    assert property (@(posedge clk)
        granted |-> beats >= 7'd2 && beats <= 7'd65);

endmodule
