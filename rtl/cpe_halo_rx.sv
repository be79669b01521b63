// Halo receiver and halo store

module cpe_halo_rx
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // west link
  input  logic [15:0] west_halo_data,
  input  logic [7:0] west_halo_tag,
  input  logic west_halo_valid,
  output logic [LAYERS-1:0] west_credit,

  // pass configuration
  input  logic pass_active,
  input  logic pass_start,
  input  logic west_present,
  input  logic [1:0] last_layer_index,
  input  layer_cfg_t [LAYERS-1:0] layer_cfg,

  // rows freed by the sequencer, rows received
  input  logic row_free,
  input  logic [1:0] row_free_layer,
  output logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows,

  // window read port
  input  logic halo_read,
  input  logic [7:0] halo_read_address,
  output logic [15:0] halo_read_data,

  // flags
  output logic halo_error_valid,
  output logic [7:0] halo_flags,
  input  logic halo_error_ready
);

  // port registers
  logic in_valid;
  logic [15:0] in_data;
  logic [7:0] in_tag;

  // per-layer ring state
  logic [ROW_BITS-1:0] rows_complete [LAYERS];
  logic [4:0] channel [LAYERS];
  logic [7:0] row_offset [LAYERS];
  logic [ROW_BITS-1:0] credits_granted [LAYERS];
  logic [ROW_BITS-1:0] credits_sent [LAYERS];
  logic [LAYERS-1:0] mismatch_flags;
  logic [LAYERS-1:0] overrun_flags;
  logic error_reported;

  // store write and read registers
  logic input_write_enable;
  logic [7:0] input_write_address;
  logic [15:0] input_write_data;
  logic input_read_enable;
  logic [7:0] input_read_address;
  logic [15:0] sram_read_data;
  logic [15:0] read_register;

  logic [1:0] in_layer;
  logic link_open;
  logic outstanding;
  logic accept;
  logic overrun;
  logic mismatch;
  logic row_end;
  logic [8:0] offset_sum;
  logic [7:0] offset_next;

  assign in_layer = in_tag[7:6];
  assign link_open = in_valid && pass_active && !pass_start && west_present;
  assign outstanding = (credits_sent[in_layer] != rows_complete[in_layer]);
  assign accept = link_open && outstanding;
  assign overrun = link_open && !outstanding;
  assign mismatch = accept && (in_tag[5:0] != rows_complete[in_layer][5:0]);
  assign row_end = ({1'b0, channel[in_layer]} == layer_cfg[in_layer].cin - 6'd1);
  assign offset_sum = {1'b0, row_offset[in_layer]} + {3'b000, layer_cfg[in_layer].cin};
  assign offset_next = (offset_sum >= {1'b0, layer_cfg[in_layer].ring_words}) ?
                       8'(offset_sum - {1'b0, layer_cfg[in_layer].ring_words}) : offset_sum[7:0];

  // register the west port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_tag <= '0;
    end else begin
      in_valid <= west_halo_valid;
      in_data <= west_halo_data;
      in_tag <= west_halo_tag;
    end
  end

  // place each word in its layer's ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_write_enable <= 1'b0;
      input_write_address <= '0;
      input_write_data <= '0;
      mismatch_flags <= '0;
      overrun_flags <= '0;
      error_reported <= 1'b0;
      halo_error_valid <= 1'b0;
      for (int l = 0; l < LAYERS; l++) begin
        rows_complete[l] <= '0;
        channel[l] <= '0;
        row_offset[l] <= '0;
      end
    end else if (pass_start) begin
      input_write_enable <= 1'b0;
      mismatch_flags <= '0;
      overrun_flags <= '0;
      error_reported <= 1'b0;
      halo_error_valid <= 1'b0;
      for (int l = 0; l < LAYERS; l++) begin
        rows_complete[l] <= '0;
        channel[l] <= '0;
        row_offset[l] <= '0;
      end
    end else begin
      input_write_enable <= accept;
      input_write_address <= layer_cfg[in_layer].halo_base + row_offset[in_layer] + {3'b000, channel[in_layer]};
      input_write_data <= in_data;
      if (accept) begin
        if (row_end) begin
          channel[in_layer] <= '0;
          rows_complete[in_layer] <= rows_complete[in_layer] + 10'd1;
          row_offset[in_layer] <= offset_next;
        end else begin
          channel[in_layer] <= channel[in_layer] + 5'd1;
        end
      end
      if (mismatch) begin
        mismatch_flags[in_layer] <= 1'b1;
      end
      if (overrun) begin
        overrun_flags[in_layer] <= 1'b1;
      end

      // one HALO_ERROR request for the first flag of a pass
      if ((mismatch || overrun) && !error_reported) begin
        error_reported <= 1'b1;
        halo_error_valid <= 1'b1;
      end else if (halo_error_ready) begin
        halo_error_valid <= 1'b0;
      end
    end
  end

  assign halo_flags = {overrun_flags, mismatch_flags};

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      halo_rows[l] = rows_complete[l];
    end
  end

  // grant credits at pass start and for every freed row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_credit <= '0;
      for (int l = 0; l < LAYERS; l++) begin
        credits_granted[l] <= '0;
        credits_sent[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LAYERS; l++) begin
        if (pass_start) begin
          west_credit[l] <= 1'b0;
          credits_sent[l] <= '0;
          if (west_present && 2'(l) <= last_layer_index) begin
            if (layer_cfg[l].height < 10'(layer_cfg[l].ring_rows)) begin
              credits_granted[l] <= layer_cfg[l].height;
            end else begin
              credits_granted[l] <= 10'(layer_cfg[l].ring_rows);
            end
          end else begin
            credits_granted[l] <= '0;
          end
        end else begin
          west_credit[l] <= (credits_sent[l] != credits_granted[l]);
          if (credits_sent[l] != credits_granted[l]) begin
            credits_sent[l] <= credits_sent[l] + 10'd1;
          end
          if (row_free && row_free_layer == 2'(l) && west_present && pass_active &&
              credits_granted[l] < layer_cfg[l].height) begin
            credits_granted[l] <= credits_granted[l] + 10'd1;
          end
        end
      end
    end
  end

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_read_enable <= 1'b0;
      input_read_address <= '0;
    end else begin
      input_read_enable <= halo_read;
      input_read_address <= halo_read_address;
    end
  end

  cpe_sram_2p_256x16 u_store (
    .clk           (clk),
    .write_enable  (input_write_enable),
    .write_address (input_write_address),
    .write_data    (input_write_data),
    .read_enable   (input_read_enable),
    .read_address  (input_read_address),
    .read_data     (sram_read_data)
  );

  // read register at the store pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else begin
      read_register <= sram_read_data;
    end
  end

  assign halo_read_data = read_register;

  // check the store ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(input_write_enable && input_read_enable && input_write_address == input_read_address))
        else $error("halo store read and written at address %0d in one cycle", input_write_address);
    end
  end

  // A row of a later layer above DEEP_RING_CIN channels is freed at the read of its last but
  // one channel. Its last channel's word must not be overwritten before that word is read.
  logic early_read_pending;
  logic [7:0] early_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_read_pending <= 1'b0;
      early_read_address <= '0;
    end else if (pass_start) begin
      early_read_pending <= 1'b0;
    end else if (row_free && halo_read && (row_free_layer != 2'd0) &&
                 (layer_cfg[row_free_layer].cin > 6'(DEEP_RING_CIN))) begin
      early_read_pending <= 1'b1;
      early_read_address <= halo_read_address + 8'd1;
    end else if (input_read_enable && input_read_address == early_read_address) begin
      early_read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(input_write_enable && early_read_pending && input_write_address == early_read_address))
        else $error("halo store word %0d written before its last read", input_write_address);
    end
  end

endmodule
