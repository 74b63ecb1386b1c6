module dump_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       rotation_phase,
  input  logic [23:0]      sample_count,
  input  logic             check_mismatch,
  input  logic             snapshot_due,
  input  logic             snapshot_lost,
  input  logic [5:0][19:0] snapshot_sum,
  input  logic [5:0][19:0] snapshot_carry,
  input  logic [27:0]      snapshot_carrier_phase,
  input  logic [27:0]      snapshot_carrier_rate,
  input  logic [27:0]      snapshot_code_phase,
  input  logic [27:0]      snapshot_code_rate,
  input  logic [3:0]       config_write,
  input  logic [3:0]       config_merge,
  input  logic [3:0][35:0] host_config,
  output logic [3:0]       channel_hold,
  output logic             restore_merge,
  output logic [27:0]      restore_carrier_phase,
  output logic [27:0]      restore_carrier_rate,
  output logic [27:0]      restore_code_phase,
  output logic [27:0]      restore_code_rate,
  output logic [12:0]      restore_half_chip,
  output logic [7:0]       restore_periods,
  output logic [2:0]       restore_chips,
  output logic             restore_code_read,
  output logic             restore_code_pilot,
  output logic [7:0]       restore_code_address,
  input  logic [63:0]      code_data_word,
  input  logic [63:0]      code_pilot_word,
  input  logic [3:0]       inject_arm,
  input  logic [3:0][5:0]  inject_first_bit,
  input  logic [3:0][5:0]  inject_second_bit,
  input  logic [3:0]       inject_both,
  output logic [3:0]       inject_done,
  output logic             state_enable,
  output logic             state_write,
  output logic [7:0]       state_address,
  output logic [63:0]      state_write_data,
  input  logic [63:0]      state_read_data,
  input  logic             host_read_request,
  input  logic [7:0]       host_read_address,
  output logic             host_read_grant,
  input  logic             mbist_hold,
  input  logic             mbist_clear_valid,
  output logic             dump_quiet,
  input  logic [3:0][13:0] status_clear,
  output logic [3:0][13:0] status
);

  localparam int HostWaitLimit = 16;

  // Local copy of the rotation phase, which runs free from the same reset. It keeps the
  // shared phase net, which every engine loads, out of the stage logic.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= rotation_phase + 2'd1;
    end
  end

  // Sklansky prefix adders. The nets of every level are kept because the generic ABC
  // run of synthesis otherwise rewrites the tree into a ripple chain. No input bit of an
  // adder may be a constant, because a kept constant net becomes a tie cell.
  localparam int ResolveI = 0;
  localparam int ResolveQ = 1;
  localparam int CarrierStep = 2;
  localparam int CodeStep = 3;
  localparam int ElapsedCount = 4;
  localparam int DividendSum = 5;
  localparam int RemainderStep = 6;
  localparam int PeriodLow = 7;
  localparam int PeriodHigh = 8;
  localparam int TargetDistance = 9;
  localparam int AdderCount = 10;
  localparam int AdderWidth [AdderCount] = '{20, 20, 28, 28, 24, 13, 13, 9, 8, 24};

  logic [AdderCount-1:0][31:0] adder_left;
  logic [AdderCount-1:0][31:0] adder_right;
  logic [AdderCount-1:0]       adder_carry_in;
  logic [AdderCount-1:0][32:0] adder_carries;
  logic [AdderCount-1:0][31:0] adder_sum;

  for (genvar adder = 0; adder < AdderCount; adder++) begin : g_adder
    localparam int Width = AdderWidth[adder];
    localparam int Levels = $clog2(Width);

    for (genvar level = 0; level <= Levels; level++) begin : g_level
      (* keep *) logic [Width-1:0] generate_bits;
      (* keep *) logic [Width-1:0] propagate_bits;

      if (level == 0) begin : g_first
        assign generate_bits = (adder_left[adder][Width-1:0] & adder_right[adder][Width-1:0]) | {{(Width - 1){1'b0}}, (adder_left[adder][0] | adder_right[adder][0]) & adder_carry_in[adder]};
        assign propagate_bits = adder_left[adder][Width-1:0] ^ adder_right[adder][Width-1:0];
      end else begin : g_next
        for (genvar index = 0; index < Width; index++) begin : g_bit
          localparam int Source = ((index >> (level - 1)) << (level - 1)) - 1;
          if (((index >> (level - 1)) & 1) == 1) begin : g_combine
            assign generate_bits[index] = g_level[level - 1].generate_bits[index] | (g_level[level - 1].propagate_bits[index] & g_level[level - 1].generate_bits[Source]);
          end else begin : g_pass
            assign generate_bits[index] = g_level[level - 1].generate_bits[index];
          end
          if (((index >> (level - 1)) & 1) == 1 && level < Levels) begin : g_group
            assign propagate_bits[index] = g_level[level - 1].propagate_bits[index] & g_level[level - 1].propagate_bits[Source];
          end else begin : g_same
            assign propagate_bits[index] = g_level[level - 1].propagate_bits[index];
          end
        end
      end
    end

    assign adder_carries[adder] = 33'({g_level[Levels].generate_bits, adder_carry_in[adder]});
    assign adder_sum[adder] = adder_left[adder] ^ adder_right[adder] ^ adder_carries[adder][31:0];
  end

  typedef enum logic [2:0] {
    RestoreIdle,
    RestoreWaitDump,
    RestoreRead,
    RestoreMultiply,
    RestoreDivide,
    RestoreChips,
    RestoreWriteIn
  } restore_state_t;

  // Sample count of the slot in S4, which is also the count at the start of its next S1.
  // It is SC in phases 3 and 0 and the count before the phase 0 increment in phases 1
  // and 2. The count and its comparison with the target are registered a cycle ahead,
  // which holds because SC only changes at the end of phase 0 and the target of a
  // channel only changes in its own S4.
  logic [23:0] slot_count;
  logic [1:0]  s4_channel;
  logic [3:0]  s4_select;
  logic [23:0] slot_count_next;
  logic [1:0]  next_s4_channel;
  logic        target_reached;

  assign slot_count_next = (phase == 2'd1) ? slot_count : sample_count;
  assign next_s4_channel = phase + 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      target_reached <= 1'b1;
    end else begin
      slot_count <= slot_count_next;
      target_reached <= !adder_sum[TargetDistance][23];
    end
  end

  assign s4_channel = phase + 2'd1;
  assign s4_select = 4'd1 << s4_channel;

  // channel bookkeeping
  logic [3:0]       occupied;
  logic [3:0]       entry_cancel;
  logic [3:0]       config_pending;
  logic [3:0][1:0]  slot_valid;
  logic [3:0][1:0]  slot_ready;
  logic [3:0]       latest_slot;
  logic [3:0]       next_slot;
  logic [3:0][7:0]  sequence_number;
  logic [3:0]       restored_flag;
  logic [3:0]       lost_flag;
  logic [3:0]       restoring;
  logic [3:0]       waiting;
  logic [3:0]       stopped;
  logic [3:0]       restore_request;
  logic [3:0][23:0] target_count;
  logic [3:0]       parity_bit;
  logic [3:0]       lost_bit;
  logic [3:0]       overrun_bit;
  logic [3:0]       corrected_bit;
  logic [3:0]       uncorrectable_bit;
  logic [3:0]       restored_bit;

  // snapshot buffer
  logic [3:0]             capture;
  logic [3:0][5:0][19:0]  entry_sum;
  logic [3:0][5:0][19:0]  entry_carry;
  logic [3:0][27:0]       entry_carrier_phase;
  logic [3:0][27:0]       entry_carrier_rate;
  logic [3:0][27:0]       entry_code_phase;
  logic [3:0][27:0]       entry_code_rate;
  logic [3:0][23:0]       entry_count;
  logic [3:0]             entry_restored;
  logic [3:0]             entry_lost;

  // The entry registers also load in a rotation whose check fails, because the enable of
  // their clock gate cannot wait for the check. Such an entry stays free and is never read.
  logic       snapshot_take;
  logic [3:0] entry_load;

  assign snapshot_take = snapshot_due && !check_mismatch;
  assign entry_load = (snapshot_due && !occupied[s4_channel]) ? s4_select : 4'd0;
  assign capture = check_mismatch ? 4'd0 : entry_load;

  for (genvar channel = 0; channel < 4; channel++) begin : g_entry
    logic             entry_clock;
    logic [5:0][19:0] sum;
    logic [5:0][19:0] carry;
    logic [27:0]      carrier_phase;
    logic [27:0]      carrier_rate;
    logic [27:0]      code_phase;
    logic [27:0]      code_rate;
    logic [23:0]      count;
    logic             restored;
    logic             lost;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[channel]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
        carry <= '0;
        carrier_phase <= '0;
        carrier_rate <= '0;
        code_phase <= '0;
        code_rate <= '0;
        count <= '0;
        restored <= 1'b0;
        lost <= 1'b0;
      end else begin
        sum <= snapshot_sum;
        carry <= snapshot_carry;
        carrier_phase <= snapshot_carrier_phase;
        carrier_rate <= snapshot_carrier_rate;
        code_phase <= snapshot_code_phase;
        code_rate <= snapshot_code_rate;
        count <= slot_count;
        restored <= restored_flag[channel];
        lost <= lost_flag[channel];
      end
    end

    assign entry_sum[channel] = sum;
    assign entry_carry[channel] = carry;
    assign entry_carrier_phase[channel] = carrier_phase;
    assign entry_carrier_rate[channel] = carrier_rate;
    assign entry_code_phase[channel] = code_phase;
    assign entry_code_rate[channel] = code_rate;
    assign entry_count[channel] = count;
    assign entry_restored[channel] = restored;
    assign entry_lost[channel] = lost;
  end

  // checkpoint writer, one word a cycle after picking an entry
  logic        host_starved;
  logic        writer_busy;
  logic [1:0]  writer_channel;
  logic [2:0]  writer_word;
  logic        writer_slot;
  logic [1:0]  last_channel;
  logic        writer_start;
  logic [1:0]  start_channel;

  always_comb begin
    logic [1:0] candidate;
    start_channel = last_channel;
    writer_start = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_channel + 2'(offset);
      if (occupied[candidate]) begin
        start_channel = candidate;
        writer_start = !writer_busy && !host_starved;
      end
    end
  end

  logic [19:0] value_i;
  logic [19:0] value_q;
  logic [56:0] word_data;

  // The accumulator pair of the next word is registered a cycle ahead, so that the wide
  // entry multiplexer and the resolving add fall in different cycles. An entry being
  // written out is occupied and cannot change meanwhile.
  logic [1:0]  operand_channel;
  logic [2:0]  operand_pair;
  logic [19:0] operand_sum_i;
  logic [19:0] operand_carry_i;
  logic [19:0] operand_sum_q;
  logic [19:0] operand_carry_q;

  assign operand_channel = writer_busy ? writer_channel : start_channel;
  assign operand_pair = (writer_busy && writer_word < 3'd2) ? writer_word + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sum_i <= '0;
      operand_carry_i <= '0;
      operand_sum_q <= '0;
      operand_carry_q <= '0;
    end else begin
      operand_sum_i <= entry_sum[operand_channel][2 * operand_pair];
      operand_carry_i <= entry_carry[operand_channel][2 * operand_pair];
      operand_sum_q <= entry_sum[operand_channel][2 * operand_pair + 1];
      operand_carry_q <= entry_carry[operand_channel][2 * operand_pair + 1];
    end
  end

  assign adder_left[ResolveI] = 32'(operand_sum_i);
  assign adder_right[ResolveI] = 32'(operand_carry_i);
  assign adder_carry_in[ResolveI] = 1'b0;
  assign value_i = adder_sum[ResolveI][19:0];
  assign adder_left[ResolveQ] = 32'(operand_sum_q);
  assign adder_right[ResolveQ] = 32'(operand_carry_q);
  assign adder_carry_in[ResolveQ] = 1'b0;
  assign value_q = adder_sum[ResolveQ][19:0];

  // an integration end always leaves the half-chip count and the period count at 0
  always_comb begin
    word_data = '0;
    case (writer_word)
      3'd0: word_data = {13'd0, writer_channel, entry_lost[writer_channel], entry_restored[writer_channel], value_q, value_i};
      3'd1: word_data = {17'd0, value_q, value_i};
      3'd2: word_data = {17'd0, value_q, value_i};
      3'd3: word_data = {1'b0, entry_carrier_rate[writer_channel], entry_carrier_phase[writer_channel]};
      3'd4: word_data = {1'b0, entry_code_rate[writer_channel], entry_code_phase[writer_channel]};
      default: word_data = {25'd0, sequence_number[writer_channel], entry_count[writer_channel]};
    endcase
  end

  logic        build_valid;
  logic [56:0] build_data;
  logic [1:0]  build_channel;
  logic        build_slot;
  logic [2:0]  build_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_busy <= 1'b0;
      writer_channel <= '0;
      writer_word <= '0;
      writer_slot <= 1'b0;
      last_channel <= 2'd3;
      build_valid <= 1'b0;
      build_data <= '0;
      build_channel <= '0;
      build_slot <= 1'b0;
      build_word <= '0;
    end else begin
      build_valid <= writer_busy;
      if (writer_busy) begin
        build_data <= word_data;
        build_channel <= writer_channel;
        build_slot <= writer_slot;
        build_word <= writer_word;
        writer_word <= writer_word + 3'd1;
        if (writer_word == 3'd5) begin
          writer_busy <= 1'b0;
        end
      end else if (writer_start) begin
        writer_busy <= 1'b1;
        writer_channel <= start_channel;
        writer_word <= '0;
        writer_slot <= next_slot[start_channel];
        last_channel <= start_channel;
      end
    end
  end

  // encode and write, with the checkpoint fault after encoding
  logic [63:0] encoded;
  logic [63:0] inject_mask;
  logic        inject_apply;

  secded_encoder u_encoder (
    .data (build_data),
    .word (encoded)
  );

  assign inject_apply = build_valid && inject_arm[build_channel];
  assign inject_mask = (64'd1 << inject_first_bit[build_channel]) ^ (inject_both[build_channel] ? (64'd1 << inject_second_bit[build_channel]) : 64'd0);
  assign inject_done = inject_apply ? (4'd1 << build_channel) : 4'd0;

  // state memory arbitration
  logic        restore_read_request;
  logic [7:0]  restore_read_address;
  logic        restore_read_grant;

  assign restore_read_grant = restore_read_request && !build_valid;
  assign host_read_grant = host_read_request && !build_valid && !restore_read_request;
  assign state_enable = build_valid || restore_read_grant || host_read_grant;
  assign state_write = build_valid;
  assign state_write_data = inject_apply ? (encoded ^ inject_mask) : encoded;

  always_comb begin
    if (build_valid) begin
      state_address = {2'b00, build_channel, build_slot, build_word};
    end else if (restore_read_request) begin
      state_address = restore_read_address;
    end else begin
      state_address = host_read_address;
    end
  end

  // a host read that has waited this long keeps the next checkpoint from starting
  logic [4:0] host_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (!host_read_request || host_read_grant) begin
      host_wait <= '0;
    end else if (!host_starved) begin
      host_wait <= host_wait + 5'd1;
    end
  end

  assign host_starved = host_wait >= 5'(HostWaitLimit);

  // restore engine
  restore_state_t restore_state;
  restore_state_t restore_next;
  logic [6:0]     restore_in;
  logic [1:0]     restore_channel;
  logic           restore_slot;
  logic [2:0]     issue_count;
  logic [2:0]     decode_count;
  logic [1:0]     read_pipe_valid;
  logic [1:0][2:0] read_pipe_word;
  logic           any_single;
  logic           any_double;
  logic [12:0]    checkpoint_half_chip;
  logic [23:0]    checkpoint_count;
  logic [4:0]     step;
  logic [23:0]    elapsed;
  logic [27:0]    carrier_product;
  logic [27:0]    carrier_multiplicand;
  logic [51:0]    code_product;
  logic [28:0]    code_partial;
  logic [24:0]    dividend;
  logic [12:0]    remainder;
  logic [7:0]     period_count;
  logic           chip_in_flight;
  logic [1:0]     chip_index;
  logic [12:0]    chip_half_chip;
  logic [2:0]     chips;
  logic [3:0]     startable;
  logic [1:0]     start_restore_channel;
  logic           restore_abandon;

  logic [56:0]    decoded;
  logic           decode_single;
  logic           decode_double;

  secded_decoder u_decoder (
    .word         (state_read_data),
    .data         (decoded),
    .single_error (decode_single),
    .double_error (decode_double)
  );

  logic [35:0]    restore_config;
  logic [13:0]    code_span;
  logic [8:0]     integration_periods;
  logic [13:0]    remainder_shift;
  logic           quotient_bit;
  logic [12:0]    remainder_next;
  logic [7:0]     period_next;
  logic [63:0]    chip_word;

  assign restore_config = host_config[restore_channel];

  // The restoring channel's code span, period count and code memory are registered. They
  // lag a change by a cycle, which only follows a new restore (two idle states before
  // use) or a configuration write (which abandons the restore).
  logic restore_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_span <= 14'd2;
      integration_periods <= 9'd1;
      restore_pilot <= 1'b0;
    end else begin
      code_span <= {1'b0, restore_config[11:0], 1'b0} + 14'd2;
      integration_periods <= {1'b0, restore_config[19:12]} + 9'd1;
      restore_pilot <= restore_config[34];
    end
  end

  assign remainder_shift = {remainder, dividend[24]};

  // restore multiply, elapsed count and dividend
  assign adder_left[CarrierStep] = {4'd0, carrier_product};
  assign adder_right[CarrierStep] = elapsed[0] ? {4'd0, carrier_multiplicand} : 32'd0;
  assign adder_carry_in[CarrierStep] = 1'b0;
  assign adder_left[CodeStep] = {4'd0, code_product[51:24]};
  assign adder_right[CodeStep] = elapsed[0] ? {4'd0, restore_code_rate} : 32'd0;
  assign adder_carry_in[CodeStep] = 1'b0;
  assign code_partial = adder_sum[CodeStep][28:0];
  assign adder_left[ElapsedCount] = {8'd0, target_count[restore_channel]};
  assign adder_right[ElapsedCount] = {8'd0, ~checkpoint_count};
  assign adder_carry_in[ElapsedCount] = 1'b1;
  assign adder_left[DividendSum] = {19'd0, checkpoint_half_chip};
  assign adder_right[DividendSum] = {19'd0, code_product[40:28]};
  assign adder_carry_in[DividendSum] = 1'b0;

  // Divide step, with both period outcomes formed before the quotient bit is known. The
  // span is even, and the odd shifted period count is compared on its upper bits, which
  // keeps constants out of the adders.
  assign adder_left[RemainderStep] = {19'd0, remainder_shift[13:1]};
  assign adder_right[RemainderStep] = {19'd0, ~code_span[13:1]};
  assign adder_carry_in[RemainderStep] = 1'b1;
  assign quotient_bit = adder_carries[RemainderStep][13];
  assign remainder_next = quotient_bit ? {adder_sum[RemainderStep][11:0], remainder_shift[0]} : remainder_shift[12:0];
  assign adder_left[PeriodLow] = {23'd0, period_count, 1'b0};
  assign adder_right[PeriodLow] = {23'd0, ~integration_periods};
  assign adder_carry_in[PeriodLow] = 1'b1;
  assign adder_left[PeriodHigh] = {24'd0, period_count};
  assign adder_right[PeriodHigh] = {24'd0, ~integration_periods[8:1]};
  assign adder_carry_in[PeriodHigh] = 1'b1;

  always_comb begin
    if (quotient_bit) begin
      period_next = adder_carries[PeriodHigh][8] ? {adder_sum[PeriodHigh][6:0], !integration_periods[0]} : {period_count[6:0], 1'b1};
    end else begin
      period_next = adder_carries[PeriodLow][9] ? adder_sum[PeriodLow][7:0] : {period_count[6:0], 1'b0};
    end
  end

  assign chip_word = restore_pilot ? code_pilot_word : code_data_word;

  assign restore_abandon = (config_write[restore_channel] || config_pending[restore_channel]) && !restore_in[RestoreIdle];
  assign startable = restore_request & ~config_pending & ~config_write;

  always_comb begin
    start_restore_channel = '0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (startable[channel]) begin
        start_restore_channel = 2'(channel);
      end
    end
  end

  assign restore_read_request = restore_in[RestoreRead] && (issue_count < 3'd6);
  assign restore_read_address = {2'b00, restore_channel, restore_slot, issue_count};
  assign restore_code_read = restore_in[RestoreChips] && !chip_in_flight && (phase == restore_channel);
  assign restore_code_pilot = restore_pilot;
  assign restore_code_address = {restore_channel, chip_half_chip[12:7]};
  assign restore_half_chip = remainder;
  assign restore_periods = period_count;
  assign restore_chips = chips;

  logic stop_no_slot;
  logic stop_double;
  logic dump_settled;

  assign dump_settled = !occupied[restore_channel] && !(writer_busy && writer_channel == restore_channel) && !(build_valid && build_channel == restore_channel);
  assign stop_no_slot = restore_in[RestoreWaitDump] && !restore_abandon && dump_settled && !slot_valid[restore_channel][latest_slot[restore_channel]];
  assign stop_double = restore_in[RestoreRead] && !restore_abandon && (decode_count == 3'd6) && any_double;

  // The state is also held one-hot, so that every datapath enable below comes from one
  // flop and a single gate and no path crosses two of the wide enable nets.
  always_comb begin
    restore_next = restore_state;
    case (restore_state)
      RestoreIdle: begin
        if ((startable != 4'd0) && !mbist_hold) begin
          restore_next = RestoreWaitDump;
        end
      end
      RestoreWaitDump: begin
        if (dump_settled) begin
          restore_next = stop_no_slot ? RestoreIdle : RestoreRead;
        end
      end
      RestoreRead: begin
        if (decode_count == 3'd6) begin
          restore_next = any_double ? RestoreIdle : RestoreMultiply;
        end
      end
      RestoreMultiply: begin
        if (step >= 5'd24) begin
          restore_next = RestoreDivide;
        end
      end
      RestoreDivide: begin
        if (step == 5'd24) begin
          restore_next = RestoreChips;
        end
      end
      RestoreChips: begin
        if (chip_in_flight && phase == restore_channel + 2'd2 && chip_index == 2'd2) begin
          restore_next = RestoreWriteIn;
        end
      end
      RestoreWriteIn: begin
        if (restore_merge) begin
          restore_next = RestoreIdle;
        end
      end
      default: restore_next = RestoreIdle;
    endcase

    // an abandoned restore only returns to idle, and its datapath registers are all
    // reloaded before the next restore uses them
    if (restore_abandon) begin
      restore_next = RestoreIdle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_state <= RestoreIdle;
      restore_in <= 7'd1 << RestoreIdle;
      restore_channel <= '0;
      restore_slot <= 1'b0;
      issue_count <= '0;
      decode_count <= '0;
      read_pipe_valid <= '0;
      read_pipe_word <= '0;
      any_single <= 1'b0;
      any_double <= 1'b0;
      checkpoint_half_chip <= '0;
      checkpoint_count <= '0;
      restore_carrier_rate <= '0;
      restore_code_rate <= '0;
      restore_carrier_phase <= '0;
      restore_code_phase <= '0;
      step <= '0;
      elapsed <= '0;
      carrier_product <= '0;
      carrier_multiplicand <= '0;
      code_product <= '0;
      dividend <= '0;
      remainder <= '0;
      period_count <= '0;
      chip_in_flight <= 1'b0;
      chip_index <= '0;
      chip_half_chip <= '0;
      chips <= '0;
      restore_merge <= 1'b0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[0], restore_read_grant};
      restore_state <= restore_next;
      restore_in <= 7'd1 << restore_next;

      // the merge strobe selects the whole write-back, so it comes from a flop set
      // in the cycle before the channel's S4
      restore_merge <= restore_in[RestoreWriteIn] && !restore_merge && !restore_abandon && (phase + 2'd2 == restore_channel);
      read_pipe_word <= {read_pipe_word[0], issue_count};

      if (restore_in[RestoreIdle] && (startable != 4'd0) && !mbist_hold) begin
        restore_channel <= start_restore_channel;
      end

      // wait for the channel's pending checkpoint, then take the latest slot
      if (restore_in[RestoreWaitDump]) begin
        if (dump_settled) begin
          if (!stop_no_slot) begin
            restore_slot <= latest_slot[restore_channel];
            issue_count <= '0;
            decode_count <= '0;
            any_single <= 1'b0;
            any_double <= 1'b0;
          end
        end
      end

      if (restore_in[RestoreRead]) begin
        if (restore_read_grant) begin
          issue_count <= issue_count + 3'd1;
        end
        if (read_pipe_valid[1]) begin
          decode_count <= decode_count + 3'd1;
          any_single <= any_single || decode_single;
          any_double <= any_double || decode_double;
          case (read_pipe_word[1])
            3'd1: checkpoint_half_chip <= decoded[52:40];
            3'd3: begin
              carrier_product <= decoded[27:0];
              carrier_multiplicand <= decoded[55:28];
              restore_carrier_rate <= decoded[55:28];
            end
            3'd4: begin
              code_product <= {decoded[27:0], 24'd0};
              restore_code_rate <= decoded[55:28];
            end
            3'd5: checkpoint_count <= decoded[23:0];
            default: begin
            end
          endcase
        end
        if (decode_count == 3'd6 && !any_double) begin
          step <= '0;
          elapsed <= adder_sum[ElapsedCount][23:0];
        end
      end

      // phase plus rate times elapsed samples, least significant bit of the count
      // first. The code phase starts 24 bits up and leaves the product register
      // with phase plus product, so every step needs a 28-bit add only.
      if (restore_in[RestoreMultiply]) begin
        step <= step + 5'd1;
        if (step < 5'd24) begin
          elapsed <= {1'b0, elapsed[23:1]};
          carrier_product <= adder_sum[CarrierStep][27:0];
          carrier_multiplicand <= {carrier_multiplicand[26:0], 1'b0};
          code_product <= {code_partial, code_product[23:1]};
        end else begin
          restore_carrier_phase <= carrier_product;
          restore_code_phase <= code_product[27:0];
          dividend <= {12'({1'b0, code_product[51:41]} + 12'(adder_carries[DividendSum][13])), adder_sum[DividendSum][12:0]};
          remainder <= '0;
          period_count <= '0;
          step <= '0;
        end
      end

      // half-chip position by 2L, with the quotient kept modulo N
      if (restore_in[RestoreDivide]) begin
        step <= step + 5'd1;
        dividend <= {dividend[23:0], 1'b0};
        remainder <= remainder_next;
        period_count <= period_next;
        if (step == 5'd24) begin
          chip_in_flight <= 1'b0;
          chip_index <= '0;
          chip_half_chip <= remainder_next;
        end
      end

      // early, prompt and late chips, read in the channel's own S1 cycles
      if (restore_in[RestoreChips]) begin
        if (restore_code_read) begin
          chip_in_flight <= 1'b1;
        end
        if (chip_in_flight && phase == restore_channel + 2'd2) begin
          chip_in_flight <= 1'b0;
          chips <= {chips[1:0], chip_word[chip_half_chip[6:1]]};
          chip_half_chip <= (chip_half_chip == 13'd0) ? 13'(code_span - 14'd1) : chip_half_chip - 13'd1;
          chip_index <= chip_index + 2'd1;
        end
      end
    end
  end

  // channel state, slots and status
  logic [3:0] effective_mismatch;
  logic [3:0] release_restore;
  logic [3:0] lost_event;
  logic [3:0] build_first;
  logic [3:0] build_last;

  assign adder_left[TargetDistance] = {8'd0, slot_count_next};
  assign adder_right[TargetDistance] = {8'd0, ~target_count[next_s4_channel]};
  assign adder_carry_in[TargetDistance] = 1'b1;

  // the check arrives late, so it enters each of these last
  logic [3:0] mismatch_counts;
  logic [3:0] release_due;
  logic [3:0] target_load;

  assign mismatch_counts = ((!restoring[s4_channel] || waiting[s4_channel]) && !stopped[s4_channel]) ? s4_select : 4'd0;
  assign effective_mismatch = check_mismatch ? mismatch_counts : 4'd0;
  // A configuration write that arrives in the release cycle itself must still abandon the
  // restore, so it blocks the release like a pending one.
  assign release_due = ((waiting[s4_channel] || restore_merge) && target_reached && !config_pending[s4_channel] && !config_write[s4_channel]) ? s4_select : 4'd0;
  assign release_restore = release_due & ~effective_mismatch;
  assign target_load = effective_mismatch & ~config_pending & ~config_write;

  // target counts, clock gated by their load
  for (genvar channel = 0; channel < 4; channel++) begin : g_target
    logic        target_clock;
    logic [23:0] target;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (target_load[channel]),
      .test_enable (scan_en),
      .gated_clk   (target_clock)
    );

    always_ff @(posedge target_clock or negedge rst_n) begin
      if (!rst_n) begin
        target <= '0;
      end else begin
        target <= slot_count + 24'd256;
      end
    end

    assign target_count[channel] = target;
  end

  assign lost_event = ((snapshot_lost || (snapshot_take && occupied[s4_channel])) ? s4_select : 4'd0);
  assign build_first = (build_valid && build_word == 3'd0) ? (4'd1 << build_channel) : 4'd0;
  assign build_last = (build_valid && build_word == 3'd5) ? (4'd1 << build_channel) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      entry_cancel <= '0;
      config_pending <= '0;
      slot_valid <= '0;
      slot_ready <= '0;
      latest_slot <= '0;
      next_slot <= '0;
      sequence_number <= '0;
      restored_flag <= '0;
      lost_flag <= '0;
      restoring <= '0;
      waiting <= '0;
      stopped <= '0;
      restore_request <= '0;
      parity_bit <= '0;
      lost_bit <= '0;
      overrun_bit <= '0;
      corrected_bit <= '0;
      uncorrectable_bit <= '0;
      restored_bit <= '0;
    end else begin
      config_pending <= (config_pending & ~config_merge) | config_write;

      for (int channel = 0; channel < 4; channel++) begin
        // snapshot entry
        if (capture[channel]) begin
          occupied[channel] <= 1'b1;
          entry_cancel[channel] <= config_write[channel];
          restored_flag[channel] <= 1'b0;
          lost_flag[channel] <= 1'b0;
        end else if (config_write[channel]) begin
          entry_cancel[channel] <= 1'b1;
        end
        if (writer_busy && writer_channel == 2'(channel) && writer_word == 3'd5) begin
          occupied[channel] <= 1'b0;
        end
        if (writer_start && start_channel == 2'(channel)) begin
          next_slot[channel] <= !next_slot[channel];
        end
        if (lost_event[channel]) begin
          lost_flag[channel] <= 1'b1;
          lost_bit[channel] <= 1'b1;
        end else if (status_clear[channel][9]) begin
          lost_bit[channel] <= 1'b0;
        end

        // slot valid and ready bits
        if (build_first[channel]) begin
          slot_valid[channel][build_slot] <= 1'b0;
        end
        if (build_last[channel]) begin
          slot_valid[channel][build_slot] <= !entry_cancel[channel];
          slot_ready[channel][build_slot] <= 1'b1;
          latest_slot[channel] <= build_slot;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (status_clear[channel][3 + slot] && !(build_last[channel] && build_slot == 1'(slot))) begin
            slot_ready[channel][slot] <= 1'b0;
          end
        end
        if (build_first[channel] && slot_ready[channel][build_slot]) begin
          overrun_bit[channel] <= 1'b1;
        end else if (status_clear[channel][10]) begin
          overrun_bit[channel] <= 1'b0;
        end

        // mismatch and restore
        if (effective_mismatch[channel]) begin
          parity_bit[channel] <= 1'b1;
        end else if (status_clear[channel][8]) begin
          parity_bit[channel] <= 1'b0;
        end
        if (effective_mismatch[channel] && !config_pending[channel]) begin
          restoring[channel] <= 1'b1;
          waiting[channel] <= 1'b0;
          if (!config_write[channel]) begin
            restore_request[channel] <= 1'b1;
          end
        end
        if (restore_in[RestoreIdle] && startable != 4'd0 && !mbist_hold && start_restore_channel == 2'(channel)) begin
          restore_request[channel] <= 1'b0;
        end
        if (restore_merge && restore_channel == 2'(channel)) begin
          waiting[channel] <= 1'b1;
        end
        if (release_restore[channel]) begin
          restoring[channel] <= 1'b0;
          waiting[channel] <= 1'b0;
          restored_flag[channel] <= 1'b1;
          restored_bit[channel] <= 1'b1;
        end else if (status_clear[channel][13]) begin
          restored_bit[channel] <= 1'b0;
        end
        if ((stop_no_slot || stop_double) && restore_channel == 2'(channel)) begin
          restoring[channel] <= 1'b0;
          stopped[channel] <= 1'b1;
        end
        if (restore_in[RestoreRead] && read_pipe_valid[1] && restore_channel == 2'(channel) && decode_single) begin
          corrected_bit[channel] <= 1'b1;
        end else if (status_clear[channel][11]) begin
          corrected_bit[channel] <= 1'b0;
        end
        if (restore_in[RestoreRead] && read_pipe_valid[1] && restore_channel == 2'(channel) && decode_double) begin
          uncorrectable_bit[channel] <= 1'b1;
        end else if (status_clear[channel][12]) begin
          uncorrectable_bit[channel] <= 1'b0;
        end

        // configuration write and its merge
        if (config_write[channel]) begin
          slot_valid[channel] <= 2'b00;
          sequence_number[channel] <= '0;
          restored_flag[channel] <= 1'b0;
          lost_flag[channel] <= 1'b0;
          restore_request[channel] <= 1'b0;
        end else if (build_last[channel] && !entry_cancel[channel]) begin
          sequence_number[channel] <= sequence_number[channel] + 8'd1;
        end
        if (config_merge[channel]) begin
          restoring[channel] <= 1'b0;
          waiting[channel] <= 1'b0;
          stopped[channel] <= 1'b0;
          restore_request[channel] <= 1'b0;
        end
      end

      if (mbist_clear_valid) begin
        slot_valid <= '0;
      end
    end
  end

  assign channel_hold = restoring | stopped;
  assign dump_quiet = (occupied == 4'd0) && !writer_busy && !build_valid && restore_in[RestoreIdle];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      status[channel] = '0;
      status[channel][1] = restoring[channel];
      status[channel][2] = stopped[channel];
      status[channel][3] = slot_ready[channel][0];
      status[channel][4] = slot_ready[channel][1];
      status[channel][5] = latest_slot[channel];
      status[channel][6] = slot_valid[channel][0];
      status[channel][7] = slot_valid[channel][1];
      status[channel][8] = parity_bit[channel];
      status[channel][9] = lost_bit[channel];
      status[channel][10] = overrun_bit[channel];
      status[channel][11] = corrected_bit[channel];
      status[channel][12] = uncorrectable_bit[channel];
      status[channel][13] = restored_bit[channel];
    end
  end

  // Checks wait for a first reset, because the start state is random. The target comparison
  // also skips the cycle after a release, because a simulation from a random start leaves the
  // clock-gated targets unreset when the reset net never falls, and the cycle after a shift,
  // which loads every target at once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the channel must be back in the loop exactly at its target count
  assert property (@(posedge clk) !reset_seen || !rst_n || (phase == 2'd1) || (phase == 2'd2) || (slot_count == sample_count)) else $error("dump_unit: registered slot count out of step with the sample count");

  assert property (@(posedge clk) !reset_seen || !rst_n || (phase != 2'd1) || (slot_count == $past(sample_count))) else $error("dump_unit: registered slot count out of step with the count before the increment");

  assert property (@(posedge clk) !reset_seen || !rst_n || (phase != 2'd2) || (slot_count == $past(slot_count))) else $error("dump_unit: registered slot count changed between phases 1 and 2");

  assert property (@(posedge clk) !reset_seen || !rst_n || !$past(rst_n) || $past(scan_en) || (target_reached == (24'(slot_count - target_count[s4_channel]) < 24'h800000))) else $error("dump_unit: registered target comparison out of step");

  assert property (@(posedge clk) !reset_seen || !rst_n || (release_restore == 4'd0) || (slot_count == target_count[s4_channel])) else $error("dump_unit: restore released after its target sample count");

  assert property (@(posedge clk) !reset_seen || !rst_n || !restore_merge || (s4_channel == restore_channel)) else $error("dump_unit: restore merged into another channel's slot");

  assert property (@(posedge clk) !reset_seen || !rst_n || (restore_in == 7'd1 << restore_state)) else $error("dump_unit: one-hot restore state out of step with the encoded state");

  assert property (@(posedge clk) !reset_seen || !rst_n || $onehot0({build_valid, restore_read_grant, host_read_grant})) else $error("dump_unit: two state memory accesses in one cycle");

  assert property (@(posedge clk) !reset_seen || !rst_n || (phase == rotation_phase)) else $error("dump_unit: local phase out of step with the rotation phase");

endmodule
