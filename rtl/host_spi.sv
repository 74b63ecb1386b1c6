module host_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        access_request,
  output logic        access_write,
  output logic [14:0] access_address,
  output logic [63:0] access_write_data,
  input  logic [63:0] access_read_data
);

  typedef enum logic [1:0] {
    FrameHeader,
    FrameTurnaround,
    FrameData
  } frame_stage_t;

  logic         select_n_synced;
  logic         select_n_previous;
  logic         sclk_synced;
  logic         mosi_synced;
  logic         sclk_previous;
  logic         select_fall;
  logic         sclk_rise;
  logic         frame_active;
  frame_stage_t frame_stage;
  logic [5:0]   bit_count;
  logic [63:0]  shift;
  logic [63:0]  shift_in;
  logic [15:0]  header;

  // the select synchronizer and its edge flop have no reset and keep sampling in reset,
  // so that a frame begun in reset is ignored; one whose select falls within 21.8 ns of the
  // rise of rst_n is served or ignored, and one that falls later is served
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (select_n_synced)
  );

  always_ff @(posedge clk) begin
    select_n_previous <= select_n_synced;
  end

  synchronizer #(
    .WIDTH       (2),
    .RESET_VALUE (2'b0)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_mosi}),
    .q     ({sclk_synced, mosi_synced})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_synced;
    end
  end

  assign select_fall = select_n_previous && !select_n_synced;
  assign sclk_rise = sclk_synced && !sclk_previous;
  assign shift_in = {shift[62:0], mosi_synced};
  assign header = shift_in[15:0];
  assign access_write_data = shift;
  assign spi_miso_enable = frame_active;

  // frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_stage <= FrameHeader;
      bit_count <= '0;
      shift <= '0;
      spi_miso <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      access_request <= 1'b0;
      if (access_request) begin
        access_address <= access_address + 15'd1;
      end

      if (select_n_synced) begin
        frame_active <= 1'b0;
        spi_miso <= 1'b0;
      end else if (select_fall) begin
        frame_active <= 1'b1;
        frame_stage <= FrameHeader;
        bit_count <= '0;
        spi_miso <= 1'b0;
      end else if (frame_active && sclk_rise) begin
        bit_count <= bit_count + 6'd1;
        case (frame_stage)
          FrameHeader: begin
            shift <= shift_in;
            if (bit_count == 6'd15) begin
              access_write <= header[15];
              access_address <= header[14:0];
              bit_count <= '0;
              if (header[15]) begin
                frame_stage <= FrameData;
              end else begin
                frame_stage <= FrameTurnaround;
                access_request <= 1'b1;
              end
            end
          end

          FrameTurnaround: begin
            if (bit_count == 6'd7) begin
              frame_stage <= FrameData;
              bit_count <= '0;
              shift <= access_read_data;
              spi_miso <= access_read_data[63];
              access_request <= 1'b1;
            end
          end

          default: begin
            if (access_write) begin
              shift <= shift_in;
              if (bit_count == 6'd63) begin
                access_request <= 1'b1;
              end
            end else if (bit_count == 6'd63) begin
              shift <= access_read_data;
              spi_miso <= access_read_data[63];
              access_request <= 1'b1;
            end else begin
              shift <= {shift[62:0], 1'b0};
              spi_miso <= shift[62];
            end
          end
        endcase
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

  // miso moves only on a detected edge
  assert property (@(posedge clk) !reset_seen || !rst_n || spi_miso == $past(spi_miso)
                   || $past(sclk_rise || select_fall || select_n_synced))
    else $error("host_spi: spi_miso moved between detected edges");

  // the header and turnaround send zeros
  assert property (@(posedge clk) !reset_seen || !rst_n || frame_stage == FrameData || !spi_miso)
    else $error("host_spi: spi_miso high in the header or turnaround");

endmodule
