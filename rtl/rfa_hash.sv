// Filter address hash

module rfa_hash (
    input  logic [39:0] address,
    input  logic [39:0] seed,
    output logic [3:0]  bank,
    output logic [6:0]  index,
    output logic [23:0] positions
);

    logic [39:0] keyed;
    logic [34:0] mixed;

    // Mix the keyed address with two rotations
    assign keyed = address ^ seed;
    assign mixed = keyed[34:0] ^ {keyed[29:0], keyed[39:35]} ^ {keyed[7:0], keyed[39:13]};

    // Split into bank, word index and four bit positions
    assign bank = mixed[3:0];
    assign index = mixed[10:4];
    assign positions = mixed[34:11];

endmodule
