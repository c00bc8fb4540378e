// Two-port 512x32 SRAM with bit mask and BIST pins, with fault injection
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    int instance_index;

    initial instance_index = sram_fault_pkg::register_instance($sformatf("%m"));

    logic [31:0] memory [0:511];
    logic [31:0] a_read;
    logic [31:0] b_read;

    // A word written through both ports at the same edge is left unknown
    realtime a_written_at = -1.0;
    realtime b_written_at = -1.0;
    int a_written_address;
    int b_written_address;

    // BIST pin selection
    wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_read_en = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_read_en = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // Port A
    always @(posedge a_clock) begin
        logic [31:0] merged;
        merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
        merged = sram_fault_pkg::apply(instance_index, a_address, merged);
        if (a_enable && a_write) begin
            memory[a_address] <= merged;
            if (A_BIST_EN)
                sram_fault_pkg::note_bist_write(instance_index, a_address, merged);
            a_written_at = $realtime;
            a_written_address = a_address;
            if (b_written_at == $realtime && b_written_address == a_address) begin
                memory[a_address] <= 'x;
                sram_fault_pkg::note_bist_write(instance_index, a_address, 'x);
                sram_fault_pkg::note_collision(instance_index, a_address);
            end
            if (!A_BIST_EN)
                sram_fault_pkg::note_write(instance_index);
            if (a_read_en)
                a_read <= merged;
        end else if (a_enable && a_read_en) begin
            a_read <= sram_fault_pkg::apply(instance_index, a_address, memory[a_address]);
        end
    end

    // Port B
    always @(posedge b_clock) begin
        logic [31:0] merged;
        merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);
        merged = sram_fault_pkg::apply(instance_index, b_address, merged);
        if (b_enable && b_write) begin
            memory[b_address] <= merged;
            if (B_BIST_EN)
                sram_fault_pkg::note_bist_write(instance_index, b_address, merged);
            b_written_at = $realtime;
            b_written_address = b_address;
            if (a_written_at == $realtime && a_written_address == b_address) begin
                memory[b_address] <= 'x;
                sram_fault_pkg::note_bist_write(instance_index, b_address, 'x);
                sram_fault_pkg::note_collision(instance_index, b_address);
            end
            if (b_read_en)
                b_read <= merged;
        end else if (b_enable && b_read_en) begin
            b_read <= sram_fault_pkg::apply(instance_index, b_address, memory[b_address]);
        end
    end

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

endmodule
