// Module that nothing instantiates, for the bad case of the source check.
module unused_module (
    input  a,
    output y
);

    assign y = ~a;

endmodule
