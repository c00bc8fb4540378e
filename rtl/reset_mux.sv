// Test-mode bypass of a reset: the pin's reset in scan, the synchronized one otherwise
module reset_mux (
    input  logic rst_func_n,
    input  logic rst_test_n,
    input  logic select_test,
    output logic rst_n
);

    // A kit cell, so that synthesis cannot merge the raw pin reset into the logic behind
    // it, where case analysis on select_test would no longer remove it.
    sg13g2_mux2_1 u_mux (
        .A0(rst_func_n),
        .A1(rst_test_n),
        .S (select_test),
        .X (rst_n)
    );

endmodule
