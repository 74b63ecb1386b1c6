module code_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  input  logic [63:0] bist_bit_mask
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (!write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  // capture at the pins, because clock to A_DOUT leaves about 1.3 ns of the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // The rule holds through rst_n as well, so the check only waits until a reset has been
  // sampled twice, by when every enable and A_BIST_EN have left their random start values.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // no access in the cycle before and the cycle after a change of A_BIST_EN
  assert property (@(posedge clk) !reset_seen[1] || !$changed(bist_enable) || (!memory_enable && !bist_memory_enable && $past(!memory_enable && !bist_memory_enable))) else $error("code_sram: access next to an A_BIST_EN change");

endmodule
