module result_merge #(
  parameter int         LANES     = 2,
  parameter logic [2:0] NORTH_SET = 3'd0,
  parameter logic [2:0] SOUTH_SET = 3'd3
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
  end

endmodule
