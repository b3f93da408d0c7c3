module row_corrector (
  input  logic [255:0] row,
  input  logic [23:0]  syndromes,
  input  logic [3:0]   parities,
  output logic [255:0] corrected_row,
  output logic [227:0] payload,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : codeword
    logic [63:0] bits;
    logic [63:0] repaired;

    for (genvar position = 0; position < 64; position++) begin : gather
      assign bits[position] = row[4 * position + word];
      assign corrected_row[4 * position + word] = repaired[position];
    end

    codeword_corrector u_corrector (
      .codeword       (bits),
      .syndrome       (syndromes[6 * word +: 6]),
      .parity         (parities[word]),
      .corrected_word (repaired),
      .data           (payload[57 * word +: 57]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  assign uncorrectable = |word_uncorrectable;
  assign corrected = |word_corrected && !uncorrectable;

endmodule
