module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] storage [64];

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
