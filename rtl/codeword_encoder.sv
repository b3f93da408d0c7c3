module codeword_encoder (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [63:0] spread;

  // data at every position that is not a power of two
  for (genvar position = 0; position < 64; position++) begin : place
    if ((position & (position - 1)) == 0) begin : check_position
      assign spread[position] = 1'b0;
    end else begin : data_position
      localparam int INDEX = position - 2 - (position >= 32 ? 5 : position >= 16 ? 4 : position >= 8 ? 3 : position >= 4 ? 2 : 1);
      assign spread[position] = data[INDEX];
    end
  end

  // check bits
  logic [5:0] check;

  for (genvar weight = 0; weight < 6; weight++) begin : check_bit
    logic [63:0] covered;
    for (genvar position = 0; position < 64; position++) begin : member
      assign covered[position] = ((position >> weight) & 1) != 0 ? spread[position] : 1'b0;
    end
    assign check[weight] = ^covered;
  end

  // a data bit enters the overall parity once directly and once through each
  // check bit that covers it, so only positions of even weight remain.
  logic [63:0] even_weight;

  for (genvar position = 0; position < 64; position++) begin : overall_member
    localparam int WEIGHT = (position & 1) + (position >> 1 & 1) + (position >> 2 & 1) + (position >> 3 & 1) + (position >> 4 & 1) + (position >> 5 & 1);
    assign even_weight[position] = WEIGHT % 2 == 0 ? spread[position] : 1'b0;
  end

  // codeword
  always_comb begin
    codeword = spread;
    codeword[0] = ^even_weight;
    for (int weight = 0; weight < 6; weight++)
      codeword[1 << weight] = check[weight];
  end

endmodule
