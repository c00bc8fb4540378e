// Link transmitter: reads committed packets from the egress ring, sends them with a fresh
// ackID and CRC, and keeps them until the partner acknowledges them. The ackID window is
// changed only through a two-stage pipeline: a read stage takes one event a cycle (a symbol
// from the partner, a time-out or the send engine's request) and works out the new window,
// and a write stage holds that result for one cycle and writes it back. The read stage sees
// the write stage's result through a bypass, so events can follow each other in every cycle.
module link_tx
    import crc16_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    output logic [3:0]  tx_data,
    output logic        tx_frame,
    input  logic [2:0]  commit_gray_sync,
    output logic        mem_men,
    output logic        mem_ren,
    output logic [8:0]  mem_addr,
    input  logic [31:0] mem_dout_q,
    input  logic        answer_valid,
    input  logic [2:0]  answer_type,
    input  logic [2:0]  answer_ackid,
    input  logic        symbol_valid,
    input  logic [2:0]  symbol_type,
    input  logic [2:0]  symbol_ackid,
    input  logic [2:0]  symbol_free,
    input  logic [2:0]  free_slots,
    output logic        credit_push,
    output logic [2:0]  credit_acked,
    output logic [2:0]  credit_free,
    input  logic        credit_busy,
    output logic        packet_sent,
    output logic        retransmit,
    output logic        symbol_error
);

    localparam logic [2:0] PACKET_ACCEPTED     = 3'd0;
    localparam logic [2:0] PACKET_RETRY        = 3'd1;
    localparam logic [2:0] PACKET_NOT_ACCEPTED = 3'd2;
    localparam logic [2:0] STATUS              = 3'd3;
    localparam logic [2:0] LINK_REQUEST        = 3'd4;
    localparam logic [2:0] LINK_RESPONSE       = 3'd5;

    localparam logic [3:0] SYMBOL_MARKER = 4'hC;
    localparam logic [2:0] SLOTS         = 3'd7;

    typedef enum logic [1:0] {
        EVENT_SYMBOL,
        EVENT_TIMEOUT,
        EVENT_SEND
    } event_t;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_REQUEST,
        PHASE_FETCH,
        PHASE_BODY,
        PHASE_CRC
    } phase_t;

    // committed packets, modulo 8
    logic [2:0] commit_count;

    assign commit_count[2] = commit_gray_sync[2];
    assign commit_count[1] = commit_gray_sync[2] ^ commit_gray_sync[1];
    assign commit_count[0] = commit_gray_sync[2] ^ commit_gray_sync[1] ^ commit_gray_sync[0];

    // window registers, written only by the write stage
    logic [2:0] base_ackid;
    logic [2:0] oldest_slot;
    logic [2:0] oldest_count;
    logic [2:0] outstanding;
    logic [2:0] next_offset;
    logic       waiting;
    logic       request_due;

    // read stage
    logic       read_valid;
    event_t     read_event;
    logic [2:0] read_type;
    logic [2:0] read_ackid;
    logic [2:0] read_free;

    // write stage
    logic       write_valid;
    logic [2:0] write_base_ackid;
    logic [2:0] write_oldest_slot;
    logic [2:0] write_oldest_count;
    logic [2:0] write_outstanding;
    logic [2:0] write_next_offset;
    logic       write_waiting;
    logic       write_request_set;
    logic       write_request_clear;
    logic [2:0] write_freed;
    logic       write_restart;
    logic       write_error;
    logic       write_symbol;
    logic [2:0] write_free;
    logic       write_grant;
    logic       write_reject;
    logic       write_retransmit;
    logic [2:0] write_slot;
    logic [2:0] write_ackid;
    logic       write_hold;

    // send engine
    phase_t      phase;
    logic        send_request;
    logic        send_taken;
    logic        choose_answer;
    logic        choose_request;
    logic        choose_status;
    logic        choose_packet;
    logic [15:0] symbol_body;
    logic        packet_active;
    logic [2:0]  packet_slot;

    // timers
    logic [11:0] ack_timer;
    logic        ack_timer_running;
    logic        ack_timer_restart;
    logic        timeout_pending;
    logic [9:0]  status_timer;
    logic        status_due;
    logic [2:0]  last_sent_free;

    // answer queue
    logic [5:0]  answer_queue [8];
    logic [3:0]  answer_write_pointer;
    logic [3:0]  answer_read_pointer;
    logic        answer_empty;
    logic        answer_full;
    logic [5:0]  answer_head;

    assign answer_empty = (answer_write_pointer == answer_read_pointer);
    assign answer_full  = (answer_write_pointer[2:0] == answer_read_pointer[2:0]) && !answer_empty;
    assign answer_head  = answer_queue[answer_read_pointer[2:0]];

    // event arbitration: a symbol never waits, the time-out and the engine may
    assign send_taken = send_request && !symbol_valid && !timeout_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_event <= EVENT_SYMBOL;
            read_type  <= 3'd0;
            read_ackid <= 3'd0;
            read_free  <= 3'd0;
        end else begin
            read_valid <= symbol_valid || timeout_pending || send_request;
            read_type  <= symbol_type;
            read_ackid <= symbol_ackid;
            read_free  <= symbol_free;
            if (symbol_valid) begin
                read_event <= EVENT_SYMBOL;
            end else if (timeout_pending) begin
                read_event <= EVENT_TIMEOUT;
            end else begin
                read_event <= EVENT_SEND;
            end
        end
    end

    // window as the read stage sees it, with the write stage bypassed in
    logic [2:0] view_base_ackid;
    logic [2:0] view_oldest_slot;
    logic [2:0] view_oldest_count;
    logic [2:0] view_outstanding;
    logic [2:0] view_next_offset;
    logic       view_waiting;

    assign view_base_ackid   = write_valid ? write_base_ackid : base_ackid;
    assign view_oldest_slot  = write_valid ? write_oldest_slot : oldest_slot;
    assign view_oldest_count = write_valid ? write_oldest_count : oldest_count;
    assign view_outstanding  = write_valid ? write_outstanding : outstanding;
    assign view_next_offset  = write_valid ? write_next_offset : next_offset;
    assign view_waiting      = write_valid ? write_waiting : waiting;

    // read stage decode
    logic [2:0] symbol_offset;
    logic       in_window;
    logic       response_frees;
    logic       response_taken;
    logic [2:0] available;
    logic       send_allowed;
    logic [3:0] send_slot_sum;
    logic [3:0] oldest_slot_sum;
    logic [2:0] freed;
    logic       is_accepted;
    logic       is_retry;
    logic       is_not_accepted;
    logic       is_response;
    logic       is_symbol;
    logic       is_timeout;
    logic       is_send;

    assign is_symbol       = read_valid && (read_event == EVENT_SYMBOL);
    assign is_timeout      = read_valid && (read_event == EVENT_TIMEOUT);
    assign is_send         = read_valid && (read_event == EVENT_SEND);
    assign is_accepted     = is_symbol && (read_type == PACKET_ACCEPTED);
    assign is_retry        = is_symbol && (read_type == PACKET_RETRY);
    assign is_not_accepted = is_symbol && (read_type == PACKET_NOT_ACCEPTED);
    assign is_response     = is_symbol && (read_type == LINK_RESPONSE);

    assign symbol_offset  = read_ackid - view_base_ackid;
    assign in_window      = (symbol_offset < view_outstanding);
    assign response_frees = (symbol_offset <= view_outstanding);
    assign response_taken = is_response && view_waiting && ((view_outstanding == 3'd0) || response_frees);
    assign available      = commit_count - view_oldest_count;
    assign send_allowed   = !view_waiting && (view_next_offset < available);

    always_comb begin
        freed = 3'd0;
        if (is_accepted && in_window && !view_waiting) begin
            freed = symbol_offset + 3'd1;
        end else if (is_retry && in_window && !view_waiting) begin
            freed = symbol_offset;
        end else if (response_taken && response_frees) begin
            freed = symbol_offset;
        end
    end

    // Slot sums stay below 14, so one conditional subtraction of 7 gives the ring index.
    assign oldest_slot_sum = {1'b0, view_oldest_slot} + {1'b0, freed};
    assign send_slot_sum   = {1'b0, view_oldest_slot} + {1'b0, view_next_offset};

    // slot that the engine is reading, as an offset from the oldest
    logic       engine_reading;
    logic [2:0] engine_slot;
    logic [2:0] engine_offset;

    assign engine_reading = packet_active || (write_valid && write_grant);
    assign engine_slot    = (write_valid && write_grant) ? write_slot : packet_slot;

    always_comb begin
        if (engine_slot >= view_oldest_slot) begin
            engine_offset = engine_slot - view_oldest_slot;
        end else begin
            engine_offset = engine_slot + SLOTS - view_oldest_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid         <= 1'b0;
            write_base_ackid    <= 3'd0;
            write_oldest_slot   <= 3'd0;
            write_oldest_count  <= 3'd0;
            write_outstanding   <= 3'd0;
            write_next_offset   <= 3'd0;
            write_waiting       <= 1'b1;
            write_request_set   <= 1'b0;
            write_request_clear <= 1'b0;
            write_freed         <= 3'd0;
            write_restart       <= 1'b0;
            write_error         <= 1'b0;
            write_symbol        <= 1'b0;
            write_free          <= 3'd0;
            write_grant         <= 1'b0;
            write_reject        <= 1'b0;
            write_retransmit    <= 1'b0;
            write_slot          <= 3'd0;
            write_ackid         <= 3'd0;
            write_hold          <= 1'b0;
        end else begin
            write_valid         <= read_valid;
            write_base_ackid    <= view_base_ackid + freed;
            write_oldest_count  <= view_oldest_count + freed;
            write_outstanding   <= view_outstanding - freed;
            write_waiting       <= view_waiting;
            write_request_set   <= 1'b0;
            write_request_clear <= 1'b0;
            write_freed         <= freed;
            write_restart       <= (freed != 3'd0);
            write_error         <= 1'b0;
            write_symbol        <= (is_symbol && !view_waiting) || response_taken;
            write_free          <= read_free;
            write_grant         <= 1'b0;
            write_reject        <= 1'b0;
            write_retransmit    <= (view_next_offset < view_outstanding);
            write_ackid         <= view_base_ackid + view_next_offset;
            write_hold          <= engine_reading && (freed > engine_offset);

            if (oldest_slot_sum >= {1'b0, SLOTS}) begin
                write_oldest_slot <= oldest_slot_sum[2:0] - SLOTS;
            end else begin
                write_oldest_slot <= oldest_slot_sum[2:0];
            end

            if (send_slot_sum >= {1'b0, SLOTS}) begin
                write_slot <= send_slot_sum[2:0] - SLOTS;
            end else begin
                write_slot <= send_slot_sum[2:0];
            end

            if (view_next_offset > freed) begin
                write_next_offset <= view_next_offset - freed;
            end else begin
                write_next_offset <= 3'd0;
            end

            // acknowledges and retries; while a link-request is due or out, only its response counts
            if ((is_accepted || is_retry) && !in_window && !view_waiting) begin
                write_error <= 1'b1;
            end
            if (is_retry && in_window && !view_waiting) begin
                write_next_offset <= 3'd0;
            end

            // recovery
            if (is_not_accepted && !view_waiting) begin
                write_waiting     <= 1'b1;
                write_request_set <= 1'b1;
            end
            if (response_taken) begin
                write_base_ackid    <= read_ackid;
                write_next_offset   <= 3'd0;
                write_waiting       <= 1'b0;
                write_request_clear <= 1'b1;
                write_restart       <= 1'b1;
            end
            // A response with packets outstanding must lie within the window or just past it.
            // Renumbering sent packets from any other ackID could free one that was never accepted.
            if (is_response && !response_taken) begin
                write_error <= 1'b1;
            end
            if (is_timeout && (view_waiting || (view_outstanding != 3'd0))) begin
                write_waiting     <= 1'b1;
                write_request_set <= 1'b1;
            end

            // packet start
            if (is_send && send_allowed) begin
                write_grant       <= 1'b1;
                write_next_offset <= view_next_offset + 3'd1;
                if (view_next_offset == view_outstanding) begin
                    write_outstanding <= view_outstanding + 3'd1;
                end
                if (view_outstanding == 3'd0) begin
                    write_restart <= 1'b1;
                end
            end
            if (is_send && !send_allowed) begin
                write_reject <= 1'b1;
            end
        end
    end

    // write back
    logic engine_request_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_ackid   <= 3'd0;
            oldest_slot  <= 3'd0;
            oldest_count <= 3'd0;
            outstanding  <= 3'd0;
            next_offset  <= 3'd0;
            waiting      <= 1'b1;
        end else if (write_valid) begin
            base_ackid   <= write_base_ackid;
            oldest_slot  <= write_oldest_slot;
            oldest_count <= write_oldest_count;
            outstanding  <= write_outstanding;
            next_offset  <= write_next_offset;
            waiting      <= write_waiting;
        end
    end

    // A new cause of link-request wins over the engine taking the previous one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_due <= 1'b1;
        end else if (write_valid && write_request_set) begin
            request_due <= 1'b1;
        end else if ((write_valid && write_request_clear) || engine_request_clear) begin
            request_due <= 1'b0;
        end
    end

    assign symbol_error = write_valid && write_error;
    assign packet_sent  = write_valid && write_grant && !write_retransmit;
    assign retransmit   = write_valid && write_grant && write_retransmit;

    // acknowledge timer, also the link-request repeat timer
    assign ack_timer_running = waiting || (outstanding != 3'd0);
    assign ack_timer_restart = (write_valid && write_restart) || engine_request_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_timer       <= 12'd0;
            timeout_pending <= 1'b0;
        end else begin
            if (ack_timer_restart || !ack_timer_running) begin
                ack_timer <= 12'd0;
            end else begin
                ack_timer <= ack_timer + 12'd1;
            end

            if (ack_timer_running && !ack_timer_restart && (ack_timer == 12'hFFF)) begin
                timeout_pending <= 1'b1;
            end else if (!symbol_valid) begin
                timeout_pending <= 1'b0;
            end
        end
    end

    // credit to the core
    logic       partner_reported;
    logic [2:0] acked_pending;
    logic [2:0] free_latest;
    logic [2:0] free_pushed;

    // A stale link-response can rewind the window to a packet that the partner already
    // holds, and its late acknowledge then frees the slot that is being resent. The core
    // gets that slot back only after the frame has been read out, so it never overwrites it.
    logic credit_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_hold <= 1'b0;
        end else if (write_valid && write_hold) begin
            credit_hold <= 1'b1;
        end else if (!packet_active) begin
            credit_hold <= 1'b0;
        end
    end

    assign credit_push  = partner_reported && !credit_busy && !credit_hold && ((acked_pending != 3'd0) || (free_latest != free_pushed));
    assign credit_acked = acked_pending;
    assign credit_free  = free_latest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partner_reported <= 1'b0;
            acked_pending    <= 3'd0;
            free_latest      <= 3'd0;
            free_pushed      <= 3'd0;
        end else begin
            if (write_valid && write_symbol) begin
                partner_reported <= 1'b1;
                free_latest      <= write_free;
            end

            if (credit_push) begin
                acked_pending <= write_valid ? write_freed : 3'd0;
                free_pushed   <= free_latest;
            end else if (write_valid) begin
                acked_pending <= acked_pending + write_freed;
            end
        end
    end

    // answer queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_write_pointer <= 4'd0;
        end else if (answer_valid && !answer_full) begin
            answer_write_pointer <= answer_write_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (answer_valid && !answer_full) begin
            answer_queue[answer_write_pointer[2:0]] <= {answer_type, answer_ackid};
        end
    end

    // status timer, cleared by every control symbol sent
    logic symbol_start;

    assign status_due = (free_slots != last_sent_free) || (status_timer == 10'h3FF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_timer <= 10'd0;
        end else if (symbol_start) begin
            status_timer <= 10'd0;
        end else if (status_timer != 10'h3FF) begin
            status_timer <= status_timer + 10'd1;
        end
    end

    // frame choice between frames
    assign choose_answer  = !answer_empty;
    assign choose_request = !choose_answer && request_due && !(write_valid && write_request_clear);
    assign choose_status  = !choose_answer && !choose_request && status_due;
    assign choose_packet  = !choose_answer && !choose_request && !choose_status && !waiting && (next_offset < commit_count - oldest_count);

    assign send_request         = (phase == PHASE_IDLE) && choose_packet;
    assign symbol_start         = (phase == PHASE_IDLE) && (choose_answer || choose_request || choose_status);
    assign engine_request_clear = (phase == PHASE_IDLE) && choose_request;

    always_comb begin
        symbol_body = {SYMBOL_MARKER, 1'b0, STATUS, 1'b0, 3'd0, 1'b0, free_slots};
        if (choose_answer) begin
            symbol_body = {SYMBOL_MARKER, 1'b0, answer_head[5:3], 1'b0, answer_head[2:0], 1'b0, free_slots};
        end else if (choose_request) begin
            symbol_body = {SYMBOL_MARKER, 1'b0, LINK_REQUEST, 1'b0, 3'd0, 1'b0, free_slots};
        end
    end

    // egress buffer reads: the address goes out at one edge, is sampled at the next and the
    // word is in mem_dout_q after the one after that
    logic [8:0]  fetch_address;
    logic        read_sampled;
    logic        read_captured;
    logic        word0_issue;
    logic        word0_sampled;
    logic        word0_captured;
    logic [6:0]  beat_count;
    logic [31:0] next_word;
    logic        next_word_valid;
    logic [2:0]  packet_ackid;
    logic        header_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sampled   <= 1'b0;
            read_captured  <= 1'b0;
            word0_sampled  <= 1'b0;
            word0_captured <= 1'b0;
        end else begin
            read_sampled   <= mem_men;
            read_captured  <= read_sampled;
            word0_sampled  <= mem_men && word0_issue;
            word0_captured <= word0_sampled;
        end
    end

    // shifter and CRC
    logic [31:0] shift_word;
    logic [2:0]  nibble_index;
    logic [6:0]  words_left;
    logic [1:0]  crc_index;
    logic [15:0] crc;
    logic        word_done;
    logic [31:0] header_word;

    assign word_done   = (nibble_index == 3'd7);
    assign header_word = {next_word[31:28], packet_ackid, next_word[24:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= PHASE_IDLE;
            tx_data         <= 4'd0;
            tx_frame        <= 1'b0;
            mem_men         <= 1'b0;
            mem_ren         <= 1'b0;
            mem_addr        <= 9'd0;
            word0_issue     <= 1'b0;
            fetch_address   <= 9'd0;
            beat_count      <= 7'd0;
            next_word       <= 32'd0;
            next_word_valid <= 1'b0;
            packet_ackid    <= 3'd0;
            header_pending  <= 1'b0;
            shift_word      <= 32'd0;
            nibble_index    <= 3'd0;
            words_left      <= 7'd0;
            crc_index       <= 2'd0;
            crc             <= CRC16_INIT;
            last_sent_free  <= 3'd0;
            answer_read_pointer <= 4'd0;
            packet_active   <= 1'b0;
            packet_slot     <= 3'd0;
        end else begin
            mem_men     <= 1'b0;
            mem_ren     <= 1'b0;
            word0_issue <= 1'b0;

            // captured words
            if (read_captured && word0_captured) begin
                beat_count <= mem_dout_q[6:0];
            end else if (read_captured) begin
                next_word       <= mem_dout_q;
                next_word_valid <= 1'b1;
            end

            case (phase)
                PHASE_IDLE: begin
                    tx_frame <= 1'b0;
                    tx_data  <= 4'd0;
                    if (symbol_start) begin
                        shift_word     <= {symbol_body, 16'd0};
                        nibble_index   <= 3'd4;
                        words_left     <= 7'd0;
                        crc            <= CRC16_INIT;
                        last_sent_free <= free_slots;
                        phase          <= PHASE_BODY;
                        if (choose_answer) begin
                            answer_read_pointer <= answer_read_pointer + 4'd1;
                        end
                    end else if (send_taken) begin
                        phase <= PHASE_REQUEST;
                    end
                end

                // word 0 and the header are read back to back after the grant
                PHASE_REQUEST: begin
                    if (write_valid && write_grant) begin
                        mem_men         <= 1'b1;
                        mem_ren         <= 1'b1;
                        mem_addr        <= {write_slot, 6'd0} + {3'd0, write_slot, 3'd0} + {6'd0, write_slot};
                        fetch_address   <= {write_slot, 6'd0} + {3'd0, write_slot, 3'd0} + {6'd0, write_slot} + 9'd1;
                        word0_issue     <= 1'b1;
                        packet_ackid    <= write_ackid;
                        packet_slot     <= write_slot;
                        packet_active   <= 1'b1;
                        next_word_valid <= 1'b0;
                        header_pending  <= 1'b1;
                        phase           <= PHASE_FETCH;
                    end else if (write_valid && write_reject) begin
                        phase <= PHASE_IDLE;
                    end
                end

                PHASE_FETCH: begin
                    if (header_pending) begin
                        mem_men        <= 1'b1;
                        mem_ren        <= 1'b1;
                        mem_addr       <= fetch_address;
                        fetch_address  <= fetch_address + 9'd1;
                        header_pending <= 1'b0;
                    end else if (next_word_valid) begin
                        shift_word      <= header_word;
                        next_word_valid <= 1'b0;
                        nibble_index    <= 3'd0;
                        words_left      <= beat_count - 7'd1;
                        crc             <= CRC16_INIT;
                        mem_men         <= 1'b1;
                        mem_ren         <= 1'b1;
                        mem_addr        <= fetch_address;
                        fetch_address   <= fetch_address + 9'd1;
                        phase           <= PHASE_BODY;
                    end
                end

                PHASE_BODY: begin
                    tx_frame     <= 1'b1;
                    tx_data      <= shift_word[31:28];
                    crc          <= crc16_nibble(crc, shift_word[31:28]);
                    shift_word   <= {shift_word[27:0], 4'd0};
                    nibble_index <= nibble_index + 3'd1;
                    if (word_done && (words_left == 7'd0)) begin
                        crc_index <= 2'd0;
                        phase     <= PHASE_CRC;
                    end else if (word_done) begin
                        shift_word      <= next_word;
                        next_word_valid <= 1'b0;
                        words_left      <= words_left - 7'd1;
                        if (words_left != 7'd1) begin
                            mem_men       <= 1'b1;
                            mem_ren       <= 1'b1;
                            mem_addr      <= fetch_address;
                            fetch_address <= fetch_address + 9'd1;
                        end
                    end
                end

                PHASE_CRC: begin
                    tx_frame  <= 1'b1;
                    tx_data   <= crc[15:12];
                    crc       <= {crc[11:0], 4'd0};
                    crc_index <= crc_index + 2'd1;
                    if (crc_index == 2'd3) begin
                        packet_active <= 1'b0;
                        phase         <= PHASE_IDLE;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

endmodule
