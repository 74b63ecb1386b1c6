module sample_fifo #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   fe_clock,
  input  logic                   fe_rst_n,
  input  logic                   fe_write_enable,
  input  logic [7:0]             fe_data,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM_ENGINES-1:0] idle_request,
  input  logic                   status_clear,
  output logic [1:0]             rotation_phase,
  output logic                   take,
  output logic [7:0]             sample,
  output logic [23:0]            sample_count,
  output logic [15:0]            dropped_count,
  output logic                   overflow
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] drop_gray_to_binary(input logic [2:0] value);
    logic [2:0] result;
    result[2] = value[2];
    result[1] = value[1] ^ result[2];
    result[0] = value[0] ^ result[1];
    return result;
  endfunction

  logic [7:0]      captured;
  logic            captured_valid;
  logic [7:0][7:0] entries;
  logic [3:0]      write_pointer;
  logic [3:0]      write_gray;
  logic [3:0]      read_gray_fe;
  logic            full;
  logic [2:0]      drop_pointer;
  logic [2:0]      drop_next;
  logic [2:0]      drop_gray;

  logic [3:0]      read_pointer;
  logic [3:0]      read_gray;
  logic [3:0]      write_gray_core;
  logic            empty;
  logic            pop;
  logic [2:0]      drop_gray_core;
  logic [2:0]      drops_counted;
  logic [2:0]      drops_seen;
  logic [2:0]      new_drops;
  logic [16:0]     dropped_sum;

  // capture
  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      captured <= '0;
      captured_valid <= 1'b0;
    end else begin
      captured <= fe_data;
      captured_valid <= fe_write_enable;
    end
  end

  // write side
  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0)
  ) u_read_pointer_sync (
    .clk   (fe_clock),
    .rst_n (fe_rst_n),
    .d     (read_gray),
    .q     (read_gray_fe)
  );

  assign full = write_gray == {~read_gray_fe[3:2], read_gray_fe[1:0]};
  assign drop_next = drop_pointer + 3'd1;

  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      entries <= '0;
      write_pointer <= '0;
      write_gray <= '0;
      drop_pointer <= '0;
      drop_gray <= '0;
    end else if (captured_valid) begin
      if (!full) begin
        entries[write_pointer[2:0]] <= captured;
        write_pointer <= write_pointer + 4'd1;
        write_gray <= binary_to_gray(write_pointer + 4'd1);
      end else begin
        drop_pointer <= drop_next;
        drop_gray <= drop_next ^ (drop_next >> 1);
      end
    end
  end

  // read side
  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;

  // pop decision at the end of phase 3, sample and count at the end of phase 0
  assign pop = take && rotation_phase == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_phase <= '0;
      take <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      sample <= '0;
      sample_count <= '0;
    end else begin
      rotation_phase <= rotation_phase + 2'd1;
      if (rotation_phase == 2'd3) begin
        take <= !empty && !(|idle_request);
      end
      if (pop) begin
        sample <= entries[read_pointer[2:0]];
        read_pointer <= read_pointer + 4'd1;
        read_gray <= binary_to_gray(read_pointer + 4'd1);
        sample_count <= sample_count + 24'd1;
      end
    end
  end

  // dropped samples
  synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b0)
  ) u_drop_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  assign drops_counted = drop_gray_to_binary(drop_gray_core);
  assign new_drops = drops_counted - drops_seen;
  assign dropped_sum = {1'b0, dropped_count} + {14'b0, new_drops};

  // a clear in the cycle of a new drop keeps the overflow bit and counts the new drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_seen <= '0;
      dropped_count <= '0;
      overflow <= 1'b0;
    end else begin
      drops_seen <= drops_counted;
      if (status_clear) begin
        dropped_count <= {13'b0, new_drops};
      end else if (dropped_sum[16]) begin
        dropped_count <= 16'hFFFF;
      end else begin
        dropped_count <= dropped_sum[15:0];
      end
      overflow <= (overflow && !status_clear) || new_drops != 3'd0;
    end
  end

  // checks wait for a first reset in their own domain, because the start state is random
  logic reset_seen = 1'b0;
  logic fe_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge fe_clock) begin
    if (!fe_rst_n) begin
      fe_reset_seen <= 1'b1;
    end
  end

  // gray pointers move one bit at a time
  assert property (@(posedge fe_clock) !fe_reset_seen || !fe_rst_n || $onehot0(write_gray ^ $past(write_gray)))
    else $error("sample_fifo: write pointer moved by more than one Gray step");

  assert property (@(posedge clk) !reset_seen || !rst_n || $onehot0(read_gray ^ $past(read_gray)))
    else $error("sample_fifo: read pointer moved by more than one Gray step");

  assert property (@(posedge fe_clock) !fe_reset_seen || !fe_rst_n || $onehot0(drop_gray ^ $past(drop_gray)))
    else $error("sample_fifo: drop count moved by more than one Gray step");

  // the reader never passes the writer
  assert property (@(posedge clk) !reset_seen || !rst_n || !pop || !empty)
    else $error("sample_fifo: pop from an empty fifo");

endmodule
