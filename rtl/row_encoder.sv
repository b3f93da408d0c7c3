module row_encoder (
  input  logic [227:0] payload,
  output logic [255:0] row
);

  for (genvar word = 0; word < 4; word++) begin : codeword
    logic [63:0] bits;

    codeword_encoder u_encoder (
      .data     (payload[57 * word +: 57]),
      .codeword (bits)
    );

    // row bit i holds bit i / 4 of codeword i % 4
    for (genvar position = 0; position < 64; position++) begin : interleave
      assign row[4 * position + word] = bits[position];
    end
  end

endmodule
