module santolina_corr #(
  parameter int NUM_ENGINES = 3
) (
  input        clk_core,
  input        rst_n,
  input        fe_clk,
  input  [7:0] fe_data,
  input        spi_sclk,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq,
  output       fault,
  input        test_mode,
  input        scan_en,
  output [5:0] scan_out,
  input        jtag_tck,
  input        jtag_tms,
  input        jtag_tdi,
  output       jtag_tdo,
  input        jtag_trst_n
);

  localparam int StatusBits = 3 * NUM_ENGINES + 2;

  // pad side
  logic       core_clk;
  logic       core_reset_pin_n;
  logic       fe_clk_pin;
  logic [7:0] fe_data_pin;
  logic       sclk_pin;
  logic       select_n_pin;
  logic       mosi_pin;
  logic       miso;
  logic       miso_enable;
  logic       irq_out;
  logic       fault_out;
  logic       test_mode_pin;
  logic       scan_enable;
  logic       tck;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       tdo_enable;
  logic       tap_reset_n;

  // clocks and resets
  logic       fe_clock;
  logic       core_rst_n;
  logic       fe_rst_n;
  logic       fe_write_enable;

  // sample path
  logic [1:0]             rotation_phase;
  logic                   take;
  logic [7:0]             sample;
  logic [23:0]            sample_count;
  logic [15:0]            dropped_count;
  logic                   overflow;
  logic                   fifo_status_clear;
  logic [NUM_ENGINES-1:0] idle_request;

  // host access
  logic                              access_request;
  logic                              access_write;
  logic [14:0]                       access_address;
  logic [63:0]                       access_write_data;
  logic [63:0]                       access_read_data;
  logic [NUM_ENGINES-1:0]            bus_request;
  logic                              bus_write;
  logic [9:0]                        bus_address;
  logic [63:0]                       bus_write_data;
  logic [NUM_ENGINES-1:0]            bus_ack;
  logic [NUM_ENGINES-1:0][63:0]      bus_read_data;
  logic [NUM_ENGINES-1:0][3:0]       channel_ready;
  logic [NUM_ENGINES-1:0][3:0]       channel_fault;

  // mbist
  logic                              mbist_request;
  logic                              mbist_reload;
  logic [NUM_ENGINES-1:0]            mbist_release;
  logic                              mbist_enable;
  logic [NUM_ENGINES-1:0]            mbist_running;
  logic [NUM_ENGINES-1:0]            mbist_done;
  logic [NUM_ENGINES-1:0][2:0]       mbist_fail;
  logic [StatusBits-1:0]             mbist_status;

  pad_ring u_pads (
    .clk_core_pad    (clk_core),
    .rst_n_pad       (rst_n),
    .fe_clk_pad      (fe_clk),
    .fe_data_pad     (fe_data),
    .spi_sclk_pad    (spi_sclk),
    .spi_cs_n_pad    (spi_cs_n),
    .spi_mosi_pad    (spi_mosi),
    .spi_miso_pad    (spi_miso),
    .irq_pad         (irq),
    .fault_pad       (fault),
    .test_mode_pad   (test_mode),
    .scan_en_pad     (scan_en),
    .scan_out_pad    (scan_out),
    .jtag_tck_pad    (jtag_tck),
    .jtag_tms_pad    (jtag_tms),
    .jtag_tdi_pad    (jtag_tdi),
    .jtag_tdo_pad    (jtag_tdo),
    .jtag_trst_n_pad (jtag_trst_n),
    .clk_core        (core_clk),
    .rst_n           (core_reset_pin_n),
    .fe_clk          (fe_clk_pin),
    .fe_data         (fe_data_pin),
    .spi_sclk        (sclk_pin),
    .spi_cs_n        (select_n_pin),
    .spi_mosi        (mosi_pin),
    .spi_miso        (miso),
    .spi_miso_enable (miso_enable),
    .irq             (irq_out),
    .fault           (fault_out),
    .test_mode       (test_mode_pin),
    .scan_en         (scan_enable),
    .scan_out        (6'b0),
    .jtag_tck        (tck),
    .jtag_tms        (tms),
    .jtag_tdi        (tdi),
    .jtag_tdo        (tdo),
    .jtag_tdo_enable (tdo_enable),
    .jtag_trst_n     (tap_reset_n)
  );

  clock_reset u_clock_reset (
    .clk_core        (core_clk),
    .fe_clk          (fe_clk_pin),
    .rst_n           (core_reset_pin_n),
    .test_mode       (test_mode_pin),
    .fe_clock        (fe_clock),
    .core_rst_n      (core_rst_n),
    .fe_rst_n        (fe_rst_n),
    .fe_write_enable (fe_write_enable)
  );

  sample_fifo #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_fifo (
    .fe_clock        (fe_clock),
    .fe_rst_n        (fe_rst_n),
    .fe_write_enable (fe_write_enable),
    .fe_data         (fe_data_pin),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .idle_request    (idle_request),
    .status_clear    (fifo_status_clear),
    .rotation_phase  (rotation_phase),
    .take            (take),
    .sample          (sample),
    .sample_count    (sample_count),
    .dropped_count   (dropped_count),
    .overflow        (overflow)
  );

  host_spi u_spi (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .spi_sclk          (sclk_pin),
    .spi_cs_n          (select_n_pin),
    .spi_mosi          (mosi_pin),
    .spi_miso          (miso),
    .spi_miso_enable   (miso_enable),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  host_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_ack           (bus_ack),
    .bus_read_data     (bus_read_data),
    .channel_ready     (channel_ready),
    .channel_fault     (channel_fault),
    .sample_count      (sample_count),
    .dropped_count     (dropped_count),
    .overflow          (overflow),
    .fifo_status_clear (fifo_status_clear),
    .mbist_request     (mbist_request),
    .mbist_reload      (mbist_reload),
    .mbist_enable      (mbist_enable),
    .mbist_running     (mbist_running),
    .mbist_release     (mbist_release),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_status      (mbist_status),
    .irq               (irq_out),
    .fault             (fault_out)
  );

  jtag_tap #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_tap (
    .tck           (tck),
    .trst_n        (tap_reset_n),
    .clk           (core_clk),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_enable    (tdo_enable),
    .mbist_request (mbist_request),
    .mbist_reload  (mbist_reload),
    .mbist_status  (mbist_status)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    corr_engine u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_enable),
      .rotation_phase (rotation_phase),
      .take           (take),
      .sample         (sample),
      .sample_count   (sample_count),
      .idle_request   (idle_request[e]),
      .bus_request    (bus_request[e]),
      .bus_write      (bus_write),
      .bus_address    (bus_address),
      .bus_write_data (bus_write_data),
      .bus_ack        (bus_ack[e]),
      .bus_read_data  (bus_read_data[e]),
      .channel_ready  (channel_ready[e]),
      .channel_fault  (channel_fault[e]),
      .mbist_enable   (mbist_enable),
      .mbist_running  (mbist_running[e]),
      .mbist_release  (mbist_release[e]),
      .mbist_done     (mbist_done[e]),
      .mbist_fail     (mbist_fail[e])
    );
  end

endmodule
