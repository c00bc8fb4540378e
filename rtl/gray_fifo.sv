// Dual-clock FIFO with Gray-coded pointers. Storage is written on wr_clk and the
// head entry is read combinationally on rd_clk. Each pointer carries one extra bit
// to tell full from empty, and only its Gray form crosses, one bit per synchronizer.
module gray_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_push,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_pop,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int ADDR_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]  storage [DEPTH];
    logic [ADDR_WIDTH:0] wr_bin;
    logic [ADDR_WIDTH:0] wr_gray;
    logic [ADDR_WIDTH:0] wr_bin_next;
    logic [ADDR_WIDTH:0] wr_gray_sync;
    logic [ADDR_WIDTH:0] rd_bin;
    logic [ADDR_WIDTH:0] rd_gray;
    logic [ADDR_WIDTH:0] rd_bin_next;
    logic [ADDR_WIDTH:0] rd_gray_sync;
    logic                wr_accept;
    logic                rd_accept;

    // write side
    assign wr_accept   = wr_push && !wr_full;
    assign wr_bin_next = wr_bin + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_accept) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_accept) begin
            storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
        end
    end

    // full when the read pointer is exactly one lap behind
    assign wr_full = (wr_gray == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]});

    // read side
    assign rd_accept   = rd_pop && !rd_empty;
    assign rd_bin_next = rd_bin + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_accept) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    assign rd_empty = (rd_gray == wr_gray_sync);
    assign rd_data  = storage[rd_bin[ADDR_WIDTH-1:0]];

    // pointer crossings
    for (genvar bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin : g_sync
        sync_2ff u_wr_gray_sync (
            .clk  (rd_clk),
            .rst_n(rd_rst_n),
            .d    (wr_gray[bit_index]),
            .q    (wr_gray_sync[bit_index])
        );

        sync_2ff u_rd_gray_sync (
            .clk  (wr_clk),
            .rst_n(wr_rst_n),
            .d    (rd_gray[bit_index]),
            .q    (rd_gray_sync[bit_index])
        );
    end

endmodule
