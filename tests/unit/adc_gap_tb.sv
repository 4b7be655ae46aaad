// Unit testbench of the sample gap monitor of the ADC FIFO.
`timescale 1ns/1ps

module adc_gap_tb;

  // CLOCKS
  real     core_period = 8.333;
  real     adc_period = 10.0;
  real     adc_phase = 0.0;
  int      stream_samples = 0;     // unbroken stream of this length, no pauses
  int      setting;

  logic core_clk_pad = 1'b0;
  logic adc_clk_pad = 1'b0;
  logic rst_n_pad = 1'b0;

  initial begin
    if ($value$plusargs("core_ps=%d", setting)) begin
      core_period = setting / 1000.0;
    end
    if ($value$plusargs("adc_ps=%d", setting)) begin
      adc_period = setting / 1000.0;
    end
    if ($value$plusargs("seed=%d", setting)) begin
      adc_phase = ($urandom(setting) % 10000) / 1000.0;
    end
    void'($value$plusargs("stream=%d", stream_samples));
    $display("adc_gap_tb: adc period %0.3f ns, core period %0.3f ns, adc phase %0.3f ns",
             adc_period, core_period, adc_phase);
    forever begin
      #(core_period / 2.0);
      core_clk_pad = ~core_clk_pad;
    end
  end

  // Rising edges of adc_clk are placed one at a time, so that a pause can begin at a chosen
  // phase of core_clk and last an exact time.
  realtime adc_next = 0.0;          // next rising edge
  realtime adc_rise = 0.0;          // last rising edge
  realtime core_rise = 0.0;         // last rising edge of core_clk
  bit      adc_held = 1'b0;         // stopped until adc_start
  realtime pause_length = 0.0;      // requested time from one rising edge to the next
  real     lead_low;                // window for the time from that edge to the next core_clk edge
  real     lead_high;
  real     pause_lead;              // lead of the edge that began the last pause
  event    pause_placed;
  longint  adc_edges = 0;

  always @(posedge core_clk_pad) begin
    core_rise = $realtime;
  end

  initial begin
    #1;
    adc_next = 50.0 + adc_phase;
    forever begin
      if (adc_next > $realtime) begin
        #(adc_next - $realtime);
      end
      if (adc_held) begin
        wait (!adc_held);
        continue;
      end
      adc_clk_pad = 1'b1;
      adc_rise = $realtime;
      adc_edges++;
      adc_next = adc_rise + adc_period;
      if (pause_length > 0.0) begin
        pause_lead = core_rise + core_period - adc_rise;
        if (pause_lead >= lead_low && pause_lead <= lead_high) begin
          adc_next = adc_rise + pause_length;
          pause_length = 0.0;
          ->pause_placed;
        end
      end
      #(adc_period / 2.0);
      adc_clk_pad = 1'b0;
    end
  end

  // ADC samples carry a running index
  logic [9:0] adc_data = '0;

  always @(posedge adc_clk_pad) begin
    #1;
    adc_data <= adc_data + 10'd1;
  end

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
  logic       gap_event;

  adc_capture u_adc_capture (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .adc_data  (adc_data),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .alive     (alive)
  );

  adc_fifo u_adc_fifo (
    .wr_clk    (adc_clk),
    .wr_rst_n  (adc_rst_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .alive     (alive),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_reset  (adc_reset),
    .rd_clear  (rd_clear),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .adc_lost  (adc_lost),
    .gap_event (gap_event)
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

  // REFERENCE MODEL
  // A cycle is held when rd_clear or adc_reset was set in the cycle before, since the FIFO output
  // is registered. The monitor is armed by a sample read after the last held cycle, and every
  // second and later cycle in a row without a sample is an event.
  bit     armed = 1'b0;
  bit     valid_last = 1'b0;
  bit     clear_last = 1'b0;
  bit     reset_last = 1'b0;
  bit     expected;
  int     empty_run = 0;
  int     longest_run = 0;          // since the bench last cleared it
  longint event_count = 0;
  longint lost_count = 0;           // rising edges of adc_lost
  longint sample_count = 0;
  longint empty_count = 0;
  bit     lost_last = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      check(gap_event === 1'b0, "no gap_event in reset");
      armed = 1'b0;
      valid_last = 1'b0;
      clear_last = 1'b0;
      reset_last = 1'b0;
      empty_run = 0;
    end else begin
      if (clear_last || reset_last) begin
        armed = 1'b0;
      end
      expected = armed && !rd_valid && !valid_last;
      check(gap_event === expected,
            $sformatf("gap_event %b, expected %b, %0d cycles without a sample, monitor %0s", gap_event, expected,
                      empty_run + !rd_valid, armed ? "armed" : "at rest"));
      if (gap_event === 1'b1) begin
        event_count++;
      end
      if (rd_valid) begin
        armed = 1'b1;
        sample_count++;
        empty_run = 0;
      end else begin
        empty_count++;
        empty_run++;
        if (armed && empty_run > longest_run) begin
          longest_run = empty_run;
        end
      end
      valid_last = rd_valid;
      clear_last = rd_clear;
      reset_last = adc_reset;
    end
    if (adc_lost && !lost_last) begin
      lost_count++;
    end
    lost_last = adc_lost;
  end

  // STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic place_pause(input realtime length, input real low, input real high);
    lead_low = low;
    lead_high = high;
    pause_length = length;
    @(pause_placed);
  endtask

  // Two edges a whole number of core periods apart, both in mid-cycle, leave exactly that many
  // cycles less one without a sample.
  task automatic empty_gap(input int empty);
    place_pause((empty + 1) * core_period, 0.3 * core_period, 0.7 * core_period);
  endtask

  // Rising edges left out, after an edge whose lead to core_clk gives the wanted empty cycles
  task automatic missing_edges(input int edges, input int empty);
    realtime span;
    real low;
    real high;
    span = (edges + 1) * adc_period;
    low = span - (empty + 1) * core_period;
    high = span - empty * core_period;
    low = (low < 0.0 ? 0.0 : low) + 0.3;
    high = (high > core_period ? core_period : high) - 0.3;
    if (low >= high) begin
      check(1'b0, $sformatf("no phase leaves %0d empty cycles for %0d missing edges", empty, edges));
      return;
    end
    place_pause(span, low, high);
  endtask

  function automatic int spacing_empty(input realtime span, input real lead);
    return int'($floor((span - lead) / core_period));
  endfunction

  task automatic adc_stop();
    @(posedge adc_clk_pad);
    adc_held = 1'b1;
  endtask

  task automatic adc_start(input real delay);
    adc_next = $realtime + delay;
    adc_held = 1'b0;
  endtask

  // A pause and the flow after it: the longest run of empty cycles, the events and adc_lost
  task automatic expect_gap(input int empty, input longint events_before, input longint lost_before,
                            input string what);
    core_cycles(empty + 80);
    check(longest_run == empty, $sformatf("%s: longest run of %0d empty cycles, %0d placed", what, longest_run, empty));
    check(event_count - events_before == (empty >= 2 ? empty - 1 : 0),
          $sformatf("%s: %0d gap events for %0d empty cycles", what, event_count - events_before, empty));
    check(lost_count - lost_before == (empty >= 64 ? 1 : 0),
          $sformatf("%s: adc_lost rose %0d times after %0d empty cycles", what, lost_count - lost_before, empty));
    check(!adc_lost, $sformatf("%s: adc_lost clear once the clock is back", what));
  endtask

  task automatic gap_case(input int empty);
    longint events_before;
    longint lost_before;
    events_before = event_count;
    lost_before = lost_count;
    longest_run = 0;
    empty_gap(empty);
    expect_gap(empty, events_before, lost_before, $sformatf("gap of %0d", empty));
  endtask

  task automatic edge_case(input int edges, input int empty);
    longint events_before;
    longint lost_before;
    events_before = event_count;
    lost_before = lost_count;
    longest_run = 0;
    missing_edges(edges, empty);
    expect_gap(empty, events_before, lost_before, $sformatf("%0d edges missing", edges));
  endtask

  // TESTS
  longint events_before;
  int     flagged;
  int     judged;
  int     spacing;
  real    fraction;

  initial begin
    #100;
    rst_n_pad = 1'b1;
    core_cycles(40);

    // Unbroken stream at a fixed ratio: never two cycles in a row without a sample
    if (stream_samples > 0) begin
      longest_run = 0;
      events_before = event_count;
      repeat (stream_samples) @(posedge adc_clk_pad);
      core_cycles(10);
      check(event_count == events_before, $sformatf("%0d gap events in an unbroken stream", event_count - events_before));
      check(longest_run <= 1, $sformatf("%0d cycles in a row without a sample in an unbroken stream", longest_run));
      check(lost_count == 0, "adc_lost in an unbroken stream");
      $display("adc_gap_tb: %0d samples read, %0d cycles without one, longest run %0d", sample_count, empty_count,
               longest_run);
      section($sformatf("unbroken stream of %0d samples", stream_samples));
      if (errors == 0) begin
        $display("PASS adc_gap_tb");
      end else begin
        $display("FAIL adc_gap_tb: %0d errors", errors);
      end
      $finish;
    end

    // Steady flow
    longest_run = 0;
    core_cycles(600);
    check(event_count == 0 && longest_run <= 1, "no gap event in steady flow");
    section("steady flow");

    // Pauses of exact length, around the threshold and the clock monitor
    gap_case(1);
    gap_case(2);
    gap_case(3);
    gap_case(10);
    gap_case(63);
    gap_case(64);
    gap_case(65);
    gap_case(100);
    section("gaps of 1, 2, 3, 10, 63, 64, 65 and 100 empty cycles");

    // Missing ADC edges at the phases of the interface table
    edge_case(1, 1);
    edge_case(1, 2);
    edge_case(2, 2);
    edge_case(2, 3);
    edge_case(52, 62);
    edge_case(52, 63);
    edge_case(53, 64);
    edge_case(54, 65);
    section("missing edges");

    // One missing edge at successive phases, judged against the spacing of the two writes
    flagged = 0;
    judged = 0;
    for (int trial = 0; trial < 40; trial++) begin
      repeat (3 + trial % 4) @(posedge adc_clk_pad);
      events_before = event_count;
      longest_run = 0;
      place_pause(2 * adc_period, 0.1, core_period - 0.1);
      spacing = spacing_empty(2 * adc_period, pause_lead);
      core_cycles(20);
      fraction = (2 * adc_period - pause_lead) / core_period - spacing;
      if (fraction < 0.01 || fraction > 0.99) begin
        continue;
      end
      judged++;
      check(longest_run == spacing, $sformatf("one missing edge, lead %0.3f ns: %0d empty cycles, %0d expected",
                                              pause_lead, longest_run, spacing));
      if (event_count > events_before) begin
        flagged++;
      end
    end
    $display("adc_gap_tb: one missing edge flagged in %0d of %0d phases", flagged, judged);
    check(flagged > 0 && flagged < judged, "one missing edge flagged in some phases only");
    section("one missing edge at 40 phases");

    // rd_clear holds the monitor, which then rests until the first sample after the release
    @(negedge core_clk);
    rd_clear <= 1'b1;
    core_cycles(30);
    adc_stop();
    events_before = event_count;
    core_cycles(80);
    rd_clear <= 1'b0;
    core_cycles(40);
    check(event_count == events_before, "no gap event while rd_clear holds or before the first sample");
    adc_start(3.0);
    core_cycles(30);
    gap_case(5);

    // A pause that rd_clear meets
    events_before = event_count;
    adc_stop();
    core_cycles(20);
    check(event_count > events_before, "gap events while the clock is stopped");
    @(negedge core_clk);
    rd_clear <= 1'b1;
    core_cycles(2);
    events_before = event_count;
    core_cycles(40);
    rd_clear <= 1'b0;
    core_cycles(40);
    check(event_count == events_before, "no gap event once rd_clear holds a pause");
    adc_start(4.0);
    core_cycles(30);
    gap_case(2);
    section("rd_clear");

    // adc_reset the same way
    @(negedge core_clk);
    adc_reset <= 1'b1;
    core_cycles(30);
    adc_stop();
    events_before = event_count;
    core_cycles(80);
    adc_reset <= 1'b0;
    core_cycles(40);
    check(event_count == events_before, "no gap event while adc_reset holds or before the first sample");
    adc_start(2.5);
    core_cycles(60);
    gap_case(4);

    events_before = event_count;
    adc_stop();
    core_cycles(20);
    check(event_count > events_before, "gap events while the clock is stopped");
    @(negedge core_clk);
    adc_reset <= 1'b1;
    core_cycles(2);
    events_before = event_count;
    core_cycles(40);
    adc_reset <= 1'b0;
    core_cycles(40);
    check(event_count == events_before, "no gap event once adc_reset holds a pause");
    adc_start(6.0);
    core_cycles(60);
    gap_case(2);
    section("adc_reset");

    // Chip reset in a pause
    adc_stop();
    core_cycles(20);
    rst_n_pad = 1'b0;
    #30;
    check(gap_event === 1'b0, "gap_event cleared by rst_n");
    rst_n_pad = 1'b1;
    events_before = event_count;
    core_cycles(60);
    check(event_count == events_before, "no gap event after rst_n before the first sample");
    adc_start(1.5);
    core_cycles(60);
    gap_case(3);
    section("chip reset");

    if (errors == 0) begin
      $display("PASS adc_gap_tb");
    end else begin
      $display("FAIL adc_gap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL adc_gap_tb: watchdog");
    $finish;
  end

endmodule
