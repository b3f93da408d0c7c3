module row_syndrome (
  input  logic [255:0] row,
  output logic [23:0]  syndromes,
  output logic [3:0]   parities
);

  for (genvar word = 0; word < 4; word++) begin : codeword
    logic [63:0] bits;

    for (genvar position = 0; position < 64; position++) begin : gather
      assign bits[position] = row[4 * position + word];
    end

    codeword_syndrome u_syndrome (
      .codeword (bits),
      .syndrome (syndromes[6 * word +: 6]),
      .parity   (parities[word])
    );
  end

endmodule
