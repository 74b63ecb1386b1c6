module corr_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  rotation_phase,
  input  logic        take,
  input  logic [7:0]  sample,
  input  logic [23:0] sample_count,
  output logic        idle_request,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [9:0]  bus_address,
  input  logic [63:0] bus_write_data,
  output logic        bus_ack,
  output logic [63:0] bus_read_data,
  output logic [3:0]  channel_ready,
  output logic [3:0]  channel_fault,
  input  logic        mbist_enable,
  output logic        mbist_running,
  output logic        mbist_release,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail
);

  localparam int CodeWaitLimit = 32;

  typedef enum logic [2:0] {
    BusIdle,
    BusDecode,
    BusCodeWait,
    BusStateWait,
    BusStateData,
    BusStateCapture
  } bus_state_t;

  bus_state_t       bus_state;
  logic [9:0]       bus_address_held;
  logic             bus_write_held;

  // host copies of the channel registers
  logic [3:0][27:0] carrier_rate_copy;
  logic [3:0][27:0] code_rate_copy;
  logic [3:0][35:0] config_copy;
  logic [3:0][23:0] inject_copy;
  logic [3:0][13:0] dump_status;
  logic [3:0][13:0] status_clear;
  logic [3:0]       config_write;
  logic [3:0]       state_inject_done;
  logic [3:0]       checkpoint_inject_done;

  // loop, dump unit and memory signals
  logic             loop_code_ready;
  logic             loop_code_read;
  logic             loop_code_pilot;
  logic [7:0]       loop_code_address;
  logic [63:0]      code_data_word;
  logic [63:0]      code_pilot_word;
  logic             check_mismatch;
  logic             snapshot_due;
  logic             snapshot_lost;
  logic [3:0]       config_merge;
  logic [5:0][19:0] snapshot_sum;
  logic [5:0][19:0] snapshot_carry;
  logic [27:0]      snapshot_carrier_phase;
  logic [27:0]      snapshot_carrier_rate;
  logic [27:0]      snapshot_code_phase;
  logic [27:0]      snapshot_code_rate;
  logic [3:0]       channel_hold;
  logic             restore_merge;
  logic [27:0]      restore_carrier_phase;
  logic [27:0]      restore_carrier_rate;
  logic [27:0]      restore_code_phase;
  logic [27:0]      restore_code_rate;
  logic [12:0]      restore_half_chip;
  logic [7:0]       restore_periods;
  logic [2:0]       restore_chips;
  logic             restore_code_read;
  logic             restore_code_pilot;
  logic [7:0]       restore_code_address;
  logic             state_enable;
  logic             state_write;
  logic [7:0]       state_address;
  logic [63:0]      state_write_data;
  logic [63:0]      state_read_data;
  logic             host_read_request;
  logic             host_read_grant;
  logic             dump_quiet;
  logic             mbist_idle_request;
  logic             mbist_busy;
  logic             memory_hold;
  logic             mbist_clear_valid;
  logic             bist_enable;
  logic             bist_memory_enable;
  logic             bist_write_enable;
  logic             bist_read_enable;
  logic [7:0]       bist_address;
  logic [63:0]      bist_write_data;
  logic [63:0]      bist_bit_mask;

  logic [3:0]       inject_next_field;
  logic [4:0]       inject_next_bit;
  logic [3:0][5:0]  inject_first_bit;
  logic [3:0][5:0]  inject_second_bit;
  logic [3:0]       inject_both;
  logic [3:0]       state_inject_arm;
  logic [3:0]       checkpoint_inject_arm;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      state_inject_arm[channel] = inject_copy[channel][0];
      checkpoint_inject_arm[channel] = inject_copy[channel][1];
      inject_first_bit[channel] = inject_copy[channel][16:11];
      inject_second_bit[channel] = inject_copy[channel][22:17];
      inject_both[channel] = inject_copy[channel][23];
    end
  end

  channel_loop u_loop (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .rotation_phase         (rotation_phase),
    .take                   (take),
    .sample                 (sample),
    .channel_hold           (channel_hold),
    .host_carrier_rate      (carrier_rate_copy),
    .host_code_rate         (code_rate_copy),
    .host_config            (config_copy),
    .config_write           (config_write),
    .inject_arm             (state_inject_arm),
    .inject_next_field      (inject_next_field),
    .inject_next_bit        (inject_next_bit),
    .inject_done            (state_inject_done),
    .restore_merge          (restore_merge),
    .restore_carrier_phase  (restore_carrier_phase),
    .restore_carrier_rate   (restore_carrier_rate),
    .restore_code_phase     (restore_code_phase),
    .restore_code_rate      (restore_code_rate),
    .restore_half_chip      (restore_half_chip),
    .restore_periods        (restore_periods),
    .restore_chips          (restore_chips),
    .code_read_ready        (loop_code_ready),
    .code_read_pilot        (loop_code_pilot),
    .code_address           (loop_code_address),
    .code_data_word         (code_data_word),
    .code_pilot_word        (code_pilot_word),
    .check_mismatch         (check_mismatch),
    .snapshot_due           (snapshot_due),
    .snapshot_lost          (snapshot_lost),
    .config_merge           (config_merge),
    .snapshot_sum           (snapshot_sum),
    .snapshot_carry         (snapshot_carry),
    .snapshot_carrier_phase (snapshot_carrier_phase),
    .snapshot_carrier_rate  (snapshot_carrier_rate),
    .snapshot_code_phase    (snapshot_code_phase),
    .snapshot_code_rate     (snapshot_code_rate)
  );

  dump_unit u_dump (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .rotation_phase         (rotation_phase),
    .sample_count           (sample_count),
    .check_mismatch         (check_mismatch),
    .snapshot_due           (snapshot_due),
    .snapshot_lost          (snapshot_lost),
    .snapshot_sum           (snapshot_sum),
    .snapshot_carry         (snapshot_carry),
    .snapshot_carrier_phase (snapshot_carrier_phase),
    .snapshot_carrier_rate  (snapshot_carrier_rate),
    .snapshot_code_phase    (snapshot_code_phase),
    .snapshot_code_rate     (snapshot_code_rate),
    .config_write           (config_write),
    .config_merge           (config_merge),
    .host_config            (config_copy),
    .channel_hold           (channel_hold),
    .restore_merge          (restore_merge),
    .restore_carrier_phase  (restore_carrier_phase),
    .restore_carrier_rate   (restore_carrier_rate),
    .restore_code_phase     (restore_code_phase),
    .restore_code_rate      (restore_code_rate),
    .restore_half_chip      (restore_half_chip),
    .restore_periods        (restore_periods),
    .restore_chips          (restore_chips),
    .restore_code_read      (restore_code_read),
    .restore_code_pilot     (restore_code_pilot),
    .restore_code_address   (restore_code_address),
    .code_data_word         (code_data_word),
    .code_pilot_word        (code_pilot_word),
    .inject_arm             (checkpoint_inject_arm),
    .inject_first_bit       (inject_first_bit),
    .inject_second_bit      (inject_second_bit),
    .inject_both            (inject_both),
    .inject_done            (checkpoint_inject_done),
    .state_enable           (state_enable),
    .state_write            (state_write),
    .state_address          (state_address),
    .state_write_data       (state_write_data),
    .state_read_data        (state_read_data),
    .host_read_request      (host_read_request),
    .host_read_address      (bus_address_held[7:0]),
    .host_read_grant        (host_read_grant),
    .mbist_hold             (mbist_busy),
    .mbist_clear_valid      (mbist_clear_valid),
    .dump_quiet             (dump_quiet),
    .status_clear           (status_clear),
    .status                 (dump_status)
  );

  // code memory arbitration
  logic       host_code_write;
  logic       host_code_pilot;
  logic [7:0] code_address;
  logic       code_data_enable;
  logic       code_pilot_enable;

  assign code_address = host_code_write ? bus_address_held[7:0] : (restore_code_read ? restore_code_address : loop_code_address);

  // The loop reads only in a taken rotation. The sample decision comes from the FIFO across
  // the core and the macro enable has a long setup, so take enters the enables last.
  logic code_data_other;
  logic code_pilot_other;

  assign loop_code_read = take && loop_code_ready;

  assign code_data_other = ((restore_code_read && !restore_code_pilot) || (host_code_write && !host_code_pilot)) && !memory_hold;
  assign code_pilot_other = ((restore_code_read && restore_code_pilot) || (host_code_write && host_code_pilot)) && !memory_hold;
  assign code_data_enable = code_data_other || (take && (loop_code_ready && !loop_code_pilot && !memory_hold));
  assign code_pilot_enable = code_pilot_other || (take && (loop_code_ready && loop_code_pilot && !memory_hold));

  code_sram u_code_data (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (code_data_enable),
    .write_enable       (host_code_write),
    .address            (code_address),
    .write_data         (bus_write_data),
    .read_data          (code_data_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_bit_mask      (bist_bit_mask)
  );

  code_sram u_code_pilot (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (code_pilot_enable),
    .write_enable       (host_code_write),
    .address            (code_address),
    .write_data         (bus_write_data),
    .read_data          (code_pilot_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_bit_mask      (bist_bit_mask)
  );

  state_sram u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (state_enable && !memory_hold),
    .write_enable       (state_write),
    .address            (state_address),
    .write_data         (state_write_data),
    .read_data          (state_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_bit_mask      (bist_bit_mask)
  );

  assign mbist_release = mbist_clear_valid;

  mbist_seq u_mbist (
    .clk                (clk),
    .rst_n              (rst_n),
    .mbist_enable       (mbist_enable),
    .take               (take),
    .dump_quiet         (dump_quiet),
    .idle_request       (mbist_idle_request),
    .busy               (mbist_busy),
    .memory_hold        (memory_hold),
    .clear_valid        (mbist_clear_valid),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_bit_mask      (bist_bit_mask),
    .data_read          (code_data_word),
    .pilot_read         (code_pilot_word),
    .state_read         (state_read_data),
    .running            (mbist_running),
    .done               (mbist_done),
    .fail               (mbist_fail)
  );

  // register bus, registered at the engine before it is served
  logic [5:0]  code_wait;
  logic [1:0]  register_channel;
  logic [3:0]  register_index;
  logic        register_access;
  logic        register_write;
  logic [63:0] register_read_data;

  assign register_channel = bus_address_held[5:4];
  assign register_index = bus_address_held[3:0];
  assign register_access = (bus_state == BusDecode) && (bus_address_held[9:6] == 4'd0);
  assign register_write = register_access && bus_write_held;
  assign host_code_pilot = bus_address_held[9:8] == 2'd2;
  assign host_code_write = (bus_state == BusCodeWait) && !mbist_busy && !take && !restore_code_read;
  assign host_read_request = (bus_state == BusStateWait) && !mbist_busy;

  always_comb begin
    config_write = '0;
    status_clear = '0;
    if (register_write && register_index == 4'd2) begin
      config_write[register_channel] = 1'b1;
    end
    if (register_write && register_index == 4'd3) begin
      status_clear[register_channel] = bus_write_data[13:0] & 14'b11_1111_0001_1000;
    end
  end

  always_comb begin
    register_read_data = '0;
    case (register_index)
      4'd0: register_read_data[27:0] = carrier_rate_copy[register_channel];
      4'd1: register_read_data[27:0] = code_rate_copy[register_channel];
      4'd2: register_read_data[35:0] = config_copy[register_channel];
      4'd3: begin
        register_read_data[13:0] = dump_status[register_channel];
        register_read_data[0] = config_copy[register_channel][35] && !dump_status[register_channel][2];
      end
      4'd4: register_read_data[23:0] = inject_copy[register_channel];
      default: register_read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BusIdle;
      bus_address_held <= '0;
      bus_write_held <= 1'b0;
      bus_ack <= 1'b0;
      bus_read_data <= '0;
      code_wait <= '0;
    end else begin
      bus_ack <= 1'b0;
      case (bus_state)
        BusIdle: begin
          if (bus_request) begin
            bus_address_held <= bus_address;
            bus_write_held <= bus_write;
            bus_state <= BusDecode;
          end
        end

        BusDecode: begin
          code_wait <= '0;
          if (bus_address_held[9:8] == 2'd3 && !bus_write_held && !mbist_busy) begin
            bus_state <= BusStateWait;
          end else if ((bus_address_held[9:8] == 2'd1 || bus_address_held[9:8] == 2'd2) && bus_write_held && !mbist_busy) begin
            bus_state <= BusCodeWait;
          end else begin
            bus_ack <= 1'b1;
            bus_read_data <= (register_access && !bus_write_held) ? register_read_data : 64'd0;
            bus_state <= BusIdle;
          end
        end

        // a code write waits for an idle rotation and asks for one after 32 cycles
        BusCodeWait: begin
          if (!code_wait[5]) begin
            code_wait <= code_wait + 6'd1;
          end
          if (host_code_write || mbist_busy) begin
            bus_ack <= 1'b1;
            bus_read_data <= '0;
            bus_state <= BusIdle;
          end
        end

        BusStateWait: begin
          if (host_read_grant) begin
            bus_state <= BusStateData;
          end else if (mbist_busy) begin
            bus_ack <= 1'b1;
            bus_read_data <= '0;
            bus_state <= BusIdle;
          end
        end

        BusStateData: bus_state <= BusStateCapture;

        BusStateCapture: begin
          bus_ack <= 1'b1;
          bus_read_data <= state_read_data;
          bus_state <= BusIdle;
        end

        default: bus_state <= BusIdle;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_request <= 1'b0;
    end else begin
      idle_request <= mbist_idle_request || ((bus_state == BusCodeWait) && (code_wait >= 6'(CodeWaitLimit - 1)) && !host_code_write);
    end
  end

  // Fault field and bit of the channel that reaches S4 in the next cycle, as the register
  // will hold them then. The phase is a local copy of the free-running rotation phase.
  logic [1:0]  phase;
  logic [1:0]  next_s4_channel;
  logic [23:0] next_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= rotation_phase + 2'd1;
    end
  end

  assign next_s4_channel = phase + 2'd2;
  assign next_inject = (register_write && register_index == 4'd4 && register_channel == next_s4_channel) ? bus_write_data[23:0] : inject_copy[next_s4_channel];
  assign inject_next_field = next_inject[5:2];
  assign inject_next_bit = next_inject[10:6];

  // channel registers, with arm bits that clear themselves when applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate_copy <= '0;
      code_rate_copy <= '0;
      config_copy <= '0;
      inject_copy <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (state_inject_done[channel]) begin
          inject_copy[channel][0] <= 1'b0;
        end
        if (checkpoint_inject_done[channel]) begin
          inject_copy[channel][1] <= 1'b0;
        end
      end
      if (register_write) begin
        case (register_index)
          4'd0: carrier_rate_copy[register_channel] <= bus_write_data[27:0];
          4'd1: code_rate_copy[register_channel] <= bus_write_data[27:0];
          4'd2: config_copy[register_channel] <= bus_write_data[35:0];
          4'd4: inject_copy[register_channel] <= bus_write_data[23:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_ready <= '0;
      channel_fault <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        channel_ready[channel] <= dump_status[channel][3] || dump_status[channel][4];
        channel_fault[channel] <= dump_status[channel][2] || dump_status[channel][8] || dump_status[channel][9] || dump_status[channel][10] || dump_status[channel][12];
      end
    end
  end

  // checks wait for a first reset, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) !reset_seen || !rst_n || $onehot0({loop_code_read, restore_code_read, host_code_write})) else $error("corr_engine: two code memory accesses in one cycle");

  assert property (@(posedge clk) !reset_seen || !rst_n || !host_code_write || !take) else $error("corr_engine: code write in a taken rotation");

  assert property (@(posedge clk) !reset_seen || !rst_n || (phase == rotation_phase)) else $error("corr_engine: local phase out of step with the rotation phase");

  assert property (@(posedge clk) !reset_seen || !rst_n || !$past(rst_n) || (inject_copy[phase + 2'd1][10:2] == $past(next_inject[10:2]))) else $error("corr_engine: fault field and bit sent ahead differ from the register");

endmodule
