`timescale 1ns/1ps

module status_crossing_tb;
  localparam real CORE_HALF_NS = 3.636;
  localparam int ENGINES = 3;
  localparam int STATUS_BITS = 2 + 3 * ENGINES;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int REPORTED = 20;
  localparam real RUN_LIMIT_NS = 60000.0;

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

  int errors = 0;
  string scenario = "start";
  int scenario_errors [string];

  task automatic error(input string text);
    errors++;
    if (scenario_errors.exists(scenario))
      scenario_errors[scenario]++;
    else
      scenario_errors[scenario] = 1;
    if (errors <= REPORTED)
      $display("STATUS-CROSSING FAIL: %0.3f ns, %s: %s", $realtime, scenario, text);
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    return crossing_random::next() % limit;
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(crossing_random::next() % 100001) / 100000.0;
  endfunction

  int unsigned seed = 1;
  int iterations = 160;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    crossing_random::state = seed * 32'h9E37_79B1 | 32'h1;
    $display("seed %0d, %0d iterations", seed, iterations);
  end

  // Each TCK level lasts 25 to 80 ns, so TCK stays within 20 MHz and keeps no phase to
  // clk_core. A scenario may hold it low from a falling edge.
  bit tck_hold = 1'b0;

  initial begin
    #(random_ns(25.0, 80.0));
    forever begin
      if (!tck_hold)
        jtag_tck = 1'b1;
      #(random_ns(25.0, 80.0));
      jtag_tck = 1'b0;
      #(random_ns(25.0, 80.0));
    end
  end

  // status history at the core
  logic [STATUS_BITS-1:0] history_value [$];
  realtime history_time [$];
  int matched = 0;

  always @(dut.u_regs.mbist_status) begin
    history_value.push_back(dut.u_regs.mbist_status);
    history_time.push_back($realtime);
  end

  // jtag_trst_n clears the TAP's word, which the TAP shows before it takes the core's
  task automatic restart_history();
    history_value.delete();
    history_time.delete();
    history_value.push_back('0);
    history_time.push_back($realtime);
    history_value.push_back(dut.u_regs.mbist_status);
    history_time.push_back($realtime);
    matched = 0;
  endtask

  // A captured word must be one that the core held at or before the capture, no older than
  // the word of the capture before: the TAP takes the sent words in order.
  int captures = 0;
  int near_change = 0;

  task automatic check_word(input logic [STATUS_BITS-1:0] word, input realtime captured_at);
    int index;
    realtime changed_at;
    captures++;
    changed_at = history_time[0];
    foreach (history_time[entry])
      if (history_time[entry] <= captured_at)
        changed_at = history_time[entry];
    if (captured_at - changed_at < 300.0)
      near_change++;
    for (index = matched; index < history_value.size() && history_time[index] <= captured_at; index++)
      if (history_value[index] === word)
        break;
    if (index < history_value.size() && history_time[index] <= captured_at)
      matched = index;
    else
      error($sformatf("MBIST data register %03h captured at %0.3f ns, a word that the core did not hold since the previous capture (%03h)",
                      word, captured_at, history_value[matched]));
  endtask

  // the start state is random, so checks wait for a first reset
  bit reset_seen = 1'b0;

`ifdef STATUS_HANDSHAKE
  // The TAP loads or captures the sent word only in a TCK cycle in which it stood still. The
  // flag's block also reads the word, because Verilator did not run it again on a change
  // without that, and the comparison with the word at the last edge is a second guard.
  bit sent_changed = 1'b0;
  logic [STATUS_BITS-1:0] sent_seen;
  logic [STATUS_BITS-1:0] sent_at_edge;
  int loads = 0;

  always @(dut.u_tap.status_sent) begin
    sent_changed = 1'b1;
    sent_seen = dut.u_tap.status_sent;
  end

  always @(posedge dut.u_tap.tck) begin
    if (reset_seen && jtag_trst_n && dut.u_tap.status_new) begin
      loads++;
      if (sent_changed || dut.u_tap.status_sent !== sent_at_edge)
        error($sformatf("u_tap.status_sent changed to %03h in the TCK cycle in which the TAP loads it",
                        dut.u_tap.status_sent));
    end
    sent_changed = 1'b0;
    sent_at_edge = dut.u_tap.status_sent;
  end
