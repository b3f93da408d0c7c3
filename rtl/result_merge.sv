module result_merge #(
  parameter int LANES  = 2,
  parameter int COLUMN = 0
) (
  input  logic                 core_clk,

  input  logic [LANES-1:0]     west_corrected,
  input  logic [LANES-1:0]     west_error,
  input  logic [LANES-1:0]     west_hit,
  input  logic [12*LANES-1:0]  west_priority,
  input  logic [3*LANES-1:0]   west_set,
  input  logic [9*LANES-1:0]   west_leaf,
  input  logic [4*LANES-1:0]   west_action,

  input  logic [LANES-1:0]     north_corrected,
  input  logic [LANES-1:0]     north_error,
  input  logic [LANES-1:0]     north_hit,
  input  logic [12*LANES-1:0]  north_priority,
  input  logic [9*LANES-1:0]   north_leaf,
  input  logic [4*LANES-1:0]   north_action,

  input  logic [LANES-1:0]     south_corrected,
  input  logic [LANES-1:0]     south_error,
  input  logic [LANES-1:0]     south_hit,
  input  logic [12*LANES-1:0]  south_priority,
  input  logic [9*LANES-1:0]   south_leaf,
  input  logic [4*LANES-1:0]   south_action,

  output logic [LANES-1:0]     best_corrected,
  output logic [LANES-1:0]     best_error,
  output logic [LANES-1:0]     best_hit,
  output logic [12*LANES-1:0]  best_priority,
  output logic [3*LANES-1:0]   best_set,
  output logic [9*LANES-1:0]   best_leaf,
  output logic [4*LANES-1:0]   best_action
);

  localparam logic [2:0] NORTH_SET = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SET = 3'(COLUMN + 3);

  // Candidates come from different sets, so the lower index is the lower set
  // number and the leaf never has to be compared.
  function automatic logic beats(
    input logic        a_error,
    input logic        a_hit,
    input logic [11:0] a_priority,
    input logic [2:0]  a_set,
    input logic        b_error,
    input logic        b_hit,
    input logic [11:0] b_priority,
    input logic [2:0]  b_set
  );
    if (a_error || b_error) begin
      return a_error && (!b_error || a_set < b_set);
    end
    return a_hit && (!b_hit || a_priority > b_priority || (a_priority == b_priority && a_set < b_set));
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    if (COLUMN == 0) begin : gen_direct
      logic north_over_west;
      logic north_over_south;
      logic south_over_west;
      logic take_north;
      logic take_south;

      assign north_over_west = beats(north_error[lane], north_hit[lane], north_priority[12*lane +: 12], NORTH_SET,
                                     west_error[lane], west_hit[lane], west_priority[12*lane +: 12], west_set[3*lane +: 3]);
      assign north_over_south = beats(north_error[lane], north_hit[lane], north_priority[12*lane +: 12], NORTH_SET,
                                      south_error[lane], south_hit[lane], south_priority[12*lane +: 12], SOUTH_SET);
      assign south_over_west = beats(south_error[lane], south_hit[lane], south_priority[12*lane +: 12], SOUTH_SET,
                                     west_error[lane], west_hit[lane], west_priority[12*lane +: 12], west_set[3*lane +: 3]);
      assign take_north = north_over_west & north_over_south;
      assign take_south = ~take_north & south_over_west & ~north_over_south;

      // a corrected row in any set marks the lookup, which is counted once
      always_ff @(posedge core_clk) begin
        best_corrected[lane] <= west_corrected[lane] | north_corrected[lane] | south_corrected[lane];
      end

      always_ff @(posedge core_clk) begin
        if (take_north) begin
          best_error[lane] <= north_error[lane];
          best_hit[lane] <= north_hit[lane];
          best_priority[12*lane +: 12] <= north_priority[12*lane +: 12];
          best_set[3*lane +: 3] <= NORTH_SET;
          best_leaf[9*lane +: 9] <= north_leaf[9*lane +: 9];
          best_action[4*lane +: 4] <= north_action[4*lane +: 4];
        end else if (take_south) begin
          best_error[lane] <= south_error[lane];
          best_hit[lane] <= south_hit[lane];
          best_priority[12*lane +: 12] <= south_priority[12*lane +: 12];
          best_set[3*lane +: 3] <= SOUTH_SET;
          best_leaf[9*lane +: 9] <= south_leaf[9*lane +: 9];
          best_action[4*lane +: 4] <= south_action[4*lane +: 4];
        end else begin
          best_error[lane] <= west_error[lane];
          best_hit[lane] <= west_hit[lane];
          best_priority[12*lane +: 12] <= west_priority[12*lane +: 12];
          best_set[3*lane +: 3] <= west_set[3*lane +: 3];
          best_leaf[9*lane +: 9] <= west_leaf[9*lane +: 9];
          best_action[4*lane +: 4] <= west_action[4*lane +: 4];
        end
      end
    end else begin : gen_hop
      // The running best crosses a column pitch, so it is registered on
      // arrival and compared in the next cycle. It then takes two edges per
      // column while the keys take one, so the local best of column c is held
      // for c cycles.
      logic        hop_corrected;
      logic        hop_error;
      logic        hop_hit;
      logic [11:0] hop_priority;
      logic [2:0]  hop_set;
      logic [8:0]  hop_leaf;
      logic [3:0]  hop_action;

      always_ff @(posedge core_clk) begin
        hop_corrected <= west_corrected[lane];
        hop_error <= west_error[lane];
        hop_hit <= west_hit[lane];
        hop_priority <= west_priority[12*lane +: 12];
        hop_set <= west_set[3*lane +: 3];
        hop_leaf <= west_leaf[9*lane +: 9];
        hop_action <= west_action[4*lane +: 4];
      end

      // local best of the two sets
      logic        south_over_north;
      logic        local_corrected [COLUMN];
      logic        local_error [COLUMN];
      logic        local_hit [COLUMN];
      logic [11:0] local_priority [COLUMN];
      logic        local_south [COLUMN];
      logic [8:0]  local_leaf [COLUMN];
      logic [3:0]  local_action [COLUMN];

      assign south_over_north = beats(south_error[lane], south_hit[lane], south_priority[12*lane +: 12], SOUTH_SET,
                                      north_error[lane], north_hit[lane], north_priority[12*lane +: 12], NORTH_SET);

      always_ff @(posedge core_clk) begin
        local_corrected[0] <= north_corrected[lane] | south_corrected[lane];
        if (south_over_north) begin
          local_error[0] <= south_error[lane];
          local_hit[0] <= south_hit[lane];
          local_priority[0] <= south_priority[12*lane +: 12];
          local_south[0] <= 1'b1;
          local_leaf[0] <= south_leaf[9*lane +: 9];
          local_action[0] <= south_action[4*lane +: 4];
        end else begin
          local_error[0] <= north_error[lane];
          local_hit[0] <= north_hit[lane];
          local_priority[0] <= north_priority[12*lane +: 12];
          local_south[0] <= 1'b0;
          local_leaf[0] <= north_leaf[9*lane +: 9];
          local_action[0] <= north_action[4*lane +: 4];
        end
        for (int stage = 1; stage < COLUMN; stage++) begin
          local_corrected[stage] <= local_corrected[stage - 1];
          local_error[stage] <= local_error[stage - 1];
          local_hit[stage] <= local_hit[stage - 1];
          local_priority[stage] <= local_priority[stage - 1];
          local_south[stage] <= local_south[stage - 1];
          local_leaf[stage] <= local_leaf[stage - 1];
          local_action[stage] <= local_action[stage - 1];
        end
      end

      // local best against the running best
      logic [2:0] local_set;
      logic       local_over_hop;

      assign local_set = local_south[COLUMN - 1] ? SOUTH_SET : NORTH_SET;
      assign local_over_hop = beats(local_error[COLUMN - 1], local_hit[COLUMN - 1], local_priority[COLUMN - 1], local_set,
                                    hop_error, hop_hit, hop_priority, hop_set);

      always_ff @(posedge core_clk) begin
        best_corrected[lane] <= hop_corrected | local_corrected[COLUMN - 1];
      end

      always_ff @(posedge core_clk) begin
        if (local_over_hop) begin
          best_error[lane] <= local_error[COLUMN - 1];
          best_hit[lane] <= local_hit[COLUMN - 1];
          best_priority[12*lane +: 12] <= local_priority[COLUMN - 1];
          best_set[3*lane +: 3] <= local_set;
          best_leaf[9*lane +: 9] <= local_leaf[COLUMN - 1];
          best_action[4*lane +: 4] <= local_action[COLUMN - 1];
        end else begin
          best_error[lane] <= hop_error;
          best_hit[lane] <= hop_hit;
          best_priority[12*lane +: 12] <= hop_priority;
          best_set[3*lane +: 3] <= hop_set;
          best_leaf[9*lane +: 9] <= hop_leaf;
          best_action[4*lane +: 4] <= hop_action;
        end
      end
    end
  end

endmodule
