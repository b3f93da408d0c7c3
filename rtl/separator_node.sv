module separator_node (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         write_enable,
  input  logic [2:0]   write_index,
  input  logic [31:0]  write_value,
  input  logic         write_parity,
  output logic [223:0] separators,
  output logic [6:0]   parities
);

  logic node_clock;

  clock_gate u_clock_gate (
    .clock        (clock),
    .enable       (write_enable),
    .scan_enable  (scan_enable),
    .gated_clock  (node_clock)
  );

  // index 7 names no separator and leaves the node unchanged
  always_ff @(posedge node_clock)
    for (int index = 0; index < 7; index++)
      if (write_index == 3'(index)) begin
        separators[32 * index +: 32] <= write_value;
        parities[index] <= write_parity;
      end

endmodule
