  // CLOCK AND RESET BLOCK
  // The bench declares the pads, test_mode and adc_reset.
  logic core_clk;
  logic adc_clk;
  logic spi_clk;
  logic video_clk;
  logic vout_clk;
  logic core_rst_n;
  logic adc_rst_n;
  logic spi_rst_n;
  logic spi_hold_rst_n;
  logic video_rst_n;
  logic video_phase;

  clock_reset u_clock_reset (
    .core_clk_pad   (core_clk_pad),
    .adc_clk_pad    (adc_clk_pad),
    .spi_sclk_pad   (spi_sclk_pad),
    .rst_n_pad      (rst_n_pad),
    .spi_cs_n_pad   (spi_cs_n_pad),
    .test_mode      (test_mode),
    .adc_reset      (adc_reset),
    .core_clk       (core_clk),
    .adc_clk        (adc_clk),
    .spi_clk        (spi_clk),
    .video_clk      (video_clk),
    .vout_clk       (vout_clk),
    .core_rst_n     (core_rst_n),
    .adc_rst_n      (adc_rst_n),
    .spi_rst_n      (spi_rst_n),
    .spi_hold_rst_n (spi_hold_rst_n),
    .video_rst_n    (video_rst_n),
    .video_phase    (video_phase)
  );
