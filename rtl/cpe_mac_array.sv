// MAC array

module cpe_mac_array
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  window_valid,
  input  logic                  window_first,
  input  logic                  window_last,
  input  logic [COLS*8-1:0]     window_columns,
  input  logic [LANES*8-1:0]    window_weight,
  output logic                  shadow_load,
  output logic                  drain_valid,
  output logic [3:0]            drain_column,
  output logic [LANES*24-1:0]   drain_data
);

  localparam int GROUPS = COLS / 4;

  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_last;
  logic [GROUPS-1:0] product_valid;
  logic [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] shadow_enable;
  logic [GROUPS-1:0] shadow_clk;
  logic [COLS-1:0]   product_first;
  logic [COLS-1:0]   product_capture;

  logic [23:0] shadow [COLS][LANES];

  // capture at the last tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= group_valid[0] & group_last[0];
    end
  end

  // count the drained columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_column <= '0;
    end else if (shadow_load) begin
      // The sequencer spaces captures at least 16 cycles apart, so column 15 is read in or before the cycle of the next capture.
      drain_before_capture: assert (!drain_valid || drain_column == 4'd15);
      drain_valid <= 1'b1;
      drain_column <= '0;
    end else if (drain_valid) begin
      drain_valid <= drain_column != 4'd15;
      drain_column <= drain_column + 4'd1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group

    logic [LANES*8-1:0] weight_broadcast;

    // tap control by group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_first[g] <= 1'b0;
        group_last[g] <= 1'b0;
        product_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= window_valid;
        group_first[g] <= window_first;
        group_last[g] <= window_last;
        product_valid[g] <= group_valid[g];
      end
    end

    // gate the group while idle
    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (window_valid | group_valid[g] | product_valid[g] | drain_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    // gate the group's shadows outside the capture and the drain
    assign shadow_enable[g] = product_capture[4*g] | drain_valid;

    cpe_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[g])
    );

    // broadcast weights to the group
    always_ff @(posedge group_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        weight_broadcast <= '0;
      end else begin
        weight_broadcast <= window_weight;
      end
    end

    for (genvar c = 0; c < 4; c++) begin : gen_column

      localparam int X = 4 * g + c;

      logic [7:0] activation_broadcast;

      // product stage control by column
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product_first[X] <= 1'b0;
          product_capture[X] <= 1'b0;
        end else begin
          product_first[X] <= group_first[g];
          product_capture[X] <= group_valid[g] & group_last[g];
        end
      end

      // broadcast activation to the lanes
      always_ff @(posedge group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          activation_broadcast <= '0;
        end else begin
          activation_broadcast <= window_columns[8*X +: 8];
        end
      end

      for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

        logic [23:0] shadow_in;

        if (X == COLS - 1) begin : gen_end
          assign shadow_in = '0;
        end else begin : gen_next
          assign shadow_in = shadow[X+1][lane];
        end

        cpe_mac u_mac (
          .clk        (group_clk[g]),
          .shadow_clk (shadow_clk[g]),
          .rst_n      (rst_n),
          .activation (activation_broadcast),
          .weight     (weight_broadcast[8*lane +: 8]),
          .first      (product_first[X]),
          .capture    (product_capture[X]),
          .shadow_in  (shadow_in),
          .shadow     (shadow[X][lane])
        );

        // Outside the capture and the drain every shadow holds zero, so the shift that the gate stops would load
        // the same value.
        always @(posedge clk) begin
          if (rst_n && !shadow_enable[g]) begin
            shadow_idle_zero: assert (shadow[X][lane] == '0);
          end
        end

      end
    end
  end

  // column 0 feeds the drain
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_drain
    assign drain_data[24*lane +: 24] = shadow[0][lane];
  end

endmodule
