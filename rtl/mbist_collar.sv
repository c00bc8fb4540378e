// BIST collar beside one buffer SRAM. For each element from mbist_ctrl it walks all 512 words
// on one port of the macro's BIST pins, one operation a cycle (a read, a write, or a read and
// then a write of the same word), and compares every word read with the expected one. A
// mismatch sets the sticky fail flag, which clears when bist_en falls. In the pseudo-random
// pass the data register is the LFSR, loaded with this memory's seed and advanced once per
// write or compare.
module mbist_collar
    import mbist_seeds_pkg::*;
#(
    parameter int MEMORY = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_en,
    input  logic        run,
    input  logic [2:0]  step,
    input  logic        port_b,
    input  logic        descending,
    input  logic        prng,
    output logic        a_men,
    output logic        a_wen,
    output logic        a_ren,
    output logic [8:0]  a_addr,
    output logic [31:0] a_din,
    input  logic [31:0] a_dout_q,
    output logic        b_men,
    output logic        b_wen,
    output logic        b_ren,
    output logic [8:0]  b_addr,
    output logic [31:0] b_din,
    input  logic [31:0] b_dout_q,
    output logic        done,
    output logic        fail
);

    typedef enum logic [1:0] {
        IDLE,
        WALK,
        DRAIN,
        FINISHED
    } state_t;

    // controls from mbist_ctrl, registered at the memory
    logic       enable_q;
    logic       run_q;
    logic [2:0] step_q;
    logic       port_b_q;
    logic       descending_q;
    logic       prng_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q     <= 1'b0;
            run_q        <= 1'b0;
            step_q       <= 3'b000;
            port_b_q     <= 1'b0;
            descending_q <= 1'b0;
            prng_q       <= 1'b0;
        end else begin
            enable_q     <= bist_en;
            run_q        <= run;
            step_q       <= step;
            port_b_q     <= port_b;
            descending_q <= descending;
            prng_q       <= prng;
        end
    end

    // element decode
    logic element_writes;
    logic element_reads;
    logic read_value;
    logic write_value;

    assign element_writes = step_q[2];
    assign element_reads  = step_q[1];
    assign read_value     = step_q[0];
    assign write_value    = step_q[0] ^ step_q[1];

    // operation registers that drive the BIST pins
    state_t      state_q;
    logic        write_phase_q;
    logic        a_men_q;
    logic        b_men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  address_q;
    logic [31:0] pattern_q;
    logic [1:0]  check_q;
    logic        fail_q;

    // next operation
    logic       read_op;
    logic       write_op;
    logic [8:0] next_address;
    logic [8:0] final_address;
    logic       final_word;
    logic       last_op;

    assign read_op  = element_reads & ~write_phase_q;
    assign write_op = element_writes & (write_phase_q | ~element_reads);

    always_comb begin
        if (write_phase_q) begin
            next_address = address_q;
        end else if (descending_q) begin
            next_address = address_q - 9'd1;
        end else begin
            next_address = address_q + 9'd1;
        end
    end

    assign final_address = descending_q ? 9'd0 : 9'd511;
    assign final_word    = (next_address == final_address);
    assign last_op       = final_word & (write_phase_q | ~(element_reads & element_writes));

    // address walk
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= IDLE;
            write_phase_q <= 1'b0;
            a_men_q       <= 1'b0;
            b_men_q       <= 1'b0;
            wen_q         <= 1'b0;
            ren_q         <= 1'b0;
            address_q     <= 9'd0;
        end else if (!enable_q) begin
            state_q       <= IDLE;
            write_phase_q <= 1'b0;
            a_men_q       <= 1'b0;
            b_men_q       <= 1'b0;
            wen_q         <= 1'b0;
            ren_q         <= 1'b0;
        end else begin
            a_men_q <= 1'b0;
            b_men_q <= 1'b0;
            wen_q   <= 1'b0;
            ren_q   <= 1'b0;
            case (state_q)
                IDLE: begin
                    // Start one word before the first, so that the first operation steps onto it.
                    if (run_q) begin
                        state_q       <= WALK;
                        write_phase_q <= 1'b0;
                        address_q     <= descending_q ? 9'd0 : 9'd511;
                    end
                end
                WALK: begin
                    a_men_q       <= ~port_b_q;
                    b_men_q       <= port_b_q;
                    wen_q         <= write_op;
                    ren_q         <= read_op;
                    address_q     <= next_address;
                    write_phase_q <= read_op & element_writes;
                    if (last_op) begin
                        state_q <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!ren_q && check_q == 2'b00) begin
                        state_q <= FINISHED;
                    end
                end
                FINISHED: begin
                    if (!run_q) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // data generator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_q <= 32'd0;
        end else if (state_q == IDLE && run_q) begin
            pattern_q <= prng_q ? prng_seed(MEMORY) : {32{write_value}};
        end else if (prng_q && (wen_q || check_q[1])) begin
            pattern_q <= prng_advance(pattern_q);
        end
    end

    // read-back compare
    // An address leaves the collar at edge e, the macro samples it at e + 1 and the capture
    // register holds the word after e + 2, so the compare is made at e + 3.
    logic [31:0] read_data;
    logic [31:0] expected;
    logic        mismatch;

    assign read_data = port_b_q ? b_dout_q : a_dout_q;
    assign expected  = prng_q ? pattern_q : {32{read_value}};
    assign mismatch  = |(read_data ^ expected);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q <= 2'b00;
            fail_q  <= 1'b0;
        end else begin
            check_q <= {check_q[0], ren_q};
            if (!enable_q) begin
                fail_q <= 1'b0;
            end else if (check_q[1] && mismatch) begin
                fail_q <= 1'b1;
            end
        end
    end

    // pins
    assign a_men  = a_men_q;
    assign a_wen  = wen_q;
    assign a_ren  = ren_q;
    assign a_addr = address_q;
    assign a_din  = pattern_q;
    assign b_men  = b_men_q;
    assign b_wen  = wen_q;
    assign b_ren  = ren_q;
    assign b_addr = address_q;
    assign b_din  = pattern_q;
    assign done   = (state_q == FINISHED);
    assign fail   = fail_q;

endmodule
