// SRAM macro models for mutant proofs

// The stored word that a read returns is a free value. The preparation step gives the original and the
// mutant one shared value for each macro and proves that both macros see the same writes and the same
// read addresses, so that the shared value stands for any memory contents.

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output reg [31:0] A_DOUT, input [31:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  wire [31:0] stored_word = $anyseq;

  // access pins, compared between the original and the mutant
  (* keep *) wire access_A_write = A_MEN && A_WEN;
  (* keep *) wire access_A_read = A_MEN && A_REN && !A_WEN;
  (* keep *) wire [7:0] access_A_address = A_ADDR;
  (* keep *) wire [31:0] access_A_data = A_DIN;
  (* keep *) wire [31:0] access_A_mask = A_BM;

  // write through on a read during a write
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        A_DOUT <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= stored_word;
    end
  end
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output reg [63:0] A_DOUT, input [63:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
  wire [63:0] stored_word = $anyseq;

  // access pins, compared between the original and the mutant
  (* keep *) wire access_A_write = A_MEN && A_WEN;
  (* keep *) wire access_A_read = A_MEN && A_REN && !A_WEN;
  (* keep *) wire [7:0] access_A_address = A_ADDR;
  (* keep *) wire [63:0] access_A_data = A_DIN;
  (* keep *) wire [63:0] access_A_mask = A_BM;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        A_DOUT <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= stored_word;
    end
  end
endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [15:0] A_DIN,
  input A_DLY, output reg [15:0] A_DOUT, input [15:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [7:0] B_ADDR, input [15:0] B_DIN,
  input B_DLY, output reg [15:0] B_DOUT, input [15:0] B_BM,
  input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN,
  input [7:0] B_BIST_ADDR, input [15:0] B_BIST_DIN, input [15:0] B_BIST_BM
);
  wire [15:0] stored_word = $anyseq;

  // access pins, compared between the original and the mutant
  (* keep *) wire access_A_write = A_MEN && A_WEN;
  (* keep *) wire access_A_read = A_MEN && A_REN && !A_WEN;
  (* keep *) wire [7:0] access_A_address = A_ADDR;
  (* keep *) wire [15:0] access_A_data = A_DIN;
  (* keep *) wire [15:0] access_A_mask = A_BM;
  wire [15:0] stored_word_b = $anyseq;
  (* keep *) wire access_B_write = B_MEN && B_WEN;
  (* keep *) wire access_B_read = B_MEN && B_REN && !B_WEN;
  (* keep *) wire [7:0] access_B_address = B_ADDR;
  (* keep *) wire [15:0] access_B_data = B_DIN;
  (* keep *) wire [15:0] access_B_mask = B_BM;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        A_DOUT <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= stored_word;
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      if (B_REN)
        B_DOUT <= (stored_word_b & ~B_BM) | (B_DIN & B_BM);
    end else if (B_MEN && B_REN) begin
      B_DOUT <= stored_word_b;
    end
  end
endmodule

// integrated clock gate, replaced by register enables in the preparation step
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
