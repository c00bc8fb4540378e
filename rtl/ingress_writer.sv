// Ingress writer of one port: takes the lowest free slot when a packet header arrives, looks up
// its route and writes the packet from word 1 of the slot. A stored packet gets its switch header
// in word 0 and a descriptor in the queue of its priority. The core side returns slots by
// toggling their release lines.
module ingress_writer #(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hdr_valid,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        pkt_end,
    input  logic        pkt_store,
    output logic        slot_available,
    output logic        route_valid,
    output logic [2:0]  free_slots,
    output logic        lookup_valid,
    output logic [7:0]  lookup_index,
    input  logic [2:0]  lookup_entry,
    output logic        mem_men,
    output logic        mem_wen,
    output logic [8:0]  mem_addr,
    output logic [31:0] mem_din,
    output logic [3:0]  desc_push,
    output logic [4:0]  desc_data,
    input  logic [3:0]  desc_full,
    input  logic [6:0]  release_toggle_sync
);

    localparam int SLOTS = 7;
    localparam logic [8:0] SLOT_WORDS = 9'd73;
    localparam logic [1:0] PORT_ID = 2'(PORT);

    // free slots
    logic [6:0] free_mask;
    logic [6:0] free_mask_next;
    logic [6:0] take_mask;
    logic [2:0] take_slot;
    logic       take;

    assign slot_available = |free_mask;
    assign take           = hdr_valid && slot_available;

    always_comb begin
        take_slot = 3'd0;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
            if (free_mask[slot]) begin
                take_slot = 3'(slot);
            end
        end
    end

    assign take_mask = take ? (7'd1 << take_slot) : 7'd0;

    // route lookup
    logic lookup_pending;
    logic [1:0] egress;

    assign lookup_valid = take;
    assign lookup_index = word_data[15:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_pending <= 1'b0;
            route_valid    <= 1'b0;
            egress         <= 2'd0;
        end else begin
            lookup_pending <= take;
            if (hdr_valid) begin
                route_valid <= 1'b0;
            end else if (lookup_pending) begin
                route_valid <= lookup_entry[2];
                egress      <= lookup_entry[1:0];
            end
        end
    end

    // packet in its slot
    logic       slot_open;
    logic [2:0] slot;
    logic [8:0] slot_base;
    logic [8:0] take_base;
    logic [8:0] write_addr;
    logic [6:0] beat_count;
    logic [1:0] priority_level;
    logic       write_word;
    logic       commit;
    logic       discard;
    logic       push_pending;
    logic [31:0] switch_header;

    assign take_base  = 9'(take_slot) * SLOT_WORDS;
    assign write_word = word_valid && !hdr_valid && slot_open && (beat_count < 7'(SLOT_WORDS - 9'd1));
    assign commit     = pkt_end && pkt_store && slot_open;
    assign discard    = pkt_end && !pkt_store && slot_open;

    always_comb begin
        switch_header        = 32'd0;
        switch_header[6:0]   = beat_count;
        switch_header[9:8]   = priority_level;
        switch_header[13:12] = egress;
        switch_header[17:16] = PORT_ID;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open      <= 1'b0;
            slot           <= 3'd0;
            slot_base      <= 9'd0;
            write_addr     <= 9'd0;
            beat_count     <= 7'd0;
            priority_level <= 2'd0;
            push_pending   <= 1'b0;
        end else begin
            if (take) begin
                slot_open      <= 1'b1;
                slot           <= take_slot;
                slot_base      <= take_base;
                write_addr     <= take_base + 9'd2;
                beat_count     <= 7'd1;
                priority_level <= word_data[23:22];
            end else if (write_word) begin
                write_addr <= write_addr + 9'd1;
                beat_count <= beat_count + 7'd1;
            end else if (pkt_end) begin
                slot_open <= 1'b0;
            end

            push_pending <= commit;
        end
    end

    // SRAM write port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men  <= 1'b0;
            mem_wen  <= 1'b0;
            mem_addr <= 9'd0;
            mem_din  <= 32'd0;
        end else begin
            mem_men <= take || write_word || commit;
            mem_wen <= take || write_word || commit;
            if (take) begin
                mem_addr <= take_base + 9'd1;
                mem_din  <= word_data;
            end else if (write_word) begin
                mem_addr <= write_addr;
                mem_din  <= word_data;
            end else if (commit) begin
                mem_addr <= slot_base;
                mem_din  <= switch_header;
            end
        end
    end

    // The descriptor goes out one cycle after the switch header write, so the macro has
    // finished that write before the core side can see the slot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_push <= 4'd0;
            desc_data <= 5'd0;
        end else begin
            desc_push <= push_pending ? (4'd1 << priority_level) : 4'd0;
            if (push_pending) begin
                desc_data <= {egress, slot};
            end
        end
    end

    // Seven slots never fill a queue of eight descriptors.
    assert property (@(posedge clk) (desc_push & desc_full) == 4'd0);

    // returned slots
    logic [6:0] release_last;
    logic [6:0] released;

    assign released = release_toggle_sync ^ release_last;

    logic [2:0] free_count;

    assign free_mask_next = (free_mask & ~take_mask) | released | (discard ? (7'd1 << slot) : 7'd0);

    always_comb begin
        free_count = 3'd0;
        for (int index = 0; index < SLOTS; index++) begin
            free_count = free_count + 3'(free_mask_next[index]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_last <= 7'd0;
            free_mask    <= 7'h7F;
            free_slots   <= 3'd7;
        end else begin
            release_last <= release_toggle_sync;
            free_mask    <= free_mask_next;
            free_slots   <= free_count;
        end
    end

endmodule
