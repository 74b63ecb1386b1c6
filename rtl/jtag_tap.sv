module jtag_tap #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     clk,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     tdo_enable,
  output logic                     mbist_request,
  output logic                     mbist_reload,
  input  logic [3*NUM_ENGINES+1:0] mbist_status
);

  localparam int StatusBits = 3 * NUM_ENGINES + 2;

  localparam logic [3:0] InstructionIdcode = 4'b0001;
  localparam logic [3:0] InstructionMbist = 4'b1000;
  localparam logic [31:0] IdcodeValue = 32'h15C0C001;

  // controller states
  localparam logic [3:0] TestLogicReset = 4'd0;
  localparam logic [3:0] RunTestIdle    = 4'd1;
  localparam logic [3:0] SelectDrScan   = 4'd2;
  localparam logic [3:0] CaptureDr      = 4'd3;
  localparam logic [3:0] ShiftDr        = 4'd4;
  localparam logic [3:0] Exit1Dr        = 4'd5;
  localparam logic [3:0] PauseDr        = 4'd6;
  localparam logic [3:0] Exit2Dr        = 4'd7;
  localparam logic [3:0] UpdateDr       = 4'd8;
  localparam logic [3:0] SelectIrScan   = 4'd9;
  localparam logic [3:0] CaptureIr      = 4'd10;
  localparam logic [3:0] ShiftIr        = 4'd11;
  localparam logic [3:0] Exit1Ir        = 4'd12;
  localparam logic [3:0] PauseIr        = 4'd13;
  localparam logic [3:0] Exit2Ir        = 4'd14;
  localparam logic [3:0] UpdateIr       = 4'd15;

  logic [3:0]            state;
  logic [3:0]            next_state;
  logic [3:0]            instruction_shift;
  logic [3:0]            instruction;
  logic [31:0]           data_shift;
  logic [31:0]           data_shifted;
  int                    data_length;
  logic [StatusBits-1:0] status_sample;
  logic [StatusBits-1:0] status_previous;
  logic [StatusBits-1:0] status_sent;
  logic                  status_toggle;
  logic                  status_taken;
  logic                  status_taken_synced;
  logic                  status_sender_ready;
  logic                  status_toggle_synced;
  logic                  status_new;
  logic [StatusBits-1:0] status_held;

  // state machine
  // trst_n resets the controller directly, without a synchronizer, so that the first TCK edge
  // after its release already moves the state as IEEE 1149.1 expects.
  always_comb begin
    case (state)
      TestLogicReset: next_state = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    next_state = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   next_state = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      next_state = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        next_state = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        next_state = tms ? UpdateDr : PauseDr;
      PauseDr:        next_state = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        next_state = tms ? UpdateDr : ShiftDr;
      UpdateDr:       next_state = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   next_state = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      next_state = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        next_state = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        next_state = tms ? UpdateIr : PauseIr;
      PauseIr:        next_state = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        next_state = tms ? UpdateIr : ShiftIr;
      default:        next_state = tms ? SelectDrScan : RunTestIdle;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= InstructionIdcode;
    end else if (state == CaptureIr) begin
      instruction_shift <= 4'b0001;
    end else if (state == ShiftIr) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // IEEE 1149.1 latches the instruction on the falling edge in Update-IR, and TCK may stop
  // low right after it. A second load of MBIST toggles the reload flag instead of pulsing the
  // level, so that each update changes at most one of the two flags that cross into clk_core.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= InstructionIdcode;
      mbist_request <= 1'b0;
      mbist_reload <= 1'b0;
    end else if (state == TestLogicReset) begin
      instruction <= InstructionIdcode;
      mbist_request <= 1'b0;
    end else if (state == UpdateIr) begin
      instruction <= instruction_shift;
      mbist_request <= instruction_shift == InstructionMbist;
      if (mbist_request && instruction_shift == InstructionMbist) begin
        mbist_reload <= !mbist_reload;
      end
    end
  end

  // status sender in clk_core
  // The word is sent only after it has stood unchanged for a cycle and only once the last
  // word has been taken, so the TAP never loads a word that is changing. rst_n clears the
  // status asynchronously, which the sampling stage absorbs. trst_n resets both sides: at its
  // release the toggle and the sent word have their reset values as next state.
  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      status_sample <= '0;
      status_previous <= '0;
      status_sent <= '0;
      status_toggle <= 1'b0;
      status_sender_ready <= 1'b0;
    end else begin
      status_sample <= mbist_status;
      status_previous <= status_sample;
      status_sender_ready <= 1'b1;
      if (status_sender_ready && status_toggle == status_taken_synced
          && status_sample == status_previous && status_sample != status_sent) begin
        status_sent <= status_sample;
        status_toggle <= !status_toggle;
      end
    end
  end

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_taken_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .d     (status_taken),
    .q     (status_taken_synced)
  );

  // status receiver in tck
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_toggle),
    .q     (status_toggle_synced)
  );

  assign status_new = status_toggle_synced != status_taken;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_taken <= 1'b0;
      status_held <= '0;
    end else if (status_new) begin
      status_taken <= status_toggle_synced;
      status_held <= status_sent;
    end
  end

  // data registers share one shift register, and tdi enters at the selected length
  always_comb begin
    case (instruction)
      InstructionIdcode: data_length = 32;
      InstructionMbist:  data_length = StatusBits;
      default:           data_length = 1;
    endcase
    for (int index = 0; index < 32; index++) begin
      if (index == data_length - 1) begin
        data_shifted[index] = tdi;
      end else if (index < 31) begin
        data_shifted[index] = data_shift[index + 1];
      end else begin
        data_shifted[index] = 1'b0;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CaptureDr) begin
      case (instruction)
        InstructionIdcode: data_shift <= IdcodeValue;
        InstructionMbist:  data_shift <= 32'(status_new ? status_sent : status_held);
        default:           data_shift <= '0;
      endcase
    end else if (state == ShiftDr) begin
      data_shift <= data_shifted;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= state == ShiftIr ? instruction_shift[0] : data_shift[0];
      tdo_enable <= state == ShiftIr || state == ShiftDr;
    end
  end

endmodule
