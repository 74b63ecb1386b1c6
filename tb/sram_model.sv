// stuck cells of one word, armed by the bench in every macro whose instance path contains instance_path
package sram_fault;
  bit armed = 1'b0;
  string instance_path = "";
  int unsigned word = 0;
  int unsigned bit_index = 0;
  bit value = 1'b0;
  logic [63:0] more_bits = '0;
  logic [63:0] more_values = '0;
endpackage

// the kit's functional view, its behavioural core with nothing added while no cell is armed
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] memory_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (memory_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // port select, as in the kit's model
  wire       clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  string path;
  bit    stuck_read = 1'b0;

  initial path = $sformatf("%m");

  function automatic bit selected();
    int length;
    length = sram_fault::instance_path.len();
    if (length == 0)
      return 1'b0;
    for (int start = 0; start + length <= path.len(); start++)
      if (path.substr(start, start + length - 1) == sram_fault::instance_path)
        return 1'b1;
    return 1'b0;
  endfunction

  // a read of the stuck word returns value on bit_index, and more_values on more_bits, whatever was
  // written, write-through included
  always @(posedge clock) begin
    if (memory_enable && read_enable)
      stuck_read <= sram_fault::armed && address == 8'(sram_fault::word) && selected();
  end

  wire [63:0] stuck_bits = (64'h1 << sram_fault::bit_index) | sram_fault::more_bits;
  wire [63:0] stuck_values = (64'(sram_fault::value) << sram_fault::bit_index) | (sram_fault::more_values & sram_fault::more_bits);

  assign A_DOUT = (sram_fault::armed && stuck_read) ? (memory_data & ~stuck_bits) | stuck_values : memory_data;

endmodule
