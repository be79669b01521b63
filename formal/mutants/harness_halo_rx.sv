// Halo receiver under the sequencer's configuration rules

module harness_halo_rx
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] west_halo_data,
  input  logic [7:0] west_halo_tag,
  input  logic west_halo_valid,
  output logic [LAYERS-1:0] west_credit,
  input  logic pass_active,
  input  logic pass_start,
  input  logic west_present,
  input  logic [1:0] last_layer_index,
  input  layer_cfg_t [LAYERS-1:0] layer_cfg,
  input  logic row_free,
  input  logic [1:0] row_free_layer,
  output logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows,
  input  logic halo_read,
  input  logic [7:0] halo_read_address,
  output logic [15:0] halo_read_data,
  output logic halo_error_valid,
  output logic [7:0] halo_flags,
  input  logic halo_error_ready
);

  cpe_halo_rx u_rx (.*);

  // configuration of the last cycle
  logic previous_active;
  logic [1:0] previous_last;
  layer_cfg_t [LAYERS-1:0] previous_cfg;
  logic previous_present;

  always_ff @(posedge clk) begin
    previous_active <= pass_active;
    previous_last <= last_layer_index;
    previous_cfg <= layer_cfg;
    previous_present <= west_present;
  end

  // A pass starts with pass_start and keeps its configuration until it ends. Each layer of the pass has
  // 1 to 32 channels and a ring of 6 rows when pooled, 5 rows when it is unpooled, follows another layer and
  // has at most 15 channels, and 4 rows otherwise. Rows are freed only on the layers of the pass.
  always_comb begin
    if (!rst_n) begin
      assume (!pass_active && !pass_start);
    end
    if (pass_start) begin
      assume (pass_active);
    end
    if (pass_active && !pass_start) begin
      assume (previous_active && last_layer_index == previous_last && layer_cfg == previous_cfg &&
              west_present == previous_present);
    end
    if (row_free) begin
      assume (pass_active && row_free_layer <= last_layer_index);
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (pass_active && 2'(l) <= last_layer_index) begin
        assume (layer_cfg[l].cin != '0 && layer_cfg[l].cin <= 6'(MAX_CIN));
        assume (layer_cfg[l].ring_rows == (layer_cfg[l].pool ? 3'd6 :
                                           (l != 0 && layer_cfg[l].cin <= 6'd15) ? 3'd5 : 3'd4));
        assume ({1'b0, layer_cfg[l].ring_words} == 9'(layer_cfg[l].cin) * 9'(layer_cfg[l].ring_rows));
      end
    end
  end

  // ring offsets stay on whole rows of the ring
  always_comb begin
    if (rst_n && pass_active && !pass_start) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) <= last_layer_index) begin
          assert (u_rx.row_offset[l] < layer_cfg[l].ring_words);
          assert (u_rx.row_offset[l] % {2'b00, layer_cfg[l].cin} == 8'd0);
        end else begin
          assert (u_rx.credits_granted[l] == '0 && u_rx.credits_sent[l] == '0 && u_rx.rows_complete[l] == '0);
        end
      end
    end
  end

`ifdef COVER
  // ring offsets that wrap under the rules, one of them in a ring of 5 rows
  always_comb begin
    cover (rst_n && u_rx.accept && u_rx.row_end && u_rx.offset_sum == {1'b0, layer_cfg[u_rx.in_layer].ring_words});
    cover (rst_n && u_rx.accept && u_rx.row_end && u_rx.offset_sum == {1'b0, layer_cfg[u_rx.in_layer].ring_words} &&
           layer_cfg[u_rx.in_layer].ring_rows == 3'd5);
  end
`endif

endmodule
