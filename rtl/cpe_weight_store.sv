// Weight store

module cpe_weight_store
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // one tap word a cycle to the window
  input  logic weight_read,
  input  logic [TAP_BITS-1:0] weight_read_address,
  output logic [LANES*8-1:0] weight_read_data,

  // pairs of tap words from ingress
  input  logic weight_write,
  input  logic [7:0] weight_write_address,
  input  logic [127:0] weight_write_data
);

  // tap words in one SRAM row, and the address bits that pick one of them
  localparam int ROW_WORDS = 64 / (LANES * 8);
  localparam int ROW_WORD_BITS = $clog2(ROW_WORDS);

  logic [1:0] sram_read;
  logic [63:0] bank_read_data [2];
  logic [2:0] select_delay;

  // Stop elaboration where a word does not fill an SRAM row or half of it, because a WEIGHTS beat
  // then can't write whole rows.
  if (LANES != 8 && LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "the weight store packs 4 or 8 lanes a tap word, not %0d", LANES);
  end

  // pick the SRAM by the address bit above the word's place in its row
  assign sram_read = {weight_read && weight_read_address[ROW_WORD_BITS], weight_read && !weight_read_address[ROW_WORD_BITS]};

  // Each SRAM has its own input registers, placed at its pins.
  for (genvar m = 0; m < 2; m++) begin : g_sram

    logic input_enable;
    logic input_write;
    logic [7:0] input_address;
    logic [63:0] input_write_data;
    logic [63:0] sram_read_data;
    logic [63:0] read_register;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_enable <= 1'b0;
        input_write <= 1'b0;
        input_address <= '0;
        input_write_data <= '0;
      end else begin
        input_enable <= weight_write || sram_read[m];
        input_write <= weight_write;
        input_address <= weight_write ? weight_write_address : weight_read_address[TAP_BITS-1:ROW_WORD_BITS+1];
        input_write_data <= weight_write_data[m*64 +: 64];
      end
    end

    cpe_sram_256x64 u_sram (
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

    assign bank_read_data[m] = read_register;

  end

  // select the SRAM read three cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delay <= '0;
    end else begin
      select_delay <= {select_delay[1:0], weight_read_address[ROW_WORD_BITS]};
    end
  end

  if (ROW_WORDS == 1) begin : g_whole_row
    assign weight_read_data = select_delay[2] ? bank_read_data[1][LANES*8-1:0] : bank_read_data[0][LANES*8-1:0];
  end else begin : g_half_row

    logic [2:0] half_delay;
    logic [63:0] row_data;

    // select the half of the row read three cycles ago, after the read register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_delay <= '0;
      end else begin
        half_delay <= {half_delay[1:0], weight_read_address[0]};
      end
    end

    assign row_data = select_delay[2] ? bank_read_data[1] : bank_read_data[0];
    assign weight_read_data = half_delay[2] ? row_data[63:32] : row_data[31:0];

  end

endmodule
