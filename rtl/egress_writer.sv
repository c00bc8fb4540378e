// Egress buffer write side: per-priority accept flags from the partner's credit, and the
// write port that fills the seven-slot ring in transmit order.
module egress_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] thresholds,
    output logic [3:0]  accept,
    input  logic        grant_event,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [31:0] in_data,
    output logic        mem_men,
    output logic        mem_wen,
    output logic [8:0]  mem_addr,
    output logic [31:0] mem_din,
    output logic [2:0]  commit_gray,
    input  logic        credit_valid,
    input  logic [2:0]  credit_acked,
    input  logic [2:0]  credit_free
);

    logic [2:0]        in_flight_q;
    logic [2:0]        in_flight_next;
    logic [2:0]        partner_free_q;
    logic [2:0]        partner_free_next;
    logic [2:0]        acked;
    logic signed [4:0] margin;
    logic [3:0]        accept_q;
    logic [8:0]        slot_base_q;
    logic [8:0]        next_addr_q;
    logic [8:0]        write_addr;
    logic              write_last_q;
    logic              mem_men_q;
    logic [8:0]        mem_addr_q;
    logic [31:0]       mem_din_q;
    logic [2:0]        commit_count_q;
    logic [2:0]        commit_count_next;
    logic [2:0]        commit_gray_q;

    // Credit. A grant and an acknowledge in the same cycle both count, and the free
    // count arrives together with its acknowledges.
    assign acked             = credit_valid ? credit_acked : 3'd0;
    assign in_flight_next    = in_flight_q + {2'd0, grant_event} - acked;
    assign partner_free_next = credit_valid ? credit_free : partner_free_q;
    assign margin            = $signed({2'b00, partner_free_next}) - $signed({2'b00, in_flight_next});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight_q    <= '0;
            partner_free_q <= '0;
        end else begin
            in_flight_q    <= in_flight_next;
            partner_free_q <= partner_free_next;
        end
    end

    // Accept is computed from the next counts, so a grant closes the gate for the following cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_q <= '0;
        end else begin
            for (int prio = 0; prio < 4; prio++) begin
                accept_q[prio] <= (margin > $signed({2'b00, thresholds[3*prio +: 3]})) && (in_flight_next != 3'd7);
            end
        end
    end

    assign accept = accept_q;

    // ring slot and word address
    assign write_addr = in_first ? slot_base_q : next_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_base_q <= '0;
            next_addr_q <= '0;
        end else if (in_valid) begin
            next_addr_q <= write_addr + 9'd1;
            if (in_last) begin
                slot_base_q <= (slot_base_q == 9'd438) ? 9'd0 : slot_base_q + 9'd73;
            end
        end
    end

    // write register beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men_q    <= 1'b0;
            mem_addr_q   <= '0;
            write_last_q <= 1'b0;
        end else begin
            mem_men_q    <= in_valid;
            write_last_q <= in_valid && in_last;
            if (in_valid) begin
                mem_addr_q <= write_addr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            mem_din_q <= in_data;
        end
    end

    assign mem_men  = mem_men_q;
    assign mem_wen  = mem_men_q;
    assign mem_addr = mem_addr_q;
    assign mem_din  = mem_din_q;

    // Commit count, in Gray code because it crosses to the port clock bit by bit. It
    // advances at the edge that writes the last word.
    assign commit_count_next = commit_count_q + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count_q <= '0;
            commit_gray_q  <= '0;
        end else if (write_last_q) begin
            commit_count_q <= commit_count_next;
            commit_gray_q  <= commit_count_next ^ (commit_count_next >> 1);
        end
    end

    assign commit_gray = commit_gray_q;

    // credit checks
    assert property (@(posedge clk)
        credit_valid |-> {1'b0, in_flight_q} + {3'd0, grant_event} >= {1'b0, credit_acked});

    assert property (@(posedge clk)
        grant_event |-> in_flight_q != 3'd7);

endmodule
