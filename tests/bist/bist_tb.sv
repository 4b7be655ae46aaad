`timescale 1ns / 1ps

module bist_tb;

  localparam int MIN_CYCLES   = 5130;
  localparam int MAX_CYCLES   = 5210;
  localparam int LIMIT_CYCLES = 8000;

  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_BIST   = 7'h05;

  logic       core_clk;
  logic       rst_n;
  logic       adc_clk;
  logic [9:0] adc_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic       bist_start;

  wire        vout_clk;
  wire [15:0] vout_data;
  wire        spi_miso;
  wire [3:0]  scan_out;
  wire        bist_done;
  wire        bist_fail;

  vdec_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .vout_clk   (vout_clk),
    .vout_data  (vout_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #4.167 core_clk = 1'b1;
      #4.166 core_clk = 1'b0;
    end
  end

  // ADC edges kept apart from the core edges
  initial begin
    adc_clk = 1'b0;
    #1.3;
    forever begin
      #5.0 adc_clk = ~adc_clk;
    end
  end

  int rising_edges = 0;

  always @(posedge core_clk)
    rising_edges++;

  // CHECKS
  string case_name;
  string start_name;
  bit    expect_fail;
  int    expect_flags;
  int    passed;
  int    failed;

  task automatic report(input bit ok, input string rule, input string detail);
    if (ok) begin
      $display("PASS %s_%s_%s: %s", case_name, start_name, rule, detail);
      passed++;
    end else begin
      $display("FAIL %s_%s_%s: %s", case_name, start_name, rule, detail);
      failed++;
    end
  endtask

  // BIST register bits, u_cld0 in bit 0 to u_olb1 in bit 5
  function automatic string flag_names(input int flags);
    string macros [6] = '{"u_cld0", "u_cld1", "u_chd0", "u_chd1", "u_olb0", "u_olb1"};
    string names;
    names = "";
    for (int index = 0; index < 6; index++)
      if (flags[index])
        names = {names, names == "" ? "" : " ", macros[index]};
    return names == "" ? "none" : names;
  endfunction

  // SPI HOST
  // Mode 0 at 12.5 MHz: mosi changes 4 ns after a falling edge, miso is sampled 1 ns before a rising edge.
  localparam real SPI_HALF = 40.0;
  localparam real SPI_LEAD = 40.0;
  localparam real SPI_GAP  = 100.0;

  int last_edge_cycle;   // rising core edges up to rising SPI edge 32 of the last frame

  task automatic spi_frame(input logic [31:0] frame, output logic [15:0] value);
    value    = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_LEAD - 1.0);
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      if (edge_number >= 17)
        value[32 - edge_number] = spi_miso;
      #1.0;
      spi_sclk = 1'b1;
      if (edge_number == 32)
        last_edge_cycle = rising_edges;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (edge_number < 32) begin
        #4.0;
        spi_mosi = frame[31 - edge_number];
        #(SPI_HALF - 5.0);
      end
    end
    #10.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address, 8'h00, data}, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address, 8'h00, 16'h0000}, value);
  endtask

  // SEQUENCE
  // Inputs change at the falling core edge. The run length counts rising core edges from the start
  // (the pad edge, or rising SPI edge 32 of the CTRL write) to the first falling edge that sees bist_done.
  int          start_cycle;
  int          cycles;
  bit          done_before;
  bit          fail_at_done;
  logic [15:0] status;
  logic [15:0] flags;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "clean";
    if (!$value$plusargs("start=%s", start_name))
      start_name = "pad";
    if (!$value$plusargs("expect_flags=%h", expect_flags))
      expect_flags = 0;
    expect_fail = expect_flags != 0;
    passed      = 0;
    failed      = 0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 4'b0000;
    rst_n       = 1'b0;
    bist_start  = 1'b0;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    adc_data    = 10'd256;
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    done_before = bist_done;

    // Start
    if (start_name == "pad") begin
      bist_start  = 1'b1;
      start_cycle = rising_edges;
    end else if (start_name == "spi") begin
      spi_write(REG_CTRL, 16'h0004);
      start_cycle = last_edge_cycle;
      @(negedge core_clk);
    end else begin
      $fatal(1, "bist_tb: unknown start %s, pad or spi expected", start_name);
    end

    // Run
    cycles = rising_edges - start_cycle;
    while (!bist_done && cycles < LIMIT_CYCLES) begin
      @(negedge core_clk);
      cycles = rising_edges - start_cycle;
      if (cycles == 4)
        bist_start = 1'b0;
    end
    fail_at_done = bist_fail;

    if (!bist_done)
      report(1'b0, "length", $sformatf("no bist_done within %0d core cycles", LIMIT_CYCLES));
    else if (done_before)
      report(1'b0, "length", "bist_done already high before the start");
    else
      report(cycles >= MIN_CYCLES && cycles <= MAX_CYCLES, "length",
             $sformatf("bist_done after %0d core cycles, %0d to %0d expected", cycles, MIN_CYCLES, MAX_CYCLES));

    // Pads
    repeat (4) @(negedge core_clk);
    report(bist_done && fail_at_done == expect_fail && bist_fail == expect_fail, "pads",
           $sformatf("bist_fail %0d with bist_done and %0d four cycles later, bist_done %0d, expected fail %0d; fault %s",
                     fail_at_done, bist_fail, bist_done, expect_fail, sram_fault_pkg::armed_fault));

    // Registers
    spi_read(REG_STATUS, status);
    spi_read(REG_BIST, flags);
    report(status[15:3] == {10'd0, expect_fail, 1'b1, 1'b0} && flags == 16'(expect_flags), "registers",
           $sformatf("STATUS %04h (busy %0d, done %0d, fail %0d), BIST %04h (%s), expected BIST %04h (%s)",
                     status, status[3], status[4], status[5], flags, flag_names(flags), 16'(expect_flags),
                     flag_names(expect_flags)));

    $display("bist_tb: done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
