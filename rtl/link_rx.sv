// Link receiver of one port: deframes the nibble stream, checks control symbols and packets and
// decides each packet's answer. Packet words go to the ingress writer four nibbles late, so the
// CRC nibbles at the end of a frame never complete a word. At the end of each frame the CRC of
// the whole frame, CRC nibbles included, must be zero.
module link_rx
    import crc16_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fabric_rst_n,
    input  logic [3:0]  rx_data,
    input  logic        rx_frame,
    output logic        hdr_valid,
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        pkt_end,
    output logic        pkt_store,
    input  logic        slot_available,
    input  logic        route_valid,
    output logic        answer_valid,
    output logic [2:0]  answer_type,
    output logic [2:0]  answer_ackid,
    output logic        symbol_valid,
    output logic [2:0]  symbol_type,
    output logic [2:0]  symbol_ackid,
    output logic [2:0]  symbol_free,
    output logic        accepted,
    output logic        dropped,
    output logic        error,
    output logic        retry,
    output logic        symbol_error
);

    localparam logic [3:0] PACKET_MARKER = 4'hA;
    localparam logic [3:0] SYMBOL_MARKER = 4'hC;

    localparam logic [2:0] PACKET_ACCEPTED     = 3'd0;
    localparam logic [2:0] PACKET_RETRY        = 3'd1;
    localparam logic [2:0] PACKET_NOT_ACCEPTED = 3'd2;
    localparam logic [2:0] LINK_RESPONSE       = 3'd5;
    localparam logic [3:0] LINK_REQUEST        = 4'd4;
    localparam logic [3:0] LAST_SYMBOL_TYPE    = 4'd5;

    localparam logic [9:0] SYMBOL_NIBBLES     = 10'd8;
    localparam logic [9:0] HEADER_NIBBLES     = 10'd12;
    localparam logic [9:0] MIN_PACKET_NIBBLES = 10'd20;
    localparam logic [9:0] MAX_PACKET_NIBBLES = 10'd524;

    typedef enum logic [1:0] {
        NORMAL,
        RETRY_STOPPED,
        ERROR_STOPPED
    } rx_state_t;

    // pad-side capture
    logic [3:0] pad_data;
    logic       pad_frame;
    logic       frame_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_data   <= 4'd0;
            pad_frame  <= 1'b0;
            frame_last <= 1'b0;
        end else begin
            pad_data   <= rx_data;
            pad_frame  <= rx_frame;
            frame_last <= pad_frame;
        end
    end

    // A frame counts only if we saw its first nibble. frame_last keeps running through a
    // fabric reset, so a frame already under way when the reset ends is ignored to its end.
    logic frame_active;
    logic frame_start;
    logic frame_end;
    logic nibble_valid;

    assign frame_start  = pad_frame && !frame_last;
    assign frame_end    = frame_active && !pad_frame;
    assign nibble_valid = pad_frame && (frame_start || frame_active);

    // nibble count, CRC and the last twelve nibbles
    logic [9:0]  nibble_count;
    logic [9:0]  count_next;
    logic [15:0] crc;
    logic [47:0] nibbles;
    logic [47:0] nibbles_next;
    logic        is_packet;
    logic        is_symbol;

    always_comb begin
        if (frame_start) begin
            count_next = 10'd1;
        end else if (nibble_count == 10'h3FF) begin
            count_next = nibble_count;
        end else begin
            count_next = nibble_count + 10'd1;
        end
    end

    assign nibbles_next = {nibbles[43:0], pad_data};

    always_ff @(posedge clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            frame_active <= 1'b0;
            nibble_count <= 10'd0;
            crc          <= CRC16_INIT;
            nibbles      <= 48'd0;
            is_packet    <= 1'b0;
            is_symbol    <= 1'b0;
        end else begin
            if (frame_start) begin
                frame_active <= 1'b1;
            end else if (!pad_frame) begin
                frame_active <= 1'b0;
            end

            if (nibble_valid) begin
                nibble_count <= count_next;
                nibbles      <= nibbles_next;
            end

            if (frame_start) begin
                crc <= crc16_nibble(CRC16_INIT, pad_data);
            end else if (nibble_valid) begin
                crc <= crc16_nibble(crc, pad_data);
            end

            if (frame_start) begin
                is_packet <= (pad_data == PACKET_MARKER);
                is_symbol <= (pad_data == SYMBOL_MARKER);
            end
        end
    end

    // receiver state
    rx_state_t  rx_state;
    logic [2:0] expected_ackid;

    // The ackID sits in the second nibble, so whether we answer a packet is known from there on.
    logic [2:0] nibble_ackid;
    logic       ackid_due;
    logic       header_due;
    logic       payload_due;
    logic       answerable;
    logic       packet_open;
    logic [2:0] packet_ackid;
    logic       no_slot;

    assign nibble_ackid = pad_data[3:1];
    assign ackid_due    = nibble_valid && is_packet && (count_next == 10'd2);
    assign header_due   = nibble_valid && packet_open && (count_next == HEADER_NIBBLES);
    assign payload_due  = nibble_valid && packet_open && (count_next[2:0] == 3'd4) && (count_next > HEADER_NIBBLES);

    always_comb begin
        case (rx_state)
            NORMAL:        answerable = 1'b1;
            RETRY_STOPPED: answerable = (nibble_ackid == expected_ackid);
            default:       answerable = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            hdr_valid    <= 1'b0;
            word_valid   <= 1'b0;
            packet_open  <= 1'b0;
            packet_ackid <= 3'd0;
            no_slot      <= 1'b0;
        end else begin
            hdr_valid  <= header_due;
            word_valid <= header_due || payload_due;

            if (frame_start) begin
                packet_open <= 1'b0;
            end else if (ackid_due) begin
                packet_open  <= answerable;
                packet_ackid <= nibble_ackid;
            end

            if (hdr_valid) begin
                no_slot <= !slot_available;
            end
        end
    end

    assign word_data = nibbles[47:16];

    // frame checks
    logic [3:0] symbol_kind;
    logic       crc_good;
    logic       symbol_good;
    logic       length_good;
    logic       packet_bad;

    assign symbol_kind = nibbles[27:24];
    assign crc_good    = (crc == 16'd0);
    assign symbol_good = (nibble_count == SYMBOL_NIBBLES) && crc_good && (symbol_kind <= LAST_SYMBOL_TYPE);
    assign length_good = (nibble_count[2:0] == 3'd4)
                      && (nibble_count >= MIN_PACKET_NIBBLES)
                      && (nibble_count <= MAX_PACKET_NIBBLES);
    assign packet_bad  = !length_good || !crc_good || (packet_ackid != expected_ackid);

    // answers and events at the end of each frame
    always_ff @(posedge clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            rx_state     <= NORMAL;
            pkt_end      <= 1'b0;
            pkt_store    <= 1'b0;
            answer_valid <= 1'b0;
            answer_type  <= 3'd0;
            answer_ackid <= 3'd0;
            symbol_valid <= 1'b0;
            symbol_type  <= 3'd0;
            symbol_ackid <= 3'd0;
            symbol_free  <= 3'd0;
            accepted     <= 1'b0;
            dropped      <= 1'b0;
            error        <= 1'b0;
            retry        <= 1'b0;
            symbol_error <= 1'b0;
        end else begin
            pkt_end      <= 1'b0;
            pkt_store    <= 1'b0;
            answer_valid <= 1'b0;
            symbol_valid <= 1'b0;
            accepted     <= 1'b0;
            dropped      <= 1'b0;
            error        <= 1'b0;
            retry        <= 1'b0;
            symbol_error <= 1'b0;

            if (frame_end && is_symbol) begin
                if (!symbol_good) begin
                    symbol_error <= 1'b1;
                end else if (symbol_kind == LINK_REQUEST) begin
                    answer_valid <= 1'b1;
                    answer_type  <= LINK_RESPONSE;
                    answer_ackid <= expected_ackid;
                    rx_state     <= NORMAL;
                end else begin
                    symbol_valid <= 1'b1;
                    symbol_type  <= symbol_kind[2:0];
                    symbol_ackid <= nibbles[22:20];
                    symbol_free  <= nibbles[18:16];
                end
            end

            if (frame_end && is_packet) begin
                pkt_end <= packet_open && (nibble_count >= HEADER_NIBBLES);

                if (packet_open && !packet_bad && !no_slot) begin
                    pkt_store    <= route_valid;
                    answer_valid <= 1'b1;
                    answer_type  <= PACKET_ACCEPTED;
                    answer_ackid <= packet_ackid;
                    accepted     <= route_valid;
                    dropped      <= !route_valid;
                    rx_state     <= NORMAL;
                end else if (packet_open && !packet_bad) begin
                    answer_valid <= 1'b1;
                    answer_type  <= PACKET_RETRY;
                    answer_ackid <= packet_ackid;
                    retry        <= 1'b1;
                    rx_state     <= RETRY_STOPPED;
                end else if (packet_open || rx_state == NORMAL) begin
                    answer_valid <= 1'b1;
                    answer_type  <= PACKET_NOT_ACCEPTED;
                    answer_ackid <= expected_ackid;
                    error        <= 1'b1;
                    rx_state     <= ERROR_STOPPED;
                end
            end

            // an unknown marker is neither a packet nor a symbol, and is counted as a bad symbol
            if (frame_end && !is_packet && !is_symbol) begin
                symbol_error <= 1'b1;
            end
        end
    end

    // expected ackID, reset by the pin alone
    logic advance_ackid;

    assign advance_ackid = frame_end && is_packet && packet_open && !packet_bad && !no_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_ackid <= 3'd0;
        end else if (advance_ackid) begin
            expected_ackid <= expected_ackid + 3'd1;
        end
    end

endmodule
