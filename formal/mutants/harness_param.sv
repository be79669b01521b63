// Ingress and its parameter table

module harness_param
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
  input  logic next_unit_start,
  input  logic [5:0] next_param_base,
  input  unit_t drain_unit,
  input  logic shadow_load,
  input  logic drain_valid,
  input  logic [3:0] drain_column,
  input  logic [LANES*24-1:0] drain_data,
  output logic result_valid,
  output logic [3:0] result_column,
  output logic [LANES*8-1:0] result_data,
  output unit_t result_unit
);

  logic param_write;
  logic [5:0] param_address;
  logic [79:0] param_data;

  cpe_ingress u_ingress (.*);

  cpe_requant u_requant (.*);

  // The table holds the last parameter pair at its two entries once it is written.
  logic [5:0] following;
  assign following = param_address + 6'd1;

  for (genvar entry = 0; entry < PARAM_ENTRIES; entry++) begin : g_entry
    always_comb begin
      if (rst_n && !param_write && param_address == 6'(entry)) begin
        assert (u_requant.table_entries[40*entry +: 40] == param_data[39:0]);
      end
      if (rst_n && !param_write && following == 6'(entry)) begin
        assert (u_requant.table_entries[40*entry +: 40] == param_data[79:40]);
      end
    end
  end

endmodule
