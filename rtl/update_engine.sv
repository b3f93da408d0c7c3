module update_engine #(
  parameter int LANES = 2
) (
  input  logic                       core_clk,
  input  logic                       rst_n,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [15:0]                access_addr,
  input  logic [31:0]                access_wdata,
  output logic                       access_done,
  output logic [31:0]                access_rdata,

  output logic                       dependent_write,
  output logic [3:0]                 dependent_entry,
  output logic [3:0]                 dependent_word,
  output logic [31:0]                dependent_wdata,
  output logic                       dependent_wdata_parity,
  output logic                       dependent_flip,
  input  logic [31:0]                dependent_rdata,

  output logic [3:0]                 default_action,
  output logic [3:0]                 error_action,

  output logic [5:0]                 cmd_valid,
  output logic [2:0]                 cmd_op,
  output logic [8:0]                 cmd_row,
  output logic                       cmd_lane,
  output logic [8:0]                 cmd_flip_a,
  output logic [8:0]                 cmd_flip_b,
  output logic [227:0]               cmd_data,
  output logic [5:0]                 config_write,
  output logic [2:0]                 config_select,
  output logic                       config_enable,
  output logic                       config_flip,
  output logic                       scrub_valid,
  output logic                       scrub_tree,
  output logic [8:0]                 scrub_row,

  input  logic [5:0]                 cmd_done,
  input  logic [5:0]                 scrub_done,
  input  logic                       read_valid,
  input  logic [31:0]                read_word,

  input  logic [6*(LANES+1)-1:0]     event_corrected,
  input  logic [6*(LANES+1)-1:0]     event_fatal,
  input  logic [17:0]                event_table,
  input  logic [5:0]                 event_lane,
  input  logic [53:0]                event_row,
  input  logic [LANES-1:0]           dependent_fatal,
  input  logic [LANES-1:0]           lookup_corrected,
  input  logic [LANES-1:0]           lookup_fatal
);

  localparam logic [31:0] IDENTIFICATION = 32'h5041_4331;
  localparam int          SCRUB_ROWS = 576;

  function automatic logic [1:0] bit_count(input logic [LANES:0] bits);
    logic [1:0] count;
    count = 2'd0;
    for (int index = 0; index <= LANES; index++) begin
      count = count + 2'(bits[index]);
    end
    return count;
  endfunction

  // register numbers
  localparam logic [7:0] ADDRESS_ID               = 8'h00;
  localparam logic [7:0] ADDRESS_CAPS             = 8'h01;
  localparam logic [7:0] ADDRESS_DEFAULT_ACTION   = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR_ACTION     = 8'h03;
  localparam logic [7:0] ADDRESS_SCRUB_CONTROL    = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h05;
  localparam logic [7:0] ADDRESS_COMMAND_ERROR    = 8'h06;
  localparam logic [7:0] ADDRESS_CORRECTED_COUNT  = 8'h08;
  localparam logic [7:0] ADDRESS_FATAL_COUNT      = 8'h09;
  localparam logic [7:0] ADDRESS_FATAL_STATUS     = 8'h0A;
  localparam logic [7:0] ADDRESS_CORRECTED_STATUS = 8'h0B;
  localparam logic [7:0] ADDRESS_SCRUB_PASSES     = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMAND          = 8'h18;
  localparam logic [7:0] ADDRESS_INJECT           = 8'h19;
  localparam logic [7:0] ADDRESS_READBACK_STATUS  = 8'h28;

  logic [3:0]   config_shadow [6];
  logic         scrub_enable;
  logic [15:0]  scrub_interval;
  logic [5:0]   busy;
  logic         read_in_flight;
  logic [1:0]   command_error;
  logic [31:0]  corrected_count;
  logic [31:0]  fatal_count;
  logic [31:0]  scrub_passes;
  logic         fatal_status_valid;
  logic [15:0]  fatal_status;
  logic         corrected_status_valid;
  logic [15:0]  corrected_status;
  logic [31:0]  stage_word [7];
  logic [3:0]   stage_last;
  logic         inject_enable_a;
  logic [7:0]   inject_position_a;
  logic         inject_enable_b;
  logic [7:0]   inject_position_b;
  logic [31:0]  readback [8];
  logic         readback_done;
  logic [2:0]   readback_beat;

  // access decode
  // The decode is registered, and the access is executed in the next cycle.
  logic        request_valid;
  logic        request_write;
  logic        low_page;
  logic        dependent_page;
  logic [7:0]  offset;
  logic [31:0] request_wdata;

  logic        write_default_action;
  logic        write_error_action;
  logic        write_scrub_control;
  logic        write_command_error;
  logic        clear_corrected_count;
  logic        clear_fatal_count;
  logic        clear_fatal_status;
  logic        clear_corrected_status;
  logic        clear_scrub_passes;
  logic        write_stage;
  logic        write_command;
  logic        write_inject;
  logic        write_set_config;

  logic        access_low;
  logic        access_store;

  assign access_low = access_addr[15:8] == 8'h00;
  assign access_store = access_valid && access_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= access_write;
    low_page <= access_low;
    dependent_page <= access_addr[15:8] == 8'h01;
    offset <= access_addr[7:0];
    request_wdata <= access_wdata;
    dependent_entry <= access_addr[7:4];
    dependent_word <= access_addr[3:0];
    dependent_wdata_parity <= (access_addr[1:0] == 2'd3) ? ^access_wdata[7:0] : ^access_wdata;
    write_default_action <= access_store && access_low && access_addr[7:0] == ADDRESS_DEFAULT_ACTION;
    write_error_action <= access_store && access_low && access_addr[7:0] == ADDRESS_ERROR_ACTION;
    write_scrub_control <= access_store && access_low && access_addr[7:0] == ADDRESS_SCRUB_CONTROL;
    write_command_error <= access_store && access_low && access_addr[7:0] == ADDRESS_COMMAND_ERROR;
    clear_corrected_count <= access_store && access_low && access_addr[7:0] == ADDRESS_CORRECTED_COUNT;
    clear_fatal_count <= access_store && access_low && access_addr[7:0] == ADDRESS_FATAL_COUNT;
    clear_fatal_status <= access_store && access_low && access_addr[7:0] == ADDRESS_FATAL_STATUS;
    clear_corrected_status <= access_store && access_low && access_addr[7:0] == ADDRESS_CORRECTED_STATUS;
    clear_scrub_passes <= access_store && access_low && access_addr[7:0] == ADDRESS_SCRUB_PASSES;
    write_stage <= access_store && access_low && access_addr[7:3] == 5'b00010;
    write_command <= access_store && access_low && access_addr[7:0] == ADDRESS_COMMAND;
    write_inject <= access_store && access_low && access_addr[7:0] == ADDRESS_INJECT;
    write_set_config <= access_store && access_low && access_addr[7:3] == 5'b01000 && access_addr[2:0] < 3'd6;
    dependent_write <= access_store && access_addr[15:8] == 8'h01 && access_addr[3:0] <= 4'd8;
  end

  assign dependent_wdata = request_wdata;

  // command commit
  logic [2:0] command_op;
  logic [2:0] command_set;
  logic       command_in_range;
  logic       command_set_busy;
  logic       command_is_read;
  logic       command_is_store;
  logic       command_refused_busy;
  logic       command_refused_read;
  logic       command_send;
  logic       store_write;

  assign command_op = request_wdata[2:0];
  assign command_set = request_wdata[6:4];
  assign command_in_range = command_set < 3'd6;
  assign command_set_busy = command_in_range && busy[command_set];
  assign command_is_read = command_op == 3'd2 || command_op == 3'd3;
  assign command_is_store = command_op == 3'd0 || command_op == 3'd1 || command_op == 3'd4 || command_op == 3'd5;
  assign command_refused_busy = write_command && command_set_busy;
  assign command_refused_read = write_command && command_in_range && !command_set_busy && command_is_read && read_in_flight;
  assign command_send = write_command && command_in_range && !command_set_busy && !(command_is_read && read_in_flight) && (command_is_read || command_is_store);

  assign store_write = (command_send && command_is_store) || write_set_config || dependent_write;
  assign dependent_flip = inject_enable_a;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 6'h0;
      busy <= 6'h0;
      command_error <= 2'b00;
    end else begin
      cmd_valid <= 6'h0;
      if (command_send) begin
        cmd_valid[command_set] <= 1'b1;
      end
      busy <= (busy & ~cmd_done) | (command_send ? 6'h1 << command_set : 6'h0);
      if (write_command_error) begin
        command_error <= command_error & ~request_wdata[1:0];
      end
      if (command_refused_busy) begin
        command_error[0] <= 1'b1;
      end
      if (command_refused_read) begin
        command_error[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_send) begin
      cmd_op <= command_op;
      cmd_row <= request_wdata[24:16];
      cmd_lane <= request_wdata[8];
      cmd_flip_a <= command_is_store ? {inject_enable_a, inject_position_a} : 9'h0;
      cmd_flip_b <= command_is_store ? {inject_enable_b, inject_position_b} : 9'h0;
      cmd_data <= {stage_last, stage_word[6], stage_word[5], stage_word[4], stage_word[3], stage_word[2], stage_word[1], stage_word[0]};
    end
  end

  // set configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_write <= 6'h0;
      for (int set = 0; set < 6; set++) begin
        config_shadow[set] <= 4'h0;
      end
    end else begin
      config_write <= 6'h0;
      if (write_set_config) begin
        config_write[offset[2:0]] <= 1'b1;
        config_shadow[offset[2:0]] <= {request_wdata[4], request_wdata[2:0]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_set_config) begin
      config_select <= request_wdata[2:0];
      config_enable <= request_wdata[4];
      config_flip <= inject_enable_a;
    end
  end

  // plain registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      default_action <= 4'h0;
      error_action <= 4'hF;
      scrub_enable <= 1'b0;
      scrub_interval <= 16'h0;
      inject_enable_a <= 1'b0;
      inject_position_a <= 8'h0;
      inject_enable_b <= 1'b0;
      inject_position_b <= 8'h0;
      stage_last <= 4'h0;
      for (int word = 0; word < 7; word++) begin
        stage_word[word] <= 32'h0;
      end
    end else begin
      if (write_default_action) begin
        default_action <= request_wdata[3:0];
      end
      if (write_error_action) begin
        error_action <= request_wdata[3:0];
      end
      if (write_scrub_control) begin
        scrub_enable <= request_wdata[0];
        scrub_interval <= request_wdata[31:16];
      end
      if (write_inject) begin
        inject_enable_a <= request_wdata[8];
        inject_position_a <= request_wdata[7:0];
        inject_enable_b <= request_wdata[24];
        inject_position_b <= request_wdata[23:16];
      end else if (store_write) begin
        inject_enable_a <= 1'b0;
        inject_enable_b <= 1'b0;
      end
      if (write_stage && offset[2:0] == 3'd7) begin
        stage_last <= request_wdata[3:0];
      end else if (write_stage) begin
        stage_word[offset[2:0]] <= request_wdata;
      end
    end
  end

  // row read return
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      readback_done <= 1'b0;
      readback_beat <= 3'd0;
      for (int word = 0; word < 8; word++) begin
        readback[word] <= 32'h0;
      end
    end else if (command_send && command_is_read) begin
      read_in_flight <= 1'b1;
      readback_done <= 1'b0;
      readback_beat <= 3'd0;
    end else if (read_valid) begin
      readback[readback_beat] <= read_word;
      readback_beat <= readback_beat + 3'd1;
      if (readback_beat == 3'd7) begin
        read_in_flight <= 1'b0;
        readback_done <= 1'b1;
      end
    end
  end

  // scrub sequencing
  logic [9:0]  scrub_position;
  logic [5:0]  scrub_pending;
  logic        scrub_last;
  logic [15:0] scrub_elapsed;
  logic        scrub_start;
  logic        scrub_interval_passed;
  logic        scrub_pass_done;
  logic        scrub_pass_counted;

  assign scrub_start = scrub_enable && scrub_pending == 6'h0 && scrub_interval_passed;
  assign scrub_pass_done = scrub_last && scrub_pending != 6'h0 && (scrub_pending & ~scrub_done) == 6'h0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scrub_valid <= 1'b0;
      scrub_position <= 10'd0;
      scrub_pending <= 6'h0;
      scrub_last <= 1'b0;
      scrub_elapsed <= 16'hFFFF;
      scrub_pass_counted <= 1'b0;
      scrub_interval_passed <= 1'b1;
    end else begin
      scrub_valid <= scrub_start;
      scrub_interval_passed <= !scrub_start && scrub_elapsed >= scrub_interval;
      scrub_pass_counted <= scrub_pass_done;
      if (scrub_start) begin
        scrub_position <= (scrub_position == 10'(SCRUB_ROWS - 1)) ? 10'd0 : scrub_position + 10'd1;
        scrub_pending <= 6'h3F;
        scrub_last <= scrub_position == 10'(SCRUB_ROWS - 1);
        scrub_elapsed <= 16'h0;
      end else begin
        scrub_pending <= scrub_pending & ~scrub_done;
        if (scrub_pass_done) begin
          scrub_last <= 1'b0;
        end
        if (scrub_elapsed != 16'hFFFF) begin
          scrub_elapsed <= scrub_elapsed + 16'd1;
        end
      end
    end
  end

  // tree rows 0 to 63 come first, then rule leaves 0 to 511
  always_ff @(posedge core_clk) begin
    if (scrub_start) begin
      scrub_tree <= scrub_position < 10'd64;
      scrub_row <= (scrub_position < 10'd64) ? scrub_position[8:0] : 9'(scrub_position - 10'd64);
    end
  end

  // error events
  // A lookup is counted once at the output, whatever the number of sets that
  // reported it. The per-set events name the status and count the scrub reads.
  logic [5:0]       corrected_seen;
  logic [5:0]       fatal_seen;
  logic [5:0]       scrub_corrected_seen;
  logic [5:0]       scrub_fatal_seen;
  logic [17:0]      table_seen;
  logic [5:0]       lane_seen;
  logic [53:0]      row_seen;
  logic [LANES-1:0] dependent_seen;
  logic [LANES-1:0] lookup_corrected_seen;
  logic [LANES-1:0] lookup_fatal_seen;

  always_ff @(posedge core_clk) begin
    for (int set = 0; set < 6; set++) begin
      corrected_seen[set] <= |event_corrected[set*(LANES+1) +: LANES+1];
      fatal_seen[set] <= |event_fatal[set*(LANES+1) +: LANES+1];
      scrub_corrected_seen[set] <= event_corrected[set*(LANES+1) + LANES];
      scrub_fatal_seen[set] <= event_fatal[set*(LANES+1) + LANES];
    end
    table_seen <= event_table;
    lane_seen <= event_lane;
    row_seen <= event_row;
    dependent_seen <= dependent_fatal;
    lookup_corrected_seen <= lookup_corrected;
    lookup_fatal_seen <= lookup_fatal;
  end

  logic [2:0]  corrected_north;
  logic [2:0]  corrected_south;
  logic [1:0]  corrected_lookups;
  logic [2:0]  fatal_north;
  logic [2:0]  fatal_south;
  logic [1:0]  fatal_lookups;
  logic [3:0]  corrected_sum;
  logic [3:0]  fatal_sum;
  logic        fatal_pick_valid;
  logic [15:0] fatal_pick;
  logic        corrected_pick_valid;
  logic [15:0] corrected_pick;
  logic [3:0]  corrected_add;
  logic [3:0]  fatal_add;
  logic        fatal_found_valid;
  logic [15:0] fatal_found;
  logic        corrected_found_valid;
  logic [15:0] corrected_found;

  // partial sums, so the counts trail the status by one cycle
  always_ff @(posedge core_clk) begin
    corrected_north <= 3'(scrub_corrected_seen[0]) + 3'(scrub_corrected_seen[1]) + 3'(scrub_corrected_seen[2]);
    corrected_south <= 3'(scrub_corrected_seen[3]) + 3'(scrub_corrected_seen[4]) + 3'(scrub_corrected_seen[5]);
    corrected_lookups <= bit_count({1'b0, lookup_corrected_seen});
    fatal_north <= 3'(scrub_fatal_seen[0]) + 3'(scrub_fatal_seen[1]) + 3'(scrub_fatal_seen[2]);
    fatal_south <= 3'(scrub_fatal_seen[3]) + 3'(scrub_fatal_seen[4]) + 3'(scrub_fatal_seen[5]);
    fatal_lookups <= bit_count({1'b0, lookup_fatal_seen});
  end

  // The status names the lowest set, then the dependent array. A set that
  // also had a fatal event reports that one, so it gives no corrected status.
  always_comb begin
    corrected_sum = 4'(corrected_north) + 4'(corrected_south) + 4'(corrected_lookups);
    fatal_sum = 4'(fatal_north) + 4'(fatal_south) + 4'(fatal_lookups);

    fatal_pick_valid = 1'b0;
    fatal_pick = 16'h0;
    corrected_pick_valid = 1'b0;
    corrected_pick = 16'h0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (dependent_seen[lane]) begin
        fatal_pick_valid = 1'b1;
        fatal_pick = {3'd7, 3'd5, 1'(lane), 9'd0};
      end
    end
    for (int set = 5; set >= 0; set--) begin
      if (fatal_seen[set]) begin
        fatal_pick_valid = 1'b1;
        fatal_pick = {3'(set), table_seen[3*set +: 3], lane_seen[set], row_seen[9*set +: 9]};
      end
      if (corrected_seen[set] && !fatal_seen[set]) begin
        corrected_pick_valid = 1'b1;
        corrected_pick = {3'(set), table_seen[3*set +: 3], lane_seen[set], row_seen[9*set +: 9]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    corrected_add <= corrected_sum;
    fatal_add <= fatal_sum;
    fatal_found_valid <= fatal_pick_valid;
    fatal_found <= fatal_pick;
    corrected_found_valid <= corrected_pick_valid;
    corrected_found <= corrected_pick;
  end

  // A clearing write keeps only the events of its own cycle.
  function automatic logic [31:0] count_next(input logic [31:0] count, input logic [3:0] addend, input logic clear);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'h0, addend};
    if (clear) begin
      return {28'h0, addend};
    end
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      corrected_count <= 32'h0;
      fatal_count <= 32'h0;
      scrub_passes <= 32'h0;
      fatal_status_valid <= 1'b0;
      fatal_status <= 16'h0;
      corrected_status_valid <= 1'b0;
      corrected_status <= 16'h0;
    end else begin
      corrected_count <= count_next(corrected_count, corrected_add, clear_corrected_count);
      fatal_count <= count_next(fatal_count, fatal_add, clear_fatal_count);
      scrub_passes <= count_next(scrub_passes, {3'h0, scrub_pass_counted}, clear_scrub_passes);
      if ((clear_fatal_status || !fatal_status_valid) && fatal_found_valid) begin
        fatal_status_valid <= 1'b1;
        fatal_status <= fatal_found;
      end else if (clear_fatal_status) begin
        fatal_status_valid <= 1'b0;
        fatal_status <= 16'h0;
      end
      if ((clear_corrected_status || !corrected_status_valid) && corrected_found_valid) begin
        corrected_status_valid <= 1'b1;
        corrected_status <= corrected_found;
      end else if (clear_corrected_status) begin
        corrected_status_valid <= 1'b0;
        corrected_status <= 16'h0;
      end
    end
  end

  // register read, two stages
  logic        read_pending;
  logic        read_from_dependent;
  logic        read_is_write;
  logic [31:0] read_low;
  logic [31:0] read_low_held;

  function automatic logic [31:0] status_word(input logic valid, input logic [15:0] status);
    return {valid, 4'h0, status[15:13], 1'b0, status[12:10], 3'h0, status[9], 7'h0, status[8:0]};
  endfunction

  always_comb begin
    read_low = 32'h0;
    if (offset[7:3] == 5'b00010) begin
      read_low = (offset[2:0] == 3'd7) ? {28'h0, stage_last} : stage_word[offset[2:0]];
    end else if (offset[7:3] == 5'b00100) begin
      read_low = readback[offset[2:0]];
    end else if (offset[7:3] == 5'b01000) begin
      read_low = (offset[2:0] < 3'd6) ? {27'h0, config_shadow[offset[2:0]][3], 1'b0, config_shadow[offset[2:0]][2:0]} : 32'h0;
    end else begin
      case (offset)
        ADDRESS_ID: read_low = IDENTIFICATION;
        ADDRESS_CAPS: read_low = 32'(LANES);
        ADDRESS_DEFAULT_ACTION: read_low = {28'h0, default_action};
        ADDRESS_ERROR_ACTION: read_low = {28'h0, error_action};
        ADDRESS_SCRUB_CONTROL: read_low = {scrub_interval, 15'h0, scrub_enable};
        ADDRESS_STATUS: read_low = {23'h0, read_in_flight, 2'b00, busy};
        ADDRESS_COMMAND_ERROR: read_low = {30'h0, command_error};
        ADDRESS_CORRECTED_COUNT: read_low = corrected_count;
        ADDRESS_FATAL_COUNT: read_low = fatal_count;
        ADDRESS_FATAL_STATUS: read_low = status_word(fatal_status_valid, fatal_status);
        ADDRESS_CORRECTED_STATUS: read_low = status_word(corrected_status_valid, corrected_status);
        ADDRESS_SCRUB_PASSES: read_low = scrub_passes;
        ADDRESS_INJECT: read_low = {7'h0, inject_enable_b, inject_position_b, 7'h0, inject_enable_a, inject_position_a};
        ADDRESS_READBACK_STATUS: read_low = {31'h0, readback_done};
        default: read_low = 32'h0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    read_low_held <= low_page ? read_low : 32'h0;
    read_from_dependent <= dependent_page;
    read_is_write <= request_write;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_pending <= request_valid;
      access_done <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_is_write) begin
      access_rdata <= 32'h0;
    end else if (read_from_dependent) begin
      access_rdata <= dependent_rdata;
    end else begin
      access_rdata <= read_low_held;
    end
  end

endmodule