`endif

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle into Update-IR, whose falling TCK edge latches the instruction
  task automatic scan_to_update(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], tdo);
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic tdo;
    scan_to_update(instruction);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // the capture is taken on the third rising edge after the idle cycles
  task automatic scan_status(input int idle, output logic [STATUS_BITS-1:0] word);
    logic tdo;
    realtime captured_at;
    for (int index = 0; index < idle; index++)
      tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    captured_at = $realtime;
    for (int index = 0; index < STATUS_BITS; index++) begin
      tap_step(index == STATUS_BITS - 1, 1'b0, tdo);
      word[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    check_word(word, captured_at);
  endtask

  // TCK held low now and then between scans
  task automatic maybe_pause();
    if (random_below(8) != 0)
      return;
    @(negedge jtag_tck);
    tck_hold = 1'b1;
    #(random_ns(200.0, 2000.0));
    tck_hold = 1'b0;
  endtask

  task automatic reset_both();
    logic tdo;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(random_ns(100.0, 150.0));
    restart_history();
    fork
      begin
        #(random_ns(0.0, 30.0));
        rst_n = 1'b1;
      end
      begin
        #(random_ns(0.0, 30.0));
        jtag_trst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_core);
    reset_seen = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // a stuck cell in one of the nine SRAMs (three of each engine)
  task automatic arm_stuck_cell(input int memory, input int word, input int bit_index, input bit value);
    string names [3] = '{"u_code_data", "u_code_pilot", "u_state"};
    sram_fault::instance_path = $sformatf("g_engine[%0d].u_engine.%s.u_macro", memory / 3, names[memory % 3]);
    sram_fault::word = word;
    sram_fault::bit_index = bit_index;
    sram_fault::value = value;
    sram_fault::more_bits = '0;
    sram_fault::armed = 1'b1;
  endtask

  realtime run_started = 0.0;

  always @(posedge dut.u_regs.mbist_status[1])
    run_started = $realtime;

  // Scans until the core has finished the run begun after a time, then twice more. The
  // handshake has settled by the second, so it must show the core's word.
  task automatic poll_run(input realtime loaded_at);
    logic [STATUS_BITS-1:0] word;
    realtime deadline;
    deadline = $realtime + RUN_LIMIT_NS;
    while ((run_started < loaded_at || dut.u_regs.mbist_status[1]) && $realtime < deadline) begin
      maybe_pause();
      scan_status(random_below(3), word);
    end
    if (run_started < loaded_at || dut.u_regs.mbist_status[1])
      error("the MBIST run did not end");
    scan_status(0, word);
    scan_status(0, word);
    if (word !== dut.u_regs.mbist_status)
      error($sformatf("MBIST data register %03h after the run ended, the core holds %03h", word,
                      dut.u_regs.mbist_status));
  endtask

  // A failing run, then MBIST loaded again and scanned at once, while the new run clears done
  // and the fail bits and sets running in one cycle
  task automatic failing_then_new_run();
    realtime loaded_at;
    logic [STATUS_BITS-1:0] word;
    scenario = "failing run, then a new run";
    reset_both();
    arm_stuck_cell(random_below(9), random_below(256), random_below(64), random_below(2));
    loaded_at = $realtime;
    load_instruction(IR_MBIST);
    poll_run(loaded_at);
    if (random_below(2) == 0)
      sram_fault::armed = 1'b0;
    if (random_below(2) == 0)
      load_instruction(IR_IDCODE);
    loaded_at = $realtime;
    load_instruction(IR_MBIST);
    scan_status(random_below(3), word);
    poll_run(loaded_at);
    sram_fault::armed = 1'b0;
  endtask

  // rst_n falls near a TCK edge before a capture while done and a fail bit are set
  task automatic reset_near_capture();
    realtime loaded_at;
    logic [STATUS_BITS-1:0] word;
    int idle;
    int edges;
    scenario = "rst_n near a capture after a failing run";
    reset_both();
    arm_stuck_cell(random_below(9), random_below(256), random_below(64), random_below(2));
    loaded_at = $realtime;
    load_instruction(IR_MBIST);
    poll_run(loaded_at);
    sram_fault::armed = 1'b0;
    idle = random_below(3);
    edges = idle + random_below(4);
    fork
      scan_status(idle, word);
      begin
        repeat (edges)
          @(posedge jtag_tck);
        #(random_ns(0.0, 60.0));
        rst_n = 1'b0;
        #(random_ns(100.0, 120.0));
        rst_n = 1'b1;
      end
    join
    scan_status(0, word);
    scan_status(0, word);
    if (word !== dut.u_regs.mbist_status)
      error($sformatf("MBIST data register %03h after rst_n, the core holds %03h", word, dut.u_regs.mbist_status));
  endtask

  // A run that fails only in its last read, so the fail bit leads done by one cycle, with
  // scans from a random point shortly before the end
  task automatic fail_at_end();
    realtime loaded_at;
    logic [STATUS_BITS-1:0] word;
    int memory;
    scenario = "fail in the last read";
    reset_both();
    memory = random_below(9);
    loaded_at = $realtime;
    load_instruction(IR_MBIST);
    wait (dut.g_engine[0].u_engine.u_mbist.element == 3'd5);
    arm_stuck_cell(memory, 255, random_below(64), 1'b1);
    wait (dut.g_engine[0].u_engine.u_mbist.counter >= 8'd200);
    #(random_ns(0.0, 300.0));
    poll_run(loaded_at);
    if (dut.u_regs.mbist_status !== (STATUS_BITS'(1) | (STATUS_BITS'(1) << (2 + memory))))
      error($sformatf("core status %03h after a fail in the last read of SRAM %0d", dut.u_regs.mbist_status, memory));
    sram_fault::armed = 1'b0;
  endtask

  // TCK held low from the falling edge in Update-IR through a whole run, which changes the
  // word at least twice while the TAP can take none
  task automatic run_with_tck_held();
    realtime loaded_at;
    realtime deadline;
    logic [STATUS_BITS-1:0] word;
    scenario = "TCK held low through a run";
    reset_both();
    if (random_below(2) == 0)
      arm_stuck_cell(random_below(9), random_below(256), random_below(64), random_below(2));
    loaded_at = $realtime;
    scan_to_update(IR_MBIST);
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
    tck_hold = 1'b1;
    deadline = $realtime + RUN_LIMIT_NS;
    while ((run_started < loaded_at || dut.u_regs.mbist_status[1]) && $realtime < deadline)
      #100.0;
    if (run_started < loaded_at || dut.u_regs.mbist_status[1])
      error("the MBIST run did not end with TCK held low");
    #(random_ns(0.0, 2000.0));
    tck_hold = 1'b0;
    scan_status(random_below(3), word);
    scan_status(0, word);
    if (word !== dut.u_regs.mbist_status)
      error($sformatf("MBIST data register %03h in the second capture after TCK was held low, the core holds %03h",
                      word, dut.u_regs.mbist_status));
    sram_fault::armed = 1'b0;
  endtask

  // Waits for a change of the sender's toggle or of the TAP's taken flag, at most a run's
  // length. RTL before the handshake has neither, so the wait is then for the core's word.
  bit handshake_changed;

  task automatic wait_handshake(input bit taken);
    handshake_changed = 1'b0;
    fork
      begin
`ifdef STATUS_HANDSHAKE
        if (taken)
          @(dut.u_tap.status_taken);
        else
          @(dut.u_tap.status_toggle);
