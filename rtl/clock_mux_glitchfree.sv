// Glitch-free switch of a buffer's port-side clock between port_clk and core_clk.
// Each branch is gated by a latch-based clock gate and the two gated clocks are ORed.
// The core asks the port branch to stop, waits until the port side reports its gate
// closed, then opens its own gate; switching back runs the same steps in reverse.
module clock_mux_glitchfree (
    input  logic clk_port,
    input  logic port_rst_n,
    input  logic clk_core,
    input  logic core_rst_n,
    input  logic test_mode,
    input  logic select_core,
    output logic selected_ack,
    output logic clk_out
);

    logic select_effective;
    logic port_hold;
    logic port_hold_sync;
    logic port_enable;
    logic port_stopped;
    logic port_stopped_sync;
    logic core_enable;
    logic core_gate_enable;
    logic port_gclk;
    logic core_gclk;

    // scan always runs from the port branch
    assign select_effective = select_core && !test_mode;

    // Stop request to the port side, a four-phase handshake with port_stopped.
    // It is raised only after the port was seen running and dropped only after it
    // was seen stopped, so a stale port_stopped can never open the core gate.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_hold <= 1'b0;
        end else if (!port_hold && select_effective && !port_stopped_sync) begin
            port_hold <= 1'b1;
        end else if (port_hold && !select_effective && !core_enable && port_stopped_sync) begin
            port_hold <= 1'b0;
        end
    end

    // port branch
    sync_2ff u_port_hold_sync (
        .clk  (clk_port),
        .rst_n(port_rst_n),
        .d    (port_hold),
        .q    (port_hold_sync)
    );

    assign port_enable = !port_hold_sync;

    // Report the stop one port cycle after the enable falls. By then the gate latch
    // has closed during the low phase, so clk_port no longer reaches clk_out.
    always_ff @(posedge clk_port or negedge port_rst_n) begin
        if (!port_rst_n) begin
            port_stopped <= 1'b0;
        end else begin
            port_stopped <= !port_enable;
        end
    end

    clock_gate u_port_gate (
        .clk        (clk_port),
        .enable     (port_enable),
        .test_enable(test_mode),
        .gclk       (port_gclk)
    );

    // core branch
    sync_2ff u_port_stopped_sync (
        .clk  (clk_core),
        .rst_n(core_rst_n),
        .d    (port_stopped),
        .q    (port_stopped_sync)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_enable <= 1'b0;
        end else begin
            core_enable <= select_effective && port_hold && port_stopped_sync;
        end
    end

    assign core_gate_enable = core_enable && !test_mode;

    clock_gate u_core_gate (
        .clk        (clk_core),
        .enable     (core_gate_enable),
        .test_enable(1'b0),
        .gclk       (core_gclk)
    );

    // set while the core gate is open, cleared once the port runs again
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            selected_ack <= 1'b0;
        end else begin
            selected_ack <= core_enable || (selected_ack && port_stopped_sync);
        end
    end

    sg13g2_or2_1 u_clock_or (
        .A(port_gclk),
        .B(core_gclk),
        .X(clk_out)
    );

endmodule
