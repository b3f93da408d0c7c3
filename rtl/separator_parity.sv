module separator_parity (
  input  logic [223:0] separators,
  input  logic [6:0]   parities,
  output logic         error
);

  logic [6:0] failed;

  for (genvar index = 0; index < 7; index++) begin : check
    assign failed[index] = ^{parities[index], separators[32 * index +: 32]};
  end

  assign error = |failed;

endmodule
