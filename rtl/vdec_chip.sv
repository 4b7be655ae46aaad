// Chip top: the signal pads around the decoder core.
module vdec_chip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [9:0]  adc_data,
  output logic        vout_clk,
  output logic [15:0] vout_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        core_clk_core;
  logic        rst_n_core;
  logic        adc_clk_core;
  logic [9:0]  adc_data_core;
  logic        vout_clk_core;
  logic [15:0] vout_data_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        spi_miso_en;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic        bist_start_core;
  logic        bist_done_core;
  logic        bist_fail_core;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_core_clk   (.pad(core_clk),   .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n),      .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_adc_clk    (.pad(adc_clk),    .p2c(adc_clk_core));
  sg13g2_IOPadIn u_pad_spi_sclk   (.pad(spi_sclk),   .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n   (.pad(spi_cs_n),   .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi   (.pad(spi_mosi),   .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en    (.pad(scan_en),    .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(bist_start_core));

  for (genvar i = 0; i < 10; i++) begin : g_adc_data
    sg13g2_IOPadIn u_pad (.pad(adc_data[i]), .p2c(adc_data_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_scan_in
    sg13g2_IOPadIn u_pad (.pad(scan_in[i]), .p2c(scan_in_core[i]));
  end

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_vout_clk  (.pad(vout_clk),  .c2p(vout_clk_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  for (genvar i = 0; i < 16; i++) begin : g_vout_data
    sg13g2_IOPadOut16mA u_pad (.pad(vout_data[i]), .c2p(vout_data_core[i]));
  end

  // A chain's end reaches its pad through a gate that test_mode opens, so the scan outputs stay low and
  // untimed in the functional modes. The gate is a kit cell, so that synthesis keeps it while the chain
  // input is still tied low; stitching connects the chain's last flop to its A input.
  for (genvar i = 0; i < 4; i++) begin : g_scan_out
    logic gated;
    sg13g2_and2_1 u_gate (.A(scan_out_core[i]), .B(test_mode_core), .X(gated));
    sg13g2_IOPadOut16mA u_pad (.pad(scan_out[i]), .c2p(gated));
  end

  // Shared with other parts on the host's MISO line
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_en));

  // CORE
  vdec_core u_core (
    .core_clk_pad   (core_clk_core),
    .rst_n_pad      (rst_n_core),
    .adc_clk_pad    (adc_clk_core),
    .adc_data_pad   (adc_data_core),
    .vout_clk_pad   (vout_clk_core),
    .vout_data_pad  (vout_data_core),
    .spi_sclk_pad   (spi_sclk_core),
    .spi_cs_n_pad   (spi_cs_n_core),
    .spi_mosi_pad   (spi_mosi_core),
    .spi_miso_pad   (spi_miso_core),
    .spi_miso_en    (spi_miso_en),
    .test_mode_pad  (test_mode_core),
    .scan_en_pad    (scan_en_core),
    .scan_in_pad    (scan_in_core),
    .scan_out_pad   (scan_out_core),
    .bist_start_pad (bist_start_core),
    .bist_done_pad  (bist_done_core),
    .bist_fail_pad  (bist_fail_core)
  );

endmodule
