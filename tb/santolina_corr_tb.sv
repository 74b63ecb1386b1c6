`timescale 1ns/1ps

module santolina_corr_tb;

  localparam int ENGINES = 3;
  localparam int CHANNELS = 4 * ENGINES;
  localparam int CASE_SIZE = 65536;

  localparam logic [14:0] ID_ADDRESS = 15'h0000;
  localparam logic [14:0] IRQ_ENABLE_ADDRESS = 15'h0001;
  localparam logic [14:0] FAULT_SUMMARY_ADDRESS = 15'h0002;
  localparam logic [14:0] READY_SUMMARY_ADDRESS = 15'h0003;
  localparam logic [14:0] FIFO_STATUS_ADDRESS = 15'h0004;
  localparam logic [14:0] SAMPLE_COUNT_ADDRESS = 15'h0005;
  localparam logic [14:0] MBIST_STATUS_ADDRESS = 15'h0006;

  localparam logic [63:0] ID_VALUE = 64'h0000_0103_5343_4F52;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C0_C001;

  // channel register offsets
  localparam int CARRIER_RATE = 0;
  localparam int CODE_RATE = 1;
  localparam int CONFIG = 2;
  localparam int STATUS = 3;
  localparam int ERR_INJECT = 4;

  // channel STATUS bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_RESTORING = 1;
  localparam int STATUS_STOPPED = 2;
  localparam int STATUS_READY0 = 3;
  localparam int STATUS_LATEST = 5;
  localparam int STATUS_VALID0 = 6;
  localparam int STATUS_PARITY = 8;
  localparam int STATUS_LOST = 9;
  localparam int STATUS_OVERRUN = 10;
  localparam int STATUS_CORRECTED = 11;
  localparam int STATUS_UNCORRECTABLE = 12;
  localparam int STATUS_RESTORED = 13;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic fe_clk = 1'b0;
  logic [7:0] fe_data = 8'h00;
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

  santolina_corr dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .fe_clk      (fe_clk),
    .fe_data     (fe_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .fault       (fault),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_out    (scan_out),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  string test_name = "workload";
  bit verbose = 1'b0;
  real period_ns = 7.272;
  real sclk_half_ns = 29.088;
  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    failures++;
    if (failures >= 20)
      finish_run();
  endtask

  int restored_checked = 0;

  task automatic finish_run();
    if (restored_checked > 0)
      $display("bench: %0d restored dumps held to the channel's sums from their restore targets", restored_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %016h, seen %016h", what, expected, seen));
  endtask

  // clocks; a run may stop clk_core low to hold the core side of the FIFO in reset
  bit core_clock_stopped = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      sclk_half_ns = 4.0 * period_ns;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !core_clock_stopped)
        clk_core = ~clk_core;
    end
  end

  // 30.547 ns in steps of 1 ps; a run may stop it low to hold every channel on one sample
  bit fe_clock_stopped = 1'b0;

  initial begin
    #3.1;
    forever begin
      wait (!fe_clock_stopped);
      fe_clk = 1'b1;
      #15.273;
      fe_clk = 1'b0;
      #15.274;
    end
  end

  // a run may hold it low, from a falling edge on
  bit tck_stopped = 1'b0;

  initial begin
    #11.3;
    forever begin
      if (!tck_stopped)
        jtag_tck = 1'b1;
      #25.0;
      jtag_tck = 1'b0;
      #25.0;
    end
  end

  // watchdog
  real watchdog_us = 6000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // front end
  logic [63:0] sample_words [0:8191];
  int fe_edge = 0;
  bit fe_quiet = 1'b0;

  initial $readmemh("tests/cases/samples.hex", sample_words);

  function automatic logic [7:0] sample_at(input int index);
    logic [63:0] word;
    word = sample_words[(index >> 3) & 8191];
    return word[8 * (index & 7) +: 8];
  endfunction

  initial begin
    forever begin
      @(posedge fe_clk);
      fe_edge++;
      #(1.0 + $urandom_range(0, 10600) / 1000.0);
      fe_data = fe_quiet ? 8'h00 : sample_at(fe_edge);
    end
  end

  // SEC-DED; bit i of the syndrome covers the positions with bit i set
  localparam logic [63:0] SYNDROME_MASK [6] = '{64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC,
                                                64'hF0F0_F0F0_F0F0_F0F0, 64'hFF00_FF00_FF00_FF00,
                                                64'hFFFF_0000_FFFF_0000, 64'hFFFF_FFFF_0000_0000};

  function automatic logic [5:0] secded_syndrome(input logic [63:0] word);
    return {^(word & SYNDROME_MASK[5]), ^(word & SYNDROME_MASK[4]), ^(word & SYNDROME_MASK[3]),
            ^(word & SYNDROME_MASK[2]), ^(word & SYNDROME_MASK[1]), ^(word & SYNDROME_MASK[0])};
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [63:0] word;
    logic [5:0] syndrome;
    word = {data[56:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b0};
    syndrome = secded_syndrome(word);
    word[1] = syndrome[0];
    word[2] = syndrome[1];
    word[4] = syndrome[2];
    word[8] = syndrome[3];
    word[16] = syndrome[4];
    word[32] = syndrome[5];
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [56:0] secded_data(input logic [63:0] word);
    return {word[63:33], word[31:17], word[15:9], word[7:5], word[3]};
  endfunction

  // 0 clean, 1 corrected, 2 double
  function automatic int secded_status(input logic [63:0] word);
    if (^word)
      return 1;
    return secded_syndrome(word) == 0 ? 0 : 2;
  endfunction

  function automatic logic [56:0] secded_correct(input logic [63:0] word);
    logic [63:0] flip;
    flip = '0;
    if (^word)
      flip[secded_syndrome(word)] = 1'b1;
    return secded_data(word ^ flip);
  endfunction

  // SPI master, mode 0
  logic [63:0] spi_words [0:255];
  bit spi_check_header = 1'b1;
  int word_top = 63;
  int header_top = 15;

  bit spi_abort = 1'b0;

  task automatic spi_bit(input logic mosi_bit, output logic miso_bit);
    miso_bit = 1'bx;
    if (spi_abort)
      return;
    spi_mosi = mosi_bit;
    #(sclk_half_ns);
    if (spi_abort)
      return;
    spi_sclk = 1'b1;
    miso_bit = spi_miso;
    #(sclk_half_ns);
    if (spi_abort)
      return;
    spi_sclk = 1'b0;
  endtask

  // rst_n cuts the frame in flight; spi_cs_n rises with it so that the next frame starts with a real fall
  task automatic assert_core_reset();
    rst_n = 1'b0;
    spi_abort = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_end();
    if (spi_abort)
      return;
    #(sclk_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #60.0;
  endtask

  task automatic spi_header(input logic write, input logic [14:0] address, input int turnaround);
    logic miso_bit;
    logic [15:0] header;
    header = {write, address};
    spi_cs_n = 1'b0;
    for (int index = header_top; index >= 0; index--) begin
      spi_bit(header[index], miso_bit);
      if (spi_check_header && !spi_abort && miso_bit !== 1'b0)
        fail($sformatf("spi_miso %b during the header of %04h", miso_bit, address));
    end
    for (int index = 0; index < turnaround; index++) begin
      spi_bit(1'b0, miso_bit);
      if (spi_check_header && !spi_abort && miso_bit !== 1'b0)
        fail($sformatf("spi_miso %b during the turnaround of %04h", miso_bit, address));
    end
  endtask

  task automatic spi_write_frame(input logic [14:0] address, input int count);
    logic miso_bit;
    spi_header(1'b1, address, 0);
    for (int word = 0; word < count; word++)
      for (int index = word_top; index >= 0; index--)
        spi_bit(spi_words[word][index], miso_bit);
    spi_end();
  endtask

  task automatic spi_read_frame(input logic [14:0] address, input int count);
    logic miso_bit;
    spi_header(1'b0, address, 8);
    for (int word = 0; word < count; word++)
      for (int index = word_top; index >= 0; index--) begin
        spi_bit(1'b0, miso_bit);
        spi_words[word][index] = miso_bit;
      end
    spi_end();
  endtask

  // one process drives the SPI pins; callers hand it a frame and wait
  bit spi_request = 1'b0;
  bit spi_request_write;
  logic [14:0] spi_request_address;
  int spi_request_count;

  initial begin
    forever begin
      wait (spi_request);
      if (spi_request_write)
        spi_write_frame(spi_request_address, spi_request_count);
      else
        spi_read_frame(spi_request_address, spi_request_count);
      spi_request = 1'b0;
    end
  end

  task automatic spi_write(input logic [14:0] address, input int count);
    spi_request_write = 1'b1;
    spi_request_address = address;
    spi_request_count = count;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic spi_read(input logic [14:0] address, input int count);
    spi_request_write = 1'b0;
    spi_request_address = address;
    spi_request_count = count;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic reg_write(input logic [14:0] address, input logic [63:0] value);
    spi_words[0] = value;
    spi_write(address, 1);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [63:0] value);
    spi_read(address, 1);
    value = spi_words[0];
  endtask

  function automatic logic [14:0] channel_address(input int channel, input int register);
    return 15'h0100 + 15'(16 * channel + register);
  endfunction

  function automatic logic [14:0] code_address(input int engine, input int select, input int word);
    return 15'h4000 + 15'(32'h200 * engine + 32'h100 * select + word);
  endfunction

  function automatic logic [14:0] state_address(input int engine, input int word);
    return 15'h6000 + 15'(32'h100 * engine + word);
  endfunction

  // JTAG master; TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    for (int index = 0; index < 5; index++)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; returns what was shifted out, first bit in bit 0
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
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

  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_shift(1'b1, 4, {60'b0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  // from Run-Test/Idle into Update-IR, whose falling TCK edge latches the instruction
  task automatic tap_scan_to_update(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], tdo);
    tap_step(1'b1, 1'b0, tdo);
  endtask

  // case files
  logic [63:0] case_words [0:CASE_SIZE-1];
  int segment_count;
  int candidate_count;
  int dump_stride;
  int segment_table;
  int code_image;

  string case_folder = "tests/cases";

  task automatic load_case(input string name);
    string path;
    path = {case_folder, "/", name, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0] !== 64'h5343) begin
      fail($sformatf("case file %s not read", path));
      finish_run();
    end
    segment_count = int'(case_words[1]);
    candidate_count = int'(case_words[2]);
    dump_stride = int'(case_words[3]);
    segment_table = int'(case_words[4]);
    code_image = int'(case_words[5]);
  endtask

  function automatic logic [63:0] case_parameter(input int index);
    return case_words[16 + index];
  endfunction

  function automatic logic [63:0] segment_field(input int segment, input int field);
    return case_words[segment_table + 16 * segment + field];
  endfunction

  function automatic int segment_channel(input int segment);
    return int'(segment_field(segment, 0));
  endfunction

  function automatic int segment_dumps(input int segment);
    return int'(segment_field(segment, 5));
  endfunction

  function automatic int dump_entry(input int segment, input int dump);
    return int'(segment_field(segment, 7)) + dump * dump_stride;
  endfunction

  function automatic logic [63:0] code_word(input int engine, input int select, input int word);
    return case_words[code_image + 512 * engine + 256 * select + word];
  endfunction

  function automatic int segment_code_words(input int segment);
    return (int'(segment_field(segment, 4) & 64'hFFF) + 64) / 64;
  endfunction

  function automatic int segment_select(input int segment);
    return int'(segment_field(segment, 4) >> 34) & 1;
  endfunction

  // load the code words of a segment's channel into its selected SRAM, one burst
  task automatic load_code(input int segment);
    int channel;
    int engine;
    int select;
    int words;
    channel = segment_channel(segment);
    engine = channel / 4;
    select = segment_select(segment);
    words = segment_code_words(segment);
    for (int word = 0; word < words; word++)
      spi_words[word] = code_word(engine, select, 64 * (channel % 4) + word);
    spi_write(code_address(engine, select, 64 * (channel % 4)), words);
  endtask

  // checker state
  int active_segment [CHANNELS];
  bit started [CHANNELS];
  int start_sample [CHANNELS];
  int last_dump [CHANNELS];
  int last_sequence [CHANNELS];
  bit restore_pending [CHANNELS];
  bit lost_pending [CHANNELS];
  bit ever_lost [CHANNELS];
  bit skip_allowed [CHANNELS];
  int next_slot [CHANNELS];
  int dumps_seen [CHANNELS];
  int config_edge [CHANNELS];
  logic [63:0] flip_mask [CHANNELS];
  int unread [CHANNELS];
  bit stopped_expected [CHANNELS];
  bit unchecked [CHANNELS];
  int hold_slot [CHANNELS];
  int extra_checkpoints = 0;
  bit offset_known = 1'b0;
  int stream_offset;
  int start_candidate;
  int checkpoints_checked = 0;

  task automatic clear_checker();
    offset_known = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      active_segment[channel] = -1;
      started[channel] = 1'b0;
      next_slot[channel] = -1;
      dumps_seen[channel] = 0;
      restore_pending[channel] = 1'b0;
      lost_pending[channel] = 1'b0;
      ever_lost[channel] = 1'b0;
      skip_allowed[channel] = 1'b0;
      flip_mask[channel] = '0;
      unread[channel] = 0;
      stopped_expected[channel] = 1'b0;
      unchecked[channel] = 1'b0;
      hold_slot[channel] = -1;
    end
  endtask

  // CONFIG burst of a segment (both rates, then CONFIG), started on its scheduled fe_clk edge
  task automatic configure_segment(input int segment);
    int channel;
    int start_edge;
    channel = segment_channel(segment);
    start_edge = int'(segment_field(segment, 1));
    if (fe_edge > start_edge)
      fail($sformatf("segment %0d scheduled at fe_clk edge %0d, bench reached it at %0d", segment, start_edge,
                     fe_edge));
    while (fe_edge < start_edge)
      @(posedge fe_clk);
    spi_words[0] = segment_field(segment, 2);
    spi_words[1] = segment_field(segment, 3);
    spi_words[2] = segment_field(segment, 4);
    spi_write(channel_address(channel, CARRIER_RATE), 3);
    begin_segment(segment);
  endtask

  // checker state of a channel from its CONFIG write on
  task automatic begin_segment(input int segment);
    int channel;
    channel = segment_channel(segment);
    config_edge[channel] = fe_edge;
    active_segment[channel] = segment;
    started[channel] = 1'b0;
    next_slot[channel] = -1;
    dumps_seen[channel] = 0;
    restore_pending[channel] = 1'b0;
    lost_pending[channel] = 1'b0;
    ever_lost[channel] = 1'b0;
    skip_allowed[channel] = 1'b0;
    flip_mask[channel] = '0;
    unread[channel] = 0;
    stopped_expected[channel] = 1'b0;
    unchecked[channel] = 1'b0;
  endtask

  function automatic logic [63:0] candidate_word(input int segment, input int dump, input int candidate,
                                                 input int word);
    return case_words[dump_entry(segment, dump) + 4 + 3 * candidate + word];
  endfunction

  function automatic bit accumulators_match(input int segment, input int dump, input int candidate,
                                            input logic [56:0] payload [6]);
    for (int word = 0; word < 3; word++)
      if (payload[word][39:0] !== candidate_word(segment, dump, candidate, word)[39:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // check one checkpoint (six raw words) of a channel against the model's dumps
  task automatic check_checkpoint(input int channel, input int slot, input logic [63:0] raw [6]);
    logic [56:0] payload [6];
    logic [63:0] expected;
    int segment;
    int dump;
    int candidate;
    int match_count;
    int sample_count;
    int sequence_number;
    string where;

    segment = active_segment[channel];
    where = $sformatf("channel %0d slot %0d", channel, slot);
    if (unchecked[channel])
      return;
    if (segment < 0) begin
      fail($sformatf("%s: checkpoint from a channel that the bench has not configured", where));
      return;
    end
    if (stopped_expected[channel]) begin
      fail($sformatf("%s: checkpoint from a channel that should have stopped", where));
      return;
    end
    if (started[channel] && last_dump[channel] == segment_dumps(segment) - 1) begin
      extra_checkpoints++;
      return;
    end

    // an armed checkpoint fault inverts bits of word 0
    if (flip_mask[channel] != '0) begin
      if (secded_status(raw[0]) != ($countones(flip_mask[channel]) == 1 ? 1 : 2))
        fail($sformatf("%s word 0: %016h does not show the injected error %016h", where, raw[0],
                       flip_mask[channel]));
      raw[0] = raw[0] ^ flip_mask[channel];
      flip_mask[channel] = '0;
    end

    for (int word = 0; word < 6; word++) begin
      if (secded_status(raw[word]) != 0)
        fail($sformatf("%s word %0d: %016h is not a clean SEC-DED word", where, word, raw[word]));
      payload[word] = secded_correct(raw[word]);
    end
    sample_count = int'(payload[5][23:0]);
    sequence_number = int'(payload[5][31:24]);

    // a checkpoint of the previous configuration, completed before the CONFIG write but read after it
    if (offset_known && 24'(sample_count - (config_edge[channel] - stream_offset) + 200) > 24'h800000) begin
      if (verbose)
        $display("bench: %s: checkpoint at sample count %0d predates the CONFIG write", where, sample_count);
      extra_checkpoints++;
      return;
    end
    if (verbose)
      $display("bench: %s sample count %0d sequence %0d flags %05h at %0.0f ns", where, sample_count,
               sequence_number, payload[0][56:40], $realtime);

    // dump number from the sample count
    if (!started[channel]) begin
      dump = 0;
      start_sample[channel] = (sample_count - int'(case_words[dump_entry(segment, 0)])) & 24'hFFFFFF;
    end else begin
      dump = -1;
      for (int index = last_dump[channel] + 1; index < segment_dumps(segment); index++)
        if (((start_sample[channel] + int'(case_words[dump_entry(segment, index)])) & 24'hFFFFFF) == sample_count)
          dump = index;
      if (dump < 0) begin
        fail($sformatf("%s: sample count %0d fits no later dump of the model (last dump %0d)", where,
                       sample_count, last_dump[channel]));
        return;
      end
      if (dump != last_dump[channel] + 1 && !skip_allowed[channel])
        fail($sformatf("%s: dump %0d follows dump %0d", where, dump, last_dump[channel]));
    end
    where = $sformatf("%s dump %0d", where, dump);

    // start sample in the stream: found once by search, then fixed for every channel
    if (!offset_known) begin
      match_count = 0;
      for (int index = 0; index < candidate_count; index++)
        if (accumulators_match(segment, dump, index, payload)) begin
          match_count++;
          stream_offset = int'(segment_field(segment, 6)) + index - start_sample[channel];
          start_candidate = index;
        end
      if (match_count != 1) begin
        fail($sformatf("%s: accumulators %010h %010h %010h match %0d candidate starts", where, payload[0][39:0],
                       payload[1][39:0], payload[2][39:0], match_count));
        return;
      end
      offset_known = 1'b1;
      $display("bench: stream offset %0d from channel %0d (CONFIG at fe_clk edge %0d, start sample %0d)",
               stream_offset, channel, config_edge[channel], start_sample[channel]);
    end
    candidate = stream_offset + start_sample[channel] - int'(segment_field(segment, 6));
    if (candidate < 0 || candidate >= candidate_count) begin
      fail($sformatf("%s: start sample %0d lies outside the expected window", where, start_sample[channel]));
      return;
    end

    // a checkpoint completed before the fault took effect carries no restored flag
    if (restore_pending[channel] && payload[0][40] == 1'b0 && dump == last_dump[channel] + 1) begin
      restore_pending[channel] = 1'b0;
      check_payloads(channel, segment, dump, candidate, payload, where);
      restore_pending[channel] = 1'b1;
      lost_pending[channel] = 1'b0;
    end else begin
      check_payloads(channel, segment, dump, candidate, payload, where);
      restore_pending[channel] = 1'b0;
      lost_pending[channel] = 1'b0;
      skip_allowed[channel] = 1'b0;
    end
    for (int word = 0; word < 6; word++)
      if (raw[word] !== secded_encode(payload[word]))
        fail($sformatf("%s word %0d: check bits %016h differ from the encoding", where, word, raw[word]));

    started[channel] = 1'b1;
    last_dump[channel] = dump;
    last_sequence[channel] = sequence_number;
    unread[channel] = 0;
    dumps_seen[channel]++;
    checkpoints_checked++;
  endtask

  // The dump after a restore covers the samples from the restore target T on, and from T the
  // channel takes every sample as the uninterrupted channel would, with the early, prompt and
  // late chips of its restored position (Santolina-CORR design plan, Pipeline, Restore). T is
  // not known at the ports, so the restored accumulators must equal the uninterrupted
  // channel's sums over the samples from some T inside the dump's interval. The channel is
  // traced here from its configuration, sample by sample as the reference model steps it, and
  // the trace's sums over the whole interval are held to the model's.
  localparam int SAMPLE_VALUE [4] = '{1, 3, -1, -3};
  localparam int COSINE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SINE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  task automatic check_restored(input int channel, input int segment, input int dump, input int candidate,
                                input logic [56:0] payload [6], input string where);
    logic [63:0] config_value;
    logic [27:0] carrier_rate;
    logic [27:0] code_rate;
    logic [27:0] host_carrier_rate;
    logic [27:0] host_code_rate;
    logic [27:0] carrier_phase;
    logic [27:0] code_phase;
    logic [28:0] total;
    logic [7:0] sample;
    logic [3:0] nibble;
    logic [63:0] word;
    int length;
    int periods_per_integration;
    int halfchip;
    int periods;
    int band;
    int engine;
    int select;
    int change_dump;
    int ends;
    int first_offset;
    int last_offset;
    int stream_index;
    int chip_index;
    int i_value;
    int q_value;
    int baseband_i;
    int baseband_q;
    int sign;
    int hit_count;
    int matched_offset;
    bit early;
    bit prompt;
    bit late;
    bit tap [3];
    bit equal;
    int parts [];
    int sums [6];
    logic [39:0] whole [3];

    if (dump < 1) begin
      fail($sformatf("%s: a restored dump before the channel's first checkpoint", where));
      return;
    end
    config_value = segment_field(segment, 4);
    length = int'(config_value[11:0]) + 1;
    periods_per_integration = int'(config_value[19:12]) + 1;
    halfchip = int'(config_value[32:20]);
    band = int'(config_value[33]);
    select = int'(config_value[34]);
    engine = channel / 4;
    host_carrier_rate = 28'(segment_field(segment, 2));
    host_code_rate = 28'(segment_field(segment, 3));
    change_dump = int'(segment_field(segment, 8));
    carrier_rate = host_carrier_rate;
    code_rate = host_code_rate;
    carrier_phase = '0;
    code_phase = '0;
    periods = 0;
    early = 1'b0;
    prompt = 1'b0;
    late = 1'b0;
    ends = 0;
    first_offset = int'(case_words[dump_entry(segment, dump - 1)]);
    last_offset = int'(case_words[dump_entry(segment, dump)]);
    parts = new[6 * (last_offset - first_offset)];

    for (int offset = 0; offset < last_offset; offset++) begin
      carrier_phase = carrier_phase + carrier_rate;
      stream_index = stream_offset + start_sample[channel] + offset;
      sample = sample_at(stream_index);
      nibble = band ? sample[7:4] : sample[3:0];
      i_value = SAMPLE_VALUE[nibble[1:0]];
      q_value = SAMPLE_VALUE[nibble[3:2]];
      baseband_i = i_value * COSINE[carrier_phase[27:25]] + q_value * SINE[carrier_phase[27:25]];
      baseband_q = q_value * COSINE[carrier_phase[27:25]] - i_value * SINE[carrier_phase[27:25]];
      total = {1'b0, code_phase} + {1'b0, code_rate};
      code_phase = total[27:0];
      if (total[28]) begin
        halfchip++;
        if (halfchip == 2 * length) begin
          halfchip = 0;
          periods++;
        end
        late = prompt;
        prompt = early;
      end
      chip_index = halfchip >> 1;
      word = code_word(engine, select, 64 * (channel % 4) + (chip_index >> 6));
      early = word[chip_index & 63];
      tap[0] = early;
      tap[1] = prompt;
      tap[2] = late;
      if (offset >= first_offset)
        for (int index = 0; index < 3; index++) begin
          sign = tap[index] ? -1 : 1;
          parts[6 * (offset - first_offset) + 2 * index] = sign * baseband_i;
          parts[6 * (offset - first_offset) + 2 * index + 1] = sign * baseband_q;
        end
      if (periods == periods_per_integration) begin
        periods = 0;
        ends++;
        carrier_rate = host_carrier_rate;
        code_rate = host_code_rate;
        if (ends == change_dump) begin
          host_carrier_rate = 28'(segment_field(segment, 9));
          host_code_rate = 28'(segment_field(segment, 10));
        end
      end
    end
    if (ends != dump + 1) begin
      fail($sformatf("%s: the bench's trace ends %0d integrations where the model ends %0d", where, ends, dump + 1));
      return;
    end

    // sums from each possible T to the end of the dump, latest T first
    for (int index = 0; index < 6; index++)
      sums[index] = 0;
    hit_count = 0;
    matched_offset = -1;
    for (int offset = last_offset - 1; offset >= first_offset; offset--) begin
      for (int index = 0; index < 6; index++)
        sums[index] += parts[6 * (offset - first_offset) + index];
      equal = 1'b1;
      for (int index = 0; index < 3; index++)
        if (payload[index][39:0] !== {20'(sums[2 * index + 1]), 20'(sums[2 * index])})
          equal = 1'b0;
      if (equal) begin
        hit_count++;
        matched_offset = offset;
      end
    end
    for (int index = 0; index < 3; index++)
      whole[index] = {20'(sums[2 * index + 1]), 20'(sums[2 * index])};
    for (int index = 0; index < 3; index++)
      if (whole[index] !== candidate_word(segment, dump, candidate, index)[39:0])
        fail($sformatf("%s: the bench's trace gives word %0d %010h over the whole dump, the model %010h", where,
                       index, whole[index], candidate_word(segment, dump, candidate, index)[39:0]));
    if (hit_count == 0)
      fail($sformatf("%s: restored accumulators %010h %010h %010h equal the channel's sums from no sample of the dump",
                     where, payload[0][39:0], payload[1][39:0], payload[2][39:0]));
    else if (verbose)
      $display("bench: %s restored from sample %0d of %0d to %0d (%0d matching targets)", where, matched_offset,
               first_offset, last_offset, hit_count);
    restored_checked++;
  endtask

  task automatic check_payloads(input int channel, input int segment, input int dump, input int candidate,
                                input logic [56:0] payload [6], input string where);
    logic [63:0] expected;
    // accumulators, position and flags
    for (int word = 0; word < 3; word++) begin
      expected = {7'b0, candidate_word(segment, dump, candidate, word)[56:0]};
      if (word == 0) begin
        expected[40] = restore_pending[channel];
        if (lost_pending[channel])
          expected[41] = 1'b1;
        else if (ever_lost[channel])
          expected[41] = payload[0][41];
      end
      if (restore_pending[channel])
        expected[39:0] = payload[word][39:0];
      if ({7'b0, payload[word]} !== expected)
        fail($sformatf("%s word %0d: expected %015h, seen %015h", where, word, expected[56:0], payload[word]));
    end
    if (restore_pending[channel])
      check_restored(channel, segment, dump, candidate, payload, where);

    // phases, rates, sample count and sequence
    for (int word = 3; word < 5; word++)
      if ({7'b0, payload[word]} !== case_words[dump_entry(segment, dump) + word - 2])
        fail($sformatf("%s word %0d: expected %015h, seen %015h", where, word,
                       case_words[dump_entry(segment, dump) + word - 2], payload[word]));
    expected = '0;
    expected[23:0] = 24'(start_sample[channel] + int'(case_words[dump_entry(segment, dump)]));
    expected[31:24] = started[channel] ? 8'(last_sequence[channel] + 1 + unread[channel]) : 8'd0;
    if ({7'b0, payload[5]} !== expected)
      fail($sformatf("%s word 5: expected %015h, seen %015h", where, expected[56:0], payload[5]));
  endtask

  // read one slot over the state window, release it, check it
  task automatic read_slot(input int channel, input int slot);
    logic [63:0] raw [6];
    spi_read(state_address(channel / 4, 16 * (channel % 4) + 8 * slot), 6);
    for (int word = 0; word < 6; word++)
      raw[word] = spi_words[word];
    reg_write(channel_address(channel, STATUS), 64'(1) << (STATUS_READY0 + slot));
    next_slot[channel] = slot ^ 1;
    check_checkpoint(channel, slot, raw);
  endtask

  // serve every channel with a ready slot; with fast set, slots alternate without a STATUS read
  task automatic serve_ready(input bit fast);
    logic [63:0] ready;
    logic [63:0] status;
    reg_read(READY_SUMMARY_ADDRESS, ready);
    if (ready[63:CHANNELS] !== '0)
      fail($sformatf("READY_SUMMARY reserved bits %016h", ready));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (ready[channel] !== 1'b1)
        continue;
      if (fast && next_slot[channel] >= 0 && hold_slot[channel] < 0) begin
        read_slot(channel, next_slot[channel]);
        continue;
      end
      reg_read(channel_address(channel, STATUS), status);
      if (hold_slot[channel] >= 0)
        status[STATUS_READY0 + hold_slot[channel]] = 1'b0;
      if (hold_slot[channel] >= 0 && status[STATUS_READY0 +: 2] == 2'b00)
        continue;
      if (status[STATUS_READY0 +: 2] == 2'b11) begin
        read_slot(channel, status[STATUS_LATEST] ? 0 : 1);
        read_slot(channel, status[STATUS_LATEST] ? 1 : 0);
      end else if (status[STATUS_READY0])
        read_slot(channel, 0);
      else if (status[STATUS_READY0 + 1])
        read_slot(channel, 1);
      else
        fail($sformatf("channel %0d in READY_SUMMARY with no ready slot in STATUS %016h", channel, status));
    end
  endtask

  bit service_request = 1'b0;
  bit service_fast;

  initial begin
    forever begin
      wait (service_request);
      serve_ready(service_fast);
      service_request = 1'b0;
    end
  end

  task automatic service_dumps(input bit fast);
    service_fast = fast;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  // reset
  task automatic reset_chip(input real length_ns);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    clear_checker();
    #200.0;
  endtask

  // minimum low times of the design plan's Resets section
  localparam real CORE_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 50.0;

  // The first reset of a run, from the power-up state at the minimum lengths: rst_n alone (kind
  // 0), jtag_trst_n alone (1) or both (2). A TAP left out of reset reaches Test-Logic-Reset on
  // the five TCK cycles with TMS high that every run starts with.
  int release_edge = 0;

  task automatic power_up(input int kind);
    rst_n = kind == 1;
    jtag_trst_n = kind == 0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    fork
      if (kind != 1) begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        release_edge = fe_edge;
      end
      if (kind != 0) begin
        #(TAP_RESET_NS);
        jtag_trst_n = 1'b1;
      end
    join
    clear_checker();
    #200.0;
  endtask

  task automatic check_id();
    logic [63:0] value;
    reg_read(ID_ADDRESS, value);
    expect_equal("ID", value, ID_VALUE);
  endtask

  // every rst_n sets codes lost, so the host clears it once it has loaded the codes
  task automatic clear_codes_lost();
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
  endtask

  // code traffic that leaves the running channels' codes as they are
  int stream_step = 0;

  task automatic stream_codes();
    int engine;
    int select;
    int region;
    engine = stream_step % ENGINES;
    select = (stream_step / ENGINES) % 2;
    region = (stream_step / (2 * ENGINES)) % 4;
    if (stream_step % 2 == 0) begin
      // unused words beyond every channel's code
      for (int word = 0; word < 2; word++)
        spi_words[word] = {$urandom, $urandom};
      spi_write(code_address(engine, select, 64 * region + 8 + (stream_step % 48)), 2);
    end else begin
      // the same content again
      for (int word = 0; word < 2; word++)
        spi_words[word] = code_word(engine, select, 64 * region + word);
      spi_write(code_address(engine, select, 64 * region), 2);
    end
    stream_step++;
  endtask

  function automatic bit all_dumps_seen();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (active_segment[channel] >= 0 && dumps_seen[channel] < segment_dumps(active_segment[channel]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_channel_status(input int channel, input logic [63:0] mask, input logic [63:0] expected);
    logic [63:0] status;
    reg_read(channel_address(channel, STATUS), status);
    if ((status & mask) !== expected)
      fail($sformatf("channel %0d STATUS %016h, expected %016h under mask %016h", channel, status, expected, mask));
  endtask

  // workload: every channel tracking, integration ends aligned, codes streaming, every dump checked
  task automatic run_workload();
    logic [63:0] value;
    load_case("workload");
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    for (int segment = 0; segment < segment_count; segment++)
      load_code(segment);
    clear_codes_lost();
    for (int segment = 0; segment < segment_count; segment++)
      configure_segment(segment);
    while (!all_dumps_seen()) begin
      if (irq === 1'b1)
        service_dumps(1'b1);
      else
        stream_codes();
    end

    reg_read(FIFO_STATUS_ADDRESS, value);
    $display("FIGURE dropped_samples %0d", value[15:0]);
    expect_equal("FIFO_STATUS", value, 64'h0);
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY", value, 64'h0);
    if (fault !== 1'b0)
      fail("fault asserted");
    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel_status(channel, 64'h3F07, 64'h0001);
    $display("bench: %0d checkpoints checked, %0d code bursts", checkpoints_checked, stream_step);
  endtask

  // register read-back, bursts, unmapped addresses, W1C and irq
  task automatic run_spi();
    logic [63:0] value;
    logic [63:0] pattern [5];
    logic [63:0] status;
    logic miso_bit;
    int channel;
    load_case("spi");
    power_up(0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_read(IRQ_ENABLE_ADDRESS, value);
    expect_equal("IRQ_ENABLE", value, 64'h1);

    // channel registers of idle channels, written and read back in bursts
    foreach (pattern[index])
      pattern[index] = {$urandom, $urandom};
    for (int order = 0; order < 3; order++) begin
      channel = order * 5 % CHANNELS;
      spi_words[0] = pattern[0];
      spi_words[1] = pattern[1];
      spi_words[2] = {28'hFFF_FFFF, 1'b0, 1'b1, 1'b1, 13'h0100, 8'h12, 12'h3FF};
      spi_words[3] = 64'h0;
      spi_words[4] = pattern[4] & ~64'h3;
      spi_write(channel_address(channel, 0), 5);
      spi_read(channel_address(channel, 0), 16);
      expect_equal("CARRIER_RATE read-back", spi_words[0], pattern[0] & 64'h0FFF_FFFF);
      expect_equal("CODE_RATE read-back", spi_words[1], pattern[1] & 64'h0FFF_FFFF);
      expect_equal("CONFIG read-back", spi_words[2], {28'h0, 1'b0, 1'b1, 1'b1, 13'h0100, 8'h12, 12'h3FF});
      expect_equal("STATUS of a disabled channel", spi_words[3], 64'h0);
      expect_equal("ERR_INJECT read-back", spi_words[4], pattern[4] & 64'hFF_FFFC);
      for (int word = 5; word < 16; word++)
        expect_equal($sformatf("unmapped %04h", channel_address(channel, word)), spi_words[word], 64'h0);
      reg_write(channel_address(channel, ERR_INJECT), 64'h0);
    end

    // global registers in one burst
    spi_read(ID_ADDRESS, 8);
    expect_equal("ID in a burst", spi_words[0], ID_VALUE);
    expect_equal("IRQ_ENABLE in a burst", spi_words[1], 64'h1);
    expect_equal("FAULT_SUMMARY after reset", spi_words[2], 64'h2_0000);
    expect_equal("MBIST_STATUS after reset", spi_words[6], 64'h4);
    expect_equal("unmapped 0007", spi_words[7], 64'h0);

    // read-only registers and unmapped addresses ignore writes
    reg_write(ID_ADDRESS, 64'h0);
    reg_write(15'h0007, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write(15'h01C2, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write(15'h6300, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write(15'h7FFF, 64'hFFFF_FFFF_FFFF_FFFF);
    check_id();
    foreach (unmapped_addresses[index]) begin
      reg_read(unmapped_addresses[index], value);
      expect_equal($sformatf("unmapped %04h", unmapped_addresses[index]), value, 64'h0);
    end

    // a word cut short by spi_cs_n is dropped
    spi_header(1'b1, channel_address(0, CARRIER_RATE), 0);
    for (int index = 0; index < 40; index++)
      spi_bit(1'b1, miso_bit);
    spi_end();
    reg_read(channel_address(0, CARRIER_RATE), value);
    expect_equal("CARRIER_RATE after a cut word", value, pattern[0] & 64'h0FFF_FFFF);

    // W1C and irq on the first checkpoint
    load_code(0);
    clear_codes_lost();
    configure_segment(0);
    wait_irq(200.0);
    reg_read(READY_SUMMARY_ADDRESS, value);
    expect_equal("READY_SUMMARY", value, 64'h80);
    reg_read(channel_address(7, STATUS), status);
    if (status[STATUS_READY0 +: 2] == 2'b00 || status[STATUS_READY0 +: 2] == 2'b11)
      fail($sformatf("channel 7 STATUS %016h after its first checkpoint", status));
    reg_write(channel_address(7, STATUS), 64'h0);
    reg_write(channel_address(7, STATUS), 64'hFFFF_FFFF_FFFF_C0E7);
    reg_read(channel_address(7, STATUS), value);
    expect_equal("STATUS after writes to its read-only bits", value, status);
    reg_write(IRQ_ENABLE_ADDRESS, 64'h0);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    if (irq !== 1'b1)
      fail("irq low with a ready slot and IRQ_ENABLE set");
    read_slot(7, status[STATUS_READY0] ? 0 : 1);
    reg_read(READY_SUMMARY_ADDRESS, value);
    expect_equal("READY_SUMMARY after release", value, 64'h0);
    if (irq !== 1'b0)
      fail("irq high after the release");
    while (!all_dumps_seen()) begin
      wait_irq(200.0);
      service_dumps(1'b0);
    end
  endtask

  logic [14:0] unmapped_addresses [11] = '{15'h0007, 15'h0050, 15'h00FF, 15'h0105, 15'h01C0, 15'h1000,
                                          15'h3FFF, 15'h4000, 15'h4600, 15'h6300, 15'h7FFF};

  task automatic wait_irq(input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (irq !== 1'b1 && $realtime < deadline)
      #100.0;
    if (irq !== 1'b1)
      fail("no irq");
  endtask

  // TAP walk
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  task automatic tap_walk(inout tap_state_t state, input logic tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
    state = tap_next(state, tms);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data_out;
    tap_shift(1'b0, 32, 64'h0, data_out);
    expect_equal($sformatf("IDCODE %s", when), {32'h0, data_out[31:0]}, {32'h0, IDCODE_VALUE});
  endtask

  task automatic check_bypass(input string when);
    logic [63:0] data_out;
    logic [63:0] pattern;
    pattern = {32'h0, $urandom};
    tap_shift(1'b0, 17, pattern, data_out);
    expect_equal($sformatf("BYPASS %s", when), data_out[16:0], {pattern[15:0], 1'b0});
  endtask

  bit tdo_edge_check = 1'b0;

  always @(jtag_tdo)
    if (tdo_edge_check && jtag_tck === 1'b1 && jtag_trst_n === 1'b1)
      fail($sformatf("jtag_tdo changed to %b while jtag_tck is high", jtag_tdo));

  task automatic run_jtag();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic tdo;
    tap_state_t state;
    tap_state_t target;
    tap_state_t path_state;
    logic [6:0] path;
    int length;
    power_up(1);
    tdo_edge_check = 1'b1;

    // IDCODE is the reset instruction
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after jtag_trst_n");
    tap_instruction(IR_BYPASS, captured);
    expect_equal("IR capture", {60'h0, captured}, 64'b0001);
    check_bypass("1111");
    tap_instruction(4'b0101, captured);
    check_bypass("0101");
    tap_instruction(IR_IDCODE, captured);
    expect_equal("IR capture", {60'h0, captured}, 64'b0001);
    check_idcode("loaded");

    // a shift paused half way resumes where it stopped
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 12; index++) begin
      tap_step(index == 11, 1'b0, tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 12; index < 32; index++) begin
      tap_step(index == 31, 1'b0, tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    expect_equal("IDCODE across Pause-DR", {32'h0, data_out[31:0]}, {32'h0, IDCODE_VALUE});

    // the same for the instruction register, loading BYPASS
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 1 || index == 3, 1'b1, tdo);
      data_out[index] = tdo;
      if (index == 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    expect_equal("IR capture across Pause-IR", data_out[3:0], 64'b0001);
    check_bypass("loaded across Pause-IR");

    // every state: reached from Run-Test/Idle, left by five TMS-high cycles
    for (int index = 0; index < 16; index++) begin
      target = tap_state_t'(index);
      tap_instruction(IR_BYPASS, captured);
      state = RUN_TEST_IDLE;
      for (int step = 0; step < 8 && state != target; step++)
        tap_walk(state, tap_toward(state, target));
      if (state != target)
        fail($sformatf("TAP walk did not reach %s", target.name()));
      for (int step = 0; step < 5; step++)
        tap_walk(state, 1'b1);
      tap_walk(state, 1'b0);
      check_idcode($sformatf("after five TMS-high cycles from %s", target.name()));
    end
    tdo_edge_check = 1'b0;
  endtask

  // the TMS value that moves one step along the shortest path toward a state
  function automatic logic tap_toward(input tap_state_t state, input tap_state_t target);
    int distance [2];
    for (int tms = 0; tms < 2; tms++) begin
      tap_state_t probe;
      probe = tap_next(state, tms[0]);
      distance[tms] = 99;
      for (int step = 0; step < 8; step++) begin
        if (probe == target) begin
          distance[tms] = step;
          break;
        end
        probe = tap_next(probe, tap_greedy(probe, target));
      end
    end
    return distance[1] < distance[0];
  endfunction

  // a fixed route through the diagram, good enough for paths of up to eight steps
  function automatic logic tap_greedy(input tap_state_t state, input tap_state_t target);
    bit target_ir;
    target_ir = target >= SELECT_IR;
    case (state)
      TEST_LOGIC_RESET: return 1'b0;
      RUN_TEST_IDLE: return target != RUN_TEST_IDLE;
      SELECT_DR: return target_ir || target == TEST_LOGIC_RESET;
      SELECT_IR: return target == TEST_LOGIC_RESET;
      CAPTURE_DR, CAPTURE_IR: return !(target == SHIFT_DR || target == SHIFT_IR);
      SHIFT_DR, SHIFT_IR: return 1'b1;
      EXIT1_DR, EXIT1_IR: return !(target == PAUSE_DR || target == PAUSE_IR || target == EXIT2_DR
                                   || target == EXIT2_IR);
      PAUSE_DR, PAUSE_IR: return 1'b1;
      EXIT2_DR, EXIT2_IR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic real edge_time(input int edge_number);
    return 3.1 + (edge_number - 1) * 30.547;
  endfunction

  task automatic read_mbist_status(output logic [63:0] value);
    reg_read(MBIST_STATUS_ADDRESS, value);
  endtask

  task automatic wait_mbist_done(input real limit_us, output logic [63:0] value);
    real deadline;
    bit seen_running;
    deadline = $realtime + limit_us * 1000.0;
    seen_running = 1'b0;
    read_mbist_status(value);
    while (value[0] !== 1'b1 && $realtime < deadline) begin
      seen_running |= value[1];
      read_mbist_status(value);
    end
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST not done, MBIST_STATUS %016h", value));
    if (!seen_running)
      $display("bench: MBIST done before the first status poll saw it running");
  endtask

  // samples taken plus samples dropped must follow the samples sent, within the FIFO depth
  task automatic check_sample_flow(input string when, input real window_us);
    int first_edge;
    int last_edge;
    logic [63:0] first_count;
    logic [63:0] last_count;
    logic [63:0] first_dropped;
    logic [63:0] last_dropped;
    int difference;
    reg_read(FIFO_STATUS_ADDRESS, first_dropped);
    first_edge = fe_edge;
    reg_read(SAMPLE_COUNT_ADDRESS, first_count);
    #(window_us * 1000.0);
    last_edge = fe_edge;
    reg_read(SAMPLE_COUNT_ADDRESS, last_count);
    reg_read(FIFO_STATUS_ADDRESS, last_dropped);
    difference = int'(last_count[23:0] - first_count[23:0]) + int'(last_dropped[15:0] - first_dropped[15:0])
                 - (last_edge - first_edge);
    if (difference > 10 || difference < -10)
      fail($sformatf("%s: %0d samples taken and %0d dropped while %0d were sent", when,
                     last_count[23:0] - first_count[23:0], last_dropped[15:0] - first_dropped[15:0],
                     last_edge - first_edge));
  endtask

  // a stuck cell in one SRAM (memory 0 code data, 1 code pilot, 2 state) fails that SRAM alone
  task automatic check_stuck_cell(input int engine, input int memory, input int word, input int bit_index,
                                  input bit value);
    string memory_names [3] = '{"u_code_data", "u_code_pilot", "u_state"};
    string what;
    logic [63:0] status;
    logic [63:0] data_out;
    logic [3:0] captured;
    what = $sformatf("engine %0d memory %0d word %0d bit %0d stuck at %0d", engine, memory, word, bit_index, value);
    sram_fault::instance_path = $sformatf("g_engine[%0d].u_engine.%s.u_macro", engine, memory_names[memory]);
    sram_fault::word = word;
    sram_fault::bit_index = bit_index;
    sram_fault::value = value;
    sram_fault::armed = 1'b1;
    tap_instruction(IR_IDCODE, captured);
    tap_instruction(IR_MBIST, captured);
    wait_mbist_done(100.0, status);
    expect_equal($sformatf("MBIST_STATUS with %s", what), status, 64'h5 | (64'h1 << (3 + 3 * engine + memory)));
    tap_shift(1'b0, 11, 64'h0, data_out);
    expect_equal($sformatf("MBIST data register with %s", what), data_out[10:0],
                 64'h1 | (64'h1 << (2 + 3 * engine + memory)));
    sram_fault::armed = 1'b0;
  endtask

  // FIFO overflow while MBIST idles the engines, dropped count and W1C
  task automatic run_fifo();
    logic [63:0] value;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic tdo;
    int first_edge;
    int last_edge;
    logic [63:0] first_count;
    logic [63:0] last_count;
    logic [63:0] dropped;
    int difference;
    reset_chip(200.0);
    check_id();
    tap_step(1'b0, 1'b0, tdo);
    check_sample_flow("before MBIST", 10.0);

    first_edge = fe_edge;
    reg_read(SAMPLE_COUNT_ADDRESS, first_count);
    tap_instruction(IR_MBIST, captured);
    wait_mbist_done(100.0, value);
    expect_equal("MBIST_STATUS", value, 64'h5);
    reg_read(FIFO_STATUS_ADDRESS, dropped);
    last_edge = fe_edge;
    reg_read(SAMPLE_COUNT_ADDRESS, last_count);
    $display("bench: %0d samples dropped during MBIST", dropped[15:0]);
    difference = int'(last_count[23:0] - first_count[23:0]) + int'(dropped[15:0]) - (last_edge - first_edge);
    if (difference > 10 || difference < -10)
      fail($sformatf("%0d samples taken and %0d dropped while %0d were sent", last_count[23:0] - first_count[23:0],
                     dropped[15:0], last_edge - first_edge));
    // about 2,600 core cycles of idle engines less the FIFO depth
    if (dropped[15:0] < 300 || dropped[15:0] > 1000)
      fail($sformatf("%0d samples dropped by a MBIST run", dropped[15:0]));
    if (dropped[16] !== 1'b1)
      fail("FIFO overflow bit clear after drops");
    if (fault !== 1'b1)
      fail("fault low with the FIFO overflow bit set");
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY", value, 64'h3_0000);

    // only bit 16 clears, and it clears the count with it
    reg_write(FIFO_STATUS_ADDRESS, 64'h0);
    reg_read(FIFO_STATUS_ADDRESS, value);
    expect_equal("FIFO_STATUS after writing 0", value, dropped);
    reg_write(FIFO_STATUS_ADDRESS, 64'hFFFF_FFFF_FFFE_FFFF);
    reg_read(FIFO_STATUS_ADDRESS, value);
    expect_equal("FIFO_STATUS after writing ones beside bit 16", value, dropped);
    reg_write(FIFO_STATUS_ADDRESS, 64'h1_0000);
    reg_read(FIFO_STATUS_ADDRESS, value);
    expect_equal("FIFO_STATUS after W1C", value, 64'h0);
    if (fault !== 1'b0)
      fail("fault high after the overflow bit was cleared");
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
    read_mbist_status(value);
    expect_equal("MBIST_STATUS after W1C of codes lost", value, 64'h1);
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY after W1C", value, 64'h0);

    // status through the TAP, then IDCODE again
    tap_shift(1'b0, 11, 64'h0, data_out);
    expect_equal("MBIST data register", data_out[10:0], 64'h1);
    tap_instruction(IR_IDCODE, captured);
    check_idcode("after MBIST");
    check_sample_flow("after MBIST", 20.0);
    reg_read(FIFO_STATUS_ADDRESS, value);
    expect_equal("FIFO_STATUS after MBIST", value, 64'h0);

    // stuck cells, one run each, then a clean run clears the fail bits
    check_stuck_cell(1, 0, 90, 37, 1'b0);
    check_stuck_cell(0, 2, 255, 0, 1'b1);
    check_stuck_cell(2, 1, 0, 63, 1'b0);
    tap_instruction(IR_IDCODE, captured);
    tap_instruction(IR_MBIST, captured);
    wait_mbist_done(100.0, value);
    expect_equal("MBIST_STATUS of a clean run after the stuck cells", value, 64'h5);
    tap_shift(1'b0, 11, 64'h0, data_out);
    expect_equal("MBIST data register of a clean run after the stuck cells", data_out[10:0], 64'h1);
  endtask

  // drain ready slots without checking them
  task automatic release_all();
    for (int channel = 0; channel < CHANNELS; channel++)
      reg_write(channel_address(channel, STATUS), 64'h3 << STATUS_READY0);
  endtask

  task automatic service_until(input int count, input real limit_us);
    real deadline;
    bit done;
    deadline = $realtime + limit_us * 1000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      done = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (active_segment[channel] >= 0 && dumps_seen[channel] < count)
          done = 1'b0;
      if (!done) begin
        if (irq === 1'b1)
          service_dumps(1'b0);
        else
          #500.0;
      end
    end
    if (!done)
      fail($sformatf("fewer than %0d checkpoints from the configured channels", count));
  endtask

  // A complete run after both resets at their power-up lengths, then rst_n alone. The run has
  // overwritten the codes, so codes lost must still read 1 after the reset.
  task automatic mbist_then_core_reset();
    logic [63:0] value;
    logic [3:0] captured;
    logic tdo;
    power_up(2);
    fe_clock_stopped = 1'b1;
    repeat (300) @(posedge clk_core);
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction(IR_MBIST, captured);
    wait_mbist_done(100.0, value);
    expect_equal("MBIST_STATUS of a run after both resets", value, 64'h5);
    assert_core_reset();
    #(CORE_RESET_NS);
    release_core_reset();
    repeat (50) @(posedge clk_core);
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 50 clk_core cycles after rst_n that followed a run", value, 64'h4);
  endtask

  // TCK held low after the falling edge in Update-IR, which latches MBIST and starts a run.
  // Once TCK runs again, its first capture may still show a word sent before or during the
  // stop, and the next one must show the newest.
  task automatic mbist_tck_stopped();
    logic [63:0] value;
    logic [63:0] data_out;
    logic [10:0] first;
    logic tdo;
    reset_chip(200.0);
    repeat (300) @(posedge clk_core);
    tap_step(1'b0, 1'b0, tdo);
    tap_scan_to_update(IR_MBIST);
    @(negedge jtag_tck);
    tck_stopped = 1'b1;
    jtag_tms = 1'b0;
    repeat (4000) @(posedge clk_core);
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 4000 clk_core cycles after Update-IR with TCK held low", value, 64'h5);

    tck_stopped = 1'b0;
    tap_shift(1'b0, 11, 64'h0, data_out);
    first = data_out[10:0];
    tap_shift(1'b0, 11, 64'h0, data_out);
    if (first !== 11'h0 && first !== 11'h2 && first !== 11'h1)
      fail($sformatf("MBIST data register %03h in the first capture after TCK was held low", first));
    else if (verbose)
      $display("bench: MBIST data register %03h in the first capture after TCK was held low", first);
    expect_equal("MBIST data register in the second capture after TCK was held low", data_out[10:0], 64'h1);
  endtask

  // MBIST loaded again, with MBIST the current instruction, starts a new run after a complete
  // one. Loaded again during that run, it cuts it and starts another, so done comes a whole
  // run after the last load. Without the restart the run would end 14 us after it.
  task automatic mbist_loaded_again();
    logic [63:0] value;
    logic [3:0] captured;
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
    tap_instruction(IR_MBIST, captured);
    #5000.0;
    tap_instruction(IR_MBIST, captured);
    #14000.0;
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 14 us after MBIST was loaded again during a run", value, 64'h6);
    wait_mbist_done(100.0, value);
    expect_equal("MBIST_STATUS of a run loaded again", value, 64'h5);
  endtask

  // MBIST loaded from Run-Test/Idle, then jtag_trst_n low for 60 ns from a time after the falling
  // TCK edge in Update-IR
  task automatic cut_mbist_load(input real cut);
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_scan_to_update(IR_MBIST);
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
    #(cut);
    jtag_trst_n = 1'b0;
    #60.0;
    jtag_trst_n = 1'b1;
  endtask

  // A run cut by jtag_trst_n 40 to 100 ns after the falling TCK edge in Update-IR stops in the
  // drain, before it reaches the SRAMs, so codes and checkpoint slots are kept and neither
  // codes lost nor a valid-bit clear may follow. A cut from 150 ns on has reached them and
  // gives both.
  task automatic mbist_cut_in_drain();
    logic [63:0] value;
    logic [63:0] kept [ENGINES][2];
    reset_chip(200.0);
    configure_alike();
    repeat (320) @(posedge fe_clk);
    fe_clock_stopped = 1'b1;
    repeat (300) @(posedge clk_core);
    clear_codes_lost();
    for (int engine = 0; engine < ENGINES; engine++)
      for (int slot = 0; slot < 2; slot++)
        reg_read(state_address(engine, 8 * slot + 5), kept[engine][slot]);

    for (int attempt = 0; attempt < 2; attempt++) begin
      real cut;
      cut = attempt == 0 ? 40.0 : 150.0;
      cut_mbist_load(cut);
      repeat (4000) @(posedge clk_core);
      read_mbist_status(value);
      expect_equal($sformatf("MBIST_STATUS after jtag_trst_n %0.0f ns after the falling edge in Update-IR", cut), value,
                   attempt == 0 ? 64'h0 : 64'h4);
      for (int channel = 0; channel < CHANNELS; channel += attempt == 0 ? 1 : 4) begin
        reg_read(channel_address(channel, STATUS), value);
        if (value[STATUS_VALID0 +: 2] !== (attempt == 0 ? 2'b11 : 2'b00))
          fail($sformatf("channel %0d STATUS %016h after jtag_trst_n %0.0f ns after the falling edge in Update-IR",
                         channel, value, cut));
      end
      if (attempt == 0)
        for (int engine = 0; engine < ENGINES; engine++)
          for (int slot = 0; slot < 2; slot++) begin
            reg_read(state_address(engine, 8 * slot + 5), value);
            expect_equal($sformatf("engine %0d channel 0 slot %0d word 5 after a run cut in the drain", engine, slot),
                         value, kept[engine][slot]);
          end
    end
  endtask

  // MBIST while channels track, a run cut short by jtag_trst_n, then channels restarted
  task automatic run_mbist();
    logic [63:0] value;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic tdo;
    int channel;
    int last_sample;
    real start_time;
    logic [63:0] done_count;
    logic [63:0] word;
    int upset_channel;
    int best_distance;
    load_case("mbist");
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    tap_step(1'b0, 1'b0, tdo);
    for (int segment = 0; segment < 4; segment++)
      load_code(segment);
    clear_codes_lost();
    for (int segment = 0; segment < 4; segment++)
      configure_segment(segment);
    service_until(1, 400.0);

    // Update-IR lands on the next integration end of the first channel that is still ahead
    channel = segment_channel(0);
    start_time = 0.0;
    for (int dump = segment_dumps(0) - 1; dump > 0; dump--) begin
      last_sample = stream_offset + start_sample[channel] + int'(case_words[dump_entry(0, dump)]) - 1;
      if (edge_time(last_sample + 1) + 40.0 - 9.5 * 50.0 > $realtime + 100.0)
        start_time = edge_time(last_sample + 1) + 40.0 - 9.5 * 50.0;
    end
    if (start_time == 0.0)
      fail("no integration end left to start MBIST on");
    else
      #(start_time - $realtime);
    tap_instruction(IR_MBIST, captured);
    reg_read(state_address(0, 0), value);
    expect_equal("state window during MBIST", value, 64'h0);
    wait_mbist_done(100.0, value);
    reg_read(SAMPLE_COUNT_ADDRESS, done_count);
    expect_equal("MBIST_STATUS after a run", value, 64'h5);

    // an upset before the next integration end finds no valid slot and stops the channel (DR-3)
    upset_channel = -1;
    best_distance = 0;
    for (int segment = 0; segment < 4; segment++) begin
      int period;
      int distance;
      channel = segment_channel(segment);
      period = int'(case_words[dump_entry(segment, 1)] - case_words[dump_entry(segment, 0)]);
      distance = (start_sample[channel] + int'(case_words[dump_entry(segment, 0)]) - int'(done_count[23:0])) % period;
      if (distance < 0)
        distance += period;
      if (distance > best_distance) begin
        best_distance = distance;
        upset_channel = channel;
      end
    end
    if (best_distance < 1000)
      fail($sformatf("no channel far enough from its integration end after MBIST (%0d samples)", best_distance));
    reg_read(channel_address(upset_channel, STATUS), value);
    if (value[STATUS_VALID0 +: 2] !== 2'b00)
      fail($sformatf("channel %0d STATUS %016h, a valid slot right after MBIST", upset_channel, value));
    inject_state(upset_channel, 0, 5);
    #25000.0;
    expect_status(upset_channel, 64'h01C6, 64'h0104, "upset after MBIST with no valid slot");
    if (fault !== 1'b1)
      fail($sformatf("fault low with channel %0d stopped", upset_channel));
    tap_shift(1'b0, 11, 64'h0, data_out);
    expect_equal("MBIST data register", data_out[10:0], 64'h1);
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    if (value[17] !== 1'b1)
      fail($sformatf("FAULT_SUMMARY %016h without codes lost after MBIST", value));

    // a valid slot after the run must hold a checkpoint written after it
    for (int index = 0; index < CHANNELS; index++) begin
      reg_read(channel_address(index, STATUS), value);
      for (int slot = 0; slot < 2; slot++) begin
        if (value[STATUS_VALID0 + slot] !== 1'b1)
          continue;
        reg_read(state_address(index / 4, 16 * (index % 4) + 8 * slot + 5), word);
        if (24'(secded_correct(word)[23:0] - done_count[23:0]) > 24'h800000)
          fail($sformatf("channel %0d slot %0d valid after MBIST with a checkpoint from sample %0d", index, slot,
                         secded_correct(word)[23:0]));
      end
    end

    // stop the channels, whose codes are gone; slots left unread meanwhile may have been overrun
    for (int segment = 0; segment < 4; segment++)
      reg_write(channel_address(segment_channel(segment), CONFIG), 64'h0);
    clear_checker();
    for (int index = 0; index < CHANNELS; index++)
      reg_write(channel_address(index, STATUS), (64'h3 << STATUS_READY0) | (64'h3 << STATUS_LOST));
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);

    // a second run, cut short by jtag_trst_n
    tap_instruction(IR_IDCODE, captured);
    tap_instruction(IR_MBIST, captured);
    #3000.0;
    read_mbist_status(value);
    if (value[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %016h, run not started", value));
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    #50.0;
    jtag_trst_n = 1'b1;
    #1000.0;
    read_mbist_status(value);
    expect_equal("MBIST_STATUS after jtag_trst_n cut a run in the SRAMs", value, 64'h4);
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after jtag_trst_n");

    // Runs cut short while the engines drain and around the switch to the BIST ports, 30 to
    // 81 ns after the falling TCK edge in Update-IR (tap_instruction returns on the rising edge
    // 25 ns after it). The run leaves the drain no earlier than 11 clk_core cycles after the
    // first clk_core edge that follows that falling edge, and the cut takes two cycles to reach
    // the sequencer, so a cut before 65 ns stops the run in the drain and leaves codes lost
    // clear. A sample taken as the drain begins restarts its count, so a later cut may stop the
    // run in the drain or after it has reached the SRAMs, and either result is correct.
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
    for (int attempt = 0; attempt < 8; attempt++) begin
      real cut;
      bit allowed;
      cut = 30.0 + 7.3 * attempt;
      tap_instruction(IR_MBIST, captured);
      #(cut - 25.0);
      jtag_trst_n = 1'b0;
      #50.0;
      jtag_trst_n = 1'b1;
      #1000.0;
      read_mbist_status(value);
      if (cut < 65.0)
        allowed = value === 64'h0;
      else
        allowed = value === 64'h0 || value === 64'h4;
      if (!allowed)
        fail($sformatf("MBIST_STATUS %016h after jtag_trst_n %0.1f ns after the falling edge in Update-IR", value,
                       cut));
      if (value[2])
        reg_write(MBIST_STATUS_ADDRESS, 64'h4);
      tap_step(1'b0, 1'b0, tdo);
    end
    check_idcode("after runs cut short");
    check_sample_flow("after a run cut short", 10.0);
    reg_write(FIFO_STATUS_ADDRESS, 64'h1_0000);
    release_all();

    // codes reloaded, channels restarted
    for (int segment = 4; segment < 8; segment++)
      load_code(segment);
    for (int segment = 4; segment < 8; segment++)
      configure_segment(segment);
    clear_codes_lost();

    // The same cut in the drain as in mbist_cut_in_drain, with fe_clk stopped, while all four
    // channels are inside their integrations. The code window cannot be read, so the dumps that
    // span the cut stand for the codes: the model computed them from the codes as loaded.
    fe_clock_stopped = 1'b1;
    repeat (300) @(posedge clk_core);
    cut_mbist_load(40.0);
    repeat (100) @(posedge clk_core);
    fe_clock_stopped = 1'b0;
    service_until(1, 700.0);
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY at the end", value, 64'h0);

    // fe_clk has stopped since the codes were reloaded, so edge_time no longer holds
    mbist_cut_in_drain();
    mbist_then_core_reset();
    mbist_tck_stopped();
    mbist_loaded_again();
  endtask

  // error injection
  task automatic inject_state(input int channel, input int field, input int bit_index);
    if (verbose)
      $display("bench: state fault on channel %0d field %0d bit %0d at %0.0f ns", channel, field, bit_index,
               $realtime);
      reg_write(channel_address(channel, ERR_INJECT), 64'(1 | (field << 2) | (bit_index << 6)));
    restore_pending[channel] = 1'b1;
  endtask

  task automatic arm_checkpoint_fault(input int channel, input int first_bit, input int second_bit, input bit both);
    reg_write(channel_address(channel, ERR_INJECT), 64'(2 | (first_bit << 11) | (second_bit << 17) | (both << 23)));
    flip_mask[channel] = (64'(1) << first_bit) | (both ? 64'(1) << second_bit : 64'(0));
  endtask

  // checks STATUS bits under a mask, then clears the W1C bits that were expected set
  task automatic expect_status(input int channel, input logic [63:0] mask, input logic [63:0] expected,
                               input string what);
    logic [63:0] status;
    reg_read(channel_address(channel, STATUS), status);
    if ((status & mask) !== expected)
      fail($sformatf("%s: channel %0d STATUS %016h, expected %016h under mask %016h", what, channel, status,
                     expected, mask));
    if ((expected & 64'h3F00) != 0)
      reg_write(channel_address(channel, STATUS), expected & 64'h3F00);
  endtask

  localparam logic [63:0] RESTORE_MASK = 64'h3F06;
  localparam logic [63:0] RESTORED_CLEAN = 64'h2100;

  // time of a point inside the integration that follows a dump, from the model's sample counts
  function automatic real integration_point(input int channel, input int segment, input int dump, input real fraction);
    int first;
    int last;
    first = int'(case_words[dump_entry(segment, dump)]);
    last = int'(case_words[dump_entry(segment, dump + 1)]);
    return edge_time(stream_offset + start_sample[channel] + first + int'(fraction * (last - first)));
  endfunction

  // time of the fe_clk edge that brings in the sample ending an integration, moved by some samples
  function automatic real end_time(input int channel, input int segment, input int dump, input int samples);
    return edge_time(stream_offset + start_sample[channel] + int'(case_words[dump_entry(segment, dump)]) + samples);
  endfunction

  // the same for a channel whose dumps are never read; every CONFIG burst takes the same time to merge
  function automatic real segment_end_time(input int segment, input int dump, input int samples);
    return edge_time(int'(segment_field(segment, 6)) + start_candidate + int'(case_words[dump_entry(segment, dump)])
                     + samples);
  endfunction

  function automatic real frame_ns(input int bits);
    return bits * 2.0 * sclk_half_ns + sclk_half_ns + 60.0;
  endfunction

  // start of a frame whose last SCLK rise falls at a given time
  function automatic real frame_start(input real landing, input int bits);
    return landing - (bits - 1) * 2.0 * sclk_half_ns - sclk_half_ns;
  endfunction

  function automatic real frame_landing(input real start, input int bits);
    return start + (bits - 1) * 2.0 * sclk_half_ns + sclk_half_ns;
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic launch_at(input real start, input string what);
    if ($realtime > start + 0.001)
      fail($sformatf("%s: frame started %0.0f ns late", what, $realtime - start));
    else
      #(start - $realtime);
  endtask

  // Runs with several scenarios share the SPI master: one holder at a time, and a scenario that
  // must start a frame at an exact time reserves the bus first. Any other transfer only starts when
  // it ends before the next reservation, so a reservation must come at least one slot read ahead.
  bit bus_taken = 1'b0;
  real reservation [CHANNELS];

  function automatic real next_reservation();
    real earliest;
    earliest = 1.0e12;
    for (int index = 0; index < CHANNELS; index++)
      if (reservation[index] >= $realtime && reservation[index] < earliest)
        earliest = reservation[index];
    return earliest;
  endfunction

  function automatic bit fits(input real length_ns);
    return $realtime + length_ns + 2000.0 <= next_reservation();
  endfunction

  // A waiting scenario whose transfer fits goes ahead of the service process, which would otherwise
  // chain its reads. The service is own -1.
  real waiting_length [CHANNELS];

  function automatic bit scenario_can_go();
    for (int index = 0; index < CHANNELS; index++)
      if (waiting_length[index] > 0.0 && fits(waiting_length[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic bus_acquire(input int own, input real length_ns);
    if (own >= 0)
      waiting_length[own] = length_ns;
    while (bus_taken || (own < 0 && scenario_can_go()) || !fits(length_ns))
      #200.0;
    if (own >= 0)
      waiting_length[own] = 0.0;
    bus_taken = 1'b1;
  endtask

  // the first time from a given one at which a frame of some length keeps clear of every
  // reservation, taking a reserved hold as at most 20 us
  function automatic real clear_moment(input real earliest, input real length_ns);
    real moment;
    bit clash;
    moment = earliest;
    do begin
      clash = 1'b0;
      for (int index = 0; index < CHANNELS; index++)
        if (reservation[index] < 1.0e11 && moment + length_ns + 2000.0 > reservation[index]
            && moment < reservation[index] + 20000.0)
          clash = 1'b1;
      if (clash)
        moment += 1000.0;
    end while (clash);
    return moment;
  endfunction

  task automatic bus_release();
    bus_taken = 1'b0;
  endtask

  task automatic bus_at(input int own, input real start, input string what);
    reservation[own] = start;
    launch_at(start, what);
    if (bus_taken)
      fail($sformatf("%s: bus still busy at the reserved time", what));
    while (bus_taken)
      #100.0;
    bus_taken = 1'b1;
  endtask

  task automatic bus_done(input int own);
    bus_taken = 1'b0;
    reservation[own] = 1.0e12;
  endtask

  // channels served by the service process: checked slots, or a bare release
  bit release_only [CHANNELS];
  bit service_stop = 1'b0;
  bit service_idle = 1'b1;

  task automatic serve_channel(input int channel, output bit served);
    logic [63:0] status;
    bit both;
    served = 1'b1;
    if (release_only[channel]) begin
      bus_acquire(-1, frame_ns(80));
      reg_write(channel_address(channel, STATUS), 64'h3 << STATUS_READY0);
      bus_release();
      return;
    end
    // slots alternate, so a channel that has been read before needs no STATUS read
    if (next_slot[channel] >= 0 && hold_slot[channel] < 0) begin
      bus_acquire(-1, frame_ns(408) + frame_ns(80));
      read_slot(channel, next_slot[channel]);
      bus_release();
      return;
    end
    bus_acquire(-1, frame_ns(88));
    reg_read(channel_address(channel, STATUS), status);
    bus_release();
    served = 1'b0;
    if (hold_slot[channel] >= 0)
      status[STATUS_READY0 + hold_slot[channel]] = 1'b0;
    both = status[STATUS_READY0 +: 2] == 2'b11;
    for (int order = 0; order < 2; order++) begin
      int slot;
      slot = both ? (order == 0 ? !status[STATUS_LATEST] : status[STATUS_LATEST]) : order;
      if (status[STATUS_READY0 + slot] !== 1'b1)
        continue;
      bus_acquire(-1, frame_ns(408) + frame_ns(80));
      read_slot(channel, slot);
      bus_release();
      served = 1'b1;
    end
  endtask

  task automatic service_process();
    logic [63:0] ready;
    bit served;
    bit any;
    while (!service_stop) begin
      if (irq !== 1'b1) begin
        #300.0;
        continue;
      end
      service_idle = 1'b0;
      bus_acquire(-1, frame_ns(88));
      reg_read(READY_SUMMARY_ADDRESS, ready);
      bus_release();
      any = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (ready[channel] === 1'b1 && !service_stop) begin
          serve_channel(channel, served);
          any |= served;
        end
      service_idle = 1'b1;
      // a slot that a scenario holds keeps irq high, so poll slowly then
      if (!any)
        #20000.0;
    end
  endtask

  task automatic start_service();
    service_stop = 1'b0;
    foreach (reservation[index]) begin
      reservation[index] = 1.0e12;
      waiting_length[index] = 0.0;
    end
    fork
      service_process();
    join_none
  endtask

  task automatic stop_service();
    service_stop = 1'b1;
    wait (service_idle && !bus_taken);
  endtask

  // all configured channels have given their dumps, within a time limit
  task automatic wait_dumps(input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!all_dumps_seen() && $realtime < deadline)
      #1000.0;
    if (!all_dumps_seen())
      for (int channel = 0; channel < CHANNELS; channel++)
        if (active_segment[channel] >= 0 && dumps_seen[channel] < segment_dumps(active_segment[channel]))
          fail($sformatf("%s: channel %0d gave %0d of %0d dumps", what, channel, dumps_seen[channel],
                         segment_dumps(active_segment[channel])));
  endtask

  // a scenario that waits for a checkpoint number must see exactly that one
  task automatic wait_dump(input int channel, input int dump, input string what);
    wait (started[channel] && last_dump[channel] >= dump);
    if (last_dump[channel] != dump)
      fail($sformatf("%s: channel %0d was at dump %0d when its scenario resumed after dump %0d", what, channel,
                     last_dump[channel], dump));
  endtask

  // a timed frame somewhere in a window; the reservation leads the first free moment by one slot read
  task automatic bus_in_window(input int own, input real earliest, input real latest, input string what);
    real start;
    start = earliest;
    if (start < $realtime + frame_ns(500))
      start = $realtime + frame_ns(500);
    if (start > latest)
      fail($sformatf("%s: no time left in its window", what));
    bus_at(own, start, what);
  endtask

  task automatic locked_status(input int own, input int channel, input logic [63:0] mask, input logic [63:0] expected,
                               input string what);
    bus_acquire(own, frame_ns(88) + frame_ns(80));
    expect_status(channel, mask, expected, what);
    bus_release();
  endtask

  // restore mid-integration (DR-2)
  task automatic errors_channel_0();
    logic [63:0] value;
    wait_dump(0, 1, "restore mid-integration");
    bus_in_window(0, integration_point(0, 0, 1, 0.3), integration_point(0, 0, 1, 0.7), "restore mid-integration");
    inject_state(0, 0, 20);
    bus_done(0);
    #25000.0;
    locked_status(0, 0, RESTORE_MASK, RESTORED_CLEAN, "restore mid-integration");

    // a bit beyond the field's width inverts nothing, and the arm bit still clears
    bus_acquire(0, frame_ns(80));
    reg_write(channel_address(0, ERR_INJECT), 64'(1 | (0 << 2) | (30 << 6)));
    bus_release();
    #10000.0;
    bus_acquire(0, 2 * frame_ns(88));
    reg_read(channel_address(0, ERR_INJECT), value);
    expect_equal("ERR_INJECT after a fault beyond the field", value, 64'(30 << 6));
    reg_read(channel_address(0, STATUS), value);
    bus_release();
    if (value[STATUS_PARITY] !== 1'b0)
      fail($sformatf("channel 0 STATUS %016h after a fault beyond the field", value));
  endtask

  task automatic errors_channel_1();
    logic [63:0] value;
    real landing;

    // the host raises the carrier rate, then an upset before the integration ends (DR-12)
    wait_dump(1, 1, "restore after a rate change");
    bus_acquire(1, frame_ns(80));
    reg_write(channel_address(1, CARRIER_RATE), segment_field(1, 9));
    bus_release();
    if ($realtime > end_time(1, 1, 2, -100))
      fail("rate write after the integration end that should take it");
    bus_in_window(1, integration_point(1, 1, 1, 0.4), integration_point(1, 1, 1, 0.7), "restore after a rate change");
    inject_state(1, 6, 5);
    bus_done(1);
    #25000.0;
    locked_status(1, 1, RESTORE_MASK, RESTORED_CLEAN, "restore after a rate change");

    // an upset found a few samples before an integration end of channel 0, whose copy then sits in
    // the blocked slot of channel 1 (DR-13); nothing of channel 1 may be dumped before the merge
    wait_dump(1, 2, "upset before an integration end of the channel ahead");
    landing = 0.0;
    for (int dump = segment_dumps(0) - 1; dump >= 0; dump--)
      if (end_time(0, 0, dump, -8) > $realtime + 40000.0 && end_time(0, 0, dump, -8) < end_time(1, 1, 3, -400))
        landing = end_time(0, 0, dump, -8);
    if (landing == 0.0) begin
      fail("no integration end of channel 0 inside the next integration of channel 1");
      return;
    end
    reservation[1] = frame_start(landing, 80);
    bus_at(1, frame_start(landing, 80), "upset before an integration end of the channel ahead");
    inject_state(1, 12, 17);
    reg_read(channel_address(1, STATUS), value);
    if (value[STATUS_RESTORING] !== 1'b1 || value[STATUS_READY0 +: 2] !== 2'b00)
      fail($sformatf("channel 1 STATUS %016h across the integration end of channel 0", value));
    bus_done(1);
    #25000.0;
    locked_status(1, 1, RESTORE_MASK, RESTORED_CLEAN, "restore across an integration end of the channel ahead");

    // a double error in the last checkpoint, then a restore from it on engine 0
    wait_dump(1, 3, "restore from an uncorrectable slot on engine 0");
    bus_acquire(1, frame_ns(80));
    arm_checkpoint_fault(1, 9, 50, 1'b1);
    bus_release();
    if ($realtime > end_time(1, 1, 4, -100))
      fail("channel 1 checkpoint fault armed after the integration end it is meant for");
    wait_dump(1, 4, "restore from an uncorrectable slot on engine 0");
    bus_in_window(1, $realtime, $realtime + 100000.0, "restore from an uncorrectable slot on engine 0");
    inject_state(1, 2, 11);
    bus_done(1);
    #25000.0;
    locked_status(1, 1, RESTORE_MASK | 64'h1800, 64'h1104, "restore from an uncorrectable slot on engine 0");
    stopped_expected[1] = 1'b1;
    check_host_read_of_fault(1);
  endtask

  // once cleared, corrected and uncorrectable stay clear through a host read of the faulty word,
  // because only a restore sets them
  task automatic check_host_read_of_fault(input int channel);
    logic [63:0] status;
    logic [63:0] word;
    bus_acquire(channel, 3 * frame_ns(88));
    reg_read(channel_address(channel, STATUS), status);
    reg_read(state_address(channel / 4, 16 * (channel % 4) + 8 * status[STATUS_LATEST]), word);
    reg_read(channel_address(channel, STATUS), status);
    bus_release();
    if (secded_status(word) == 0)
      fail($sformatf("channel %0d latest slot word 0 %016h holds no injected error", channel, word));
    if (status[STATUS_CORRECTED +: 2] !== 2'b00)
      fail($sformatf("channel %0d STATUS %016h after a host read of a faulty word", channel, status));
  endtask

  // single and double errors in the slot being restored
  task automatic errors_checkpoint_fault(input int channel, input int segment, input bit both);
    logic [63:0] value;
    string what;
    what = both ? "restore from an uncorrectable slot" : "restore from a corrected slot";

    // a clean restore first, so that every engine's restore datapath is checked
    wait_dump(channel, 0, "clean restore");
    bus_in_window(channel, integration_point(channel, segment, 0, 0.3), integration_point(channel, segment, 0, 0.7),
                  "clean restore");
    inject_state(channel, 3, 12);
    bus_done(channel);
    #25000.0;
    locked_status(channel, channel, RESTORE_MASK, RESTORED_CLEAN, "clean restore");

    wait_dump(channel, 1, what);
    bus_acquire(channel, frame_ns(80));
    if (both)
      arm_checkpoint_fault(channel, 21, 45, 1'b1);
    else
      arm_checkpoint_fault(channel, 63, 0, 1'b0);
    bus_release();
    if ($realtime > end_time(channel, segment, 2, -100))
      fail($sformatf("channel %0d checkpoint fault armed after the integration end it is meant for", channel));
    wait_dump(channel, 2, what);
    bus_in_window(channel, integration_point(channel, segment, 2, 0.3), integration_point(channel, segment, 2, 0.7),
                  what);
    reg_read(channel_address(channel, ERR_INJECT), value);
    if (value[1] !== 1'b0)
      fail($sformatf("channel %0d checkpoint fault still armed after the checkpoint: ERR_INJECT %016h", channel, value));
    inject_state(channel, both ? 4 : 2, both ? 3 : 10);
    bus_done(channel);
    #25000.0;
    if (both)
      locked_status(channel, channel, RESTORE_MASK | 64'h1800, 64'h1104, what);
    else
      locked_status(channel, channel, RESTORE_MASK | 64'h1800, RESTORED_CLEAN | 64'h0800, what);
    check_host_read_of_fault(channel);
    if (!both)
      return;
    stopped_expected[channel] = 1'b1;
    dumps_seen[channel] = segment_dumps(segment);
    bus_acquire(channel, frame_ns(88));
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    bus_release();
    if (value[channel] !== 1'b1 || fault !== 1'b1)
      fail($sformatf("stopped channel %0d not shown: FAULT_SUMMARY %016h, fault %b", channel, value, fault));
  endtask

  task automatic run_errors();
    logic [63:0] value;
    load_case("errors");
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    for (int segment = 0; segment < segment_count; segment++)
      load_code(segment);
    clear_codes_lost();
    for (int segment = 0; segment < segment_count; segment++)
      configure_segment(segment);
    start_service();
    fork
      errors_channel_0();
      errors_channel_1();
      errors_checkpoint_fault(8, 2, 1'b0);
      errors_checkpoint_fault(4, 3, 1'b1);
    join
    wait_dumps(400.0, "errors");
    stop_service();

    // CONFIG writes release the stopped channels
    unchecked[1] = 1'b1;
    unchecked[4] = 1'b1;
    reg_write(channel_address(1, CONFIG), segment_field(1, 4));
    expect_status(1, 64'h7, 64'h1, "CONFIG write to a stopped channel");
    reg_write(channel_address(4, CONFIG), segment_field(3, 4));
    expect_status(4, 64'h7, 64'h1, "CONFIG write to a stopped channel");
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY at the end", value, 64'h0);
  endtask

  // words of one dump against the model, for slots read in parts
  task automatic check_words(input int channel, input int segment, input int dump, input int first_word,
                             input int last_word, input logic [63:0] raw [6], input int sequence_number);
    logic [63:0] expected;
    logic [56:0] payload;
    int candidate;
    candidate = stream_offset + start_sample[channel] - int'(segment_field(segment, 6));
    for (int word = first_word; word <= last_word; word++) begin
      payload = secded_correct(raw[word]);
      if (word < 3)
        expected = {7'b0, candidate_word(segment, dump, candidate, word)[56:0]};
      else if (word < 5)
        expected = case_words[dump_entry(segment, dump) + word - 2];
      else
        expected = {32'b0, 8'(sequence_number), 24'(start_sample[channel] + int'(case_words[dump_entry(segment, dump)]))};
      if ({7'b0, payload} !== expected || raw[word] !== secded_encode(payload))
        fail($sformatf("channel %0d dump %0d word %0d: expected %015h, seen %016h", channel, dump, word,
                       expected[56:0], raw[word]));
    end
  endtask

  // CONFIG burst of a segment at its scheduled edge, with the bus reserved ahead
  task automatic timed_configure(input int own, input int segment);
    bus_at(own, edge_time(int'(segment_field(segment, 1))) - 500.0, $sformatf("CONFIG burst of segment %0d", segment));
    configure_segment(segment);
  endtask

  // no valid slot after a CONFIG write stops the channel (DR-3); a CONFIG write releases it
  task automatic restart_reassigned();
    real landing;
    wait_dump(2, 1, "upset before the first checkpoint of a configuration");
    reservation[2] = edge_time(int'(segment_field(7, 1))) - 500.0;
    timed_configure(2, 7);
    bus_done(2);
    landing = clear_moment($realtime + 40000.0, frame_ns(80));
    reservation[2] = landing;
    bus_at(2, landing, "upset before the first checkpoint of a configuration");
    inject_state(2, 0, 5);
    bus_done(2);
    #25000.0;
    locked_status(2, 2, 64'h3FC6, 64'h0104, "upset before the first checkpoint of a configuration");
    stopped_expected[2] = 1'b1;
    if (fault !== 1'b1)
      fail("fault low with channel 2 stopped");
    reservation[2] = edge_time(int'(segment_field(8, 1))) - 500.0;
    timed_configure(2, 8);
    expect_status(2, 64'h7, 64'h1, "CONFIG write to a stopped channel");
    bus_done(2);
  endtask

  // CONFIG write while a restore runs: rates first, then the upset, then CONFIG landing where the
  // segment's burst would, about 5 us into the 256-sample restore
  task automatic restart_config_in_restore();
    real config_start;
    real inject_start;
    real rates_start;
    wait_dump(5, 1, "CONFIG write during a restore");
    config_start = frame_start(frame_landing(edge_time(int'(segment_field(9, 1))), 208), 80);
    inject_start = config_start - frame_ns(80);
    rates_start = inject_start - frame_ns(144);
    reservation[5] = rates_start;
    bus_at(5, rates_start, "CONFIG write during a restore");
    spi_words[0] = segment_field(9, 2);
    spi_words[1] = segment_field(9, 3);
    spi_write(channel_address(5, CARRIER_RATE), 2);
    launch_at(inject_start, "upset for a CONFIG write during a restore");
    inject_state(5, 1, 7);
    launch_at(config_start, "CONFIG write during a restore");
    spi_words[0] = segment_field(9, 4);
    spi_write(channel_address(5, CONFIG), 1);
    begin_segment(9);
    bus_done(5);
    #30000.0;
    locked_status(5, 5, 64'h3F07, 64'h0101, "CONFIG write during a restore");
  endtask

  // a slot overwritten while the host reads it (DR-15)
  task automatic restart_overrun();
    logic [63:0] status;
    logic [63:0] raw [6];
    int held;
    wait_dump(1, 0, "slot overwritten while read");
    held = next_slot[1];
    hold_slot[1] = held;

    // first half of dump 1 while it is the slot's content
    wait_until(end_time(1, 6, 1, 0) + 5000.0);
    bus_acquire(1, frame_ns(88) + frame_ns(216));
    reg_read(channel_address(1, STATUS), status);
    if (status[STATUS_READY0 + held] !== 1'b1)
      fail($sformatf("channel 1 STATUS %016h, slot %0d not ready after dump 1", status, held));
    spi_read(state_address(0, 16 + 8 * held), 3);
    for (int word = 0; word < 3; word++)
      raw[word] = spi_words[word];
    bus_release();
    check_words(1, 6, 1, 0, 2, raw, 0);
    unread[1] = 1;
    skip_allowed[1] = 1'b1;

    // second half after dump 3 has overwritten the slot
    wait_dump(1, 2, "slot overwritten while read");
    wait_until(end_time(1, 6, 3, 0) + 5000.0);
    bus_acquire(1, frame_ns(88) + frame_ns(216) + frame_ns(80));
    reg_read(channel_address(1, STATUS), status);
    if (status[STATUS_OVERRUN] !== 1'b1 || status[STATUS_READY0 + held] !== 1'b1)
      fail($sformatf("channel 1 STATUS %016h after dump 3 over a ready slot", status));
    if (fault !== 1'b1)
      fail("fault low with an overrun bit set");
    spi_read(state_address(0, 16 + 8 * held + 3), 3);
    for (int word = 3; word < 6; word++)
      raw[word] = spi_words[word - 3];
    reg_write(channel_address(1, STATUS), (64'(1) << (STATUS_READY0 + held)) | (64'(1) << STATUS_OVERRUN));
    bus_release();
    check_words(1, 6, 3, 3, 5, raw, last_sequence[1] + 1);
    hold_slot[1] = -1;
    next_slot[1] = held ^ 1;
    last_dump[1] = 3;
    last_sequence[1] = last_sequence[1] + 1;
    dumps_seen[1] += 2;
  endtask

  // CONFIG writes that land while the channel's snapshot waits behind those of the channels ahead
  // (DR-14), then an upset before the first new dump
  real first_irq_time = 0.0;

  // Offset of the CONFIG write's last SCLK rise from the first checkpoint's completion. The SPI
  // synchronizer and the register bus add about six core cycles before the write reaches the engine.
  real queue_offset [2] = '{-20.0, -50.0};

  task automatic restart_queued_snapshot();
    logic [63:0] status;
    logic [63:0] word;
    int expected_count;
    real latency;
    real landing;
    int first_dump;
    int channel;
    int segment;
    wait (offset_known);
    latency = first_irq_time - segment_end_time(1, 0, 0);
    $display("bench: first checkpoint of engine 2 complete %0.1f ns after its last sample edge", latency);
    first_dump = 1;
    while (first_dump < 3 && segment_end_time(1, first_dump, 0) < $realtime + 60000.0)
      first_dump++;
    reservation[11] = frame_start(segment_end_time(1, first_dump, 0) + latency + queue_offset[0], 80);
    for (int attempt = 0; attempt < 2; attempt++) begin
      channel = 11 - attempt;
      segment = channel - 7;
      if (first_dump + attempt >= segment_dumps(1)) begin
        fail("no aligned integration end left for a CONFIG write on a queued snapshot");
        break;
      end
      landing = segment_end_time(1, first_dump + attempt, 0) + latency + queue_offset[attempt];
      bus_at(11, frame_start(landing, 80), "CONFIG write on a queued snapshot");
      reg_write(channel_address(channel, CONFIG), segment_field(segment, 4));
      reg_read(channel_address(channel, STATUS), status);
      reg_read(state_address(2, 16 * (channel % 4) + 8 * status[STATUS_LATEST] + 5), word);
      inject_state(channel, 0, 9);
      bus_done(11);
      if (attempt == 0 && first_dump + 1 < segment_dumps(1))
        reservation[11] = frame_start(segment_end_time(1, first_dump + 1, 0) + latency + queue_offset[1], 80);
      if (status[STATUS_VALID0 +: 2] !== 2'b00 || status[STATUS_READY0 + status[STATUS_LATEST]] !== 1'b1)
        fail($sformatf("channel %0d STATUS %016h after a CONFIG write on its queued snapshot", channel, status));

      // the queued checkpoint is the first written after the CONFIG write, so its number is 0
      expected_count = int'(segment_field(segment, 6)) + start_candidate
                       + int'(case_words[dump_entry(segment, first_dump + attempt)]) - stream_offset;
      if (secded_correct(word)[31:24] !== 8'd0 || 24'(secded_correct(word)[23:0] - expected_count + 2) > 24'd4)
        fail($sformatf("channel %0d checkpoint %016h written after a CONFIG write on its queued snapshot, sample count %0d expected",
                       channel, word, expected_count));

      // the upset went in right after the CONFIG write, so its restore meets the queued checkpoint
      #25000.0;
      locked_status(11, channel, 64'h01C6, 64'h0104, "upset after a CONFIG write on a queued snapshot");
      if (fault !== 1'b1)
        fail($sformatf("fault low with channel %0d stopped", channel));
    end
  endtask

  task automatic run_restart();
    logic [63:0] value;
    load_case("restart");
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    fork
      begin
        @(posedge irq);
        first_irq_time = $realtime;
      end
    join_none
    for (int segment = 0; segment < 7; segment++)
      if (segment_channel(segment) < 8)
        load_code(segment);
    clear_codes_lost();
    for (int segment = 0; segment < 7; segment++)
      configure_segment(segment);
    for (int channel = 8; channel < 12; channel++) begin
      release_only[channel] = 1'b1;
      unchecked[channel] = 1'b1;
      dumps_seen[channel] = segment_dumps(channel - 7);
    end
    start_service();
    fork
      restart_reassigned();
      restart_config_in_restore();
      restart_overrun();
      restart_queued_snapshot();
    join
    wait_dumps(400.0, "restart");
    stop_service();

    // CONFIG writes release the stopped channels, and every fault bit is then clear
    for (int channel = 10; channel < 12; channel++) begin
      reg_write(channel_address(channel, CONFIG), 64'h0);
      expect_status(channel, 64'h3F07, 64'h0, "CONFIG write to a stopped channel");
    end
    reg_read(FAULT_SUMMARY_ADDRESS, value);
    expect_equal("FAULT_SUMMARY at the end", value, 64'h0);
    if (fault !== 1'b0)
      fail("fault high at the end");
  endtask

  // state faults landing around integration ends: in the dump rotation (DR-4) and just before it
  task automatic run_rotation();
    logic [63:0] status;
    real landing;
    real offsets [12] = '{40.0, 55.0, 25.0, 70.0, 10.0, 85.0, -5.0, 100.0, 115.0, -20.0, 130.0, 145.0};
    int attempt;
    int target;
    int last_sample;
    int hits;
    int early;
    int late;
    int checkpoints_before;
    load_case("rotation");
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    load_code(0);
    configure_segment(0);
    hits = 0;
    early = 0;
    late = 0;
    attempt = 0;
    while (attempt < 12 && (hits == 0 || early == 0)) begin
      while (!(started[3] && last_dump[3] >= 1 && !restore_pending[3])) begin
        wait_irq(200.0);
        service_dumps(1'b0);
      end
      target = last_dump[3] + 1;
      if (target >= segment_dumps(0) - 2)
        break;
      last_sample = stream_offset + start_sample[3] + int'(case_words[dump_entry(0, target)]) - 1;
      landing = edge_time(last_sample + 1) + offsets[attempt];
      #(landing - 79.0 * 2.0 * sclk_half_ns - sclk_half_ns - $realtime);
      checkpoints_before = dumps_seen[3];
      inject_state(3, 0, 27);
      skip_allowed[3] = 1'b1;
      #20000.0;
      reg_read(channel_address(3, STATUS), status);
      if (status[STATUS_PARITY] !== 1'b1)
        fail($sformatf("attempt at %0.0f ns: no parity mismatch, STATUS %016h", offsets[attempt], status));
      if (status[STATUS_LOST]) begin
        hits++;
        lost_pending[3] = 1'b1;
        ever_lost[3] = 1'b1;
      end
      reg_write(channel_address(3, STATUS), status & 64'h3F00);
      while (restore_pending[3]) begin
        wait_irq(200.0);
        service_dumps(1'b0);
      end
      if (status[STATUS_LOST])
        $display("bench: state fault %0.0f ns after the end of dump %0d: dump lost, older slot restored",
                 offsets[attempt], target);
      else if (last_dump[3] == target + 1 && dumps_seen[3] == checkpoints_before + 2) begin
        late++;
        $display("bench: state fault %0.0f ns after the end of dump %0d: found after the checkpoint",
                 offsets[attempt], target);
      end else begin
        early++;
        $display("bench: state fault %0.0f ns after the end of dump %0d: found before the end",
                 offsets[attempt], target);
      end
      attempt++;
    end
    if (hits == 0)
      fail("no state fault landed in a dump rotation (DR-4 not exercised)");
    if (early == 0)
      fail("no state fault landed just before an integration end");

    // a double error in the next checkpoint, read by the host after the channel's restores
    checkpoints_before = dumps_seen[3];
    arm_checkpoint_fault(3, 7, 44, 1'b1);
    while (dumps_seen[3] == checkpoints_before) begin
      wait_irq(200.0);
      service_dumps(1'b0);
    end
    check_host_read_of_fault(3);
  endtask

  // resets alone and together, in mid-traffic, at their minimum lengths
  task automatic check_reset_values(input string when);
    // codes lost is set in FAULT_SUMMARY and MBIST_STATUS
    logic [63:0] expected [8] = '{ID_VALUE, 64'h0, 64'h2_0000, 64'h0, 64'h0, 64'h0, 64'h4, 64'h0};
    spi_read(ID_ADDRESS, 8);
    expect_equal({"ID ", when}, spi_words[0], ID_VALUE);
    for (int index = 1; index < 8; index++)
      if (index != 5)
        expect_equal($sformatf("register %0d %s", index, when), spi_words[index], expected[index]);
    if (int'(spi_words[5][23:0]) > fe_edge - release_edge)
      fail($sformatf("SAMPLE_COUNT %0d %s, %0d fe_clk edges after the release", spi_words[5][23:0], when,
                     fe_edge - release_edge));
  endtask

  task automatic check_channel_reset(input int channel, input string when);
    spi_read(channel_address(channel, 0), 5);
    for (int index = 0; index < 5; index++)
      expect_equal($sformatf("channel %0d register %0d %s", channel, index, when), spi_words[index], 64'h0);
  endtask

  task automatic run_resets();
    logic [63:0] value;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic tdo;
    int kind;
    int state;
    real phase;
    real reset_time;
    load_case("resets");
    power_up(2);
    check_id();
    check_reset_values("after power-up");
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after power-up");
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    tap_step(1'b0, 1'b0, tdo);
    load_code(0);
    clear_codes_lost();
    configure_segment(0);

    // jtag_trst_n during a shift; the TAP answers in its first cycle, the core runs on
    tap_instruction(IR_BYPASS, captured);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 5; index++)
      tap_step(1'b0, 1'b1, tdo);
    @(negedge jtag_tck);
    #5.0;
    jtag_trst_n = 1'b0;
    #50.0;
    jtag_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("in the first cycle after jtag_trst_n");
    service_until(2, 400.0);

    // rst_n in the middle of an SPI frame; a frame that starts as it ends is served
    for (int channel = 1; channel < 8; channel += 5) begin
      spi_words[0] = 64'h0FED_CBA9;
      spi_words[1] = 64'h0123_4567;
      spi_words[2] = 64'h7_0000_1234;
      spi_words[3] = 64'h0;
      spi_words[4] = 64'hFF_FFFC;
      spi_write(channel_address(channel, 0), 5);
    end
    tap_instruction(IR_BYPASS, captured);
    fork
      spi_read(SAMPLE_COUNT_ADDRESS, 4);
      begin
        #3000.0;
        assert_core_reset();
        reset_time = $realtime;
      end
    join
    #(reset_time + 30.0 - $realtime);
    if (irq !== 1'b0 || fault !== 1'b0)
      fail($sformatf("irq %b fault %b during rst_n", irq, fault));
    #(reset_time + 100.0 - $realtime);
    rst_n = 1'b1;
    release_edge = fe_edge;
    spi_abort = 1'b0;
    clear_checker();
    check_id();
    check_reset_values("after rst_n");
    check_channel_reset(1, "after rst_n");
    check_channel_reset(6, "after rst_n");
    check_channel_reset(9, "after rst_n");
    check_bypass("after rst_n alone");
    check_sample_flow("after rst_n", 10.0);

    // minimum lengths from assorted states, release swept over the fe_clk period
    for (int iteration = 0; iteration < 12; iteration++) begin
      kind = iteration % 3;
      state = (iteration / 3) % 4;
      phase = iteration * 30.547 / 12.0 + 0.7;
      if (state == 1 && kind == 0)
        state = 2;
      tap_reset();
      tap_instruction(IR_BYPASS, captured);
      if (state == 1)
        tap_instruction(IR_MBIST, captured);
      if (state == 2) begin
        reg_write(channel_address(9, CARRIER_RATE), 64'h0123456);
        reg_write(channel_address(9, CODE_RATE), 64'h0FFFFFF);
        reg_write(channel_address(9, CONFIG), segment_field(0, 4));
      end
      @(posedge fe_clk);
      #(phase);
      fork
        if (state == 0)
          spi_read(SAMPLE_COUNT_ADDRESS, 4);
        if (state == 3)
          tap_shift(1'b0, 32, 64'h0, data_out);
        begin
          #700.0;
          if (kind != 1)
            assert_core_reset();
          if (kind != 0)
            jtag_trst_n = 1'b0;
          #50.0;
          jtag_trst_n = 1'b1;
          if (kind != 1) begin
            #50.0;
            rst_n = 1'b1;
            release_edge = fe_edge;
            spi_abort = 1'b0;
          end
          // an access in the first cycle after each reset
          fork
            if (kind != 1)
              check_id();
            if (kind != 0 && state != 3) begin
              tap_step(1'b0, 1'b0, tdo);
              check_idcode($sformatf("after reset %0d", iteration));
            end
          join
        end
      join
      // jtag_trst_n alone leaves the frame in flight to finish, with codes lost from the rst_n before
      if (kind == 1 && state == 0) begin
        if (spi_words[0][23:0] == 24'h0 || spi_words[1] !== 64'h4 || spi_words[2] !== 64'h0 || spi_words[3] !== 64'h0)
          fail($sformatf("SPI read across jtag_trst_n: %016h %016h %016h %016h", spi_words[0], spi_words[1],
                         spi_words[2], spi_words[3]));
      end
      if (kind != 0 && state == 3) begin
        tap_reset();
        check_idcode($sformatf("after reset %0d", iteration));
      end
      if (kind != 1) begin
        clear_checker();
        check_reset_values($sformatf("after reset %0d", iteration));
      end else begin
        #5000.0;
        read_mbist_status(value);
        if (value[1] !== 1'b0)
          fail($sformatf("MBIST_STATUS %016h after jtag_trst_n", value));
        reg_write(FIFO_STATUS_ADDRESS, 64'h1_0000);
        reg_write(MBIST_STATUS_ADDRESS, 64'h4);
      end
      check_sample_flow($sformatf("after reset %0d", iteration), 8.0);
      reg_read(FIFO_STATUS_ADDRESS, value);
      expect_equal($sformatf("FIFO_STATUS after reset %0d", iteration), value, 64'h0);
    end

    // the sample path delivers every sample in order after all that
    tap_reset();
    clear_checker();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    load_code(1);
    configure_segment(1);
    clear_codes_lost();
    service_until(1, 200.0);

    // the registers of every channel, all their bits set but the enable and arm bits, clear under rst_n
    for (int channel = 0; channel < CHANNELS; channel++) begin
      spi_words[0] = 64'h0FFF_FFFF;
      spi_words[1] = 64'h0FFF_FFFF;
      spi_words[2] = 64'h7_FFFF_FFFF;
      spi_words[3] = 64'h0;
      spi_words[4] = 64'hFF_FFFC;
      spi_write(channel_address(channel, 0), 5);
    end
    assert_core_reset();
    #100.0;
    rst_n = 1'b1;
    release_edge = fe_edge;
    spi_abort = 1'b0;
    clear_checker();
    check_reset_values("after rst_n with every channel written");
    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel_reset(channel, "after rst_n with every channel written");

    reset_transfer_cycles();
    reset_fifo_sides();
    reset_refuses_transfers();
    reset_mbist_start();
    reset_mbist_status();
    reset_in_burst();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_edge = fe_edge;
    spi_abort = 1'b0;
    clear_checker();
  endtask

  // Samples stored since fe_clk was stopped, once the FIFO has drained. The clock stays stopped.
  task automatic frozen_sample_count(output int count, output logic [63:0] status);
    fe_clock_stopped = 1'b1;
    #300.0;
    spi_read(FIFO_STATUS_ADDRESS, 2);
    status = spi_words[0];
    count = int'(spi_words[1][23:0]);
  endtask

  // rst_n at its minimum length from each clk_core cycle of a sample's transfer (word and write
  // pointer at the fe_clk edge, the pointer's two synchronizer stages, the pop). The write side
  // captures again on the fifth fe_clk edge after the release and stores on the sixth, so with
  // fe_clk then stopped five fewer samples than edges are counted, and nothing of the cut
  // transfer remains.
  task automatic reset_transfer_cycles();
    logic [63:0] status;
    int count;
    int edges;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(posedge fe_clk);
      repeat (cycle)
        @(posedge clk_core);
      #1.0;
      assert_core_reset();
      #(CORE_RESET_NS);
      release_core_reset();
      check_id();
      frozen_sample_count(count, status);
      edges = fe_edge - release_edge;
      if (count != edges - 5 || status !== 64'h0)
        fail($sformatf("rst_n %0d cycles after an fe_clk edge: %0d samples from %0d edges, FIFO_STATUS %016h",
                       cycle, count, edges, status));
      fe_clock_stopped = 1'b0;
    end
  endtask

  // Each side of the FIFO held in reset alone, by stopping its clock across rst_n
  task automatic reset_fifo_sides();
    logic [63:0] status;
    int count;

    // front-end side: the core answers in the first cycle, and the write side captures from the
    // fifth fe_clk edge
    fe_clock_stopped = 1'b1;
    #100.0;
    assert_core_reset();
    #(CORE_RESET_NS);
    release_core_reset();
    check_id();
    frozen_sample_count(count, status);
    if (count != 0 || status !== 64'h0)
      fail($sformatf("front end in reset: %0d samples, FIFO_STATUS %016h", count, status));
    release_edge = fe_edge;
    fe_clock_stopped = 1'b0;
    repeat (40)
      @(posedge fe_clk);
    frozen_sample_count(count, status);
    if (count != 35 || status !== 64'h0)
      fail($sformatf("front end out of reset: %0d samples stored from 40 fe_clk edges, FIFO_STATUS %016h", count,
                     status));

    // core side: with clk_core stopped the read side stays in reset, and samples arriving at the
    // front end are neither stored nor counted as dropped
    fe_clock_stopped = 1'b0;
    core_clock_stopped = 1'b1;
    #10.0;
    assert_core_reset();
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    repeat (100)
      @(posedge fe_clk);
    if (irq !== 1'b0 || fault !== 1'b0)
      fail($sformatf("irq %b fault %b with the core held in reset", irq, fault));
    fe_clock_stopped = 1'b1;
    core_clock_stopped = 1'b0;
    #100.0;
    release_core_reset();
    check_id();
    frozen_sample_count(count, status);
    if (count != 0 || status !== 64'h0)
      fail($sformatf("after 100 samples at a FIFO whose read side was in reset: %0d samples, FIFO_STATUS %016h", count,
                     status));
    release_edge = fe_edge;
    fe_clock_stopped = 1'b0;
    repeat (40)
      @(posedge fe_clk);
    frozen_sample_count(count, status);
    if (count != 37 || status !== 64'h0)
      fail($sformatf("read side released first: %0d samples stored from 40 fe_clk edges, FIFO_STATUS %016h", count,
                     status));
    fe_clock_stopped = 1'b0;
  endtask

  // No port takes a transfer while the logic behind it is in reset: an SPI write frame that
  // starts in reset and ends after the release, and a TAP walk to Update-IR under jtag_trst_n
  task automatic reset_refuses_transfers();
    logic [63:0] value;
    logic [3:0] captured;
    logic tdo;
    assert_core_reset();
    spi_abort = 1'b0;
    fork
      reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
      begin
        #2000.0;
        release_core_reset();
      end
    join
    reg_read(IRQ_ENABLE_ADDRESS, value);
    expect_equal("IRQ_ENABLE after a write frame begun in reset", value, 64'h0);

    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    tap_instruction(IR_BYPASS, captured);
    jtag_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after an instruction load under jtag_trst_n");
  endtask

  // rst_n, alone and with jtag_trst_n, from 20 ns before the MBIST request rises, through its
  // synchronizer, into the running sequencer. The request rises on the falling TCK edge in
  // Update-IR, 475 ns after the scan starts. An instruction still loaded starts no run after
  // rst_n, so the status reads codes lost alone at once and after the time a run takes.
  task automatic reset_mbist_start();
    logic [63:0] value;
    logic [3:0] captured;
    logic tdo;
    real offset;
    bit both;
    for (int step = 0; step < 24; step++) begin
      offset = -20.0 + 7.0 * (step / 2);
      both = step % 2;
      tap_instruction(IR_IDCODE, captured);
      @(posedge jtag_tck);
      fork
        tap_instruction(IR_MBIST, captured);
        begin
          #(475.0 + offset);
          assert_core_reset();
          if (both)
            jtag_trst_n = 1'b0;
          #(TAP_RESET_NS);
          jtag_trst_n = 1'b1;
          #(CORE_RESET_NS - TAP_RESET_NS);
          release_core_reset();
        end
      join
      if (both)
        tap_step(1'b0, 1'b0, tdo);
      read_mbist_status(value);
      expect_equal($sformatf("MBIST_STATUS after %s %0.0f ns from the MBIST request",
                             both ? "both resets" : "rst_n", offset), value, 64'h4);
    end
    #25000.0;
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 25 us after the last reset across a MBIST start", value, 64'h4);

    // Once more 700 clk_core cycles into a run, which has overwritten codes in every SRAM by
    // then. Codes lost is clear before the run, so only the run and the reset can set it.
    tap_instruction(IR_IDCODE, captured);
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
    tap_instruction(IR_MBIST, captured);
    repeat (700) @(posedge clk_core);
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 700 clk_core cycles into a run", value, 64'h2);
    assert_core_reset();
    #(CORE_RESET_NS);
    release_core_reset();
    repeat (50) @(posedge clk_core);
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 50 clk_core cycles after rst_n cut a run in the SRAMs", value, 64'h4);
    #20000.0;
    read_mbist_status(value);
    expect_equal("MBIST_STATUS 25 us after rst_n cut a run", value, 64'h4);

    // MBIST loaded again, without another instruction between, runs on memories and
    // sequencers that the reset left consistent
    tap_instruction(IR_MBIST, captured);
    wait_mbist_done(100.0, value);
    expect_equal("MBIST_STATUS of a run loaded again after rst_n", value, 64'h5);
    reg_write(MBIST_STATUS_ADDRESS, 64'h4);
    check_sample_flow("after the MBIST runs cut by rst_n", 5.0);
    reg_write(FIFO_STATUS_ADDRESS, 64'h1_0000);
  endtask

  // rst_n in each TCK cycle of the status transfer into the TAP. rst_n clears the status word,
  // which the core side sends on the third clk_core edge after the fall, and Capture-DR takes a
  // sent word once its toggle has passed two rising TCK edges. So rst_n 122 ns or more before
  // the capture gives 0, less than 115 ns before it the status of the run, and in between
  // either, never a mix of the two.
  real status_reset_offsets [7] = '{-130.0, -118.0, -105.0, -80.0, -55.0, -30.0, -5.0};

  task automatic reset_mbist_status();
    logic [63:0] value;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic tdo;
    real offset;
    bit allowed;
    foreach (status_reset_offsets[step]) begin
      offset = status_reset_offsets[step];
      tap_instruction(IR_IDCODE, captured);
      tap_instruction(IR_MBIST, captured);
      wait_mbist_done(100.0, value);

      // from Run-Test/Idle the capture is taken on the third rising TCK edge, 150 ns on
      @(posedge jtag_tck);
      fork
        begin
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          for (int index = 0; index < 11; index++) begin
            tap_step(index == 10, 1'b0, tdo);
            data_out[index] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
        begin
          #(150.0 + offset);
          assert_core_reset();
          #(CORE_RESET_NS);
          release_core_reset();
        end
      join
      if (offset <= -122.0)
        allowed = data_out[10:0] === 11'h0;
      else if (offset >= -115.0)
        allowed = data_out[10:0] === 11'h1;
      else
        allowed = data_out[10:0] === 11'h0 || data_out[10:0] === 11'h1;
      if (!allowed)
        fail($sformatf("MBIST data register %03h with rst_n %0.0f ns from the capture", data_out[10:0], offset));
      read_mbist_status(value);
      expect_equal("MBIST_STATUS after rst_n", value, 64'h4);
    end
    tap_instruction(IR_IDCODE, captured);
  endtask

  // Every channel gets the same rates and CONFIG while fe_clk stands, so that all start on one
  // sample and their integrations end together. Each engine then queues four snapshots in one
  // rotation, every 132 samples.
  localparam logic [63:0] ALIKE_CARRIER_RATE = 64'h0123456;
  localparam logic [63:0] ALIKE_CODE_RATE = 64'hF851EB8;
  localparam logic [63:0] ALIKE_CONFIG = (64'h1 << 35) | (64'd8 << 20) | 64'd63;

  task automatic configure_alike();
    fe_clock_stopped = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      spi_words[0] = ALIKE_CARRIER_RATE;
      spi_words[1] = ALIKE_CODE_RATE;
      spi_words[2] = ALIKE_CONFIG;
      spi_write(channel_address(channel, CARRIER_RATE), 3);
    end
    fe_clock_stopped = 1'b0;
  endtask

  task automatic wait_irq_edge(input real limit_us, input string what);
    fork
      begin
        fork
          @(posedge irq);
          #(limit_us * 1000.0);
        join_any
        disable fork;
      end
    join
    if (irq !== 1'b1)
      fail($sformatf("no irq %s", what));
  endtask

  // The first checkpoint of a burst raises irq, and the others follow every six cycles in
  // channel order. rst_n lands between the second and the fourth, and the state SRAM, which no
  // reset clears, keeps what was written: complete checkpoints of a leading run of each
  // engine's channels.
  localparam int BURST_RESET_CYCLES = 11;

  task automatic reset_in_burst();
    logic [63:0] first;
    logic [63:0] word;
    int written;
    bit gap;
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);
    configure_alike();
    wait_irq_edge(20.0, "from a burst of checkpoints");
    repeat (BURST_RESET_CYCLES)
      @(posedge clk_core);
    #1.0;
    assert_core_reset();
    #100.0;
    rst_n = 1'b1;
    release_edge = fe_edge;
    spi_abort = 1'b0;
    clear_checker();
    for (int engine = 0; engine < ENGINES; engine++) begin
      written = 0;
      gap = 1'b0;
      first = '0;
      for (int channel = 0; channel < 4; channel++) begin
        reg_read(state_address(engine, 16 * channel + 5), word);
        if (channel == 0)
          first = word;
        if (word !== first)
          gap = 1'b1;
        else if (gap)
          fail($sformatf("engine %0d: checkpoint of channel %0d written before that of channel %0d", engine,
                         channel, written));
        else
          written++;
      end
      if (secded_status(first) != 0 || secded_correct(first)[56:24] !== '0)
        fail($sformatf("engine %0d: channel 0 word 5 %016h is not the first checkpoint of a configuration", engine,
                       first));
      if (written < 2 || written > 3)
        fail($sformatf("engine %0d: %0d checkpoints complete when rst_n cut the burst, 2 or 3 expected", engine,
                       written));
      else if (verbose)
        $display("bench: engine %0d: %0d checkpoints complete when rst_n cut the burst", engine, written);
    end
  endtask

  // One shift cycle: scan_en opens every clock gate, so each register behind one loads its next
  // state whatever its functional enable. On the final netlist the same cycle shifts the chains,
  // so the run that uses it is for the RTL alone.
  task automatic scan_cycle();
    @(negedge clk_core);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic run_scan();
    logic [63:0] first;
    logic [63:0] word;
    logic [63:0] status;
    logic [23:0] shifted;
    real injected;
    real target;
    reset_chip(200.0);
    check_id();
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);

    // snapshot entries: a shift cycle right after the first checkpoint of a burst reloads the
    // three entries still queued or being written from the slot in S4, a few samples later;
    // fe_clk then stands so that no later checkpoint overwrites the slots before they are read
    configure_alike();
    wait_irq_edge(20.0, "from a burst of checkpoints");
    scan_cycle();
    fe_clock_stopped = 1'b1;
    #2000.0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      shifted = '0;
      first = '0;
      for (int channel = 0; channel < 4; channel++) begin
        reg_read(state_address(engine, 16 * channel + 5), word);
        if (channel == 0) begin
          first = word;
          continue;
        end
        if (secded_status(word) != 0 || secded_correct(word)[56:24] !== '0)
          fail($sformatf("engine %0d channel %0d word 5 %016h after a shift cycle", engine, channel, word));
        if (channel == 1)
          shifted = secded_correct(word)[23:0];
        else if (secded_correct(word)[23:0] !== shifted)
          fail($sformatf("engine %0d channel %0d count %0d, channel 1 count %0d: not loaded in one shift cycle",
                         engine, channel, secded_correct(word)[23:0], shifted));
      end
      if (secded_status(first) != 0 || secded_correct(first)[56:24] !== '0)
        fail($sformatf("engine %0d channel 0 word 5 %016h", engine, first));
      if (shifted - secded_correct(first)[23:0] < 24'd1 || shifted - secded_correct(first)[23:0] > 24'd4)
        fail($sformatf("engine %0d: entries hold count %0d after a shift cycle, integration end at %0d", engine,
                       shifted, secded_correct(first)[23:0]));
    end
    fe_clock_stopped = 1'b0;

    // Restore targets: a shift cycle 3 us into a restore moves every target to 256 samples after
    // it, so the restoring channel waits about 100 samples past its own target.
    #20000.0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      inject_state(channel, 0, 5);
      injected = $realtime;
      #3000.0;
      scan_cycle();
      target = injected + 256.0 * 30.547;
      wait_until(target + 1500.0 - 16.0 * 2.0 * sclk_half_ns);
      reg_read(channel_address(channel, STATUS), status);
      if (status[STATUS_RESTORING] !== 1'b1)
        fail($sformatf("channel %0d STATUS %016h 1.5 us after its own restore target: the shift cycle did not move it",
                       channel, status));
      wait_until(target + 5000.0);
      expect_status(channel, 64'h2106, 64'h2100, "restore released at the target of a shift cycle");
    end
  endtask

  // channels with short codes, a half-chip in every sample but the first
  localparam logic [63:0] STEP_CODE_RATE = 64'hFFFFFFF;

  function automatic logic [63:0] short_config(input int length, input int start);
    return (64'h1 << 35) | (64'(start) << 20) | 64'(length - 1);
  endfunction

  task automatic configure_short(input int channel, input int length, input int start);
    spi_words[0] = ALIKE_CARRIER_RATE;
    spi_words[1] = STEP_CODE_RATE;
    spi_words[2] = short_config(length, start);
    spi_write(channel_address(channel, CARRIER_RATE), 3);
  endtask

  // fe_clk runs for a number of edges and stops again
  task automatic run_samples(input int count);
    fe_clock_stopped = 1'b0;
    repeat (count) @(posedge fe_clk);
    fe_clock_stopped = 1'b1;
    #200.0;
  endtask

  function automatic logic [63:0] count_word(input int sequence_number, input int count);
    return secded_encode(57'({8'(sequence_number), 24'(count)}));
  endfunction

  // A host read of the state window that has waited 16 cycles holds off the next checkpoint start.
  // Channel 0 of the engine restores a second time as it reaches its first restore target, and the
  // restore's reads take every free cycle of a checkpoint burst: channels 1 and 2 end together,
  // channel 3 a sample later, and channels 1 and 2 again four samples on. The read lands so that it
  // waits through the first three checkpoints and holds off the start after channel 3's. The writer
  // must then go on with channel 1, the next in channel order, and rst_n lands in that checkpoint.
  // The read lead and the cut come from the design's cycle timing. The lead holds to about one
  // clk_core cycle either way and the cut to three. A cut that misses the checkpoint after the
  // held-off start fails the run.
  localparam real HOLD_READ_LEAD = 775.0;
  localparam int HOLD_RESET_CYCLES = 28;

  task automatic writer_hold_off(input int engine);
    logic [63:0] value;
    logic [63:0] expected [4];
    logic [63:0] seen [4];
    int first;
    int target;
    real resume;
    bit complete [4];
    first = 4 * engine;
    reset_chip(200.0);
    reg_write(IRQ_ENABLE_ADDRESS, 64'h1);

    // a checkpoint of channel 0, a restore from it, and a second state fault held until its release
    fe_clock_stopped = 1'b1;
    #100.0;
    configure_short(first, 256, 500);
    run_samples(20);
    #2000.0;
    reg_write(channel_address(first, STATUS), 64'h3 << STATUS_READY0);
    inject_state(first, 0, 5);
    #3000.0;
    inject_state(first, 0, 6);
    reg_read(SAMPLE_COUNT_ADDRESS, value);
    target = int'(value[23:0]) + 256;

    // stop two samples short of the release and start the other three channels there
    run_samples(254);
    reg_read(SAMPLE_COUNT_ADDRESS, value);
    if (value[23:0] !== 24'(target - 2))
      fail($sformatf("engine %0d: SAMPLE_COUNT %0d with fe_clk stopped, %0d expected", engine, value[23:0],
                     target - 2));
    configure_short(first + 1, 2, 1);
    configure_short(first + 2, 2, 1);
    configure_short(first + 3, 256, 508);
    expected[1] = count_word(1, target + 6);
    expected[2] = count_word(1, target + 6);
    expected[3] = count_word(0, target + 3);

    // the read frame and the cut are placed from a clk_core edge
    resume = ($floor(($realtime + 3000.0) / period_ns) + 1.0) * period_ns + period_ns / 2.0 + 2.0;
    fork
      begin
        wait_until(resume - HOLD_READ_LEAD);
        spi_read(state_address(engine, 0), 1);
      end
      begin
        wait_until(resume);
        fe_clock_stopped = 1'b0;
        wait_irq_edge(5.0, $sformatf("from the checkpoint burst of engine %0d", engine));
        repeat (HOLD_RESET_CYCLES)
          @(posedge clk_core);
        #1.0;
        assert_core_reset();
        fe_clock_stopped = 1'b1;
        #100.0;
        release_core_reset();
      end
    join

    // word 5 of the slots that the burst writes last: channels 1 and 2 slot 1, channel 3 slot 0
    for (int channel = 1; channel < 4; channel++) begin
      reg_read(state_address(engine, 16 * channel + (channel < 3 ? 8 : 0) + 5), seen[channel]);
      complete[channel] = seen[channel] === expected[channel];
      if (verbose)
        $display("bench: engine %0d channel %0d word 5 %016h after the cut", engine, first + channel, seen[channel]);
    end
    if (!complete[3])
      fail($sformatf("engine %0d: channel %0d word 5 %016h at the cut, %016h expected", engine, first + 3, seen[3],
                     expected[3]));
    if (complete[2] && !complete[1])
      fail($sformatf("engine %0d: after a held-off start the checkpoint of channel %0d was written before that of channel %0d",
                     engine, first + 2, first + 1));
    else if (complete[1] == complete[2])
      fail($sformatf("engine %0d: rst_n missed the checkpoint after the held-off start (channel %0d %s, channel %0d %s)",
                     engine, first + 1, complete[1] ? "complete" : "not written", first + 2,
                     complete[2] ? "complete" : "not written"));
    fe_clock_stopped = 1'b0;
  endtask

  task automatic run_writer();
    for (int engine = 0; engine < ENGINES; engine++)
      writer_hold_off(engine);
  endtask

  // Three stuck cells in word 1 of a slot, at check positions 1, 16 and 32, make a triple error
  // that SEC-DED takes for a single error at position 49, which is bit 2 of the half-chip field.
  // The restore then starts the channel four half-chips ahead, so with a half-chip a sample its
  // next integration ends four samples early. Channel 0 of every engine takes its turn.
  localparam logic [63:0] TRIPLE_BITS = (64'h1 << 1) | (64'h1 << 16) | (64'h1 << 32);

  task automatic run_triple();
    logic [63:0] value;
    logic [63:0] clean;
    logic [63:0] first_count [ENGINES];
    reset_chip(200.0);
    fe_clock_stopped = 1'b1;
    #100.0;
    for (int engine = 0; engine < ENGINES; engine++)
      configure_short(4 * engine, 256, 500);
    run_samples(20);
    #2000.0;

    // slot 0 holds the first checkpoint, and the restore reads it through the stuck cells
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_read(state_address(engine, 5), first_count[engine]);
      reg_read(state_address(engine, 1), clean);
      if (secded_status(clean) != 0 || secded_correct(clean)[56:40] !== '0)
        fail($sformatf("engine %0d slot 0 word 1 %016h", engine, clean));
      sram_fault::instance_path = $sformatf("g_engine[%0d].u_engine.u_state.u_macro", engine);
      sram_fault::word = 1;
      sram_fault::bit_index = 1;
      sram_fault::value = !clean[1];
      sram_fault::more_bits = TRIPLE_BITS;
      sram_fault::more_values = ~clean;
      sram_fault::armed = 1'b1;
      reg_read(state_address(engine, 1), value);
      if (value !== (clean ^ TRIPLE_BITS) || secded_status(value) != 1 || secded_correct(value)[52:40] !== 13'd4)
        fail($sformatf("engine %0d slot 0 word 1 %016h with the stuck cells, %016h expected", engine, value,
                       clean ^ TRIPLE_BITS));
      inject_state(4 * engine, 0, 5);
      #3000.0;
      sram_fault::armed = 1'b0;
      sram_fault::more_bits = '0;
      expect_status(4 * engine, 64'h3906, 64'h0902, "restore from a miscorrected slot");
    end

    // the next checkpoint, in slot 1, ends 508 samples after the first
    run_samples(600);
    #2000.0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_read(state_address(engine, 13), value);
      if (value !== count_word(1, int'(secded_correct(first_count[engine])[23:0]) + 508))
        fail($sformatf("engine %0d: checkpoint after the restore from a miscorrected half-chip %016h (sample count %0d), count %0d expected",
                       engine, value, secded_correct(value)[23:0], secded_correct(first_count[engine])[23:0] + 508));
      reg_read(state_address(engine, 8), value);
      if (secded_status(value) != 0 || secded_correct(value)[40] !== 1'b1)
        fail($sformatf("engine %0d: word 0 %016h of the restored channel's next checkpoint", engine, value));
    end
    fe_clock_stopped = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", case_folder));
    clear_checker();
    case (test_name)
      "workload": begin
        watchdog_us = 4000.0;
        run_workload();
      end
      "spi": begin
        watchdog_us = 1500.0;
        run_spi();
      end
      "jtag": begin
        watchdog_us = 500.0;
        run_jtag();
      end
      "fifo": begin
        watchdog_us = 500.0;
        run_fifo();
      end
      "mbist": begin
        watchdog_us = 2000.0;
        run_mbist();
      end
      "errors": begin
        watchdog_us = 2000.0;
        run_errors();
      end
      "restart": begin
        watchdog_us = 2000.0;
        run_restart();
      end
      "rotation": begin
        watchdog_us = 2500.0;
        run_rotation();
      end
      "resets": begin
        watchdog_us = 3400.0;
        run_resets();
      end
      "writer": begin
        watchdog_us = 1000.0;
        run_writer();
      end
      "triple": begin
        watchdog_us = 500.0;
        run_triple();
      end
      "scan": begin
        watchdog_us = 1000.0;
        run_scan();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
