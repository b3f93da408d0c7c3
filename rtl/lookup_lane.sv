module lookup_lane (
  input  logic          clock,
  input  logic          reset_n,

  input  logic          key_valid,
  input  logic [103:0]  key_tuple,

  input  logic [4:0]    field_select,
  input  logic          set_enable,
  input  logic          config_parity_error,
  input  logic          config_reserved,
  input  logic [223:0]  level1_separators,
  input  logic          level1_error,
  input  logic [1791:0] level2_separators,
  input  logic [55:0]   level2_parities,

  input  logic          tree_request,
  input  logic          rule_request,
  input  logic          request_write,
  input  logic [8:0]    request_row,
  input  logic [255:0]  write_row,
  output logic          tree_taken,
  output logic          rule_taken,
  output logic [255:0]  tree_read_row,
  output logic [511:0]  rule_read_rows,

  output logic          res_hit,
  output logic          res_error,
  output logic [8:0]    res_leaf,
  output logic [11:0]   res_priority,
  output logic [3:0]    res_action,

  output logic          event_fatal,
  output logic [2:0]    fatal_table,
  output logic [8:0]    fatal_row,
  output logic          event_corrected,
  output logic [2:0]    corrected_table,
  output logic [8:0]    corrected_row
);

  localparam logic [2:0] TABLE_RULE = 3'd0;
  localparam logic [2:0] TABLE_TREE = 3'd1;
  localparam logic [2:0] TABLE_LEVEL1 = 3'd2;
  localparam logic [2:0] TABLE_LEVEL2 = 3'd3;
  localparam logic [2:0] TABLE_CONFIG = 3'd4;

  // edge 0: boundary register
  logic         s0_valid;
  logic [103:0] s0_tuple;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= key_valid;
    s0_tuple <= key_tuple;
  end

  // edge 1: field select and level 1
  logic [31:0] field_value;

  assign field_value = {32{field_select[0]}} & s0_tuple[103:72]
                       | {32{field_select[1]}} & s0_tuple[71:40]
                       | {32{field_select[2]}} & {16'd0, s0_tuple[39:24]}
                       | {32{field_select[3]}} & {16'd0, s0_tuple[23:8]}
                       | {32{field_select[4]}} & {24'd0, s0_tuple[7:0]};

  logic [2:0] level1_child;

  separator_count u_level1_count (
    .separators (level1_separators),
    .value      (field_value),
    .count      (level1_child)
  );

  logic         s1_valid;
  logic         s1_enable;
  logic         s1_parity_error;
  logic         s1_reserved;
  logic         s1_level1_error;
  logic [103:0] s1_tuple;
  logic [31:0]  s1_value;
  logic [2:0]   s1_c1;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
    s1_enable <= set_enable;
    s1_parity_error <= config_parity_error;
    s1_reserved <= config_reserved;
    s1_level1_error <= level1_error;
    s1_tuple <= s0_tuple;
    s1_value <= field_value;
    s1_c1 <= level1_child;
  end

  // edge 2: level-2 node select
  logic         s2_valid;
  logic         s2_enable;
  logic         s2_parity_error;
  logic         s2_reserved;
  logic         s2_level1_error;
  logic [103:0] s2_tuple;
  logic [31:0]  s2_value;
  logic [2:0]   s2_c1;
  logic [223:0] s2_node_separators;
  logic [6:0]   s2_node_parities;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_enable <= s1_enable;
    s2_parity_error <= s1_parity_error;
    s2_reserved <= s1_reserved;
    s2_level1_error <= s1_level1_error;
    s2_tuple <= s1_tuple;
    s2_value <= s1_value;
    s2_c1 <= s1_c1;
    s2_node_separators <= level2_separators[224 * s1_c1 +: 224];
    s2_node_parities <= level2_parities[7 * s1_c1 +: 7];
  end

  // edge 3: level 2 and the tree address register
  logic [2:0] level2_child;
  logic       level2_error;

  separator_count u_level2_count (
    .separators (s2_node_separators),
    .value      (s2_value),
    .count      (level2_child)
  );

  separator_parity u_level2_parity (
    .separators (s2_node_separators),
    .parities   (s2_node_parities),
    .error      (level2_error)
  );

  logic       tree_lookup;
  logic       tree_grant;
  logic [5:0] tree_address;
  logic       tree_enable;
  logic       tree_write;

  assign tree_lookup = s2_valid && s2_enable;
  assign tree_grant = tree_request && !tree_lookup;

  always_ff @(posedge clock) begin
    tree_address <= tree_lookup ? {s2_c1, level2_child} : request_row[5:0];
    tree_enable <= tree_lookup || tree_grant;
    tree_write <= tree_grant && request_write;
    tree_taken <= tree_grant;
  end

  logic         s3_valid;
  logic         s3_enable;
  logic         s3_parity_error;
  logic         s3_reserved;
  logic         s3_level1_error;
  logic         s3_level2_error;
  logic [103:0] s3_tuple;
  logic [31:0]  s3_value;
  logic [5:0]   s3_tree_row;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_enable <= s2_enable;
    s3_parity_error <= s2_parity_error;
    s3_reserved <= s2_reserved;
    s3_level1_error <= s2_level1_error;
    s3_level2_error <= level2_error;
    s3_tuple <= s2_tuple;
    s3_value <= s2_value;
    s3_tree_row <= {s2_c1, level2_child};
  end

  // edge 4: the tree SRAM samples its address
  sram_tree u_tree (
    .clock        (clock),
    .chip_enable  (tree_enable),
    .write_enable (tree_write),
    .address      (tree_address),
    .write_data   (write_row),
    .read_data    (tree_read_row)
  );

  logic         s4_valid;
  logic         s4_enable;
  logic         s4_parity_error;
  logic         s4_reserved;
  logic         s4_level1_error;
  logic         s4_level2_error;
  logic [103:0] s4_tuple;
  logic [31:0]  s4_value;
  logic [5:0]   s4_tree_row;
  logic [8:0]   s4_read;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_enable <= s3_enable;
    s4_parity_error <= s3_parity_error;
    s4_reserved <= s3_reserved;
    s4_level1_error <= s3_level1_error;
    s4_level2_error <= s3_level2_error;
    s4_tuple <= s3_tuple;
    s4_value <= s3_value;
    s4_tree_row <= s3_tree_row;
  end

  // the read data is defined only after an enabled edge, so its capture is
  // enabled from copies of the read flag, one for each 32-bit slice.
  always_ff @(posedge clock)
    s4_read <= {9{s3_valid && s3_enable}};

  // edge 5: tree row and its syndromes
  logic [23:0] tree_syndromes;
  logic [3:0]  tree_parities;

  row_syndrome u_tree_syndrome (
    .row       (tree_read_row),
    .syndromes (tree_syndromes),
    .parities  (tree_parities)
  );

  logic         s5_valid;
  logic         s5_enable;
  logic         s5_parity_error;
  logic         s5_reserved;
  logic         s5_level1_error;
  logic         s5_level2_error;
  logic [103:0] s5_tuple;
  logic [31:0]  s5_value;
  logic [5:0]   s5_tree_row;
  logic [255:0] s5_row;
  logic [23:0]  s5_syndromes;
  logic [3:0]   s5_parities;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_enable <= s4_enable;
    s5_parity_error <= s4_parity_error;
    s5_reserved <= s4_reserved;
    s5_level1_error <= s4_level1_error;
    s5_level2_error <= s4_level2_error;
    s5_tuple <= s4_tuple;
    s5_value <= s4_value;
    s5_tree_row <= s4_tree_row;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : tree_capture
    always_ff @(posedge clock)
      if (s4_read[slice])
        s5_row[32 * slice +: 32] <= tree_read_row[32 * slice +: 32];
  end

  always_ff @(posedge clock)
    if (s4_read[8]) begin
      s5_syndromes <= tree_syndromes;
      s5_parities <= tree_parities;
    end

  // edge 6: tree correction, level 3 and the rule address registers
  logic [227:0] tree_payload;
  logic         tree_corrected;
  logic         tree_uncorrectable;

  row_corrector u_tree_corrector (
    .row           (s5_row),
    .syndromes     (s5_syndromes),
    .parities      (s5_parities),
    .corrected_row (),
    .payload       (tree_payload),
    .corrected     (tree_corrected),
    .uncorrectable (tree_uncorrectable)
  );

  logic [2:0] level3_child;

  separator_count u_level3_count (
    .separators (tree_payload[223:0]),
    .value      (s5_value),
    .count      (level3_child)
  );

  logic       tree_read;
  logic [8:0] leaf;
  logic [1:0] rule_lookup;
  logic       rule_grant;
  logic [7:0] rule_address [2];
  logic [1:0] rule_enable;
  logic [1:0] rule_write;

  assign tree_read = s5_valid && s5_enable;
  assign leaf = {s5_tree_row, level3_child};

  // leaf bit 0 picks the bank, and an operation may take the other one
  assign rule_lookup[0] = tree_read && !leaf[0];
  assign rule_lookup[1] = tree_read && leaf[0];
  assign rule_grant = rule_request && !rule_lookup[request_row[0]];

  always_ff @(posedge clock)
    rule_taken <= rule_grant;

  for (genvar bank = 0; bank < 2; bank++) begin : rule_slot
    logic operation;

    assign operation = rule_grant && request_row[0] == bank;

    always_ff @(posedge clock) begin
      rule_address[bank] <= rule_lookup[bank] ? leaf[8:1] : request_row[8:1];
      rule_enable[bank] <= rule_lookup[bank] || operation;
      rule_write[bank] <= operation && request_write;
    end
  end

  logic         s6_valid;
  logic         s6_enable;
  logic         s6_parity_error;
  logic         s6_reserved;
  logic         s6_level1_error;
  logic         s6_level2_error;
  logic         s6_tree_corrected;
  logic         s6_tree_fatal;
  logic [103:0] s6_tuple;
  logic [8:0]   s6_leaf;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
    s6_enable <= s5_enable;
    s6_parity_error <= s5_parity_error;
    s6_reserved <= s5_reserved;
    s6_level1_error <= s5_level1_error;
    s6_level2_error <= s5_level2_error;
    s6_tree_corrected <= tree_read && tree_corrected;
    s6_tree_fatal <= tree_read && tree_uncorrectable;
    s6_tuple <= s5_tuple;
    s6_leaf <= leaf;
  end

  // edge 7: the rule SRAMs sample their address
  for (genvar bank = 0; bank < 2; bank++) begin : rule_bank
    sram_rule u_low (
      .clock        (clock),
      .chip_enable  (rule_enable[bank]),
      .write_enable (rule_write[bank]),
      .address      (rule_address[bank]),
      .write_data   (write_row[127:0]),
      .read_data    (rule_read_rows[256 * bank +: 128])
    );

    sram_rule u_high (
      .clock        (clock),
      .chip_enable  (rule_enable[bank]),
      .write_enable (rule_write[bank]),
      .address      (rule_address[bank]),
      .write_data   (write_row[255:128]),
      .read_data    (rule_read_rows[256 * bank + 128 +: 128])
    );
  end

  logic         s7_valid;
  logic         s7_enable;
  logic         s7_parity_error;
  logic         s7_reserved;
  logic         s7_level1_error;
  logic         s7_level2_error;
  logic         s7_tree_corrected;
  logic         s7_tree_fatal;
  logic [103:0] s7_tuple;
  logic [8:0]   s7_leaf;
  logic [8:0]   s7_read_low;
  logic [8:0]   s7_read_high;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
    s7_enable <= s6_enable;
    s7_parity_error <= s6_parity_error;
    s7_reserved <= s6_reserved;
    s7_level1_error <= s6_level1_error;
    s7_level2_error <= s6_level2_error;
    s7_tree_corrected <= s6_tree_corrected;
    s7_tree_fatal <= s6_tree_fatal;
    s7_tuple <= s6_tuple;
    s7_leaf <= s6_leaf;
  end

  // bank selects, copied for each 32-bit slice like the tree's read flag
  always_ff @(posedge clock) begin
    s7_read_low <= {9{s6_valid && s6_enable && !s6_leaf[0]}};
    s7_read_high <= {9{s6_valid && s6_enable && s6_leaf[0]}};
  end

  // edge 8: rule row and its syndromes
  logic [255:0] rule_row;
  logic [23:0]  rule_syndromes;
  logic [3:0]   rule_parities;

  for (genvar slice = 0; slice < 8; slice++) begin : bank_select
    assign rule_row[32 * slice +: 32] = s7_read_high[slice] ? rule_read_rows[256 + 32 * slice +: 32]
                                                             : rule_read_rows[32 * slice +: 32];
  end

  row_syndrome u_rule_syndrome (
    .row       (rule_row),
    .syndromes (rule_syndromes),
    .parities  (rule_parities)
  );

  logic         s8_valid;
  logic         s8_enable;
  logic         s8_parity_error;
  logic         s8_reserved;
  logic         s8_level1_error;
  logic         s8_level2_error;
  logic         s8_tree_corrected;
  logic         s8_tree_fatal;
  logic [103:0] s8_tuple;
  logic [8:0]   s8_leaf;
  logic [255:0] s8_row;
  logic [23:0]  s8_syndromes;
  logic [3:0]   s8_parities;

  always_ff @(posedge clock) begin
    if (!reset_n)
      s8_valid <= 1'b0;
    else
      s8_valid <= s7_valid;
    s8_enable <= s7_enable;
    s8_parity_error <= s7_parity_error;
    s8_reserved <= s7_reserved;
    s8_level1_error <= s7_level1_error;
    s8_level2_error <= s7_level2_error;
    s8_tree_corrected <= s7_tree_corrected;
    s8_tree_fatal <= s7_tree_fatal;
    s8_tuple <= s7_tuple;
    s8_leaf <= s7_leaf;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : rule_capture
    always_ff @(posedge clock)
      if (s7_read_low[slice] || s7_read_high[slice])
        s8_row[32 * slice +: 32] <= rule_row[32 * slice +: 32];
  end

  always_ff @(posedge clock)
    if (s7_read_low[8] || s7_read_high[8]) begin
      s8_syndromes <= rule_syndromes;
      s8_parities <= rule_parities;
    end

  // edge 9: rule correction, range compare and result
  logic [227:0] rule;
  logic         rule_corrected;
  logic         rule_uncorrectable;

  row_corrector u_rule_corrector (
    .row           (s8_row),
    .syndromes     (s8_syndromes),
    .parities      (s8_parities),
    .corrected_row (),
    .payload       (rule),
    .corrected     (rule_corrected),
    .uncorrectable (rule_uncorrectable)
  );

  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;
  logic [4:0]  in_range;
  logic        matched;

  assign source_address = s8_tuple[103:72];
  assign destination_address = s8_tuple[71:40];
  assign source_port = s8_tuple[39:24];
  assign destination_port = s8_tuple[23:8];
  assign protocol = s8_tuple[7:0];

  assign in_range[0] = rule[31:0] <= source_address && source_address <= rule[63:32];
  assign in_range[1] = rule[95:64] <= destination_address && destination_address <= rule[127:96];
  assign in_range[2] = rule[143:128] <= source_port && source_port <= rule[159:144];
  assign in_range[3] = rule[175:160] <= destination_port && destination_port <= rule[191:176];
  assign in_range[4] = rule[199:192] <= protocol && protocol <= rule[207:200];
  assign matched = rule[224] && &in_range;

  logic rule_read;
  logic rule_fatal;
  logic lookup_error;
  logic lookup_hit;

  // the reset joins the result here, which clears every output field with it
  assign rule_read = s8_valid && s8_enable;
  assign rule_fatal = rule_read && rule_uncorrectable;
  assign lookup_error = reset_n && s8_valid && (s8_parity_error || s8_reserved
                        || s8_enable && (s8_level1_error || s8_level2_error || s8_tree_fatal || rule_fatal));
  assign lookup_hit = reset_n && rule_read && !lookup_error && matched;

  always_ff @(posedge clock) begin
    res_hit <= lookup_hit;
    res_error <= lookup_error;
    res_leaf <= lookup_hit ? s8_leaf : 9'd0;
    res_priority <= lookup_hit ? rule[219:208] : 12'd0;
    res_action <= lookup_hit ? rule[223:220] : 4'd0;
  end

  // event of this lookup, registered with the result by the partition
  assign event_fatal = lookup_error;

  always_comb
    if (s8_parity_error || s8_reserved) begin
      fatal_table = TABLE_CONFIG;
      fatal_row = 9'd0;
    end else if (s8_level1_error) begin
      fatal_table = TABLE_LEVEL1;
      fatal_row = 9'd0;
    end else if (s8_level2_error) begin
      fatal_table = TABLE_LEVEL2;
      fatal_row = {6'd0, s8_leaf[8:6]};
    end else if (s8_tree_fatal) begin
      fatal_table = TABLE_TREE;
      fatal_row = {3'd0, s8_leaf[8:3]};
    end else begin
      fatal_table = TABLE_RULE;
      fatal_row = s8_leaf;
    end

  // a reserved field code selects no field, so its walk reports no correction
  assign event_corrected = reset_n && s8_valid && !s8_reserved && (s8_tree_corrected || rule_read && rule_corrected);
  assign corrected_table = s8_tree_corrected ? TABLE_TREE : TABLE_RULE;
  assign corrected_row = s8_tree_corrected ? {3'd0, s8_leaf[8:3]} : s8_leaf;

endmodule
