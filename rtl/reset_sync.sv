// Reset synchronizer: asserts asynchronously, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan drives every reset straight from the pin
    reset_mux u_bypass (
        .rst_func_n (stage2),
        .rst_test_n (rst_n_in),
        .select_test(test_mode),
        .rst_n      (rst_n_out)
    );

endmodule
