module host_regs #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              access_request,
  input  logic                              access_write,
  input  logic [14:0]                       access_address,
  input  logic [63:0]                       access_write_data,
  output logic [63:0]                       access_read_data,
  output logic [NUM_ENGINES-1:0]            bus_request,
  output logic                              bus_write,
  output logic [9:0]                        bus_address,
  output logic [63:0]                       bus_write_data,
  input  logic [NUM_ENGINES-1:0]            bus_ack,
  input  logic [NUM_ENGINES-1:0][63:0]      bus_read_data,
  input  logic [NUM_ENGINES-1:0][3:0]       channel_ready,
  input  logic [NUM_ENGINES-1:0][3:0]       channel_fault,
  input  logic [23:0]                       sample_count,
  input  logic [15:0]                       dropped_count,
  input  logic                              overflow,
  output logic                              fifo_status_clear,
  input  logic                              mbist_request,
  input  logic                              mbist_reload,
  output logic                              mbist_enable,
  input  logic [NUM_ENGINES-1:0]            mbist_running,
  input  logic [NUM_ENGINES-1:0]            mbist_release,
  input  logic [NUM_ENGINES-1:0]            mbist_done,
  input  logic [NUM_ENGINES-1:0][2:0]       mbist_fail,
  output logic [3*NUM_ENGINES+1:0]          mbist_status,
  output logic                              irq,
  output logic                              fault
);

  localparam int Channels = 4 * NUM_ENGINES;
  localparam int StatusBits = 3 * NUM_ENGINES + 2;

  localparam logic [14:0] IdAddress = 15'h0000;
  localparam logic [14:0] IrqEnableAddress = 15'h0001;
  localparam logic [14:0] FaultSummaryAddress = 15'h0002;
  localparam logic [14:0] ReadySummaryAddress = 15'h0003;
  localparam logic [14:0] FifoStatusAddress = 15'h0004;
  localparam logic [14:0] SampleCountAddress = 15'h0005;
  localparam logic [14:0] MbistStatusAddress = 15'h0006;

  localparam logic [63:0] IdValue = {16'h0000, 8'h01, 4'h0, 4'(NUM_ENGINES), 32'h53434F52};

  logic                   waiting;
  logic [1:0]             waiting_engine;
  logic                   irq_enable;
  logic                   codes_lost;
  logic [Channels-1:0]    ready_bits;
  logic [Channels-1:0]    fault_bits;

  logic                   channel_hit;
  logic                   code_hit;
  logic                   state_hit;
  logic [1:0]             target_engine;
  logic [9:0]             target_address;
  logic                   engine_access;
  logic [63:0]            global_value;

  logic                   mbist_request_synced;
  logic                   mbist_reload_synced;
  logic                   mbist_reload_seen;
  logic [1:0]             mbist_reload_fill;
  logic                   mbist_reloaded;
  logic                   mbist_restart;
  logic                   mbist_armed;
  logic [StatusBits-1:0]  mbist_status_now;

  assign ready_bits = channel_ready;
  assign fault_bits = channel_fault;

  // decode
  always_comb begin
    channel_hit = access_address[14:8] == 7'h01
               && 32'(access_address[7:4]) < Channels
               && access_address[3:0] < 4'd5;
    code_hit = access_address[14:11] == 4'b1000
            && 32'(access_address[10:9]) < NUM_ENGINES;
    state_hit = access_address[14:10] == 5'b11000
             && 32'(access_address[9:8]) < NUM_ENGINES;

    target_engine = access_address[7:6];
    target_address = {4'b0000, access_address[5:4], access_address[3:0]};
    if (code_hit) begin
      target_engine = access_address[10:9];
      target_address = {access_address[8] ? 2'b10 : 2'b01, access_address[7:0]};
    end else if (state_hit) begin
      target_engine = access_address[9:8];
      target_address = {2'b11, access_address[7:0]};
    end

    engine_access = channel_hit
                 || (code_hit && access_write)
                 || (state_hit && !access_write);
  end

  always_comb begin
    global_value = '0;
    case (access_address)
      IdAddress: global_value = IdValue;
      IrqEnableAddress: global_value[0] = irq_enable;
      FaultSummaryAddress: begin
        global_value[Channels-1:0] = fault_bits;
        global_value[16] = overflow;
        global_value[17] = codes_lost;
      end
      ReadySummaryAddress: global_value[Channels-1:0] = ready_bits;
      FifoStatusAddress: begin
        global_value[15:0] = dropped_count;
        global_value[16] = overflow;
      end
      SampleCountAddress: global_value[23:0] = sample_count;
      MbistStatusAddress: begin
        global_value[1:0] = mbist_status[1:0];
        global_value[2] = codes_lost;
        global_value[StatusBits:3] = mbist_status[StatusBits-1:2];
      end
      default: global_value = '0;
    endcase
  end

  // access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_engine <= '0;
      bus_request <= '0;
      bus_write <= 1'b0;
      bus_address <= '0;
      access_read_data <= '0;
      irq_enable <= 1'b0;
      fifo_status_clear <= 1'b0;
    end else begin
      bus_request <= '0;
      fifo_status_clear <= 1'b0;

      if (waiting) begin
        if (bus_ack[waiting_engine]) begin
          waiting <= 1'b0;
          if (!bus_write) begin
            access_read_data <= bus_read_data[waiting_engine];
          end
        end
      end else if (access_request) begin
        if (engine_access) begin
          waiting <= 1'b1;
          waiting_engine <= target_engine;
          bus_request[target_engine] <= 1'b1;
          bus_write <= access_write;
          bus_address <= target_address;
          if (access_write) begin
            access_read_data <= access_write_data;
          end
        end else if (!access_write) begin
          access_read_data <= global_value;
        end else if (access_address == IrqEnableAddress) begin
          irq_enable <= access_write_data[0];
        end else if (access_address == FifoStatusAddress) begin
          fifo_status_clear <= access_write_data[16];
        end
      end
    end
  end

  // the data register holds the write data until the engine acknowledges
  assign bus_write_data = access_read_data;

  // the synchronizer resets to 1 and the enable waits for a low level first, so rst_n alone
  // never restarts a run for an MBIST instruction that is still loaded.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_mbist_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_request),
    .q     (mbist_request_synced)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mbist_reload_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_reload),
    .q     (mbist_reload_synced)
  );

  // A reload arms the enable and holds it low until every sequencer is idle, so that it
  // restarts the run, also after rst_n. Changes count only once the synchronizer and the
  // seen flag hold the TAP's flag after a reset, so rst_n alone never looks like a reload.
  assign mbist_reloaded = mbist_reload_fill == 2'd3 && mbist_reload_synced != mbist_reload_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_armed <= 1'b0;
      mbist_reload_seen <= 1'b0;
      mbist_reload_fill <= '0;
      mbist_restart <= 1'b0;
    end else begin
      if (!mbist_request_synced || mbist_reloaded) begin
        mbist_armed <= 1'b1;
      end
      mbist_reload_seen <= mbist_reload_synced;
      if (mbist_reload_fill != 2'd3) begin
        mbist_reload_fill <= mbist_reload_fill + 2'd1;
      end
      if (mbist_reloaded) begin
        mbist_restart <= 1'b1;
      end else if (!(|mbist_running)) begin
        mbist_restart <= 1'b0;
      end
    end
  end

  assign mbist_enable = mbist_request_synced && mbist_armed && !mbist_restart && !mbist_reloaded;

  // status, registered once for the register map and the tap
  // rst_n sets codes lost, because the SRAMs keep whatever a run or the power-up left in them
  always_comb begin
    mbist_status_now[0] = &mbist_done;
    mbist_status_now[1] = |mbist_running;
    mbist_status_now[StatusBits-1:2] = mbist_fail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= '0;
      codes_lost <= 1'b1;
      irq <= 1'b0;
      fault <= 1'b0;
    end else begin
      mbist_status <= mbist_status_now;
      if (|mbist_release) begin
        codes_lost <= 1'b1;
      end else if (access_request && access_write && !waiting
                   && access_address == MbistStatusAddress && access_write_data[2]) begin
        codes_lost <= 1'b0;
      end
      irq <= irq_enable && |ready_bits;
      fault <= |fault_bits || overflow;
    end
  end

  // checks wait for a first reset, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the slave never asks while an engine access is open
  assert property (@(posedge clk) !reset_seen || !rst_n || !waiting || !access_request)
    else $error("host_regs: access request while an engine access is open");

endmodule
