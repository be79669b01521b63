// Row buffers and write-back

module cpe_rowbuf
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // window read
  input  logic rowbuf_read,
  input  logic rowbuf_read_bank,
  input  logic [7:0] rowbuf_read_address,
  output logic [COLS*8-1:0] rowbuf_read_data,

  // ingress write to bank 0
  input  logic pixel_write,
  input  logic [7:0] pixel_write_address,
  input  logic [COLS*8-1:0] pixel_write_data,
  output logic pixel_write_ready,

  // post-pool column stream
  input  logic out_valid,
  input  logic [3:0] out_column,
  input  logic [LANES*8-1:0] out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  unit_t out_unit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic out_end,

  // rows written back
  output logic writeback_row_done,
  output logic [1:0] writeback_row_layer,
  output logic writeback_idle
);

  // transpose buffers, one group-row each
  logic [LANES*8-1:0] buffer [2][COLS];
  logic [1:0] buffer_full;
  logic [1:0] buffer_bank;
  logic [7:0] buffer_address [2];
  logic [LANE_COUNT_BITS-1:0] buffer_lanes [2];
  logic [1:0] buffer_narrow_end;
  logic [1:0] buffer_layer [2];
  logic fill_select;
  logic drain_select;
  logic [LANE_BITS-1:0] drain_lane;
  logic writeback_valid;
  logic writeback_bank;
  logic [7:0] writeback_address;
  logic [COLS*8-1:0] writeback_word;
  logic writeback_grant;
  logic writeback_last_word;
  logic capture;

  // bank requests after arbitration
  logic [1:0] bank_read;
  logic [1:0] bank_writeback;
  logic bank_pixel;
  logic [COLS*8-1:0] bank_read_data [2];
  logic [2:0] read_bank_delay;

  assign capture = out_valid && !out_unit.last_layer;

  // Clock each buffer column only when its column arrives, in place of a hold multiplexer per flop.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar x = 0; x < COLS; x++) begin : g_column

      logic column_clk;
      logic [LANES*8-1:0] value;

      cpe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (capture && fill_select == 1'(b) && out_column == 4'(x)),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= out_data;
        end
      end

      assign buffer[b][x] = value;

    end
  end

  // fill one buffer while the other drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      buffer_full <= '0;
      buffer_bank <= '0;
      buffer_narrow_end <= '0;
      for (int b = 0; b < 2; b++) begin
        buffer_address[b] <= '0;
        buffer_lanes[b] <= '0;
        buffer_layer[b] <= '0;
      end
    end else begin
      if (capture && out_end) begin
        buffer_full[fill_select] <= 1'b1;
        buffer_bank[fill_select] <= out_unit.wb_bank;
        buffer_address[fill_select] <= out_unit.wb_addr;
        buffer_lanes[fill_select] <= out_unit.lanes;
        buffer_narrow_end[fill_select] <= out_unit.last_group && (out_unit.width != 5'd16);
        buffer_layer[fill_select] <= out_unit.layer + 2'd1;
        fill_select <= !fill_select;
      end
      if (writeback_grant && writeback_last_word) begin
        buffer_full[drain_select] <= 1'b0;
      end
    end
  end

  // one channel word per lane
  assign writeback_valid = buffer_full[drain_select];
  assign writeback_bank = buffer_bank[drain_select];
  assign writeback_address = buffer_address[drain_select] + 8'(drain_lane);
  assign writeback_last_word = (LANE_COUNT_BITS'(drain_lane) == buffer_lanes[drain_select] - LANE_COUNT_BITS'(1));
  assign writeback_grant = writeback_valid && !(rowbuf_read && rowbuf_read_bank == writeback_bank);

  always_comb begin
    for (int x = 0; x < COLS; x++) begin
      writeback_word[x*8 +: 8] = buffer[drain_select][x][drain_lane*8 +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_select <= 1'b0;
      drain_lane <= '0;
      writeback_row_done <= 1'b0;
      writeback_row_layer <= '0;
    end else begin
      // Count a row of a layer narrower than 16 columns present when the first word of its last
      // group is written, since the buffer before it may still drain. The next layer issues 5 cycles
      // later at the earliest and reads channel c of the row 9 x c + 13 cycles or more after
      // that word, while the word of channel c is written within 2 x c + 2 cycles, because
      // window reads take at most one cycle in three. The pool counts rows of 16 columns.
      writeback_row_done <= writeback_grant && (drain_lane == '0) && buffer_narrow_end[drain_select];
      writeback_row_layer <= buffer_layer[drain_select];
      if (writeback_grant) begin
        if (writeback_last_word) begin
          drain_lane <= '0;
          drain_select <= !drain_select;
        end else begin
          drain_lane <= drain_lane + LANE_BITS'(1);
        end
      end
    end
  end

  assign writeback_idle = (buffer_full == 2'b00);

  // bank arbitration: window read, then write-back, then ingress
  assign bank_read[0] = rowbuf_read && !rowbuf_read_bank;
  assign bank_read[1] = rowbuf_read && rowbuf_read_bank;
  assign bank_writeback[0] = writeback_valid && !writeback_bank && !bank_read[0];
  assign bank_writeback[1] = writeback_valid && writeback_bank && !bank_read[1];
  assign pixel_write_ready = !bank_read[0] && !(writeback_valid && !writeback_bank);
  assign bank_pixel = pixel_write && pixel_write_ready;

  // Each SRAM has its own input registers, loaded from the bank's arbitration, so that
  // each set is placed at its own macro and drives one macro only.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_sram

      logic input_enable;
      logic input_write;
      logic [7:0] input_address;
      logic [31:0] input_write_data;
      logic [31:0] sram_read_data;
      logic [31:0] read_register;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          input_enable <= 1'b0;
          input_write <= 1'b0;
          input_address <= '0;
          input_write_data <= '0;
        end else begin
          input_enable <= bank_read[b] || bank_writeback[b] || (b == 0 && bank_pixel);
          input_write <= bank_writeback[b] || (b == 0 && bank_pixel);
          if (bank_read[b]) begin
            input_address <= rowbuf_read_address;
          end else if (b == 1 || bank_writeback[b]) begin
            input_address <= writeback_address;
          end else begin
            input_address <= pixel_write_address;
          end
          if (b == 1 || bank_writeback[b]) begin
            input_write_data <= writeback_word[m*32 +: 32];
          end else begin
            input_write_data <= pixel_write_data[m*32 +: 32];
          end
        end
      end

      cpe_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (input_enable),
        .write      (input_write),
        .address    (input_address),
        .write_data (input_write_data),
        .read_data  (sram_read_data)
      );

      // read register at the SRAM pins
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_register <= '0;
        end else begin
          read_register <= sram_read_data;
        end
      end

      assign bank_read_data[b][m*32 +: 32] = read_register;

    end
  end

  // select the bank read three cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[1:0], rowbuf_read_bank};
    end
  end

  assign rowbuf_read_data = read_bank_delay[2] ? bank_read_data[1] : bank_read_data[0];

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(capture && buffer_full[fill_select]))
        else $error("write-back buffer overrun");

      // no window read of a word that still waits in a write-back buffer
      for (int b = 0; b < 2; b++) begin
        assert (!(rowbuf_read && buffer_full[b] && rowbuf_read_bank == buffer_bank[b] &&
                  8'(rowbuf_read_address - buffer_address[b]) < 8'(buffer_lanes[b]) &&
                  (1'(b) != drain_select || 8'(rowbuf_read_address - buffer_address[b]) >= 8'(drain_lane))))
          else $error("row buffer word at %0d read before its write-back", rowbuf_read_address);
      end
    end
  end

  // Track the group-row whose columns still enter a buffer, because the pool counts a row
  // present before its last column arrives, and the check above sees only full buffers.
  logic filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (capture) begin
      filling <= !out_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(rowbuf_read && (filling || capture) && rowbuf_read_bank == out_unit.wb_bank &&
                8'(rowbuf_read_address - out_unit.wb_addr) < 8'(out_unit.lanes)))
        else $error("row buffer word at %0d read before its group-row reached the write-back", rowbuf_read_address);
    end
  end

endmodule
