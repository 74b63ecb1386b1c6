`timescale 1ns/1ps

module gl_mbist_tb;
  localparam real CORE_HALF_NS = 3.636;
  localparam real FRONT_END_HALF_NS = 15.2735;
  localparam real TCK_HALF_NS = 25.0;
  localparam int ENGINES = 3;
  localparam int STATUS_BITS = 2 + 3 * ENGINES;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C0_C001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam real LIMIT_US = 100.0;
  localparam real WATCHDOG_US = 150.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic fe_clk = 1'b0;
  logic [7:0] fe_data = '0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire fault;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [5:0] scan_out;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  logic jtag_trst_n = 1'b0;

  santolina_corr dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(FRONT_END_HALF_NS) fe_clk = ~fe_clk;
  always #(TCK_HALF_NS) jtag_tck = ~jtag_tck;

  // front-end samples keep the FIFO busy during the run
  always @(posedge fe_clk)
    fe_data <= 8'($urandom);

  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("GL-MBIST FAIL: %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  function automatic string memory_name(input int index);
    string memories [3] = '{"u_code_data", "u_code_pilot", "u_state"};
    return $sformatf("g_engine[%0d].u_engine.%s", index / 3, memories[index % 3]);
  endfunction

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, first bit out in bit 0
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    error($sformatf("watchdog after %0.1f us", WATCHDOG_US));
    $display("GL-MBIST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    logic [31:0] data_out;
    logic [STATUS_BITS-1:0] status;
    logic tdo;
    real start;
    int polls;
    bit seen_running;

    // both resets with every clock running, then the TAP reset by TMS
    #200.0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #200.0;
    for (int index = 0; index < 5; index++)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    tap_shift(1'b0, 32, '0, data_out);
    $display("IDCODE %08h", data_out);
    if (data_out !== IDCODE_VALUE)
      error($sformatf("IDCODE reads %08h, expected %08h", data_out, IDCODE_VALUE));

    tap_shift(1'b1, 4, {28'b0, IR_MBIST}, data_out);
    if (data_out[3:0] !== 4'b0001)
      error($sformatf("Capture-IR gives %04b, expected 0001", data_out[3:0]));
    start = $realtime;
    $display("MBIST loaded at %0.3f us", start / 1000.0);

    // Capture-DR takes the status, so every scan is a poll
    polls = 0;
    seen_running = 1'b0;
    status = '0;
    while (status[0] !== 1'b1 && $realtime - start < LIMIT_US * 1000.0) begin
      tap_shift(1'b0, STATUS_BITS, '0, data_out);
      status = data_out[STATUS_BITS-1:0];
      polls++;
      if ($isunknown(status)) begin
        error($sformatf("MBIST data register reads %b", status));
        break;
      end
      seen_running |= status[1];
    end

    $display("MBIST data register %b after %0d scans, %0.3f us after Update-IR", status, polls,
             ($realtime - start) / 1000.0);
    if (!seen_running)
      $display("note: no scan saw the run in progress");
    if (!$isunknown(status)) begin
      if (status[0] !== 1'b1)
        error($sformatf("MBIST not done within %0.1f us", LIMIT_US));
      if (status[1] !== 1'b0)
        error("running still set");
      for (int index = 0; index < 3 * ENGINES; index++)
        if (status[2 + index] !== 1'b0)
          error($sformatf("fail bit %0d set, SRAM %s", 2 + index, memory_name(index)));
    end

    if (errors == 0)
      $display("GL-MBIST PASS: done, nine SRAMs without a fail, %0.3f us after Update-IR", ($realtime - start) / 1000.0);
    else
      $display("GL-MBIST FAIL: %0d errors", errors);
    $finish;
  end
endmodule
