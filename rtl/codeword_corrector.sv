module codeword_corrector (
  input  logic [63:0] codeword,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [63:0] corrected_word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // single error at the syndrome position
  for (genvar position = 0; position < 64; position++) begin : repair
    assign corrected_word[position] = codeword[position] ^ (parity & syndrome == position);
  end

  // data bits
  for (genvar position = 3; position < 64; position++) begin : extract
    if ((position & (position - 1)) != 0) begin : data_position
      localparam int INDEX = position - 2 - (position >= 32 ? 5 : position >= 16 ? 4 : position >= 8 ? 3 : position >= 4 ? 2 : 1);
      assign data[INDEX] = corrected_word[position];
    end
  end

  assign corrected = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

endmodule
