module channel_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       rotation_phase,
  input  logic             take,
  input  logic [7:0]       sample,
  input  logic [3:0]       channel_hold,
  input  logic [3:0][27:0] host_carrier_rate,
  input  logic [3:0][27:0] host_code_rate,
  input  logic [3:0][35:0] host_config,
  input  logic [3:0]       config_write,
  input  logic [3:0]       inject_arm,
  input  logic [3:0]       inject_next_field,
  input  logic [4:0]       inject_next_bit,
  output logic [3:0]       inject_done,
  input  logic             restore_merge,
  input  logic [27:0]      restore_carrier_phase,
  input  logic [27:0]      restore_carrier_rate,
  input  logic [27:0]      restore_code_phase,
  input  logic [27:0]      restore_code_rate,
  input  logic [12:0]      restore_half_chip,
  input  logic [7:0]       restore_periods,
  input  logic [2:0]       restore_chips,
  output logic             code_read_ready,
  output logic             code_read_pilot,
  output logic [7:0]       code_address,
  input  logic [63:0]      code_data_word,
  input  logic [63:0]      code_pilot_word,
  output logic             check_mismatch,
  output logic             snapshot_due,
  output logic             snapshot_lost,
  output logic [3:0]       config_merge,
  output logic [5:0][19:0] snapshot_sum,
  output logic [5:0][19:0] snapshot_carry,
  output logic [27:0]      snapshot_carrier_phase,
  output logic [27:0]      snapshot_carrier_rate,
  output logic [27:0]      snapshot_code_phase,
  output logic [27:0]      snapshot_code_rate
);

  typedef struct packed {
    logic [27:0]      carrier_phase;
    logic [3:0]       carrier_phase_parity;
    logic [27:0]      carrier_rate;
    logic [3:0]       carrier_rate_parity;
    logic [27:0]      code_phase;
    logic [3:0]       code_phase_parity;
    logic [27:0]      code_rate;
    logic [3:0]       code_rate_parity;
    logic [5:0][19:0] sum;
    logic [5:0][2:0]  sum_parity;
    logic [5:0][19:0] carry;
    logic [5:0][2:0]  carry_parity;
    logic [12:0]      half_chip;
    logic [7:0]       periods;
    logic [2:0]       chips;
    logic [11:0]      code_length;
    logic [7:0]       integration_length;
    logic             band;
    logic             code_select;
    logic             enable;
  } channel_state_t;

  function automatic logic [3:0] parity28(input logic [27:0] value);
    return {^value[27:24], ^value[23:16], ^value[15:8], ^value[7:0]};
  endfunction

  function automatic logic [2:0] parity20(input logic [19:0] value);
    return {^value[19:16], ^value[15:8], ^value[7:0]};
  endfunction

  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00: return 3'sd1;
      2'b01: return 3'sd3;
      2'b10: return -3'sd1;
      default: return -3'sd3;
    endcase
  endfunction

  channel_state_t stage1;
  channel_state_t stage2;
  channel_state_t stage3;
  channel_state_t stage4;
  logic           valid2;
  logic           advance2;
  logic           end2;
  logic           valid3;
  logic           advance3;
  logic           end3;
  logic signed [4:0] baseband_i3;
  logic signed [4:0] baseband_q3;
  logic           valid4;
  logic           end4;
  logic [3:0]     config_pending;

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
  localparam int AdderCount = 2;
  localparam int AdderWidth [AdderCount] = '{28, 28};

  logic [AdderCount-1:0][31:0] adder_left;
  logic [AdderCount-1:0][31:0] adder_right;
  logic [AdderCount-1:0]       adder_carry_in;
  logic [AdderCount-1:0][32:0] adder_carries;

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
  end

  // S1 NCO adds, half-chip and period count, code address
  logic [1:0]     s1_channel;
  logic           s1_valid;
  logic [32:0]    carrier_chain;
  logic [27:0]    carrier_next;
  logic [27:0]    carrier_carries;
  logic [32:0]    code_chain;
  logic [28:0]    code_total;
  logic [27:0]    code_carries;
  logic           advance;
  logic           last_half_chip;
  logic           last_period;
  logic [12:0]    half_chip_next;
  logic           integration_end;
  channel_state_t s1_result;

  assign s1_channel = phase;
  assign s1_valid = take && stage1.enable && !channel_hold[s1_channel];

  assign adder_left[0] = {4'd0, stage1.carrier_phase};
  assign adder_right[0] = {4'd0, stage1.carrier_rate};
  assign adder_carry_in[0] = 1'b0;
  assign carrier_chain = adder_carries[0];
  assign carrier_carries = carrier_chain[27:0];
  assign carrier_next = stage1.carrier_phase ^ stage1.carrier_rate ^ carrier_carries;

  assign adder_left[1] = {4'd0, stage1.code_phase};
  assign adder_right[1] = {4'd0, stage1.code_rate};
  assign adder_carry_in[1] = 1'b0;
  assign code_chain = adder_carries[1];
  assign code_carries = code_chain[27:0];
  assign code_total = {code_chain[28], stage1.code_phase ^ stage1.code_rate ^ code_carries};
  assign advance = code_total[28];

  assign last_half_chip = stage1.half_chip == {stage1.code_length, 1'b1};
  assign last_period = stage1.periods == stage1.integration_length;
  assign half_chip_next = last_half_chip ? 13'd0 : stage1.half_chip + 13'd1;
  assign integration_end = s1_valid && advance && last_half_chip && last_period;

  always_comb begin
    s1_result = stage1;
    if (s1_valid) begin
      s1_result.carrier_phase = carrier_next;
      s1_result.carrier_phase_parity = stage1.carrier_phase_parity ^ stage1.carrier_rate_parity ^ parity28(carrier_carries);
      s1_result.code_phase = code_total[27:0];
      s1_result.code_phase_parity = stage1.code_phase_parity ^ stage1.code_rate_parity ^ parity28(code_carries);
      if (advance) begin
        s1_result.half_chip = half_chip_next;
        if (last_half_chip) begin
          s1_result.periods = last_period ? 8'd0 : stage1.periods + 8'd1;
        end
      end
    end
  end

  // The selected code memory is read on every valid slot, because the NCO carry comes too
  // late for the macro enable. The word of hc + 1 is the one S3 takes on a carry and goes
  // unused otherwise. The engine adds the sample decision, so that it enters the enables last.
  assign code_read_ready = stage1.enable && !channel_hold[s1_channel];
  assign code_read_pilot = stage1.code_select;
  assign code_address = {s1_channel, half_chip_next[12:7]};

  // S2 mixing to baseband
  logic [3:0]        band_codes;
  logic signed [2:0] sample_i;
  logic signed [2:0] sample_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] baseband_i;
  logic signed [4:0] baseband_q;

  assign band_codes = stage2.band ? sample[7:4] : sample[3:0];
  assign sample_i = sample_value(band_codes[1:0]);
  assign sample_q = sample_value(band_codes[3:2]);

  always_comb begin
    case (stage2.carrier_phase[27:25])
      3'd0: cosine = 3'sd2;
      3'd1: cosine = 3'sd1;
      3'd2: cosine = -3'sd1;
      3'd3: cosine = -3'sd2;
      3'd4: cosine = -3'sd2;
      3'd5: cosine = -3'sd1;
      3'd6: cosine = 3'sd1;
      default: cosine = 3'sd2;
    endcase
    case (stage2.carrier_phase[27:25])
      3'd0: sine = 3'sd1;
      3'd1: sine = 3'sd2;
      3'd2: sine = 3'sd2;
      3'd3: sine = 3'sd1;
      3'd4: sine = -3'sd1;
      3'd5: sine = -3'sd2;
      3'd6: sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  assign baseband_i = sample_i * cosine + sample_q * sine;
  assign baseband_q = sample_q * cosine - sample_i * sine;

  // S3 chip select and carry-save accumulation
  logic [63:0]       code_word;
  logic              new_chip;
  logic [2:0]        chips_next;
  channel_state_t    s3_result;

  assign code_word = stage3.code_select ? code_pilot_word : code_data_word;
  assign new_chip = code_word[stage3.half_chip[6:1]];
  assign chips_next = (valid3 && advance3) ? {new_chip, stage3.chips[2:1]} : stage3.chips;

  logic [5:0][19:0] sum_next;
  logic [5:0][19:0] carry_next;
  logic [5:0][2:0]  sum_parity_next;
  logic [5:0][2:0]  carry_parity_next;

  for (genvar index = 0; index < 6; index++) begin : g_accumulator
    logic              chip;
    logic signed [4:0] baseband;
    logic signed [4:0] signed_product;
    logic [19:0]       product;
    logic [19:0]       majority;

    // negate at five bits, since the baseband stays within -12 to +12
    assign chip = chips_next[2 - index / 2];
    assign baseband = (index % 2 == 0) ? baseband_i3 : baseband_q3;
    assign signed_product = chip ? -baseband : baseband;
    assign product = 20'(signed_product);
    assign majority = (stage3.sum[index] & stage3.carry[index]) | (stage3.sum[index] & product) | (stage3.carry[index] & product);
    assign sum_next[index] = stage3.sum[index] ^ stage3.carry[index] ^ product;
    assign sum_parity_next[index] = stage3.sum_parity[index] ^ stage3.carry_parity[index] ^ parity20(product);
    assign carry_next[index] = {majority[18:0], 1'b0};
    assign carry_parity_next[index] = parity20({majority[18:0], 1'b0});
  end

  always_comb begin
    s3_result = stage3;
    if (valid3) begin
      s3_result.chips = chips_next;
      s3_result.sum = sum_next;
      s3_result.sum_parity = sum_parity_next;
      s3_result.carry = carry_next;
      s3_result.carry_parity = carry_parity_next;
    end
  end

  // S4 parity check and the single write point into R1
  logic [1:0]     s4_channel;
  logic           mismatch;
  logic           pending;
  logic           hold;
  logic [35:0]    config_value;
  logic [27:0]    carrier_rate_value;
  logic [27:0]    code_rate_value;
  logic           inject_write;
  logic           inject_apply;
  logic [15:0]    flip_field;
  logic [27:0]    flip28;
  logic [19:0]    flip20;
  channel_state_t writeback;
  logic           stage1_load;

  assign s4_channel = phase + 2'd1;
  assign hold = channel_hold[s4_channel];
  assign config_value = host_config[s4_channel];
  assign carrier_rate_value = host_carrier_rate[s4_channel];
  assign code_rate_value = host_code_rate[s4_channel];

  logic [15:0] vector_mismatch;

  assign vector_mismatch[0] = parity28(stage4.carrier_phase) != stage4.carrier_phase_parity;
  assign vector_mismatch[1] = parity28(stage4.carrier_rate) != stage4.carrier_rate_parity;
  assign vector_mismatch[2] = parity28(stage4.code_phase) != stage4.code_phase_parity;
  assign vector_mismatch[3] = parity28(stage4.code_rate) != stage4.code_rate_parity;

  for (genvar index = 0; index < 6; index++) begin : g_check
    assign vector_mismatch[4 + index] = parity20(stage4.sum[index]) != stage4.sum_parity[index];
    assign vector_mismatch[10 + index] = parity20(stage4.carry[index]) != stage4.carry_parity[index];
  end

  assign mismatch = vector_mismatch != 16'd0;

  logic [5:0][19:0] sum_flip;
  logic [5:0][19:0] carry_flip;

  // The fault's field and bit arrive for the slot that reaches S4 in the next cycle, host
  // writes included, and are decoded here a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_field <= 16'd1;
      flip28 <= 28'd1;
    end else begin
      flip_field <= 16'd1 << inject_next_field;
      flip28 <= (inject_next_bit < 5'd28) ? (28'd1 << inject_next_bit) : 28'd0;
    end
  end

  assign flip20 = flip28[19:0];

  for (genvar index = 0; index < 6; index++) begin : g_flip
    assign sum_flip[index] = flip_field[4 + index] ? flip20 : 20'd0;
    assign carry_flip[index] = flip_field[10 + index] ? flip20 : 20'd0;
  end

  // A state fault waits for a plain passing write-back of a channel that is running. The
  // flip itself leaves out the merges and the check, which select or block the write-back
  // anyway, so that those late signals stay off the flip decoder.
  assign inject_write = inject_arm[s4_channel] && !hold && !end4;
  assign inject_apply = inject_write && !restore_merge && !pending && !mismatch;

  always_comb begin
    writeback = stage4;
    if (restore_merge) begin
      writeback = '0;
      writeback.carrier_phase = restore_carrier_phase;
      writeback.carrier_phase_parity = parity28(restore_carrier_phase);
      writeback.carrier_rate = restore_carrier_rate;
      writeback.carrier_rate_parity = parity28(restore_carrier_rate);
      writeback.code_phase = restore_code_phase;
      writeback.code_phase_parity = parity28(restore_code_phase);
      writeback.code_rate = restore_code_rate;
      writeback.code_rate_parity = parity28(restore_code_rate);
      writeback.half_chip = restore_half_chip;
      writeback.periods = restore_periods;
      writeback.chips = restore_chips;
      writeback.code_length = config_value[11:0];
      writeback.integration_length = config_value[19:12];
      writeback.band = config_value[33];
      writeback.code_select = config_value[34];
      writeback.enable = config_value[35];
    end else if (pending) begin
      writeback = '0;
      writeback.carrier_rate = carrier_rate_value;
      writeback.carrier_rate_parity = parity28(carrier_rate_value);
      writeback.code_rate = code_rate_value;
      writeback.code_rate_parity = parity28(code_rate_value);
      writeback.half_chip = config_value[32:20];
      writeback.code_length = config_value[11:0];
      writeback.integration_length = config_value[19:12];
      writeback.band = config_value[33];
      writeback.code_select = config_value[34];
      writeback.enable = config_value[35];
    end else begin
      if (end4) begin
        writeback.sum = '0;
        writeback.sum_parity = '0;
        writeback.carry = '0;
        writeback.carry_parity = '0;
        writeback.carrier_rate = carrier_rate_value;
        writeback.carrier_rate_parity = parity28(carrier_rate_value);
        writeback.code_rate = code_rate_value;
        writeback.code_rate_parity = parity28(code_rate_value);
      end
      if (inject_write) begin
        writeback.carrier_phase = stage4.carrier_phase ^ (flip_field[0] ? flip28 : 28'd0);
        writeback.carrier_rate = stage4.carrier_rate ^ (flip_field[1] ? flip28 : 28'd0);
        writeback.code_phase = stage4.code_phase ^ (flip_field[2] ? flip28 : 28'd0);
        writeback.code_rate = stage4.code_rate ^ (flip_field[3] ? flip28 : 28'd0);
        writeback.sum = stage4.sum ^ sum_flip;
        writeback.carry = stage4.carry ^ carry_flip;
      end
    end
  end

  // A mismatch leaves R1 as it is, holding a copy of the channel ahead. R1 is clock gated
  // so that the late check drives one gate rather than an enable on every bit.
  logic stage1_clock;

  assign stage1_load = restore_merge || pending || !mismatch;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= writeback;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      valid2 <= 1'b0;
      advance2 <= 1'b0;
      end2 <= 1'b0;
      valid3 <= 1'b0;
      advance3 <= 1'b0;
      end3 <= 1'b0;
      baseband_i3 <= '0;
      baseband_q3 <= '0;
      valid4 <= 1'b0;
      end4 <= 1'b0;
    end else begin
      stage2 <= s1_result;
      valid2 <= s1_valid;
      advance2 <= s1_valid && advance;
      end2 <= integration_end;
      stage3 <= stage2;
      valid3 <= valid2;
      advance3 <= advance2;
      end3 <= end2;
      baseband_i3 <= baseband_i;
      baseband_q3 <= baseband_q;
      stage4 <= s3_result;
      valid4 <= valid3;
      end4 <= end3;
    end
  end

  // configuration writes wait for the channel's write-back. The flag of the next
  // slot in S4 is registered because it selects the whole write-back.
  logic [3:0] config_pending_next;

  assign config_pending_next = (config_pending & ~config_merge) | config_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= '0;
      pending <= 1'b0;
    end else begin
      config_pending <= config_pending_next;
      pending <= config_pending_next[phase + 2'd2];
    end
  end

  assign check_mismatch = mismatch;
  assign snapshot_due = end4 && !pending && !restore_merge;
  assign snapshot_lost = end4 && mismatch && !pending;
  assign config_merge = (pending && !restore_merge) ? (4'd1 << s4_channel) : 4'd0;
  assign inject_done = inject_apply ? (4'd1 << s4_channel) : 4'd0;

  assign snapshot_sum = stage4.sum;
  assign snapshot_carry = stage4.carry;
  assign snapshot_carrier_phase = stage4.carrier_phase;
  assign snapshot_carrier_rate = carrier_rate_value;
  assign snapshot_code_phase = stage4.code_phase;
  assign snapshot_code_rate = code_rate_value;

  // checks wait for a first reset, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) !reset_seen || !rst_n || pending == config_pending[s4_channel]) else $error("channel_loop: registered pending flag out of step with the rotation");

  assert property (@(posedge clk) !reset_seen || !rst_n || !end4 || valid4) else $error("channel_loop: integration end on an empty slot");

  assert property (@(posedge clk) !reset_seen || !rst_n || !restore_merge || !pending) else $error("channel_loop: restore merge into a channel with a configuration write");

  assert property (@(posedge clk) !reset_seen || !rst_n || (phase == rotation_phase)) else $error("channel_loop: local phase out of step with the rotation phase");

endmodule
