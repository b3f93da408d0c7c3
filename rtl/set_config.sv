module set_config (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       write,
  input  logic [2:0] select_in,
  input  logic       enable_in,
  input  logic       flip,
  output logic [2:0] select,
  output logic       enable,
  output logic       parity_error,
  output logic       reserved
);

  logic parity;

  always_ff @(posedge clock)
    if (!reset_n) begin
      select <= 3'd0;
      enable <= 1'b0;
      parity <= 1'b0;
    end else if (write) begin
      select <= select_in;
      enable <= enable_in;
      parity <= ^{select_in, enable_in, flip};
    end

  assign parity_error = ^{select, enable, parity};
  assign reserved = enable && select > 3'd4;

endmodule
