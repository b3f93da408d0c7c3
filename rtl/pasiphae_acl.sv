module pasiphae_acl #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         key0_valid,
  input  logic [103:0] key0_tuple,
  input  logic [15:0]  key0_tag,
  input  logic         key1_valid,
  input  logic [103:0] key1_tuple,
  input  logic [15:0]  key1_tag,

  output logic         res0_valid,
  output logic         res0_hit,
  output logic [12:0]  res0_index,
  output logic [3:0]   res0_action,
  output logic [15:0]  res0_tag,
  output logic         res1_valid,
  output logic         res1_hit,
  output logic [12:0]  res1_index,
  output logic [3:0]   res1_action,
  output logic [15:0]  res1_tag,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int EVENT_WIDTH = LANES + 1;

  // resets
  logic core_sync_rst_n;
  logic core_reset_n;
  logic cfg_sync_rst_n;
  logic column_rst_n [3];

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_sync_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_rst_n;
    column_rst_n[0] <= core_reset_n;
    column_rst_n[1] <= column_rst_n[0];
    column_rst_n[2] <= column_rst_n[1];
  end

  // key ingress, edge 0
  logic [LANES-1:0]       port_valid;
  logic [104*LANES-1:0]   port_tuple;
  logic [16*LANES-1:0]    port_tag;
  logic [LANES-1:0]       ingress_valid;
  logic [104*LANES-1:0]   ingress_tuple;
  logic [16*LANES-1:0]    ingress_tag;

  assign port_valid[0] = key0_valid;
  assign port_tuple[103:0] = key0_tuple;
  assign port_tag[15:0] = key0_tag;

  if (LANES > 1) begin : gen_port_lane1
    assign port_valid[1] = key1_valid;
    assign port_tuple[207:104] = key1_tuple;
    assign port_tag[31:16] = key1_tag;
  end

  always_ff @(posedge core_clk) begin
    ingress_valid <= port_valid;
    ingress_tuple <= port_tuple;
    ingress_tag <= port_tag;
  end

  // key bus, one register per column at edges 1 to 3
  logic [LANES-1:0]     column_key_valid [3];
  logic [104*LANES-1:0] column_key_tuple [3];

  always_ff @(posedge core_clk) begin
    column_key_valid[0] <= ingress_valid;
    column_key_tuple[0] <= ingress_tuple;
    column_key_valid[1] <= column_key_valid[0];
    column_key_tuple[1] <= column_key_tuple[0];
    column_key_valid[2] <= column_key_valid[1];
    column_key_tuple[2] <= column_key_tuple[1];
  end

  // lookup valid and tag, edges 1 to 13, then one register per column
  // Stage 1 has no reset, so a key sampled on the edge at which the reset
  // synchronizer first sees the release still gives a result. Stage 2 is held
  // clear for the whole reset, which is longer than the line, so the later
  // stages need no reset of their own.
  logic [LANES-1:0]    lookup_valid [1:13];
  logic [16*LANES-1:0] lookup_tag [1:13];
  logic [LANES-1:0]    column_valid [3];
  logic [16*LANES-1:0] column_tag [3];

  always_ff @(posedge core_clk) begin
    lookup_valid[1] <= ingress_valid;
    if (!core_sync_rst_n) begin
      lookup_valid[2] <= '0;
    end else begin
      lookup_valid[2] <= lookup_valid[1];
    end
    for (int stage = 3; stage <= 13; stage++) begin
      lookup_valid[stage] <= lookup_valid[stage - 1];
    end
    column_valid[0] <= lookup_valid[13];
    column_valid[1] <= column_valid[0];
    column_valid[2] <= column_valid[1];
  end

  always_ff @(posedge core_clk) begin
    lookup_tag[1] <= ingress_tag;
    for (int stage = 2; stage <= 13; stage++) begin
      lookup_tag[stage] <= lookup_tag[stage - 1];
    end
    column_tag[0] <= lookup_tag[13];
    column_tag[1] <= column_tag[0];
    column_tag[2] <= column_tag[1];
  end

  // register bridge and update engine
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  register_bridge u_register_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_sync_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic                       dependent_write;
  logic [3:0]                 dependent_write_entry;
  logic [3:0]                 dependent_write_word;
  logic [31:0]                dependent_write_data;
  logic                       dependent_write_parity;
  logic                       dependent_flip;
  logic [31:0]                dependent_rdata;
  logic [3:0]                 default_action;
  logic [3:0]                 error_action;

  logic [5:0]                 engine_cmd_valid;
  logic [2:0]                 engine_cmd_op;
  logic [8:0]                 engine_cmd_row;
  logic                       engine_cmd_lane;
  logic [8:0]                 engine_cmd_flip_a;
  logic [8:0]                 engine_cmd_flip_b;
  logic [227:0]               engine_cmd_data;
  logic [5:0]                 engine_config_write;
  logic [2:0]                 engine_config_select;
  logic                       engine_config_enable;
  logic                       engine_config_flip;
  logic                       engine_scrub_valid;
  logic                       engine_scrub_tree;
  logic [8:0]                 engine_scrub_row;

  logic [5:0]                 returned_cmd_done;
  logic [5:0]                 returned_scrub_done;
  logic                       returned_read_valid;
  logic [31:0]                returned_read_word;

  logic [6*EVENT_WIDTH-1:0]   column_event_corrected;
  logic [6*EVENT_WIDTH-1:0]   column_event_fatal;
  logic [17:0]                column_event_table;
  logic [5:0]                 column_event_lane;
  logic [53:0]                column_event_row;
  logic [LANES-1:0]           dependent_fatal;
  logic [LANES-1:0]           lookup_corrected;
  logic [LANES-1:0]           lookup_fatal;
  logic [6*EVENT_WIDTH-1:0]   hop_event_corrected;
  logic [6*EVENT_WIDTH-1:0]   hop_event_fatal;
  logic [17:0]                hop_event_table;
  logic [5:0]                 hop_event_lane;
  logic [53:0]                hop_event_row;
  logic [LANES-1:0]           hop_dependent_fatal;
  logic [LANES-1:0]           hop_lookup_corrected;
  logic [LANES-1:0]           hop_lookup_fatal;

  update_engine #(
    .LANES (LANES)
  ) u_update_engine (
    .core_clk               (core_clk),
    .rst_n                  (core_reset_n),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .dependent_write        (dependent_write),
    .dependent_entry        (dependent_write_entry),
    .dependent_word         (dependent_write_word),
    .dependent_wdata        (dependent_write_data),
    .dependent_wdata_parity (dependent_write_parity),
    .dependent_flip         (dependent_flip),
    .dependent_rdata        (dependent_rdata),
    .default_action         (default_action),
    .error_action           (error_action),
    .cmd_valid              (engine_cmd_valid),
    .cmd_op                 (engine_cmd_op),
    .cmd_row                (engine_cmd_row),
    .cmd_lane               (engine_cmd_lane),
    .cmd_flip_a             (engine_cmd_flip_a),
    .cmd_flip_b             (engine_cmd_flip_b),
    .cmd_data               (engine_cmd_data),
    .config_write           (engine_config_write),
    .config_select          (engine_config_select),
    .config_enable          (engine_config_enable),
    .config_flip            (engine_config_flip),
    .scrub_valid            (engine_scrub_valid),
    .scrub_tree             (engine_scrub_tree),
    .scrub_row              (engine_scrub_row),
    .cmd_done               (returned_cmd_done),
    .scrub_done             (returned_scrub_done),
    .read_valid             (returned_read_valid),
    .read_word              (returned_read_word),
    .event_corrected        (hop_event_corrected),
    .event_fatal            (hop_event_fatal),
    .event_table            (hop_event_table),
    .event_lane             (hop_event_lane),
    .event_row              (hop_event_row),
    .dependent_fatal        (hop_dependent_fatal),
    .lookup_corrected       (hop_lookup_corrected),
    .lookup_fatal           (hop_lookup_fatal)
  );

  // event hop
  // Events from the eastern columns cross most of the spine to the update
  // engine, so every event takes one more register on the way. All of them
  // take it, so the counters and status see them in the same order.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hop_event_corrected <= '0;
      hop_event_fatal <= '0;
      hop_dependent_fatal <= '0;
      hop_lookup_corrected <= '0;
      hop_lookup_fatal <= '0;
    end else begin
      hop_event_corrected <= column_event_corrected;
      hop_event_fatal <= column_event_fatal;
      hop_dependent_fatal <= dependent_fatal;
      hop_lookup_corrected <= lookup_corrected;
      hop_lookup_fatal <= lookup_fatal;
    end
    hop_event_table <= column_event_table;
    hop_event_lane <= column_event_lane;
    hop_event_row <= column_event_row;
  end

  // dependent match, result at edge 11
  logic [LANES-1:0]     dependent_error;
  logic [LANES-1:0]     dependent_hit;
  logic [12*LANES-1:0]  dependent_priority;
  logic [4*LANES-1:0]   dependent_entry;
  logic [4*LANES-1:0]   dependent_action;

  dependent_match #(
    .LANES (LANES)
  ) u_dependent_match (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .key_tuple            (ingress_tuple),
    .write_request        (dependent_write),
    .write_request_entry  (dependent_write_entry),
    .write_request_word   (dependent_write_word),
    .write_request_data   (dependent_write_data),
    .write_request_parity (dependent_write_parity),
    .write_request_flip   (dependent_flip),
    .read_entry           (access_addr[7:4]),
    .read_word            (access_addr[3:0]),
    .read_data            (dependent_rdata),
    .result_error         (dependent_error),
    .result_hit           (dependent_hit),
    .result_priority      (dependent_priority),
    .result_entry         (dependent_entry),
    .result_action        (dependent_action)
  );

  always_ff @(posedge core_clk) begin
    dependent_fatal <= lookup_valid[11] & dependent_error;
  end

  // command bus, one register per column
  logic [2:0]   column_cmd_op [3];
  logic [8:0]   column_cmd_row [3];
  logic         column_cmd_lane [3];
  logic [8:0]   column_cmd_flip_a [3];
  logic [8:0]   column_cmd_flip_b [3];
  logic [227:0] column_cmd_data [3];
  logic [2:0]   column_config_select [3];
  logic         column_config_enable [3];
  logic         column_config_flip [3];
  logic         column_scrub_valid [3];
  logic         column_scrub_tree [3];
  logic [8:0]   column_scrub_row [3];

  always_ff @(posedge core_clk) begin
    column_cmd_op[0] <= engine_cmd_op;
    column_cmd_row[0] <= engine_cmd_row;
    column_cmd_lane[0] <= engine_cmd_lane;
    column_cmd_flip_a[0] <= engine_cmd_flip_a;
    column_cmd_flip_b[0] <= engine_cmd_flip_b;
    column_cmd_data[0] <= engine_cmd_data;
    column_config_select[0] <= engine_config_select;
    column_config_enable[0] <= engine_config_enable;
    column_config_flip[0] <= engine_config_flip;
    column_scrub_valid[0] <= engine_scrub_valid;
    column_scrub_tree[0] <= engine_scrub_tree;
    column_scrub_row[0] <= engine_scrub_row;
    for (int column = 1; column < 3; column++) begin
      column_cmd_op[column] <= column_cmd_op[column - 1];
      column_cmd_row[column] <= column_cmd_row[column - 1];
      column_cmd_lane[column] <= column_cmd_lane[column - 1];
      column_cmd_flip_a[column] <= column_cmd_flip_a[column - 1];
      column_cmd_flip_b[column] <= column_cmd_flip_b[column - 1];
      column_cmd_data[column] <= column_cmd_data[column - 1];
      column_config_select[column] <= column_config_select[column - 1];
      column_config_enable[column] <= column_config_enable[column - 1];
      column_config_flip[column] <= column_config_flip[column - 1];
      column_scrub_valid[column] <= column_scrub_valid[column - 1];
      column_scrub_tree[column] <= column_scrub_tree[column - 1];
      column_scrub_row[column] <= column_scrub_row[column - 1];
    end
  end

  // partition signals, indexed by set
  logic                       set_cmd_valid [6];
  logic                       set_config_write [6];
  logic [LANES-1:0]           set_res_hit [6];
  logic [LANES-1:0]           set_res_error [6];
  logic [9*LANES-1:0]         set_res_leaf [6];
  logic [12*LANES-1:0]        set_res_priority [6];
  logic [4*LANES-1:0]         set_res_action [6];
  logic                       set_cmd_done [6];
  logic                       set_read_valid [6];
  logic [31:0]                set_read_word [6];
  logic                       set_scrub_done [6];
  logic [EVENT_WIDTH-1:0]     set_event_corrected [6];
  logic [EVENT_WIDTH-1:0]     set_event_fatal [6];
  logic [2:0]                 set_event_table [6];
  logic                       set_event_lane [6];
  logic [8:0]                 set_event_row [6];

  // Strobes and done pulses take one register per column crossed, so a set's
  // cmd_done returns with the same delay as its read beats.
  for (genvar set = 0; set < 6; set++) begin : gen_set_link
    localparam int COLUMN = set % 3;

    logic [COLUMN:0] cmd_valid_line;
    logic [COLUMN:0] config_write_line;
    logic [COLUMN:0] cmd_done_line;
    logic [COLUMN:0] scrub_done_line;

    always_ff @(posedge core_clk) begin
      cmd_valid_line[0] <= engine_cmd_valid[set];
      config_write_line[0] <= engine_config_write[set];
      cmd_done_line[0] <= set_cmd_done[set];
      scrub_done_line[0] <= set_scrub_done[set];
      for (int stage = 1; stage <= COLUMN; stage++) begin
        cmd_valid_line[stage] <= cmd_valid_line[stage - 1];
        config_write_line[stage] <= config_write_line[stage - 1];
        cmd_done_line[stage] <= cmd_done_line[stage - 1];
        scrub_done_line[stage] <= scrub_done_line[stage - 1];
      end
    end

    assign set_cmd_valid[set] = cmd_valid_line[COLUMN];
    assign set_config_write[set] = config_write_line[COLUMN];
    assign returned_cmd_done[set] = cmd_done_line[COLUMN];
    assign returned_scrub_done[set] = scrub_done_line[COLUMN];

    always_ff @(posedge core_clk) begin
      column_event_corrected[set*EVENT_WIDTH +: EVENT_WIDTH] <= set_event_corrected[set];
      column_event_fatal[set*EVENT_WIDTH +: EVENT_WIDTH] <= set_event_fatal[set];
      column_event_table[3*set +: 3] <= set_event_table[set];
      column_event_lane[set] <= set_event_lane[set];
      column_event_row[9*set +: 9] <= set_event_row[set];
    end
  end

  // read return, OR chain from east to west
  logic        column_read_valid [3];
  logic [31:0] column_read_word [3];

  always_ff @(posedge core_clk) begin
    column_read_valid[2] <= set_read_valid[2] | set_read_valid[5];
    column_read_word[2] <= set_read_word[2] | set_read_word[5];
    column_read_valid[1] <= column_read_valid[2] | set_read_valid[1] | set_read_valid[4];
    column_read_word[1] <= column_read_word[2] | set_read_word[1] | set_read_word[4];
    column_read_valid[0] <= column_read_valid[1] | set_read_valid[0] | set_read_valid[3];
    column_read_word[0] <= column_read_word[1] | set_read_word[0] | set_read_word[3];
  end

  assign returned_read_valid = column_read_valid[0];
  assign returned_read_word = column_read_word[0];

  // partitions
  logic [3:0] scan_north [2];
  logic [3:0] scan_south [2];

  set_engine u_set_0 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_north[0]),
    .key_valid       (column_key_valid[0]),
    .key_tuple       (column_key_tuple[0]),
    .res_hit         (set_res_hit[0]),
    .res_error       (set_res_error[0]),
    .res_leaf        (set_res_leaf[0]),
    .res_priority    (set_res_priority[0]),
    .res_action      (set_res_action[0]),
    .config_write    (set_config_write[0]),
    .config_select   (column_config_select[0]),
    .config_enable   (column_config_enable[0]),
    .config_flip     (column_config_flip[0]),
    .cmd_valid       (set_cmd_valid[0]),
    .cmd_op          (column_cmd_op[0]),
    .cmd_row         (column_cmd_row[0]),
    .cmd_lane        (column_cmd_lane[0]),
    .cmd_flip_a      (column_cmd_flip_a[0]),
    .cmd_flip_b      (column_cmd_flip_b[0]),
    .cmd_data        (column_cmd_data[0]),
    .cmd_done        (set_cmd_done[0]),
    .read_valid      (set_read_valid[0]),
    .read_word       (set_read_word[0]),
    .scrub_valid     (column_scrub_valid[0]),
    .scrub_tree      (column_scrub_tree[0]),
    .scrub_row       (column_scrub_row[0]),
    .scrub_done      (set_scrub_done[0]),
    .event_corrected (set_event_corrected[0]),
    .event_fatal     (set_event_fatal[0]),
    .event_table     (set_event_table[0]),
    .event_lane      (set_event_lane[0]),
    .event_row       (set_event_row[0])
  );

  set_engine u_set_1 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_north[0]),
    .scan_out        (scan_north[1]),
    .key_valid       (column_key_valid[1]),
    .key_tuple       (column_key_tuple[1]),
    .res_hit         (set_res_hit[1]),
    .res_error       (set_res_error[1]),
    .res_leaf        (set_res_leaf[1]),
    .res_priority    (set_res_priority[1]),
    .res_action      (set_res_action[1]),
    .config_write    (set_config_write[1]),
    .config_select   (column_config_select[1]),
    .config_enable   (column_config_enable[1]),
    .config_flip     (column_config_flip[1]),
    .cmd_valid       (set_cmd_valid[1]),
    .cmd_op          (column_cmd_op[1]),
    .cmd_row         (column_cmd_row[1]),
    .cmd_lane        (column_cmd_lane[1]),
    .cmd_flip_a      (column_cmd_flip_a[1]),
    .cmd_flip_b      (column_cmd_flip_b[1]),
    .cmd_data        (column_cmd_data[1]),
    .cmd_done        (set_cmd_done[1]),
    .read_valid      (set_read_valid[1]),
    .read_word       (set_read_word[1]),
    .scrub_valid     (column_scrub_valid[1]),
    .scrub_tree      (column_scrub_tree[1]),
    .scrub_row       (column_scrub_row[1]),
    .scrub_done      (set_scrub_done[1]),
    .event_corrected (set_event_corrected[1]),
    .event_fatal     (set_event_fatal[1]),
    .event_table     (set_event_table[1]),
    .event_lane      (set_event_lane[1]),
    .event_row       (set_event_row[1])
  );

  set_engine u_set_2 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_north[1]),
    .scan_out        (scan_out[3:0]),
    .key_valid       (column_key_valid[2]),
    .key_tuple       (column_key_tuple[2]),
    .res_hit         (set_res_hit[2]),
    .res_error       (set_res_error[2]),
    .res_leaf        (set_res_leaf[2]),
    .res_priority    (set_res_priority[2]),
    .res_action      (set_res_action[2]),
    .config_write    (set_config_write[2]),
    .config_select   (column_config_select[2]),
    .config_enable   (column_config_enable[2]),
    .config_flip     (column_config_flip[2]),
    .cmd_valid       (set_cmd_valid[2]),
    .cmd_op          (column_cmd_op[2]),
    .cmd_row         (column_cmd_row[2]),
    .cmd_lane        (column_cmd_lane[2]),
    .cmd_flip_a      (column_cmd_flip_a[2]),
    .cmd_flip_b      (column_cmd_flip_b[2]),
    .cmd_data        (column_cmd_data[2]),
    .cmd_done        (set_cmd_done[2]),
    .read_valid      (set_read_valid[2]),
    .read_word       (set_read_word[2]),
    .scrub_valid     (column_scrub_valid[2]),
    .scrub_tree      (column_scrub_tree[2]),
    .scrub_row       (column_scrub_row[2]),
    .scrub_done      (set_scrub_done[2]),
    .event_corrected (set_event_corrected[2]),
    .event_fatal     (set_event_fatal[2]),
    .event_table     (set_event_table[2]),
    .event_lane      (set_event_lane[2]),
    .event_row       (set_event_row[2])
  );

  set_engine u_set_3 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_south[0]),
    .key_valid       (column_key_valid[0]),
    .key_tuple       (column_key_tuple[0]),
    .res_hit         (set_res_hit[3]),
    .res_error       (set_res_error[3]),
    .res_leaf        (set_res_leaf[3]),
    .res_priority    (set_res_priority[3]),
    .res_action      (set_res_action[3]),
    .config_write    (set_config_write[3]),
    .config_select   (column_config_select[0]),
    .config_enable   (column_config_enable[0]),
    .config_flip     (column_config_flip[0]),
    .cmd_valid       (set_cmd_valid[3]),
    .cmd_op          (column_cmd_op[0]),
    .cmd_row         (column_cmd_row[0]),
    .cmd_lane        (column_cmd_lane[0]),
    .cmd_flip_a      (column_cmd_flip_a[0]),
    .cmd_flip_b      (column_cmd_flip_b[0]),
    .cmd_data        (column_cmd_data[0]),
    .cmd_done        (set_cmd_done[3]),
    .read_valid      (set_read_valid[3]),
    .read_word       (set_read_word[3]),
    .scrub_valid     (column_scrub_valid[0]),
    .scrub_tree      (column_scrub_tree[0]),
    .scrub_row       (column_scrub_row[0]),
    .scrub_done      (set_scrub_done[3]),
    .event_corrected (set_event_corrected[3]),
    .event_fatal     (set_event_fatal[3]),
    .event_table     (set_event_table[3]),
    .event_lane      (set_event_lane[3]),
    .event_row       (set_event_row[3])
  );

  set_engine u_set_4 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_south[0]),
    .scan_out        (scan_south[1]),
    .key_valid       (column_key_valid[1]),
    .key_tuple       (column_key_tuple[1]),
    .res_hit         (set_res_hit[4]),
    .res_error       (set_res_error[4]),
    .res_leaf        (set_res_leaf[4]),
    .res_priority    (set_res_priority[4]),
    .res_action      (set_res_action[4]),
    .config_write    (set_config_write[4]),
    .config_select   (column_config_select[1]),
    .config_enable   (column_config_enable[1]),
    .config_flip     (column_config_flip[1]),
    .cmd_valid       (set_cmd_valid[4]),
    .cmd_op          (column_cmd_op[1]),
    .cmd_row         (column_cmd_row[1]),
    .cmd_lane        (column_cmd_lane[1]),
    .cmd_flip_a      (column_cmd_flip_a[1]),
    .cmd_flip_b      (column_cmd_flip_b[1]),
    .cmd_data        (column_cmd_data[1]),
    .cmd_done        (set_cmd_done[4]),
    .read_valid      (set_read_valid[4]),
    .read_word       (set_read_word[4]),
    .scrub_valid     (column_scrub_valid[1]),
    .scrub_tree      (column_scrub_tree[1]),
    .scrub_row       (column_scrub_row[1]),
    .scrub_done      (set_scrub_done[4]),
    .event_corrected (set_event_corrected[4]),
    .event_fatal     (set_event_fatal[4]),
    .event_table     (set_event_table[4]),
    .event_lane      (set_event_lane[4]),
    .event_row       (set_event_row[4])
  );

  set_engine u_set_5 (
    .core_clk        (core_clk),
    .rst_n           (column_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_south[1]),
    .scan_out        (scan_out[7:4]),
    .key_valid       (column_key_valid[2]),
    .key_tuple       (column_key_tuple[2]),
    .res_hit         (set_res_hit[5]),
    .res_error       (set_res_error[5]),
    .res_leaf        (set_res_leaf[5]),
    .res_priority    (set_res_priority[5]),
    .res_action      (set_res_action[5]),
    .config_write    (set_config_write[5]),
    .config_select   (column_config_select[2]),
    .config_enable   (column_config_enable[2]),
    .config_flip     (column_config_flip[2]),
    .cmd_valid       (set_cmd_valid[5]),
    .cmd_op          (column_cmd_op[2]),
    .cmd_row         (column_cmd_row[2]),
    .cmd_lane        (column_cmd_lane[2]),
    .cmd_flip_a      (column_cmd_flip_a[2]),
    .cmd_flip_b      (column_cmd_flip_b[2]),
    .cmd_data        (column_cmd_data[2]),
    .cmd_done        (set_cmd_done[5]),
    .read_valid      (set_read_valid[5]),
    .read_word       (set_read_word[5]),
    .scrub_valid     (column_scrub_valid[2]),
    .scrub_tree      (column_scrub_tree[2]),
    .scrub_row       (column_scrub_row[2]),
    .scrub_done      (set_scrub_done[5]),
    .event_corrected (set_event_corrected[5]),
    .event_fatal     (set_event_fatal[5]),
    .event_table     (set_event_table[5]),
    .event_lane      (set_event_lane[5]),
    .event_row       (set_event_row[5])
  );

  // result merge, edges 12, 14 and 16
  logic [LANES-1:0]    best_corrected [4];
  logic [LANES-1:0]    best_error [4];
  logic [LANES-1:0]    best_hit [4];
  logic [12*LANES-1:0] best_priority [4];
  logic [3*LANES-1:0]  best_set [4];
  logic [9*LANES-1:0]  best_leaf [4];
  logic [4*LANES-1:0]  best_action [4];

  // the dependent array enters as set 6, so its index comes out as 3072 + entry
  assign best_corrected[0] = '0;
  assign best_error[0] = dependent_error;
  assign best_hit[0] = dependent_hit;
  assign best_priority[0] = dependent_priority;
  assign best_action[0] = dependent_action;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_dependent_lane
    assign best_set[0][3*lane +: 3] = 3'd6;
    assign best_leaf[0][9*lane +: 9] = {5'h0, dependent_entry[4*lane +: 4]};
  end

  logic [LANES-1:0] set_lookup_corrected [6];

  for (genvar set = 0; set < 6; set++) begin : gen_set_corrected
    assign set_lookup_corrected[set] = set_event_corrected[set][LANES-1:0];
  end

  for (genvar column = 0; column < 3; column++) begin : gen_merge
    result_merge #(
      .LANES  (LANES),
      .COLUMN (column)
    ) u_result_merge (
      .core_clk        (core_clk),
      .west_corrected  (best_corrected[column]),
      .west_error      (best_error[column]),
      .west_hit        (best_hit[column]),
      .west_priority   (best_priority[column]),
      .west_set        (best_set[column]),
      .west_leaf       (best_leaf[column]),
      .west_action     (best_action[column]),
      .north_corrected (set_lookup_corrected[column]),
      .north_error     (set_res_error[column]),
      .north_hit       (set_res_hit[column]),
      .north_priority  (set_res_priority[column]),
      .north_leaf      (set_res_leaf[column]),
      .north_action    (set_res_action[column]),
      .south_corrected (set_lookup_corrected[column + 3]),
      .south_error     (set_res_error[column + 3]),
      .south_hit       (set_res_hit[column + 3]),
      .south_priority  (set_res_priority[column + 3]),
      .south_leaf      (set_res_leaf[column + 3]),
      .south_action    (set_res_action[column + 3]),
      .best_corrected  (best_corrected[column + 1]),
      .best_error      (best_error[column + 1]),
      .best_hit        (best_hit[column + 1]),
      .best_priority   (best_priority[column + 1]),
      .best_set        (best_set[column + 1]),
      .best_leaf       (best_leaf[column + 1]),
      .best_action     (best_action[column + 1])
    );
  end

  // action copies, one register per column
  // A written action reaches the last copy three cycles after the write, so
  // results that leave four cycles after it take the new value.
  logic [3:0] column_default_action [3];
  logic [3:0] column_error_action [3];

  always_ff @(posedge core_clk) begin
    column_default_action[0] <= default_action;
    column_error_action[0] <= error_action;
    for (int column = 1; column < 3; column++) begin
      column_default_action[column] <= column_default_action[column - 1];
      column_error_action[column] <= column_error_action[column - 1];
    end
  end

  // output registers, edge 17
  logic [LANES-1:0]     result_valid;
  logic [LANES-1:0]     result_hit;
  logic [12*LANES-1:0]  result_index;
  logic [4*LANES-1:0]   result_action;
  logic [16*LANES-1:0]  result_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_output_lane
    logic valid;
    logic error;
    logic hit;

    assign valid = column_valid[2][lane];
    assign error = best_error[3][lane];
    assign hit = best_hit[3][lane];

    always_ff @(posedge core_clk) begin
      if (!core_sync_rst_n || !valid) begin
        result_valid[lane] <= 1'b0;
        result_hit[lane] <= 1'b0;
        result_index[12*lane +: 12] <= 12'h0;
        result_action[4*lane +: 4] <= 4'h0;
        result_tag[16*lane +: 16] <= 16'h0;
      end else begin
        result_valid[lane] <= 1'b1;
        result_hit[lane] <= error | hit;
        result_index[12*lane +: 12] <= (error | hit) ? {best_set[3][3*lane +: 3], best_leaf[3][9*lane +: 9]} : 12'h0;
        result_action[4*lane +: 4] <= error ? column_error_action[2] : (hit ? best_action[3][4*lane +: 4] : column_default_action[2]);
        result_tag[16*lane +: 16] <= column_tag[2][16*lane +: 16];
      end
    end
  end

  // lookup events for the counters, one per lookup
  always_ff @(posedge core_clk) begin
    lookup_corrected <= column_valid[2] & best_corrected[3];
    lookup_fatal <= column_valid[2] & best_error[3];
  end

  assign res0_valid = result_valid[0];
  assign res0_hit = result_hit[0];
  // the highest index is 3087, so bit 12 is always 0
  assign res0_index = {1'b0, result_index[11:0]};
  assign res0_action = result_action[3:0];
  assign res0_tag = result_tag[15:0];

  if (LANES > 1) begin : gen_result_lane1
    assign res1_valid = result_valid[1];
    assign res1_hit = result_hit[1];
    assign res1_index = {1'b0, result_index[23:12]};
    assign res1_action = result_action[7:4];
    assign res1_tag = result_tag[31:16];
  end else begin : gen_result_idle
    assign res1_valid = 1'b0;
    assign res1_hit = 1'b0;
    assign res1_index = 13'h0;
    assign res1_action = 4'h0;
    assign res1_tag = 16'h0;
  end

endmodule
