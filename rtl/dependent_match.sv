module dependent_match #(
  parameter int LANES = 2
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic [104*LANES-1:0]  key_tuple,

  input  logic                  write_request,
  input  logic [3:0]            write_request_entry,
  input  logic [3:0]            write_request_word,
  input  logic [31:0]           write_request_data,
  input  logic                  write_request_parity,
  input  logic                  write_request_flip,

  input  logic [3:0]            read_entry,
  input  logic [3:0]            read_word,
  output logic [31:0]           read_data,

  output logic [LANES-1:0]      result_error,
  output logic [LANES-1:0]      result_hit,
  output logic [12*LANES-1:0]   result_priority,
  output logic [4*LANES-1:0]    result_entry,
  output logic [4*LANES-1:0]    result_action
);

  localparam int ENTRIES = 16;

  // the match waits until edge 5, so the select, with a register after each
  // of its first two levels, ends at edge 11 in time for the column-0 merge
  localparam int MATCH_DELAY = 5;
  localparam int PIECES = 8;

  logic [103:0] entry_value [ENTRIES];
  logic [103:0] entry_mask [ENTRIES];
  logic [11:0]  entry_priority [ENTRIES];
  logic [3:0]   entry_action [ENTRIES];
  logic         entry_valid [ENTRIES];
  logic         parity_value [ENTRIES];
  logic         parity_mask [ENTRIES];
  logic         parity_priority [ENTRIES];
  logic         parity_action [ENTRIES];
  logic         parity_valid [ENTRIES];

  logic [3:0]   value_word_parity [ENTRIES];
  logic [3:0]   mask_word_parity [ENTRIES];
  logic         late_parity_value [ENTRIES];
  logic         late_parity_mask [ENTRIES];
  logic         parity_error;

  // entry writes
  // The update engine stands beside the array, and a write is registered
  // once more inside it, so that the field parity below has a cycle of its
  // own across the array.
  logic        write_enable;
  logic [3:0]  write_entry;
  logic [3:0]  write_word;
  logic [31:0] write_data;
  logic        write_data_parity;
  logic        write_flip;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
    end
    write_entry <= write_request_entry;
    write_word <= write_request_word;
    write_data <= write_request_data;
    write_data_parity <= write_request_parity;
    write_flip <= write_request_flip;
  end


  // Each entry has its own registers and write decode. A write through a
  // variable entry index and a variable word slice was lost by one reading
  // of the RTL, so every slice below is fixed.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic [103:0] value;
    logic [103:0] mask;
    logic [11:0]  priority_field;
    logic [3:0]   action;
    logic         valid;
    logic         value_parity;
    logic         mask_parity;
    logic         priority_parity;
    logic         action_parity;
    logic         valid_parity;
    logic         selected;
    logic [3:0]   written_value_parity;
    logic [3:0]   written_mask_parity;

    assign selected = write_enable && write_entry == 4'(e);

    // Field parity is rebuilt from the entry's stored parities of the other
    // words of the field, with write_data_parity for the word written, which
    // covers the bits that the word stores (bits 7:0 for words 3 and 7). The
    // stored parities lag the entry by one cycle, which is far shorter than
    // the spacing of two register accesses.
    always_comb begin
      written_value_parity = value_word_parity[e];
      written_value_parity[write_word[1:0]] = write_data_parity;
      written_mask_parity = mask_word_parity[e];
      written_mask_parity[write_word[1:0]] = write_data_parity;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        value <= '0;
        mask <= '0;
        priority_field <= '0;
        action <= '0;
        valid <= 1'b0;
        value_parity <= 1'b0;
        mask_parity <= 1'b0;
        priority_parity <= 1'b0;
        action_parity <= 1'b0;
        valid_parity <= 1'b0;
      end else if (selected) begin
        case (write_word)
          4'd0: value[31:0] <= write_data;
          4'd1: value[63:32] <= write_data;
          4'd2: value[95:64] <= write_data;
          4'd3: value[103:96] <= write_data[7:0];
          4'd4: mask[31:0] <= write_data;
          4'd5: mask[63:32] <= write_data;
          4'd6: mask[95:64] <= write_data;
          4'd7: mask[103:96] <= write_data[7:0];
          4'd8: begin
            priority_field <= write_data[11:0];
            action <= write_data[19:16];
            valid <= write_data[24];
            priority_parity <= ^write_data[11:0] ^ write_flip;
            action_parity <= ^write_data[19:16];
            valid_parity <= write_data[24];
          end
          default: begin
          end
        endcase

        if (write_word <= 4'd3) begin
          value_parity <= ^written_value_parity ^ write_flip;
        end
        if (write_word >= 4'd4 && write_word <= 4'd7) begin
          mask_parity <= ^written_mask_parity ^ write_flip;
        end
      end
    end

    assign entry_value[e] = value;
    assign entry_mask[e] = mask;
    assign entry_priority[e] = priority_field;
    assign entry_action[e] = action;
    assign entry_valid[e] = valid;
    assign parity_value[e] = value_parity;
    assign parity_mask[e] = mask_parity;
    assign parity_priority[e] = priority_parity;
    assign parity_action[e] = action_parity;
    assign parity_valid[e] = valid_parity;
  end

  // entry read, over two cycles
  // The address is registered inside the array in the first cycle and the
  // word is picked next to each pair of entries in the second. The pair is
  // selected on the way to the update engine beside the array, whose read
  // data register takes it.
  logic [31:0] read_pair [8];
  logic [2:0]  read_pair_select;

  function automatic logic [31:0] entry_word(input logic [3:0] entry, input logic [3:0] word);
    case (word)
      4'd0, 4'd1, 4'd2: return entry_value[entry][32*word[1:0] +: 32];
      4'd3: return {24'h0, entry_value[entry][103:96]};
      4'd4, 4'd5, 4'd6: return entry_mask[entry][32*word[1:0] +: 32];
      4'd7: return {24'h0, entry_mask[entry][103:96]};
      4'd8: return {7'h0, entry_valid[entry], 4'h0, entry_action[entry], 4'h0, entry_priority[entry]};
      default: return 32'h0;
    endcase
  endfunction

  logic [3:0] read_entry_held;
  logic [3:0] read_word_held;

  always_ff @(posedge core_clk) begin
    read_entry_held <= read_entry;
    read_word_held <= read_word;
  end

  always_ff @(posedge core_clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      read_pair[pair] <= entry_word({3'(pair), read_entry_held[0]}, read_word_held);
    end
    read_pair_select <= read_entry_held[3:1];
  end

  assign read_data = read_pair[read_pair_select];

  // parity check
  logic [ENTRIES-1:0] entry_parity_error;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < 3; w++) begin
        value_word_parity[e][w] <= ^entry_value[e][32*w +: 32];
        mask_word_parity[e][w] <= ^entry_mask[e][32*w +: 32];
      end
      value_word_parity[e][3] <= ^entry_value[e][103:96];
      mask_word_parity[e][3] <= ^entry_mask[e][103:96];
    end
  end

  // The stored value and mask parities are checked one cycle late, like the
  // word parities, so a write never shows a false error for one cycle.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      late_parity_value[e] <= parity_value[e];
      late_parity_mask[e] <= parity_mask[e];
    end
  end

  // The entry checks and their OR take a register each, because the entries
  // spread over the array. A lookup whose key arrives within a few cycles of a
  // DEP write may see the old or the new error state.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_parity_error[e] <= (^value_word_parity[e] ^ late_parity_value[e])
                             | (^mask_word_parity[e] ^ late_parity_mask[e])
                             | (^entry_priority[e] ^ parity_priority[e])
                             | (^entry_action[e] ^ parity_action[e])
                             | (entry_valid[e] ^ parity_valid[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    parity_error <= |entry_parity_error;
  end

  // per lane match and priority select
  // One level of the 16-entry select per edge, edges 8 to 11. On a tie the
  // lower entry, always the left one of a pair, wins. Each level keeps only
  // the entry bits below its own position.
  function automatic logic left_wins(
    input logic        left_match,
    input logic [11:0] left_priority,
    input logic        right_match,
    input logic [11:0] right_priority
  );
    return left_match && (!right_match || left_priority >= right_priority);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [ENTRIES-1:0] match_line [4:MATCH_DELAY];

    logic [7:0]         eight_match;
    logic [11:0]        eight_priority [8];
    logic               eight_entry [8];
    logic [3:0]         eight_action [8];

    logic [7:0]         eight_held_match;
    logic [11:0]        eight_held_priority [8];
    logic               eight_held_entry [8];
    logic [3:0]         eight_held_action [8];

    logic [3:0]         four_match;
    logic [11:0]        four_priority [4];
    logic [1:0]         four_entry [4];
    logic [3:0]         four_action [4];

    logic [3:0]         four_held_match;
    logic [11:0]        four_held_priority [4];
    logic [1:0]         four_held_entry [4];
    logic [3:0]         four_held_action [4];

    logic [1:0]         two_match;
    logic [11:0]        two_priority [2];
    logic [2:0]         two_entry [2];
    logic [3:0]         two_action [2];

    logic               final_match;
    logic [11:0]        final_priority;
    logic [3:0]         final_entry;
    logic [3:0]         final_action;

    // The array stands about 200 um east of the ingress registers, so the key
    // takes one register on the way at edge 1 and is copied beside the array
    // at edge 2. Each group of four entries has its own copy, so that one key
    // bit drives four compares rather than sixteen across the array.
    logic [103:0]       key_hop;
    logic [103:0]       key_copy [ENTRIES/4];

    always_ff @(posedge core_clk) begin
      key_hop <= key_tuple[104*lane +: 104];
    end

    always_ff @(posedge core_clk) begin
      for (int group = 0; group < ENTRIES/4; group++) begin
        key_copy[group] <= key_hop;
      end
    end

    // edge 3 compares 13-bit slices, edge 4 joins them, then wait
    logic [PIECES-1:0]  piece_match [ENTRIES];

    always_ff @(posedge core_clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        piece_match[e][0] <= entry_valid[e] & ~|((key_copy[e/4][12:0] ^ entry_value[e][12:0]) & entry_mask[e][12:0]);
        for (int piece = 1; piece < PIECES; piece++) begin
          piece_match[e][piece] <= ~|((key_copy[e/4][13*piece +: 13] ^ entry_value[e][13*piece +: 13]) & entry_mask[e][13*piece +: 13]);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match_line[4][e] <= &piece_match[e];
      end
      for (int stage = 5; stage <= MATCH_DELAY; stage++) begin
        match_line[stage] <= match_line[stage - 1];
      end
    end

    always_ff @(posedge core_clk) begin
      for (int pair = 0; pair < 8; pair++) begin
        if (left_wins(match_line[MATCH_DELAY][2*pair], entry_priority[2*pair], match_line[MATCH_DELAY][2*pair+1], entry_priority[2*pair+1])) begin
          eight_match[pair] <= 1'b1;
          eight_priority[pair] <= entry_priority[2*pair];
          eight_entry[pair] <= 1'b0;
          eight_action[pair] <= entry_action[2*pair];
        end else begin
          eight_match[pair] <= match_line[MATCH_DELAY][2*pair+1];
          eight_priority[pair] <= entry_priority[2*pair+1];
          eight_entry[pair] <= 1'b1;
          eight_action[pair] <= entry_action[2*pair+1];
        end
      end
    end

    // The first two levels gather candidates from all over the array, so
    // each is registered once more before the next compare.
    always_ff @(posedge core_clk) begin
      eight_held_match <= eight_match;
      eight_held_priority <= eight_priority;
      eight_held_entry <= eight_entry;
      eight_held_action <= eight_action;
    end

    always_ff @(posedge core_clk) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (left_wins(eight_held_match[2*pair], eight_held_priority[2*pair], eight_held_match[2*pair+1], eight_held_priority[2*pair+1])) begin
          four_match[pair] <= 1'b1;
          four_priority[pair] <= eight_held_priority[2*pair];
          four_entry[pair] <= {1'b0, eight_held_entry[2*pair]};
          four_action[pair] <= eight_held_action[2*pair];
        end else begin
          four_match[pair] <= eight_held_match[2*pair+1];
          four_priority[pair] <= eight_held_priority[2*pair+1];
          four_entry[pair] <= {1'b1, eight_held_entry[2*pair+1]};
          four_action[pair] <= eight_held_action[2*pair+1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      four_held_match <= four_match;
      four_held_priority <= four_priority;
      four_held_entry <= four_entry;
      four_held_action <= four_action;
    end

    always_ff @(posedge core_clk) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (left_wins(four_held_match[2*pair], four_held_priority[2*pair], four_held_match[2*pair+1], four_held_priority[2*pair+1])) begin
          two_match[pair] <= 1'b1;
          two_priority[pair] <= four_held_priority[2*pair];
          two_entry[pair] <= {1'b0, four_held_entry[2*pair]};
          two_action[pair] <= four_held_action[2*pair];
        end else begin
          two_match[pair] <= four_held_match[2*pair+1];
          two_priority[pair] <= four_held_priority[2*pair+1];
          two_entry[pair] <= {1'b1, four_held_entry[2*pair+1]};
          two_action[pair] <= four_held_action[2*pair+1];
        end
      end
    end

    // the parity error overrides the match
    always_comb begin
      if (left_wins(two_match[0], two_priority[0], two_match[1], two_priority[1])) begin
        final_match = 1'b1;
        final_priority = two_priority[0];
        final_entry = {1'b0, two_entry[0]};
        final_action = two_action[0];
      end else begin
        final_match = two_match[1];
        final_priority = two_priority[1];
        final_entry = {1'b1, two_entry[1]};
        final_action = two_action[1];
      end
    end

    always_ff @(posedge core_clk) begin
      result_error[lane] <= parity_error;
      result_hit[lane] <= final_match & ~parity_error;
      result_priority[12*lane +: 12] <= (final_match & ~parity_error) ? final_priority : 12'h0;
      result_entry[4*lane +: 4] <= (final_match & ~parity_error) ? final_entry : 4'h0;
      result_action[4*lane +: 4] <= (final_match & ~parity_error) ? final_action : 4'h0;
    end
  end

endmodule
