  // COMMON STEPS
  localparam real GRACE_NS = 300.0;      // rising edge 32, up to 8 core cycles, and the port registers
  localparam int  STATE_READ = 400;      // samples from a sync edge to the state readback
  localparam int  PORCH = 2085;          // samples from a sync edge to the front porch at 720p60

  int capture_depth = 0;                 // samples held in adc_capture when its clock stops
  int release_depth = 0;                 // samples lost after ctrl.adc_reset is released
  int bist_cycles = 0;                   // pad edge to bist_done, measured
  realtime bist_done_time = 0.0;
  longint  bist_start_cycle = 0;

  function automatic int output_line(input int source);
    int number;
    number = line_number(source) - 1;
    return number == 0 ? frame_lines(case_format) : number;
  endfunction

  // vout_clk is core_clk divided by two
  longint vout_last_cycle = -1;
  always @(posedge vout_clk) begin
    if (port_on && rst_n) begin
      if (vout_last_cycle >= 0) begin
        check(cycle - vout_last_cycle == 2, $sformatf("vout_clk period of %0d core cycles", cycle - vout_last_cycle));
      end
      vout_last_cycle = cycle;
    end else begin
      vout_last_cycle = -1;
    end
  end

  always @(negedge rst_n) begin
    vout_last_cycle = -1;
  end

  always @(posedge bist_done) begin
    if (armed) begin
      bist_done_time = now_ns();
    end
  end

  task automatic chip_reset();
    // Power-on: rst_n and spi_cs_n fall from released levels, so that every
    // asynchronous reset of the part sees an edge whatever state it starts in.
    port_on = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    #(3.0 * core_period);
    armed = 1'b1;
    #(10.0 * core_period);
    rst_n = 1'b1;
    complete_lines = 0;
    foreach (delivered[index]) begin
      delivered[index] = 0;
    end
    wait_cycles(2);
    port_on = 1'b1;
  endtask

  task automatic write_list(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      spi_write(register_table[index][22:16], register_table[index][15:0]);
    end
  endtask

  // Value that the register list of a start writes to an address, or the fallback if it leaves the address out
  function automatic logic [15:0] list_value(input int start, input logic [6:0] address, input logic [15:0] fallback);
    int first;
    logic [15:0] value;
    first = int'(case_info[24 + 4 * start]);
    value = fallback;
    for (int index = first; index < first + int'(case_info[25 + 4 * start]); index++) begin
      if (register_table[index][22:16] == address) begin
        value = register_table[index][15:0];
      end
    end
    return value;
  endfunction

  // The first sample read after a release, found from the sync tip level measured on a ramp
  task automatic measure_depth(output int depth);
    logic [15:0] level;
    spi_read(TIP, level);
    depth = 99;
    for (int index = 0; index < 16; index++) begin
      if (case_info[7 + index] == 32'(level)) begin
        depth = index - 8;
      end
    end
    if (depth == 99) begin
      fail($sformatf("calibration: TIP reads %04h, which no first sample explains", level));
      depth = 0;
    end
  endtask

  // Release the datapath with the ramp on the pins, then stop it before a line can start.
  // Rising edge 32 of the second write comes about 240 samples after the ramp origin, once
  // the blanking window of the first line has measured the level again.
  task automatic calibrate_capture();
    int origin;
    origin = int'(case_info[3]);
    paused_write(CTRL, 16'h0000, origin);
    port_expect_quiet(1.0e6);
    wait_drive(origin + 114);
    spi_write(CTRL, 16'h0001);
    port_expect_quiet(GRACE_NS);
    measure_depth(capture_depth);
    check(capture_depth >= 0, $sformatf("calibration: %0d samples captured after the datapath release", -capture_depth));
    $display("[%0.1f ns] adc_capture holds %0d samples when its clock stops", now_ns(), capture_depth);
  endtask

  // Reset both sides, release the datapath while the ADC side is still held, then release that
  task automatic calibrate_adc_reset();
    int origin;
    origin = int'(case_info[4]);
    paused_write(CTRL, 16'h0003, int'(case_info[3]) + 700);
    adc_frozen = 1'b1;
    paused_write_now(CTRL, 16'h0002);
    paused_write_now(CTRL, 16'h0000, origin);
    port_expect_quiet(1.0e6);
    wait_drive(origin + 114);
    spi_write(CTRL, 16'h0001);
    port_expect_quiet(GRACE_NS);
    measure_depth(release_depth);
    release_depth = -release_depth;
    check(release_depth >= 0, "calibration: a sample from before ctrl.adc_reset was released reached the datapath");
    $display("[%0.1f ns] %0d samples are lost after ctrl.adc_reset is released", now_ns(), release_depth);
  endtask

  // Start the datapath exactly at a start of the case, locked, with the registers written
  task automatic exact_start(input int start);
    int first_line_index;
    first_line_index = start_line(start);
    write_list(int'(case_info[24 + 4 * start]), int'(case_info[25 + 4 * start]));
    paused_write(CTRL, 16'h0000, start_sample(start) + capture_depth);
    port_release();
    release_time = now_ns() - PAUSE_NS - 10.0 * (capture_depth + 1);

    // Away from a sync edge the line count starts at the release, and a line may start before the first edge
    if (edge_sample(first_line_index) != start_sample(start) + 3) begin
      release_time = -1.0;
    end
    spi_write(VLINE, 16'(case_info[26 + 4 * start]));
    v_check_from = first_line_index + 1;
    $display("[%0.1f ns] start %0d at source line %0d", now_ns(), start, line_number(first_line_index));
  endtask

  // Reset, calibrate and start a case
  task automatic setup_case(input string name, input bit adc_reset_depth = 1'b0, input bit measure_bist = 1'b0);
    load_case(name);
    adc_constant = 1'b0;
    chip_reset();
    port_expect_quiet(0.0);
    spi_write(CTRL, 16'h0001);
    calibrate_capture();
    if (adc_reset_depth) begin
      calibrate_adc_reset();
    end
    if (measure_bist) begin
      pad_bist();
      check(bist_done === 1'b1 && bist_fail === 1'b0, "bist_done and bist_fail after a run");
      expect_register(STATUS, 16'h0010, " (STATUS after BIST)");
      expect_register(BIST, 16'h0000);
    end
    exact_start(0);
  endtask

  // BIST from the pad, by default waiting for bist_done
  task automatic pad_bist(input bit wait_done = 1'b1);
    bist_start = 1'b1;
    bist_start_cycle = cycle;
    port_expect_quiet(GRACE_NS);
    #(100.0);
    bist_start = 1'b0;
    wait_cycles(8);
    check(bist_done === 1'b0, "bist_done still high after a new start");
    if (wait_done) begin
      wait_bist_done(bist_start_cycle);
    end
  endtask

  task automatic wait_bist_done(input longint started);
    longint length;
    fork
      wait (bist_done === 1'b1);
      wait_cycles(7000);
    join_any
    disable fork;
    length = cycle - started;
    check(bist_done === 1'b1, "BIST did not finish in 7,000 core cycles");
    if (bist_cycles == 0) begin
      bist_cycles = int'(length);
      check(length >= 5130 && length <= 5210, $sformatf("BIST run of %0d core cycles", length));
      $display("[%0.1f ns] BIST took %0d core cycles", now_ns(), length);
    end else begin
      check(length >= bist_cycles - 3 && length <= bist_cycles + 12,
            $sformatf("BIST run of %0d core cycles, %0d before", length, bist_cycles));
    end
    check(bist_fail === 1'b0, "bist_fail after BIST");
  endtask

  // Every source line from first to last sent exactly one line
  task automatic check_delivered(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      check(delivered[index] == 1, $sformatf("source line %0d sent %0d output lines", line_number(index), delivered[index]));
    end
  endtask

  function automatic bit probed(input int index);
    for (int entry = 1; entry <= int'(state_table[0]); entry++) begin
      if (int'(state_table[entry][31:24]) == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Loop states, levels and taps against the model, read after the windows of a line
  task automatic check_state(input int index);
    realtime line_end;
    wait_drive(edge_sample(index) + STATE_READ);
    line_end = line_time[index] + line_ns(case_format) - 1000.0;
    for (int entry = 1; entry <= int'(state_table[0]); entry++) begin
      if (int'(state_table[entry][31:24]) == index) begin
        expect_register(state_table[entry][22:16], state_table[entry][15:0],
                        $sformatf(" (model state in source line %0d)", line_number(index)));
      end
    end
    check(now_ns() < line_end, $sformatf("state readback in source line %0d ran into the next line", line_number(index)));
  endtask

  // STATUS.adc_gap, and adc_lost, which no pause under the clock monitor sets
  task automatic expect_gap(input bit gap, input string when, input bit lost = 1'b0);
    logic [15:0] value;
    spi_read(STATUS, value);
    check(value[6] == gap && value[2] == lost,
          $sformatf("STATUS reads %04h %s, expected adc_gap %0d and adc_lost %0d", value, when, gap, lost));
  endtask

  // Every run ends with the flag clear: runs with pauses of their own clear it after them
  task automatic end_of_run_gap(output logic [15:0] value);
    spi_read(STATUS, value);
    check(!value[6], $sformatf("STATUS reads %04h at the end of the run, adc_gap set", value));
    $display("[%0.1f ns] adc_gap %0d at the end of the run", now_ns(), value[6]);
  endtask

  // A gap of the given missing edges and empty core cycles, then STATUS
  task automatic gap_step(input int edges, input int empty, input string where);
    adc_gap(edges, empty);
    $display("[%0.1f ns] gap %s: adc_clk edges left out %0d, core cycles without a sample %0d", now_ns(), where, edges, empty);
    expect_gap(empty >= 2, $sformatf("after a gap %s (%0d edges left out, %0d core cycles without a sample)", where, edges, empty));
    if (empty >= 2) begin
      spi_write(CTRL, 16'h0008);
    end
  endtask

  task automatic finish_compare();
    check(compared_lines == int'(case_info[6]),
          $sformatf("%0d lines compared with the model, %0d expected", compared_lines, case_info[6]));
  endtask
