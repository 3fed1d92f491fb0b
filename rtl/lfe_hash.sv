// MAC bucket hash

module lfe_hash (
  input  logic [57:0] key,
  output logic [8:0]  bucket
);

  logic [48:0] tag;

  assign tag = key[57:9];

  // Fold the tag into nine bits
  assign bucket = key[8:0] ^ tag[8:0] ^ tag[17:9] ^ tag[26:18] ^ tag[35:27] ^ tag[44:36] ^ {5'd0, tag[48:45]};

endmodule
