// Memory BIST controller. A start holds the fabric in reset, switches the port side of every
// buffer to core_clk and then issues the fourteen test elements to all eight collars at once:
// March C- on port A, March C- on port B, and the pseudo-random write through port A and read
// through port B. Each element is held on run until every collar reports done, and the run
// ends by switching the clocks back and releasing the fabric.
module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       busy,
    output logic       done,
    output logic       pass,
    output logic [7:0] fail,
    output logic       hold_req,
    input  logic       hold_ack,
    output logic       clk_sel_core,
    input  logic       clk_sel_ack,
    output logic       bist_en,
    output logic       run,
    output logic [2:0] step,
    output logic       port_b,
    output logic       descending,
    output logic       prng,
    input  logic       collar_done,
    input  logic [7:0] collar_fail
);

    // step: bit 2 writes, bit 1 reads, bit 0 the value read (or written, when nothing is read)
    localparam logic [2:0] STEP_W0    = 3'b100;
    localparam logic [2:0] STEP_R0_W1 = 3'b110;
    localparam logic [2:0] STEP_R1_W0 = 3'b111;
    localparam logic [2:0] STEP_R0    = 3'b010;
    localparam logic [2:0] STEP_WRITE = 3'b100;
    localparam logic [2:0] STEP_READ  = 3'b010;

    localparam logic [3:0] LAST_ELEMENT = 4'd13;

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        SWITCH,
        LOAD,
        RUN,
        GAP,
        SWITCH_BACK,
        SETTLE
    } state_t;

    // element table: {step, port_b, descending, prng}
    logic [3:0] element_q;
    logic [5:0] element_settings;

    always_comb begin
        case (element_q)
            4'd0:    element_settings = {STEP_W0,    1'b0, 1'b0, 1'b0};
            4'd1:    element_settings = {STEP_R0_W1, 1'b0, 1'b0, 1'b0};
            4'd2:    element_settings = {STEP_R1_W0, 1'b0, 1'b0, 1'b0};
            4'd3:    element_settings = {STEP_R0_W1, 1'b0, 1'b1, 1'b0};
            4'd4:    element_settings = {STEP_R1_W0, 1'b0, 1'b1, 1'b0};
            4'd5:    element_settings = {STEP_R0,    1'b0, 1'b0, 1'b0};
            4'd6:    element_settings = {STEP_W0,    1'b1, 1'b0, 1'b0};
            4'd7:    element_settings = {STEP_R0_W1, 1'b1, 1'b0, 1'b0};
            4'd8:    element_settings = {STEP_R1_W0, 1'b1, 1'b0, 1'b0};
            4'd9:    element_settings = {STEP_R0_W1, 1'b1, 1'b1, 1'b0};
            4'd10:   element_settings = {STEP_R1_W0, 1'b1, 1'b1, 1'b0};
            4'd11:   element_settings = {STEP_R0,    1'b1, 1'b0, 1'b0};
            4'd12:   element_settings = {STEP_WRITE, 1'b0, 1'b0, 1'b1};
            default: element_settings = {STEP_READ,  1'b1, 1'b0, 1'b1};
        endcase
    end

    // sequence
    state_t     state_q;
    logic       busy_q;
    logic       done_q;
    logic       pass_q;
    logic [7:0] fail_q;
    logic       hold_req_q;
    logic       clk_sel_q;
    logic       bist_en_q;
    logic       run_q;
    logic [2:0] step_q;
    logic       port_b_q;
    logic       descending_q;
    logic       prng_q;
    logic [3:0] settle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            busy_q       <= 1'b0;
            done_q       <= 1'b0;
            pass_q       <= 1'b0;
            hold_req_q   <= 1'b0;
            clk_sel_q    <= 1'b0;
            bist_en_q    <= 1'b0;
            run_q        <= 1'b0;
            element_q    <= 4'd0;
            step_q       <= 3'b000;
            port_b_q     <= 1'b0;
            descending_q <= 1'b0;
            prng_q       <= 1'b0;
            settle_q     <= 4'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        busy_q     <= 1'b1;
                        done_q     <= 1'b0;
                        pass_q     <= 1'b0;
                        hold_req_q <= 1'b1;
                        state_q    <= HOLD;
                    end
                end
                HOLD: begin
                    if (hold_ack) begin
                        clk_sel_q <= 1'b1;
                        state_q   <= SWITCH;
                    end
                end
                SWITCH: begin
                    if (clk_sel_ack) begin
                        bist_en_q <= 1'b1;
                        element_q <= 4'd0;
                        state_q   <= LOAD;
                    end
                end
                LOAD: begin
                    step_q       <= element_settings[5:3];
                    port_b_q     <= element_settings[2];
                    descending_q <= element_settings[1];
                    prng_q       <= element_settings[0];
                    run_q        <= 1'b1;
                    state_q      <= RUN;
                end
                RUN: begin
                    if (collar_done) begin
                        run_q   <= 1'b0;
                        state_q <= GAP;
                    end
                end
                GAP: begin
                    if (!collar_done) begin
                        if (element_q == LAST_ELEMENT) begin
                            bist_en_q <= 1'b0;
                            clk_sel_q <= 1'b0;
                            state_q   <= SWITCH_BACK;
                        end else begin
                            element_q <= element_q + 4'd1;
                            state_q   <= LOAD;
                        end
                    end
                end
                SWITCH_BACK: begin
                    // The acknowledge is the AND of eight clock switches, so its fall shows only
                    // the first of them. Wait 15 cycles more before releasing the fabric, which
                    // covers the spread of their port-side synchronizers.
                    if (!clk_sel_ack) begin
                        settle_q <= 4'd15;
                        state_q  <= SETTLE;
                    end
                end
                SETTLE: begin
                    if (settle_q == 4'd0) begin
                        hold_req_q <= 1'b0;
                        busy_q     <= 1'b0;
                        done_q     <= 1'b1;
                        pass_q     <= (fail_q == 8'd0);
                        state_q    <= IDLE;
                    end else begin
                        settle_q <= settle_q - 4'd1;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // per-memory result, sticky from start to the next start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 8'd0;
        end else if (state_q == IDLE && start) begin
            fail_q <= 8'd0;
        end else if (bist_en_q) begin
            fail_q <= fail_q | collar_fail;
        end
    end

    assign busy         = busy_q;
    assign done         = done_q;
    assign pass         = pass_q;
    assign fail         = fail_q;
    assign hold_req     = hold_req_q;
    assign clk_sel_core = clk_sel_q;
    assign bist_en      = bist_en_q;
    assign run          = run_q;
    assign step         = step_q;
    assign port_b       = port_b_q;
    assign descending   = descending_q;
    assign prng         = prng_q;

endmodule
