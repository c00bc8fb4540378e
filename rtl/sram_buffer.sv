// One 512x32 two-port buffer macro with registered read data on both ports
module sram_buffer (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        test_mode,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout_q,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout_q,
    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [8:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_b_addr,
    input  logic [31:0] bist_b_din
);

    // macro is idle during scan
    logic        macro_a_men;
    logic        macro_b_men;
    logic        macro_bist_a_men;
    logic        macro_bist_b_men;
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    assign macro_a_men      = a_men && !test_mode;
    assign macro_b_men      = b_men && !test_mode;
    assign macro_bist_a_men = bist_a_men && !test_mode;
    assign macro_bist_b_men = bist_b_men && !test_mode;

    // The BIST clocks are tied to the functional ones because the macro's timing
    // model launches DOUT from *_CLK only, so BIST reads time like normal reads.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK      (clk_a),
        .A_MEN      (macro_a_men),
        .A_WEN      (a_wen),
        .A_REN      (a_ren),
        .A_ADDR     (a_addr),
        .A_DIN      (a_din),
        .A_DLY      (1'b1),
        .A_DOUT     (a_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (clk_a),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (macro_bist_a_men),
        .A_BIST_WEN (bist_a_wen),
        .A_BIST_REN (bist_a_ren),
        .A_BIST_ADDR(bist_a_addr),
        .A_BIST_DIN (bist_a_din),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (clk_b),
        .B_MEN      (macro_b_men),
        .B_WEN      (b_wen),
        .B_REN      (b_ren),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (clk_b),
        .B_BIST_EN  (bist_en),
        .B_BIST_MEN (macro_bist_b_men),
        .B_BIST_WEN (bist_b_wen),
        .B_BIST_REN (bist_b_ren),
        .B_BIST_ADDR(bist_b_addr),
        .B_BIST_DIN (bist_b_din),
        .B_BIST_BM  ({32{1'b1}})
    );

    // read data registers; no enable or reset so the macro output path stays short
    always_ff @(posedge clk_a) begin
        a_dout_q <= a_dout;
    end

    always_ff @(posedge clk_b) begin
        b_dout_q <= b_dout;
    end

endmodule
