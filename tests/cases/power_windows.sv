`timescale 1ns/1ps

// Watches the bench's pins for the power windows, as a second top beside vergennes_tb.
// Every SPI frame and every link frame is printed with its times in ps, so that the
// windows can be found in one run and checked against another.
module power_windows;

    localparam realtime SAMPLE_DELAY = 15ns;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // SPI frames
    int spi_clocks;
    logic [47:0] spi_command;
    logic [31:0] spi_read_data;

    always @(negedge vergennes_tb.spi_cs_n) begin
        spi_clocks = 0;
        spi_command = '0;
        spi_read_data = '0;
    end

    always @(posedge vergennes_tb.spi_sclk) begin
        if (vergennes_tb.spi_cs_n === 1'b0) begin
            spi_clocks++;
            if (spi_clocks <= 48)
                spi_command = {spi_command[46:0], vergennes_tb.spi_mosi};
            if (spi_clocks >= 33 && spi_clocks <= 64)
                spi_read_data = {spi_read_data[30:0], vergennes_tb.spi_miso};
        end
    end

    always @(posedge vergennes_tb.spi_cs_n) begin
        if (spi_clocks > 0) begin
            if (spi_command[47])
                $display("WINDOW spi %0d write %h %h", now_ps(), spi_command[46:32], spi_command[31:0]);
            else
                $display("WINDOW spi %0d read %h %h", now_ps(), spi_command[46:32], spi_read_data);
        end
    end

    // Link frames
    // Both sides are sampled 15 ns after the port_clk edge: the chip drives on the edge and
    // the link partners 10 ns after it.
    task automatic watch_frames(input int port, input bit transmit);
        bit in_frame;
        int nibbles;
        logic [3:0] first_nibble;
        longint start;
        logic frame;
        logic [3:0] data;
        in_frame = 0;
        forever begin
            @(posedge vergennes_tb.port_clk);
            #(SAMPLE_DELAY);
            frame = transmit ? vergennes_tb.tx_frame[port] : vergennes_tb.rx_frame[port];
            data = transmit ? vergennes_tb.tx_data[port] : vergennes_tb.rx_data[port];
            if (frame === 1'b1 && !in_frame) begin
                in_frame = 1;
                nibbles = 0;
                first_nibble = data;
                start = now_ps();
            end
            if (frame === 1'b1)
                nibbles++;
            if (frame !== 1'b1 && in_frame) begin
                in_frame = 0;
                $display("WINDOW frame %s %0d %0d %0d %0d %h", transmit ? "tx" : "rx", port, start, now_ps(),
                         nibbles, first_nibble);
            end
        end
    endtask

    initial begin
        fork
            watch_frames(0, 0);
            watch_frames(1, 0);
            watch_frames(2, 0);
            watch_frames(3, 0);
            watch_frames(0, 1);
            watch_frames(1, 1);
            watch_frames(2, 1);
            watch_frames(3, 1);
        join_none
    end

endmodule
