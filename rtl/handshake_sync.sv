// Toggle handshake that carries one data word between clocks. A push loads the held
// register and flips the request; the destination flags the flip for one cycle and
// reads the held register directly, then flips its acknowledge back to the source.
module handshake_sync #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_push,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_busy,
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    logic             request;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             request_sync;
    logic [WIDTH-1:0] held_data;

    // source side
    assign src_busy = (request != acknowledge_sync);

    // The held word is cleared with the request, so a source reset that flips a set
    // request is seen by the destination as a transfer of zeros.
    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request   <= 1'b0;
            held_data <= '0;
        end else if (src_push && !src_busy) begin
            request   <= !request;
            held_data <= src_data;
        end
    end

    sync_2ff u_acknowledge_sync (
        .clk  (src_clk),
        .rst_n(src_rst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    // destination side
    sync_2ff u_request_sync (
        .clk  (dst_clk),
        .rst_n(dst_rst_n),
        .d    (request),
        .q    (request_sync)
    );

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    assign dst_valid = (request_sync != acknowledge);
    assign dst_data  = held_data;

endmodule
