// Weight store, window and MAC array under the sequencer's tap rules

module harness_weight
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
  input  logic [TAP_BITS-1:0] weight_read_address,
  input  logic weight_write,
  input  logic [7:0] weight_write_address,
  input  logic [127:0] weight_write_data,
  output unit_t window_unit,
  output logic next_unit_start,
  output logic [5:0] next_param_base,
  output logic shadow_load,
  output logic drain_valid,
  output logic [3:0] drain_column,
  output logic [LANES*24-1:0] drain_data
);

  localparam int GROUPS = COLS / 4;

  logic weight_read;
  logic [LANES*8-1:0] weight_read_data;
  logic window_valid;
  logic window_first;
  logic window_last;
  logic [COLS*8-1:0] window_columns;
  logic [LANES*8-1:0] window_weight;

  // The sequencer loads weight_read and tap_valid from the same flop input.
  assign weight_read = tap_valid;

  cpe_weight_store u_weight_store (.*);

  cpe_act_window u_act_window (.*);

  cpe_mac_array u_mac_array (.*);

  // tap of the last cycle
  logic previous_tap_valid;

  always_ff @(posedge clk) begin
    previous_tap_valid <= tap_valid;
  end

  // The sequencer sends no tap in reset, marks only a valid tap first, and starts every run of taps with a
  // first tap. The ingress writes weights only while the sequencer is idle, so never beside a tap.
  always_comb begin
    if (!rst_n) begin
      assume (!tap_valid && !tap_first);
    end
    if (tap_first) begin
      assume (tap_valid);
    end
    if (rst_n && tap_valid && !tap_first) begin
      assume (previous_tap_valid);
    end
    if (tap_valid) begin
      assume (!weight_write);
    end
  end

  // accumulators loaded from a valid product
  logic [GROUPS-1:0] sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= u_mac_array.product_valid;
    end
  end

  // Each stage after the first tap of a run has its stage before it valid in the last cycle.
  always_comb begin
    if (rst_n && u_act_window.delay_valid[0] && !u_act_window.delay_first[0]) begin
      assert (u_act_window.delay_valid[1]);
    end
    if (rst_n && u_act_window.delay_valid[1] && !u_act_window.delay_first[1]) begin
      assert (u_act_window.delay_valid[2]);
    end
    if (rst_n && u_act_window.delay_valid[2] && !u_act_window.delay_first[2]) begin
      assert (window_valid);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (rst_n && window_valid && !window_first) begin
        assert (u_mac_array.group_valid[g]);
      end
      if (rst_n && u_mac_array.group_valid[g] && !u_mac_array.group_first[g]) begin
        assert (u_mac_array.product_valid[g]);
      end
      if (rst_n && u_mac_array.product_valid[g] && !u_mac_array.product_first[4*g]) begin
        assert (sum_valid[g]);
      end
    end
    for (int i = 0; i < RD_LATENCY; i++) begin
      if (rst_n && u_act_window.delay_first[i]) begin
        assert (u_act_window.delay_valid[i]);
      end
    end
  end

  // Cycles in which the weight path may differ: the mutant reads the first SRAM when no tap reads, so its
  // read data, and all that is loaded from it outside a tap's slot, may differ.
  (* keep *) logic idle_request;
  (* keep *) logic idle_macro;
  (* keep *) logic idle_read_register;
  (* keep *) logic idle_window;
  (* keep *) logic idle_group_0;
  (* keep *) logic idle_product_0;
  (* keep *) logic idle_sum_0;
  (* keep *) logic idle_group_1;
  (* keep *) logic idle_product_1;
  (* keep *) logic idle_sum_1;
  (* keep *) logic idle_group_2;
  (* keep *) logic idle_product_2;
  (* keep *) logic idle_sum_2;
  (* keep *) logic idle_group_3;
  (* keep *) logic idle_product_3;
  (* keep *) logic idle_sum_3;

  assign idle_request = !rst_n || !u_act_window.delay_valid[0];
  assign idle_macro = !rst_n || !u_act_window.delay_valid[1] || u_weight_store.select_delay[1];
  assign idle_read_register = !rst_n || !u_act_window.delay_valid[2] || u_weight_store.select_delay[2];
  assign idle_window = !rst_n || !window_valid;
  assign idle_group_0 = !rst_n || !u_mac_array.group_valid[0];
  assign idle_product_0 = !rst_n || !u_mac_array.product_valid[0];
  assign idle_sum_0 = !rst_n || !sum_valid[0];
  assign idle_group_1 = !rst_n || !u_mac_array.group_valid[1];
  assign idle_product_1 = !rst_n || !u_mac_array.product_valid[1];
  assign idle_sum_1 = !rst_n || !sum_valid[1];
  assign idle_group_2 = !rst_n || !u_mac_array.group_valid[2];
  assign idle_product_2 = !rst_n || !u_mac_array.product_valid[2];
  assign idle_sum_2 = !rst_n || !sum_valid[2];
  assign idle_group_3 = !rst_n || !u_mac_array.group_valid[3];
  assign idle_product_3 = !rst_n || !u_mac_array.product_valid[3];
  assign idle_sum_3 = !rst_n || !sum_valid[3];

endmodule
