module codeword_syndrome (
  input  logic [63:0] codeword,
  output logic [5:0]  syndrome,
  output logic        parity
);

  for (genvar weight = 0; weight < 6; weight++) begin : syndrome_bit
    logic [63:0] covered;
    for (genvar position = 0; position < 64; position++) begin : member
      assign covered[position] = ((position >> weight) & 1) != 0 ? codeword[position] : 1'b0;
    end
    assign syndrome[weight] = ^covered;
  end

  assign parity = ^codeword;

endmodule
