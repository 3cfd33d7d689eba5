// 1P SRAM model with a stuck output bit
`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire  [63:0] core_dout;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;
  string       path;

  // The kit's behavioural core, connected as the kit's own model connects it under FUNCTIONAL
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (core_dout),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  assign A_DOUT = (core_dout & ~stuck_mask) | (stuck_value & stuck_mask);

  // follow the bench's fault setting
  initial begin
    path = $sformatf("%m");
    forever begin
      @(wf_sram_fault::version);
      stuck_mask = '0;
      stuck_value = '0;
      if (wf_sram_fault::holds(path, wf_sram_fault::target)) begin
        stuck_mask[wf_sram_fault::data_bit] = 1'b1;
        stuck_value[wf_sram_fault::data_bit] = wf_sram_fault::level;
        wf_sram_fault::taken++;
        $display("%0.1f ns: %s data bit %0d stuck at %0d", $realtime, path, wf_sram_fault::data_bit,
                 wf_sram_fault::level);
      end
    end
  end

endmodule
