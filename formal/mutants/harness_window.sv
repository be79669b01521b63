// Window and MAC array

module harness_window
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
  output unit_t window_unit,
  output logic next_unit_start,
  output logic [5:0] next_param_base,
  output logic shadow_load,
  output logic drain_valid,
  output logic [3:0] drain_column,
  output logic [LANES*24-1:0] drain_data
);

  logic window_valid;
  logic window_first;
  logic window_last;
  logic [COLS*8-1:0] window_columns;
  logic [LANES*8-1:0] window_weight;

  cpe_act_window u_act_window (.*);

  cpe_mac_array u_mac_array (.*);

endmodule
