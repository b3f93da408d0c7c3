module separator_count (
  input  logic [223:0] separators,
  input  logic [31:0]  value,
  output logic [2:0]   count
);

  logic [6:0] passed;

  for (genvar index = 0; index < 7; index++) begin : compare
    assign passed[index] = separators[32 * index +: 32] <= value;
  end

  // the separators are not assumed sorted, so every passed separator counts
  logic [1:0] low_sum;
  logic [1:0] high_sum;

  assign low_sum = {1'b0, passed[0]} + {1'b0, passed[1]} + {1'b0, passed[2]};
  assign high_sum = {1'b0, passed[3]} + {1'b0, passed[4]} + {1'b0, passed[5]};
  assign count = {1'b0, low_sum} + {1'b0, high_sum} + {2'b0, passed[6]};

endmodule
