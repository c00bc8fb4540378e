// Core register file: thresholds, BIST control and status, and the node counters.
// Route entries and port counters live on port_clk and are forwarded there one access
// at a time; a forwarded read is answered when the port side's data come back.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [14:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,
    output logic [11:0] thresholds,
    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [7:0]  bist_fail,
    input  logic [3:0]  node_busy,
    input  logic [3:0]  node_packet_done,
    input  logic [3:0]  node_header_valid,
    input  logic [7:0]  node_header_latency [4],
    output logic        port_req_valid,
    output logic        port_req_write,
    output logic [14:0] port_req_addr,
    output logic [31:0] port_req_wdata,
    input  logic        port_rsp_valid,
    input  logic [31:0] port_rsp_rdata
);

    localparam logic [14:0] ADDR_THRESHOLDS   = 15'h0003;
    localparam logic [14:0] ADDR_BIST_CONTROL = 15'h0004;
    localparam logic [14:0] ADDR_BIST_STATUS  = 15'h0005;
    localparam logic [11:0] THRESHOLDS_RESET  = {3'd0, 3'd1, 3'd2, 3'd3};

    // decode
    logic       is_node;
    logic [1:0] node_index;
    logic [1:0] node_field;
    logic       is_route;
    logic       is_port_counter;
    logic       is_port;
    logic       write_access;
    logic       read_access;

    assign is_node         = (req_addr[14:4] == 11'd1);
    assign node_index      = req_addr[3:2];
    assign node_field      = req_addr[1:0];
    assign is_route        = (req_addr[14:10] == 5'b00100);
    assign is_port_counter = (req_addr[14:5] == 10'd1);
    assign is_port         = is_route || is_port_counter;
    assign write_access    = req_valid && req_write && !is_port;
    assign read_access     = req_valid && !req_write && !is_port;

    // thresholds, three bits a priority
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thresholds <= THRESHOLDS_RESET;
        end else if (write_access && req_addr == ADDR_THRESHOLDS) begin
            thresholds <= {req_wdata[14:12], req_wdata[10:8], req_wdata[6:4], req_wdata[2:0]};
        end
    end

    // BIST start pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= write_access && (req_addr == ADDR_BIST_CONTROL) && req_wdata[0];
        end
    end

    // node counters; a clearing write wins over an event in the same cycle
    logic [31:0] busy_count [4];
    logic [15:0] packet_count [4];
    logic [7:0]  header_max [4];

    for (genvar node = 0; node < 4; node++) begin : g_node
        logic clear_busy;
        logic clear_packets;
        logic clear_header;

        assign clear_busy    = write_access && is_node && (node_index == node) && (node_field == 2'd0);
        assign clear_packets = write_access && is_node && (node_index == node) && (node_field == 2'd1);
        assign clear_header  = write_access && is_node && (node_index == node) && (node_field == 2'd2);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy_count[node] <= 32'd0;
            end else if (clear_busy) begin
                busy_count[node] <= 32'd0;
            end else if (node_busy[node]) begin
                busy_count[node] <= busy_count[node] + 32'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                packet_count[node] <= 16'd0;
            end else if (clear_packets) begin
                packet_count[node] <= 16'd0;
            end else if (node_packet_done[node]) begin
                packet_count[node] <= packet_count[node] + 16'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                header_max[node] <= 8'd0;
            end else if (clear_header) begin
                header_max[node] <= 8'd0;
            end else if (node_header_valid[node] && node_header_latency[node] > header_max[node]) begin
                header_max[node] <= node_header_latency[node];
            end
        end
    end

    // local reads
    logic [31:0] local_rdata;

    always_comb begin
        local_rdata = 32'd0;
        if (req_addr == ADDR_THRESHOLDS) begin
            local_rdata = {17'd0, thresholds[11:9], 1'b0, thresholds[8:6], 1'b0, thresholds[5:3], 1'b0, thresholds[2:0]};
        end else if (req_addr == ADDR_BIST_STATUS) begin
            local_rdata = {16'd0, bist_fail, 5'd0, bist_pass, bist_done, bist_busy};
        end else if (is_node && node_field == 2'd0) begin
            local_rdata = busy_count[node_index];
        end else if (is_node && node_field == 2'd1) begin
            local_rdata = {16'd0, packet_count[node_index]};
        end else if (is_node && node_field == 2'd2) begin
            local_rdata = {24'd0, header_max[node_index]};
        end
    end

    // forwarding to the port domain
    logic port_read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_req_valid <= 1'b0;
            port_req_write <= 1'b0;
            port_req_addr  <= 15'd0;
            port_req_wdata <= 32'd0;
        end else begin
            port_req_valid <= req_valid && is_port;
            if (req_valid && is_port) begin
                port_req_write <= req_write;
                port_req_addr  <= req_addr;
                port_req_wdata <= req_wdata;
            end
        end
    end

    // A response that arrives with no read open is left over from before a reset and
    // is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_read_pending <= 1'b0;
        end else if (req_valid && is_port && !req_write) begin
            port_read_pending <= 1'b1;
        end else if (port_rsp_valid) begin
            port_read_pending <= 1'b0;
        end
    end

    // responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_rdata <= 32'd0;
        end else begin
            rsp_valid <= 1'b0;
            if (read_access) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= local_rdata;
            end else if (port_read_pending && port_rsp_valid) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= port_rsp_rdata;
            end
        end
    end

endmodule
