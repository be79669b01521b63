// Multiply-accumulate cell

module cpe_mac (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        rst_n,
  input  logic [7:0]  activation,
  input  logic [7:0]  weight,
  input  logic        first,
  input  logic        capture,
  input  logic [23:0] shadow_in,
  output logic [23:0] shadow
);

  logic [15:0] product;
  logic [23:0] accumulator;
  logic [23:0] sum;

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 16'($signed(activation) * $signed(weight));
    end
  end

  // accumulate, first tap loads
  assign sum = (first ? 24'd0 : accumulator) + {{8{product[15]}}, product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= sum;
    end
  end

  // The shadow clock runs only at the capture and during the 16-cycle drain, when the shadow shifts toward column 0.
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (capture) begin
      shadow <= sum;
    end else begin
      shadow <= shadow_in;
    end
  end

endmodule
