// ============================================================================
// id_hash.v  Node ID to bank, set and tag fold
// ============================================================================

module id_hash (
  input  wire [31:0] id,
  output wire [22:0] tag,
  output wire [1:0]  bank,
  output wire [6:0]  set
);

  wire [8:0] fold;
  wire [8:0] index;

  assign tag   = id[31:9];
  assign fold  = tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]};
  assign index = id[8:0] ^ fold;
  assign bank  = index[1:0];
  assign set   = index[8:2];

endmodule
