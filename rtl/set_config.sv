module set_config (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       write,
  input  logic [2:0] select_in,
  input  logic       enable_in,
  input  logic       flip,
  output logic       enable,
  output logic [4:0] lookup_field,
  output logic       lookup_enable,
  output logic       lookup_parity_error,
  output logic       lookup_reserved
);

  logic [2:0] select;
  logic       parity;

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

  // decoded view for the lanes, registered because the field select fans out
  // to every lane's 32-bit multiplexer. Lookups see a write one cycle later,
  // all of its fields together.
  always_ff @(posedge clock) begin
    for (int code = 0; code < 5; code++)
      lookup_field[code] <= select == 3'(code);
    lookup_enable <= enable;
    lookup_parity_error <= ^{select, enable, parity};
    lookup_reserved <= enable && select > 3'd4;
  end

endmodule
