module table_executor #(
  parameter int LANES = 2
) (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 cmd_valid,
  input  logic [2:0]           cmd_op,
  input  logic [8:0]           cmd_row,
  input  logic                 cmd_lane,
  input  logic [8:0]           cmd_flip_a,
  input  logic [8:0]           cmd_flip_b,
  input  logic [227:0]         cmd_data,
  input  logic                 scrub_valid,
  input  logic                 scrub_tree,
  input  logic [8:0]           scrub_row,
  input  logic                 set_enable,

  output logic [LANES-1:0]     tree_request,
  output logic [LANES-1:0]     rule_request,
  output logic                 request_write,
  output logic [8:0]           request_row,
  output logic [255:0]         write_row,
  input  logic [LANES-1:0]     tree_taken,
  input  logic [LANES-1:0]     rule_taken,
  input  logic [256*LANES-1:0] tree_read_rows,
  input  logic [512*LANES-1:0] rule_read_rows,

  output logic                 level1_write,
  output logic [7:0]           level2_write,
  output logic [2:0]           separator_index,
  output logic [31:0]          separator_value,
  output logic                 separator_parity,

  output logic                 cmd_done,
  output logic                 read_valid,
  output logic [31:0]          read_word,
  output logic                 scrub_done,
  output logic                 scrub_corrected,
  output logic                 scrub_fatal,
  output logic                 scrub_table_tree,
  output logic [8:0]           scrub_event_row,
  output logic                 scrub_event_lane
);

  localparam logic [2:0] OP_WRITE_RULE = 3'd0;
  localparam logic [2:0] OP_WRITE_TREE = 3'd1;
  localparam logic [2:0] OP_READ_RULE = 3'd2;
  localparam logic [2:0] OP_READ_TREE = 3'd3;
  localparam logic [2:0] OP_WRITE_LEVEL1 = 3'd4;
  localparam logic [2:0] OP_WRITE_LEVEL2 = 3'd5;

  // a lane reports a taken slot one edge after it loads its address register
  // (edge A). A rule row is written at A + 1 and the done pulse follows at
  // A + 2. A lookup that read the old tree row samples its rule address by
  // A + 3, where the done pulse of a tree row comes. A separator is written
  // one edge after its enable is set, and a lookup that compared the old one
  // samples its rule address at most six edges after that.
  localparam logic [2:0] DRAIN_RULE = 3'd0;
  localparam logic [2:0] DRAIN_TREE = 3'd1;
  localparam logic [2:0] DRAIN_SEPARATOR = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    WRITE,
    READ,
    CAPTURE,
    BEAT,
    SYNDROME,
    CHECK,
    DRAIN
  } state_t;

  // command buffer
  logic         command_held;
  logic [2:0]   command_op;
  logic [8:0]   command_row;
  logic         command_lane;
  logic [8:0]   command_flip_a;
  logic [8:0]   command_flip_b;
  logic [227:0] command_data;

  always_ff @(posedge clock)
    if (cmd_valid && !command_held) begin
      command_op <= cmd_op;
      command_row <= cmd_row;
      command_lane <= cmd_lane;
      command_flip_a <= cmd_flip_a;
      command_flip_b <= cmd_flip_b;
      command_data <= cmd_data;
    end

  // scrub request
  logic       scrub_pending;
  logic       scrub_pending_tree;
  logic [8:0] scrub_pending_row;

  always_ff @(posedge clock)
    if (scrub_valid && !scrub_pending) begin
      scrub_pending_tree <= scrub_tree;
      scrub_pending_row <= scrub_row;
    end

  // encoded row with injected flips
  logic [255:0] encoded_row;
  logic [255:0] flip_mask;

  row_encoder u_encoder (
    .payload (command_data),
    .row     (encoded_row)
  );

  for (genvar position = 0; position < 256; position++) begin : flip
    assign flip_mask[position] = command_flip_a[8] && command_flip_a[7:0] == position
                                 || command_flip_b[8] && command_flip_b[7:0] == position;
  end

  // scrub check of the captured row, syndromes a cycle ahead of correction
  logic [23:0]  row_syndromes;
  logic [3:0]   row_parities;
  logic [23:0]  check_syndromes;
  logic [3:0]   check_parities;
  logic [255:0] check_row;
  logic         check_corrected;
  logic         check_uncorrectable;

  row_syndrome u_check_syndrome (
    .row       (write_row),
    .syndromes (row_syndromes),
    .parities  (row_parities)
  );

  always_ff @(posedge clock) begin
    check_syndromes <= row_syndromes;
    check_parities <= row_parities;
  end

  row_corrector u_check_corrector (
    .row           (write_row),
    .syndromes     (check_syndromes),
    .parities      (check_parities),
    .corrected_row (check_row),
    .payload       (),
    .corrected     (check_corrected),
    .uncorrectable (check_uncorrectable)
  );

  // operation state
  state_t           state;
  logic             active_scrub;
  logic             active_tree;
  logic [8:0]       active_row;
  logic             copy;
  logic [LANES-1:0] pending;
  logic [2:0]       drain;
  logic [2:0]       beat;

  // slot requests
  logic [LANES-1:0] copy_select;
  logic [LANES-1:0] slot_wanted;
  logic [LANES-1:0] slot_taken;
  logic [LANES-1:0] pending_left;
  logic             last_copy;

  for (genvar lane = 0; lane < LANES; lane++) begin : copy_decode
    assign copy_select[lane] = copy == 1'(lane);
  end

  // a slot taken in the last cycle is not asked for again while the lane's
  // report of it is on its way.
  assign slot_taken = active_tree ? tree_taken : rule_taken;
  assign pending_left = pending & ~slot_taken;
  assign slot_wanted = state == WRITE ? pending_left : state == READ ? copy_select & ~slot_taken : '0;
  assign tree_request = active_tree ? slot_wanted : '0;
  assign rule_request = active_tree ? '0 : slot_wanted;
  assign last_copy = copy == 1'(LANES - 1);
  assign request_write = state == WRITE;
  assign request_row = active_row;

  // read data of the copy being read
  logic [255:0] captured_row;

  always_comb begin
    captured_row = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (copy_select[lane])
        captured_row = active_tree ? tree_read_rows[256 * lane +: 256]
                                   : rule_read_rows[512 * lane + 256 * active_row[0] +: 256];
  end

  // sequencer
  always_ff @(posedge clock)
    if (!reset_n) begin
      state <= IDLE;
      command_held <= 1'b0;
      scrub_pending <= 1'b0;
      level1_write <= 1'b0;
      level2_write <= 8'd0;
      cmd_done <= 1'b0;
      scrub_done <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_fatal <= 1'b0;
    end else begin
      level1_write <= 1'b0;
      level2_write <= 8'd0;
      cmd_done <= 1'b0;
      scrub_done <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_fatal <= 1'b0;

      if (cmd_valid && !command_held)
        command_held <= 1'b1;
      if (scrub_valid && !scrub_pending)
        scrub_pending <= 1'b1;

      case (state)
        IDLE:
          if (command_held) begin
            case (command_op)
              OP_WRITE_RULE, OP_WRITE_TREE:
                state <= LOAD;
              OP_READ_RULE, OP_READ_TREE:
                state <= READ;
              OP_WRITE_LEVEL1: begin
                level1_write <= 1'b1;
                state <= DRAIN;
              end
              OP_WRITE_LEVEL2: begin
                level2_write <= 8'd1 << command_row[5:3];
                state <= DRAIN;
              end
              default: begin
                cmd_done <= 1'b1;
                command_held <= 1'b0;
              end
            endcase
          end else if (scrub_pending) begin
            if (set_enable) begin
              state <= READ;
            end else begin
              scrub_done <= 1'b1;
              scrub_pending <= 1'b0;
            end
          end

        LOAD:
          state <= WRITE;

        WRITE:
          if (pending_left == '0)
            state <= active_scrub && !last_copy ? READ : DRAIN;

        READ:
          if (slot_taken[copy])
            state <= CAPTURE;

        CAPTURE:
          state <= active_scrub ? SYNDROME : BEAT;

        SYNDROME:
          state <= CHECK;

        BEAT:
          if (beat == 3'd7)
            state <= DRAIN;

        CHECK: begin
          scrub_corrected <= check_corrected;
          scrub_fatal <= check_uncorrectable;
          state <= check_corrected ? WRITE : last_copy ? DRAIN : READ;
        end

        DRAIN:
          if (drain == 3'd0) begin
            state <= IDLE;
            if (active_scrub) begin
              scrub_done <= 1'b1;
              scrub_pending <= 1'b0;
            end else begin
              cmd_done <= 1'b1;
              command_held <= 1'b0;
            end
          end

        default:
          state <= IDLE;
      endcase
    end

  // operands of the operation in progress
  always_ff @(posedge clock)
    case (state)
      IDLE: begin
        active_scrub <= !command_held;
        active_tree <= command_held ? command_op == OP_WRITE_TREE || command_op == OP_READ_TREE : scrub_pending_tree;
        active_row <= command_held ? command_row : scrub_pending_row;
        copy <= command_held && LANES > 1 ? command_lane : 1'b0;
        drain <= DRAIN_SEPARATOR;
      end

      LOAD:
        pending <= '1;

      WRITE: begin
        pending <= pending_left;
        if (pending_left == '0 && active_scrub && !last_copy)
          copy <= copy + 1'b1;
        drain <= active_scrub || !active_tree ? DRAIN_RULE : DRAIN_TREE;
      end

      CAPTURE:
        beat <= 3'd0;

      BEAT: begin
        beat <= beat + 3'd1;
        drain <= 3'd0;
      end

      CHECK: begin
        // the event keeps its own copy number, because the next read may start now
        scrub_event_lane <= copy;
        pending <= copy_select;
        if (!check_corrected && !last_copy)
          copy <= copy + 1'b1;
        drain <= 3'd0;
      end

      DRAIN:
        drain <= drain - 3'd1;

      default: ;
    endcase

  // row register: write data, read data and scrub correction
  always_ff @(posedge clock)
    case (state)
      LOAD:    write_row <= encoded_row ^ flip_mask;
      CAPTURE: write_row <= captured_row;
      CHECK:   write_row <= check_row;
      default: ;
    endcase

  // read beats
  always_ff @(posedge clock) begin
    read_valid <= reset_n && state == BEAT;
    read_word <= reset_n && state == BEAT ? write_row[32 * beat +: 32] : 32'd0;
  end

  // separator write data
  assign separator_index = command_row[2:0];
  assign separator_value = command_data[31:0];
  assign separator_parity = ^{command_data[31:0], command_flip_a[8]};

  // scrub event
  assign scrub_table_tree = active_tree;
  assign scrub_event_row = active_row;

endmodule
