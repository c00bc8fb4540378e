// Route table of one port: DEPTH entries of {valid, egress port}, each behind its own clock gate.
// Writes from the register port go straight through the gate enables. Register reads share the
// lookup read path and wait for a cycle without a lookup.
module route_table #(
    parameter int DEPTH = 256
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       lookup_valid,
    input  logic [7:0] lookup_index,
    output logic [2:0] lookup_entry,
    input  logic       access_valid,
    input  logic       access_write,
    input  logic [7:0] access_index,
    input  logic [2:0] access_wdata,
    output logic       access_done,
    output logic [2:0] access_rdata
);

    // entries; indices at or beyond DEPTH read as 0
    logic [2:0] entries [256];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic       write_enable;
        logic       entry_clk;
        logic [2:0] entry_value;

        assign write_enable = access_valid && access_write && (access_index == entry);

        clock_gate u_gate (
            .clk        (clk),
            .enable     (write_enable),
            .test_enable(scan_en),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_value <= 3'd0;
            end else begin
                entry_value <= access_wdata;
            end
        end

        assign entries[entry] = entry_value;
    end

    for (genvar entry = DEPTH; entry < 256; entry++) begin : g_absent
        assign entries[entry] = 3'd0;
    end

    // pending register read
    logic       read_pending;
    logic [7:0] read_index;
    logic       read_now;

    assign read_now = read_pending && !lookup_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_index   <= 8'd0;
        end else if (access_valid && !access_write) begin
            read_pending <= 1'b1;
            read_index   <= access_index;
        end else if (read_now) begin
            read_pending <= 1'b0;
        end
    end

    // shared read path
    logic [7:0] select_index;
    logic [2:0] selected_entry;

    assign select_index = lookup_valid ? lookup_index : read_index;

    assign selected_entry = entries[select_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_entry <= 3'd0;
            access_done  <= 1'b0;
        end else begin
            if (lookup_valid || read_now) begin
                lookup_entry <= selected_entry;
            end
            access_done <= read_now || (access_valid && access_write);
        end
    end

    assign access_rdata = lookup_entry;

endmodule