`else
        @(dut.u_regs.mbist_status);
`endif
        handshake_changed = 1'b1;
      end
      #(RUN_LIMIT_NS);
    join_any
    disable fork;
  endtask

  int cuts_before_take = 0;
  int cuts_before_acknowledge = 0;
  int cuts_elsewhere = 0;

  task automatic count_cut();
`ifdef STATUS_HANDSHAKE
    if (dut.u_tap.status_toggle != dut.u_tap.status_taken)
      cuts_before_take++;
    else if (dut.u_tap.status_taken_synced != dut.u_tap.status_taken)
      cuts_before_acknowledge++;
    else
`endif
      cuts_elsewhere++;
  endtask

  // jtag_trst_n during a run, after the sender's toggle for one of the run's first words and
  // before the TAP takes it, or after the take, up to two clk_core cycles later, while the
  // acknowledgement crosses back. The run stops, and MBIST is loaded again and polled.
  task automatic reset_tap_in_handshake();
    realtime loaded_at;
    logic tdo;
    int words;
    bit after_take;
    scenario = "jtag_trst_n in the status handshake";
    reset_both();
    if (random_below(2) == 0)
      arm_stuck_cell(random_below(9), random_below(256), random_below(64), random_below(2));
    words = sram_fault::armed ? 1 + random_below(2) : 1;
`ifdef STATUS_HANDSHAKE
    after_take = random_below(2);
`else
    after_take = 1'b0;
`endif

    // the watch starts before the load, because the first word may be sent before it returns
    fork
      load_instruction(IR_MBIST);
      begin
        handshake_changed = 1'b1;
        for (int word = 0; word < words && handshake_changed; word++)
          wait_handshake(1'b0);
        if (handshake_changed && after_take)
          wait_handshake(1'b1);
        if (!handshake_changed)
          error("no status word sent during the run");
        if (after_take) begin
          #(random_ns(0.0, 4.0 * CORE_HALF_NS));
        end else begin
          repeat (random_below(3))
            @(posedge jtag_tck);
          #(random_ns(0.0, 20.0));
        end
        jtag_trst_n = 1'b0;
        count_cut();
        #(random_ns(50.0, 200.0));
        jtag_trst_n = 1'b1;
        restart_history();
      end
    join

    // a TCK edge within the recovery time may be lost, so two steps reach Run-Test/Idle
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    loaded_at = $realtime;
    load_instruction(IR_MBIST);
    poll_run(loaded_at);
    sram_fault::armed = 1'b0;
  endtask

  initial begin
    #(real'(iterations) * 150000.0);
    error("watchdog");
    $display("STATUS-CROSSING FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1.0;
    for (int iteration = 0; iteration < iterations; iteration++)
      case (iteration % 5)
        0: failing_then_new_run();
        1: reset_near_capture();
        2: fail_at_end();
        3: run_with_tck_held();
        default: reset_tap_in_handshake();
      endcase

    $display("%0d captures checked, %0d within 300 ns of a change of the core's word", captures, near_change);
    $display("jtag_trst_n fell %0d times between toggle and take, %0d between take and acknowledgement, %0d elsewhere",
             cuts_before_take, cuts_before_acknowledge, cuts_elsewhere);
`ifdef STATUS_HANDSHAKE
    $display("%0d loads of the sent word checked", loads);
`else
    $display("note: the checks on u_tap.status_sent are left out");
`endif
    foreach (scenario_errors[name])
      $display("%0d errors in: %s", scenario_errors[name], name);
    if (errors == 0)
      $display("STATUS-CROSSING PASS");
    else
      $display("STATUS-CROSSING FAIL: %0d errors", errors);
    $finish;
  end
endmodule
