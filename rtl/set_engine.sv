module set_engine #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [LANES-1:0]     key_valid,
  input  logic [104*LANES-1:0] key_tuple,
  output logic [LANES-1:0]     res_hit,
  output logic [LANES-1:0]     res_error,
  output logic [9*LANES-1:0]   res_leaf,
  output logic [12*LANES-1:0]  res_priority,
  output logic [4*LANES-1:0]   res_action,

  input  logic                 config_write,
  input  logic [2:0]           config_select,
  input  logic                 config_enable,
  input  logic                 config_flip,

  input  logic                 cmd_valid,
  input  logic [2:0]           cmd_op,
  input  logic [8:0]           cmd_row,
  input  logic                 cmd_lane,
  input  logic [8:0]           cmd_flip_a,
  input  logic [8:0]           cmd_flip_b,
  input  logic [227:0]         cmd_data,
  output logic                 cmd_done,
  output logic                 read_valid,
  output logic [31:0]          read_word,

  input  logic                 scrub_valid,
  input  logic                 scrub_tree,
  input  logic [8:0]           scrub_row,
  output logic                 scrub_done,

  output logic [LANES:0]       event_corrected,
  output logic [LANES:0]       event_fatal,
  output logic [2:0]           event_table,
  output logic                 event_lane,
  output logic [8:0]           event_row
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // set configuration
  logic       set_enable;
  logic [4:0] lookup_field;
  logic       lookup_enable;
  logic       lookup_parity_error;
  logic       lookup_reserved;

  set_config u_config (
    .clock               (core_clk),
    .reset_n             (rst_n),
    .write               (config_write),
    .select_in           (config_select),
    .enable_in           (config_enable),
    .flip                (config_flip),
    .enable              (set_enable),
    .lookup_field        (lookup_field),
    .lookup_enable       (lookup_enable),
    .lookup_parity_error (lookup_parity_error),
    .lookup_reserved     (lookup_reserved)
  );

  // table operations
  logic [LANES-1:0]     tree_request;
  logic [LANES-1:0]     rule_request;
  logic                 request_write;
  logic [8:0]           request_row;
  logic [255:0]         write_row;
  logic [LANES-1:0]     tree_taken;
  logic [LANES-1:0]     rule_taken;
  logic [256*LANES-1:0] tree_read_rows;
  logic [512*LANES-1:0] rule_read_rows;
  logic                 level1_write;
  logic [7:0]           level2_write;
  logic [2:0]           separator_index;
  logic [31:0]          separator_value;
  logic                 separator_parity;
  logic                 scrub_corrected;
  logic                 scrub_fatal;
  logic                 scrub_table_tree;
  logic [8:0]           scrub_event_row;
  logic                 scrub_event_lane;

  table_executor #(
    .LANES (LANES)
  ) u_executor (
    .clock            (core_clk),
    .reset_n          (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_row          (cmd_row),
    .cmd_lane         (cmd_lane),
    .cmd_flip_a       (cmd_flip_a),
    .cmd_flip_b       (cmd_flip_b),
    .cmd_data         (cmd_data),
    .scrub_valid      (scrub_valid),
    .scrub_tree       (scrub_tree),
    .scrub_row        (scrub_row),
    .set_enable       (set_enable),
    .tree_request     (tree_request),
    .rule_request     (rule_request),
    .request_write    (request_write),
    .request_row      (request_row),
    .write_row        (write_row),
    .tree_taken       (tree_taken),
    .rule_taken       (rule_taken),
    .tree_read_rows   (tree_read_rows),
    .rule_read_rows   (rule_read_rows),
    .level1_write     (level1_write),
    .level2_write     (level2_write),
    .separator_index  (separator_index),
    .separator_value  (separator_value),
    .separator_parity (separator_parity),
    .cmd_done         (cmd_done),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .scrub_done       (scrub_done),
    .scrub_corrected  (scrub_corrected),
    .scrub_fatal      (scrub_fatal),
    .scrub_table_tree (scrub_table_tree),
    .scrub_event_row  (scrub_event_row),
    .scrub_event_lane (scrub_event_lane)
  );

  // tree levels 1 and 2, shared by the lanes
  logic [223:0]  level1_separators;
  logic [6:0]    level1_parities;
  logic          level1_error;
  logic [1791:0] level2_separators;
  logic [55:0]   level2_parities;

  separator_node u_level1 (
    .clock        (core_clk),
    .scan_enable  (scan_en),
    .write_enable (level1_write),
    .write_index  (separator_index),
    .write_value  (separator_value),
    .write_parity (separator_parity),
    .separators   (level1_separators),
    .parities     (level1_parities)
  );

  separator_parity u_level1_parity (
    .separators (level1_separators),
    .parities   (level1_parities),
    .error      (level1_error)
  );

  for (genvar node = 0; node < 8; node++) begin : level2
    separator_node u_node (
      .clock        (core_clk),
      .scan_enable  (scan_en),
      .write_enable (level2_write[node]),
      .write_index  (separator_index),
      .write_value  (separator_value),
      .write_parity (separator_parity),
      .separators   (level2_separators[224 * node +: 224]),
      .parities     (level2_parities[7 * node +: 7])
    );
  end

  // lookup lanes
  logic [LANES-1:0] lane_fatal;
  logic [2:0]       lane_fatal_table [LANES];
  logic [8:0]       lane_fatal_row [LANES];
  logic [LANES-1:0] lane_corrected;
  logic [2:0]       lane_corrected_table [LANES];
  logic [8:0]       lane_corrected_row [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    lookup_lane u_lane (
      .clock               (core_clk),
      .reset_n             (rst_n),
      .key_valid           (key_valid[lane]),
      .key_tuple           (key_tuple[104 * lane +: 104]),
      .field_select        (lookup_field),
      .set_enable          (lookup_enable),
      .config_parity_error (lookup_parity_error),
      .config_reserved     (lookup_reserved),
      .level1_separators   (level1_separators),
      .level1_error        (level1_error),
      .level2_separators   (level2_separators),
      .level2_parities     (level2_parities),
      .tree_request        (tree_request[lane]),
      .rule_request        (rule_request[lane]),
      .request_write       (request_write),
      .request_row         (request_row),
      .write_row           (write_row),
      .tree_taken          (tree_taken[lane]),
      .rule_taken          (rule_taken[lane]),
      .tree_read_row       (tree_read_rows[256 * lane +: 256]),
      .rule_read_rows      (rule_read_rows[512 * lane +: 512]),
      .res_hit             (res_hit[lane]),
      .res_error           (res_error[lane]),
      .res_leaf            (res_leaf[9 * lane +: 9]),
      .res_priority        (res_priority[12 * lane +: 12]),
      .res_action          (res_action[4 * lane +: 4]),
      .event_fatal         (lane_fatal[lane]),
      .fatal_table         (lane_fatal_table[lane]),
      .fatal_row           (lane_fatal_row[lane]),
      .event_corrected     (lane_corrected[lane]),
      .corrected_table     (lane_corrected_table[lane]),
      .corrected_row       (lane_corrected_row[lane])
    );
  end

  // reported event: first fatal, else first corrected, lane 0 then lane 1 then scrub
  logic [2:0] report_table;
  logic       report_lane;
  logic [8:0] report_row;

  always_comb begin
    logic found;
    found = 1'b0;
    report_table = 3'd0;
    report_lane = 1'b0;
    report_row = 9'd0;

    for (int lane = 0; lane < LANES; lane++)
      if (!found && lane_fatal[lane]) begin
        found = 1'b1;
        report_table = lane_fatal_table[lane];
        report_lane = lane[0];
        report_row = lane_fatal_row[lane];
      end

    if (!found && scrub_fatal) begin
      found = 1'b1;
      report_table = {2'd0, scrub_table_tree};
      report_lane = scrub_event_lane;
      report_row = scrub_event_row;
    end

    for (int lane = 0; lane < LANES; lane++)
      if (!found && lane_corrected[lane]) begin
        found = 1'b1;
        report_table = lane_corrected_table[lane];
        report_lane = lane[0];
        report_row = lane_corrected_row[lane];
      end

    if (!found && scrub_corrected) begin
      report_table = {2'd0, scrub_table_tree};
      report_lane = scrub_event_lane;
      report_row = scrub_event_row;
    end
  end

  // the lane and scrub flags already carry the reset
  always_ff @(posedge core_clk) begin
    event_corrected <= {scrub_corrected, lane_corrected};
    event_fatal <= {scrub_fatal, lane_fatal};
    event_table <= report_table;
    event_lane <= report_lane;
    event_row <= report_row;
  end

endmodule
