// CRC-16-CCITT (x^16 + x^12 + x^5 + 1), one nibble at a time, most significant bit first
package crc16_pkg;

    localparam logic [15:0] CRC16_INIT = 16'hFFFF;

    function automatic logic [15:0] crc16_nibble(input logic [15:0] crc, input logic [3:0] nibble);
        logic [15:0] next;
        next = crc;
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            if (next[15] ^ nibble[bit_index]) begin
                next = {next[14:0], 1'b0} ^ 16'h1021;
            end else begin
                next = {next[14:0], 1'b0};
            end
        end
        return next;
    endfunction

endpackage
