// Pins of one link as the partner sees them
interface link_if (input logic clock);
    logic [3:0] from_chip_data;
    logic       from_chip_frame;
endinterface
