// Max pool

module cpe_pool
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  result_valid,
  input  logic [3:0]            result_column,
  input  logic [LANES*8-1:0]    result_data,
  input  unit_t                 result_unit,
  output logic                  out_valid,
  output logic [3:0]            out_column,
  output logic [LANES*8-1:0]    out_data,
  output unit_t                 out_unit,
  output logic                  out_end,
  output logic                  row_present,
  output logic [1:0]            row_present_layer
);

  localparam int PAIRS = COLS / 2;

  logic              first_column;
  logic              pooled;
  logic              odd_row;
  logic [4:0]        width;
  logic              odd_column;
  logic              in_row;
  logic              emit;
  logic              last_group;
  logic              row_ends;
  logic [1:0]        layer;
  logic              shift_pairs;
  logic              previous_clk;
  logic              pairs_clk;

  logic [LANES*8-1:0] previous;
  logic [LANES*8-1:0] pair_max;
  logic [LANES*8-1:0] block_max;
  logic [LANES*8-1:0] even_pairs [PAIRS];

  // The unit register loads at column 0, so column 0 takes its fields from the input.
  assign first_column = result_valid & (result_column == 4'd0);
  assign pooled = first_column ? result_unit.pool : out_unit.pool;
  assign odd_row = first_column ? result_unit.row[0] : out_unit.row[0];
  assign width = first_column ? result_unit.width : out_unit.width;
  assign odd_column = result_column[0];
  assign in_row = {1'b0, result_column} < width;
  assign last_group = first_column ? result_unit.last_group : out_unit.last_group;
  assign row_ends = first_column ? (!result_unit.last_layer && (!result_unit.pool || result_unit.row[0])) :
                                   (!out_unit.last_layer && (!out_unit.pool || out_unit.row[0]));
  assign layer = first_column ? result_unit.layer : out_unit.layer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_unit <= '0;
    end else if (first_column) begin
      // pooled rows pair up, even row first, within one layer and group
      pool_pairs_rows: assert (!(result_unit.pool & result_unit.row[0])
        || (out_unit.pool & !out_unit.row[0] & out_unit.layer == result_unit.layer
            & out_unit.group == result_unit.group & out_unit.row[ROW_BITS-1:1] == result_unit.row[ROW_BITS-1:1]));
      out_unit <= result_unit;
    end
  end

  // horizontal then vertical maxima
  cpe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= result_data;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic signed [7:0] left;
    logic signed [7:0] right;
    logic signed [7:0] pair;
    logic signed [7:0] above;

    assign left = previous[8*lane +: 8];
    assign right = result_data[8*lane +: 8];
    assign pair = (left > right) ? left : right;
    assign above = even_pairs[0][8*lane +: 8];
    assign pair_max[8*lane +: 8] = pair;
    assign block_max[8*lane +: 8] = (above > pair) ? above : pair;
  end

  // even row pair maxima, oldest first
  assign shift_pairs = result_valid & pooled & odd_column;

  cpe_clock_gate u_pairs_gate (
    .clk         (clk),
    .enable      (shift_pairs),
    .test_enable (scan_en),
    .gated_clk   (pairs_clk)
  );

  always_ff @(posedge pairs_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        even_pairs[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS - 1; pair++) begin
        even_pairs[pair] <= even_pairs[pair+1];
      end
      even_pairs[PAIRS-1] <= pair_max;
    end
  end

  // output column
  assign emit = result_valid & in_row & (!pooled | (odd_row & odd_column));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_column <= '0;
      out_data <= '0;
      out_end <= 1'b0;
      row_present <= 1'b0;
      row_present_layer <= '0;
    end else begin
      out_valid <= emit;
      out_column <= pooled ? {1'b0, result_column[3:1]} : result_column;
      out_data <= pooled ? block_max : result_data;
      out_end <= {1'b0, result_column} == width - 5'd1;
      // Count a written-back row of a layer that drains 16 columns present for the next layer
      // 8 cycles before its last column reaches the write-back buffer. The next layer issues 4 cycles after this
      // pulse at the earliest and reads channel c of the row, at ky = 2, 9 x c + 8 cycles after
      // its issue, so 9 x c + 4 cycles or more after that column. The buffer before it has
      // drained by then, because its row ended 16 cycles earlier or more, and the word of
      // channel c is written within 2 x c + 2 cycles, as window reads take one cycle in three.
      row_present <= result_valid && last_group && row_ends && (width == 5'd16) && (result_column == 4'd7);
      row_present_layer <= layer + 2'd1;
    end
  end

endmodule
