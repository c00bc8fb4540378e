// Register front end on core_clk, reset by rst_n alone. It serves ID, CONTROL and STATUS
// itself, refuses registers whose logic is in reset, and passes every other access to
// the register file, one at a time. Every read gets exactly one response.
module reg_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [14:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,
    output logic        core_reset_req,
    output logic        port_reset_req,
    input  logic        core_in_reset,
    input  logic        port_in_reset,
    input  logic        fabric_in_reset,
    output logic        reg_req_valid,
    output logic        reg_req_write,
    output logic [14:0] reg_req_addr,
    output logic [31:0] reg_req_wdata,
    input  logic        reg_rsp_valid,
    input  logic [31:0] reg_rsp_rdata
);

    localparam logic [14:0] ADDR_ID      = 15'h0000;
    localparam logic [14:0] ADDR_CONTROL = 15'h0001;
    localparam logic [14:0] ADDR_STATUS  = 15'h0002;
    localparam logic [31:0] ID_VALUE     = 32'h5653_0001;
    localparam logic [31:0] REFUSED      = 32'hFFFF_FFFF;

    // request register
    logic        access_valid;
    logic        access_write;
    logic [14:0] access_addr;
    logic [31:0] access_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_addr  <= 15'd0;
            access_wdata <= 32'd0;
        end else begin
            access_valid <= req_valid;
            if (req_valid) begin
                access_write <= req_write;
                access_addr  <= req_addr;
                access_wdata <= req_wdata;
            end
        end
    end

    // decode
    logic is_id;
    logic is_control;
    logic is_status;
    logic is_local;
    logic is_port_counter;
    logic refused;
    logic forward;

    assign is_id           = (access_addr == ADDR_ID);
    assign is_control      = (access_addr == ADDR_CONTROL);
    assign is_status       = (access_addr == ADDR_STATUS);
    assign is_local        = is_id || is_control || is_status;
    assign is_port_counter = (access_addr[14:5] == 10'd1);

    // The request bits count as reset too, so an access in the cycle after CONTROL is
    // written already sees the reset that the write has started.
    assign refused = !is_local && (core_reset_req || core_in_reset ||
                                   (is_port_counter && (port_reset_req || port_in_reset)));
    assign forward = access_valid && !is_local && !refused;

    // control bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_req <= 1'b0;
            port_reset_req <= 1'b0;
        end else if (access_valid && access_write && is_control) begin
            core_reset_req <= access_wdata[0];
            port_reset_req <= access_wdata[1];
        end
    end

    // access to the register file
    logic read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_req_valid <= 1'b0;
            reg_req_write <= 1'b0;
            reg_req_addr  <= 15'd0;
            reg_req_wdata <= 32'd0;
        end else begin
            reg_req_valid <= forward;
            if (forward) begin
                reg_req_write <= access_write;
                reg_req_addr  <= access_addr;
                reg_req_wdata <= access_wdata;
            end
        end
    end

    // A core reset drops whatever the register file was doing, so a read that is still
    // open then is answered here as refused.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else if (forward && !access_write) begin
            read_pending <= 1'b1;
        end else if (reg_rsp_valid || core_in_reset) begin
            read_pending <= 1'b0;
        end
    end

    // responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_rdata <= 32'd0;
        end else begin
            rsp_valid <= 1'b0;
            if (access_valid && !access_write && is_id) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= ID_VALUE;
            end else if (access_valid && !access_write && is_control) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= {30'd0, port_reset_req, core_reset_req};
            end else if (access_valid && !access_write && is_status) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= {29'd0, fabric_in_reset, port_in_reset, core_in_reset};
            end else if (access_valid && !access_write && refused) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= REFUSED;
            end else if (read_pending && reg_rsp_valid) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= reg_rsp_rdata;
            end else if (read_pending && core_in_reset) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= REFUSED;
            end
        end
    end

    // one access at a time: SPI frames are microseconds apart
    assert property (@(posedge clk) disable iff (!rst_n) !(access_valid && read_pending));

endmodule
