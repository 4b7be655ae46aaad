// Unit testbench of the ADC capture, the ADC FIFO and the clock and reset block.
`timescale 1ns/1ps

module adc_fifo_tb;

  // CLOCKS
  real adc_half = 5.0;
  real core_half = 4.1665;
  int  period_ps;
  bit  adc_running = 1'b1;

  logic core_clk_pad = 1'b0;
  logic adc_clk_pad = 1'b0;
  logic rst_n_pad = 1'b0;

  initial begin
    if ($value$plusargs("adc_ps=%d", period_ps)) begin
      adc_half = period_ps / 2000.0;
    end
    if ($value$plusargs("core_ps=%d", period_ps)) begin
      core_half = period_ps / 2000.0;
    end
    $display("adc_fifo_tb: adc period %0.3f ns, core period %0.3f ns", 2 * adc_half, 2 * core_half);
  end

  always begin
    #(core_half);
    core_clk_pad = ~core_clk_pad;
  end

  always begin
    #(adc_half);
    if (adc_running || adc_clk_pad) begin
      adc_clk_pad = ~adc_clk_pad;
    end
  end

  // ADC samples carry a running index
  longint adc_index = 0;
  logic [9:0] adc_data;

  always @(posedge adc_clk_pad) begin
    #1;
    adc_index++;
  end

  assign adc_data = adc_index[9:0];

  // DESIGN
  logic spi_sclk_pad = 1'b0;
  logic spi_cs_n_pad = 1'b1;
  logic adc_reset = 1'b0;
  logic rd_clear = 1'b0;
  logic test_mode = 1'b0;

  `include "clock_reset_hookup.svh"

  logic       wr_en;
  logic [9:0] wr_data;
  logic       alive;
  logic       rd_valid;
  logic [9:0] rd_data;
  logic       adc_lost;

  adc_capture u_adc_capture (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .adc_data  (adc_data),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .alive     (alive)
  );

  adc_fifo u_adc_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .alive    (alive),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_reset (adc_reset),
    .rd_clear (rd_clear),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .adc_lost (adc_lost)
  );

  // CHECKING
  int errors = 0;
  int section_errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s (t=%0t)", what, $time);
      end
    end
  endtask

  task automatic section(input string name);
    if (errors == section_errors) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d errors", name, errors - section_errors);
    end
    section_errors = errors;
  endtask

  // Index of the sample that the capture register holds, and the first one
  // captured after the write side leaves reset.
  longint capture_index = 0;
  longint release_index = 0;

  always @(posedge adc_clk) begin
    capture_index <= adc_index;
  end

  always @(posedge adc_rst_n) begin
    release_index = adc_index;
  end

  // Every sample read is the next one written, unless a clear or a reset
  // allowed a gap; it is never older than the last reset and never repeated.
  longint next_index = 0;
  longint last_index = -1;
  longint read_count = 0;
  bit     gap_allowed = 1'b1;
  bit     clear_d = 1'b0;
  bit     reset_d = 1'b0;
  longint index;

  always @(posedge core_clk) begin
    if (rd_clear || adc_reset || !adc_rst_n || !core_rst_n) begin
      gap_allowed = 1'b1;
    end
    if (test_mode) begin
      gap_allowed = 1'b1;
    end
    check(!(clear_d && rd_valid), "no sample during rd_clear");
    check(!(reset_d && rd_valid), "no sample during adc_reset");
    if (core_rst_n && rd_valid && !test_mode) begin
      if (next_index < release_index) begin
        next_index = release_index;
      end
      index = next_index + longint'(10'(rd_data - next_index[9:0]));
      check(gap_allowed || index == next_index,
            $sformatf("sample %0d follows %0d", index, last_index));
      check(index > last_index, $sformatf("sample %0d not repeated", index));
      check(index >= release_index, $sformatf("sample %0d written after the last reset", index));
      check(index <= capture_index, $sformatf("sample %0d already captured", index));
      last_index = index;
      next_index = index + 1;
      read_count++;
      gap_allowed = 1'b0;
    end
    clear_d = rd_clear;
    reset_d = adc_reset;
  end

  // Video clock divider and its phase
  int video_edges = 0;
  int core_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !test_mode) begin
      core_edges++;
      check(video_phase == !video_clk, "video_phase high before each video_clk rise");
    end
  end

  always @(posedge video_clk) begin
    video_edges++;
  end

  // STIMULUS
  // Stimulus changes on the falling edge, away from the sampling edge.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  longint count_before;
  int     wait_cycles;
  realtime stop_time;

  initial begin
    #100;
    rst_n_pad = 1'b1;

    // Steady flow
    core_cycles(20);
    count_before = read_count;
    #5000;
    check(read_count - count_before >= longint'(5000.0 / (2 * adc_half)) - 2,
          $sformatf("%0d samples in 5 us", read_count - count_before));
    check(video_edges * 2 >= core_edges - 2 && video_edges * 2 <= core_edges + 2, "video_clk is core_clk divided by two");
    section("steady flow");

    // Datapath clear
    @(negedge core_clk);
    rd_clear <= 1'b1;
    core_cycles(150);
    rd_clear <= 1'b0;
    wait_cycles = 0;
    while (!rd_valid && wait_cycles < 40) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(wait_cycles <= 2 + int'(4 * adc_half / core_half), $sformatf("first sample %0d cycles after the clear", wait_cycles));
    #2000;
    section("datapath clear");

    // ADC reset in mid-traffic
    @(negedge core_clk);
    adc_reset <= 1'b1;
    core_cycles(4);
    check(u_adc_fifo.rd_gray == 0 && u_adc_fifo.wr_gray_rd == 0 && !u_adc_fifo.wr_ready_rd,
          "read pointer and write pointer copy cleared");
    core_cycles(100);
    check(!adc_lost, "no adc_lost during adc_reset");
    adc_reset <= 1'b0;
    count_before = read_count;
    wait_cycles = 0;
    while (!rd_valid && wait_cycles < 60) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(read_count == count_before, "no sample before the first new one");
    check(wait_cycles < 12 + int'(6 * adc_half / core_half), $sformatf("first sample %0d cycles after adc_reset", wait_cycles));
    #3000;
    section("adc_reset in mid-traffic");

    // Both resets in one write, released in either order
    @(negedge core_clk);
    adc_reset <= 1'b1;
    rd_clear <= 1'b1;
    core_cycles(80);
    adc_reset <= 1'b0;
    core_cycles(30);
    rd_clear <= 1'b0;
    #1000;
    @(negedge core_clk);
    adc_reset <= 1'b1;
    rd_clear <= 1'b1;
    core_cycles(80);
    rd_clear <= 1'b0;
    core_cycles(30);
    adc_reset <= 1'b0;
    #1000;
    count_before = read_count;
    #2000;
    check(read_count - count_before >= longint'(2000.0 / (2 * adc_half)) - 2, "flow after both resets");
    section("clear and adc_reset together");

    // ADC clock lost and restored
    @(posedge adc_clk_pad);
    adc_running = 1'b0;
    stop_time = $realtime;
    core_cycles(60);
    check(!adc_lost, "adc_lost low 60 cycles after the last ADC edge");
    core_cycles(20);
    check(adc_lost, "adc_lost high 80 cycles after the last ADC edge");
    #2000;
    check(adc_lost, "adc_lost held while the clock is away");
    adc_running = 1'b1;
    wait_cycles = 0;
    while (adc_lost && wait_cycles < 100) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(!adc_lost && wait_cycles < 8 + int'(10 * adc_half / core_half),
          $sformatf("adc_lost clears %0d cycles after the clock returns", wait_cycles));
    count_before = read_count;
    #2000;
    check(read_count - count_before >= longint'(2000.0 / (2 * adc_half)) - 2, "flow after the clock returns");
    section("ADC clock lost and restored");

    // Chip reset in mid-traffic
    rst_n_pad = 1'b0;
    #50;
    check(!rd_valid && !adc_lost, "outputs cleared by rst_n");
    rst_n_pad = 1'b1;
    count_before = read_count;
    #2000;
    check(read_count - count_before >= longint'(2000.0 / (2 * adc_half)) - 12, "flow after rst_n");
    section("chip reset in mid-traffic");

    // Test mode takes every clock from the core clock pad and every reset from rst_n
    @(negedge core_clk);
    test_mode = 1'b1;
    adc_reset = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      #(core_half / 2);
      check(adc_clk === core_clk_pad && spi_clk === core_clk_pad && video_clk === core_clk_pad,
            "clocks follow the core clock pad in test mode");
    end
    check(core_rst_n && adc_rst_n && video_rst_n && spi_rst_n && spi_hold_rst_n,
          "resets follow rst_n in test mode");
    check(u_clock_reset.adc_rst_raw_n, "adc_reset kept off the ADC reset synchronizer in test mode");
    rst_n_pad = 1'b0;
    #1;
    check(!core_rst_n && !adc_rst_n && !video_rst_n && !spi_rst_n && !spi_hold_rst_n,
          "rst_n reaches every domain in test mode");
    rst_n_pad = 1'b1;
    #1;
    check(core_rst_n && adc_rst_n && video_rst_n && spi_rst_n && spi_hold_rst_n,
          "rst_n releases every domain at once in test mode");
    section("test mode");

    if (errors == 0) begin
      $display("PASS adc_fifo_tb");
    end else begin
      $display("FAIL adc_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL adc_fifo_tb: watchdog");
    $finish;
  end

endmodule
