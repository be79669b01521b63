// Ingress under the sequencer's rules for layer 0

module harness_ingress
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,
  input  logic idle,
  input  logic pass_active,
  input  logic pass_start,
  input  logic east_present,
  input  logic [5:0] first_cin,
  input  logic [ROW_BITS-1:0] first_height,
  input  logic first_pool,
  input  logic [7:0] first_ring_words,
  input  logic [ROW_BITS-1:0] rows_freed,
  output logic pass_valid,
  output pass_cmd_t pass_cmd,
  input  logic pass_ready,
  output logic bad_opcode_valid,
  output logic [3:0] bad_opcode,
  input  logic bad_opcode_ready,
  output logic row_done,
  output logic pixel_write,
  output logic [7:0] pixel_write_address,
  output logic [127:0] pixel_write_data,
  input  logic pixel_write_ready,
  output logic halo_valid,
  output logic [15:0] halo_data,
  output logic [7:0] halo_tag,
  input  logic halo_ready,
  input  logic [2:0] credit_count,
  output logic credit_take,
  output logic weight_write,
  output logic [7:0] weight_write_address,
  output logic [127:0] weight_write_data,
  output logic param_write,
  output logic [5:0] param_address,
  output logic [79:0] param_data
);

  cpe_ingress u_ingress (.*);

  // inputs of the last cycle
  logic previous_active;
  logic previous_pool;
  logic [ROW_BITS-1:0] previous_freed;

  always_ff @(posedge clk) begin
    previous_active <= pass_active;
    previous_pool <= first_pool;
    previous_freed <= rows_freed;
  end

  // A pass starts with pass_start and keeps the pooling of layer 0 until it ends. Within a pass the count of
  // freed rows of layer 0 starts at 0 and grows by at most one a cycle, never past the layer's height.
  always_comb begin
    if (!rst_n) begin
      assume (!pass_active && !pass_start);
    end
    if (pass_start) begin
      assume (pass_active && rows_freed == '0);
    end
    if (pass_active && !pass_start) begin
      assume (previous_active && first_pool == previous_pool);
      assume (rows_freed == previous_freed || rows_freed == previous_freed + 10'd1);
      assume (rows_freed != '1);
    end
  end

  // Every row that has begun was let in under a free slot, which stays free.
  always_comb begin
    if (rst_n && pass_active && !pass_start && u_ingress.pixel_channel != '0) begin
      assert (u_ingress.slot_free);
    end
  end

`ifdef COVER
  // a row of more than 16 channels written past channel 16 under the rules
  always_comb begin
    cover (rst_n && pass_active && u_ingress.pixel_channel == 5'd16 && pixel_write && pixel_write_ready);
  end
`endif

endmodule
