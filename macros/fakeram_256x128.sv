module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] storage [256];

  // read before write, and no read data without an enabled edge
  always_ff @(posedge clk)
    if (ce_in) begin
      rd_out <= storage[addr_in];
      if (we_in)
        storage[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end

endmodule
