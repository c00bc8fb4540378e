// Bond pad of the pad ring: a metal landing with no function
module bondpad_70x70 (
    input wire pad
);
endmodule
