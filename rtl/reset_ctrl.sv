// Soft resets and the fabric reset handshake between the core and port domains.
// The fabric reset asserts in the core domain first, is passed to the port domain,
// and is released there first; the core side lets go only after it has seen the port
// side's release. Each request is kept until the other domain has answered it, so even
// a one-cycle request is seen by both domains.
module reset_ctrl (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic port_clk,
    input  logic port_rst_n,
    input  logic test_mode,
    input  logic core_reset_req,
    input  logic port_reset_req,
    input  logic bist_hold_req,
    output logic core_regs_rst_n,
    output logic port_regs_rst_n,
    output logic fabric_core_rst_n,
    output logic fabric_port_rst_n,
    output logic core_in_reset,
    output logic port_in_reset,
    output logic fabric_in_reset,
    output logic bist_hold_ack
);

    logic fabric_request;
    logic fabric_core_rst_q;
    logic fabric_port_request;
    logic fabric_port_hold_sync;
    logic fabric_port_rst_q;
    logic fabric_port_released;
    logic counters_request;
    logic counters_hold_sync;
    logic counters_rst_q;
    logic counters_released;
    logic core_regs_rst_q;

    assign fabric_request = core_reset_req || port_reset_req || bist_hold_req;

    // core registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_regs_rst_q <= 1'b0;
        end else begin
            core_regs_rst_q <= !core_reset_req;
        end
    end

    // fabric, core side
    // The port request is a four-phase handshake with the port side's reset flop: it is
    // raised only while the port fabric is seen running and dropped only once it is seen
    // in reset, so a stale synchronizer value never ends a reset early. A request that
    // comes while the port side is still leaving an earlier reset is kept pending and
    // starts a new port reset once that release has been seen.
    logic fabric_pending;
    logic fabric_raise;

    assign fabric_raise = (fabric_request || fabric_pending) && fabric_port_released && !fabric_port_request;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fabric_pending <= 1'b0;
        end else if (fabric_raise) begin
            fabric_pending <= 1'b0;
        end else if (fabric_request && !fabric_port_request && !fabric_port_released) begin
            fabric_pending <= 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fabric_port_request <= 1'b0;
        end else if (fabric_raise) begin
            fabric_port_request <= 1'b1;
        end else if (!fabric_request && !fabric_port_released) begin
            fabric_port_request <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fabric_core_rst_q <= 1'b0;
        end else if (fabric_request) begin
            fabric_core_rst_q <= 1'b0;
        end else if (!fabric_pending && !fabric_port_request && fabric_port_released) begin
            fabric_core_rst_q <= 1'b1;
        end
    end

    // fabric, port side
    sync_2ff u_fabric_request_sync (
        .clk  (port_clk),
        .rst_n(port_rst_n),
        .d    (fabric_port_request),
        .q    (fabric_port_hold_sync)
    );

    always_ff @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            fabric_port_rst_q <= 1'b0;
        end else begin
            fabric_port_rst_q <= !fabric_port_hold_sync;
        end
    end

    sync_2ff u_fabric_release_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (fabric_port_rst_q),
        .q    (fabric_port_released)
    );

    // port counters, the same handshake without a core half
    logic counters_pending;
    logic counters_raise;

    assign counters_raise = (port_reset_req || counters_pending) && counters_released && !counters_request;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            counters_pending <= 1'b0;
        end else if (counters_raise) begin
            counters_pending <= 1'b0;
        end else if (port_reset_req && !counters_request && !counters_released) begin
            counters_pending <= 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            counters_request <= 1'b0;
        end else if (counters_raise) begin
            counters_request <= 1'b1;
        end else if (!port_reset_req && !counters_released) begin
            counters_request <= 1'b0;
        end
    end

    sync_2ff u_counters_request_sync (
        .clk  (port_clk),
        .rst_n(port_rst_n),
        .d    (counters_request),
        .q    (counters_hold_sync)
    );

    always_ff @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            counters_rst_q <= 1'b0;
        end else begin
            counters_rst_q <= !counters_hold_sync;
        end
    end

    sync_2ff u_counters_release_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (counters_rst_q),
        .q    (counters_released)
    );

    // status, core domain
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_hold_ack <= 1'b0;
        end else begin
            bist_hold_ack <= bist_hold_req && !fabric_core_rst_q && fabric_port_request && !fabric_port_released;
        end
    end

    assign core_in_reset   = !core_regs_rst_q;
    assign port_in_reset   = port_reset_req || counters_pending || counters_request || !counters_released;
    assign fabric_in_reset = !fabric_core_rst_q;

    // scan drives every reset from the pin
    reset_mux u_core_regs_bypass (
        .rst_func_n (core_regs_rst_q),
        .rst_test_n (core_rst_n),
        .select_test(test_mode),
        .rst_n      (core_regs_rst_n)
    );

    reset_mux u_port_regs_bypass (
        .rst_func_n (counters_rst_q),
        .rst_test_n (port_rst_n),
        .select_test(test_mode),
        .rst_n      (port_regs_rst_n)
    );

    reset_mux u_fabric_core_bypass (
        .rst_func_n (fabric_core_rst_q),
        .rst_test_n (core_rst_n),
        .select_test(test_mode),
        .rst_n      (fabric_core_rst_n)
    );

    reset_mux u_fabric_port_bypass (
        .rst_func_n (fabric_port_rst_q),
        .rst_test_n (port_rst_n),
        .select_test(test_mode),
        .rst_n      (fabric_port_rst_n)
    );

endmodule
