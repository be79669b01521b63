// Window rule that the MAC array proof assumes

module rules_act_window
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tap_valid,
  input  logic tap_first,
  input  logic tap_last,
  input  logic [1:0] tap_kx,
  input  logic tap_row_zero,
  input  logic tap_halo_zero,
  input  unit_t tap_unit,
  input  logic [COLS*8-1:0] rowbuf_read_data,
  input  logic [15:0] halo_read_data,
  input  logic [LANES*8-1:0] weight_read_data,
  output logic window_valid
);

  /* verilator lint_off PINCONNECTEMPTY */
  cpe_act_window u_act_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .tap_kx           (tap_kx),
    .tap_row_zero     (tap_row_zero),
    .tap_halo_zero    (tap_halo_zero),
    .tap_unit         (tap_unit),
    .rowbuf_read_data (rowbuf_read_data),
    .halo_read_data   (halo_read_data),
    .weight_read_data (weight_read_data),
    .window_valid     (window_valid),
    .window_first     (),
    .window_last      (),
    .window_columns   (),
    .window_weight    (),
    .window_unit      (),
    .next_unit_start  (),
    .next_param_base  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // no tap reaches the MAC array in reset
  always_comb begin
    if (!rst_n) begin
      assert (!window_valid);
    end
  end

endmodule
