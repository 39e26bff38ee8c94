// Barrel rotator of one 128-bit circulant column toward lower indices by a registered shift.
module circulant_rotator (
  input  logic [6:0]   shift,
  input  logic [127:0] data_in,
  output logic [127:0] data_out
);

  // data_out[i] = data_in[(i + shift) mod 128]
  assign data_out = 128'({data_in, data_in} >> shift);

endmodule
