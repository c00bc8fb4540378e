// Port-domain registers: route table access for the four ports and the 28 link counters.
// Each forwarded access is registered on arrival; a route access waits for the table's
// done pulse, everything else answers in the next cycle.
module port_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        counters_rst_n,
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [14:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,
    output logic [3:0]  route_access_valid,
    output logic        route_access_write,
    output logic [7:0]  route_access_index,
    output logic [2:0]  route_access_wdata,
    input  logic [3:0]  route_access_done,
    input  logic [2:0]  route_access_rdata [4],
    input  logic [3:0]  rx_accepted,
    input  logic [3:0]  rx_dropped,
    input  logic [3:0]  rx_error,
    input  logic [3:0]  rx_retry,
    input  logic [3:0]  tx_packet,
    input  logic [3:0]  tx_retransmit,
    input  logic [3:0]  symbol_error
);

    localparam int COUNTERS = 7;

    // request register
    logic        access_valid;
    logic        access_write;
    logic [14:0] access_addr;
    logic [2:0]  access_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_addr  <= 15'd0;
            access_wdata <= 3'd0;
        end else begin
            access_valid <= req_valid;
            if (req_valid) begin
                access_write <= req_write;
                access_addr  <= req_addr;
                access_wdata <= req_wdata[2:0];
            end
        end
    end

    // decode
    logic       is_route;
    logic       is_counter;
    logic [1:0] port_index;
    logic [2:0] counter_index;

    assign is_route      = (access_addr[14:10] == 5'b00100);
    assign is_counter    = (access_addr[14:5] == 10'd1) && (access_addr[2:0] != 3'd7);
    assign port_index    = is_route ? access_addr[9:8] : access_addr[4:3];
    assign counter_index = access_addr[2:0];

    // route table access: one valid pulse, then wait for done
    logic       route_pending;
    logic       route_read;
    logic [1:0] route_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_access_valid <= 4'd0;
            route_access_write <= 1'b0;
            route_access_index <= 8'd0;
            route_access_wdata <= 3'd0;
        end else begin
            route_access_valid <= 4'd0;
            if (access_valid && is_route) begin
                route_access_valid[access_addr[9:8]] <= 1'b1;
                route_access_write <= access_write;
                route_access_index <= access_addr[7:0];
                route_access_wdata <= access_wdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_pending <= 1'b0;
            route_read    <= 1'b0;
            route_port    <= 2'd0;
        end else if (access_valid && is_route) begin
            route_pending <= 1'b1;
            route_read    <= !access_write;
            route_port    <= access_addr[9:8];
        end else if (route_access_done[route_port]) begin
            route_pending <= 1'b0;
        end
    end

    // counters, port n at [7n + i]
    logic [3:0]  events [COUNTERS];
    logic [15:0] counters [4][COUNTERS];

    assign events[0] = rx_accepted;
    assign events[1] = rx_dropped;
    assign events[2] = rx_error;
    assign events[3] = rx_retry;
    assign events[4] = tx_packet;
    assign events[5] = tx_retransmit;
    assign events[6] = symbol_error;

    for (genvar port = 0; port < 4; port++) begin : g_port
        for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
            logic clear;

            assign clear = access_valid && access_write && is_counter &&
                           (port_index == port) && (counter_index == index);

            // a clearing write wins over an event in the same cycle
            always_ff @(posedge clk or negedge counters_rst_n) begin
                if (!counters_rst_n) begin
                    counters[port][index] <= 16'd0;
                end else if (clear) begin
                    counters[port][index] <= 16'd0;
                end else if (events[index][port]) begin
                    counters[port][index] <= counters[port][index] + 16'd1;
                end
            end
        end
    end

    // responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_rdata <= 32'd0;
        end else begin
            rsp_valid <= 1'b0;
            if (access_valid && !access_write && is_counter) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= {16'd0, counters[port_index][counter_index]};
            end else if (access_valid && !access_write && !is_route) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= 32'd0;
            end else if (route_pending && route_read && route_access_done[route_port]) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= {29'd0, route_access_rdata[route_port]};
            end
        end
    end

endmodule
