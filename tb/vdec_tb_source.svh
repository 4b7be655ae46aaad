  // CASE FILES
  localparam int SOURCE_WORDS = 1 << 15;   // four samples a word
  localparam int TABLE_LINES  = 256;
  localparam int EXPECT_WORDS = 1 << 15;

  logic [39:0] source_words [SOURCE_WORDS];
  logic [63:0] line_table [TABLE_LINES];
  logic [31:0] case_info [48];
  logic [23:0] register_table [64];
  logic [15:0] expected_words [EXPECT_WORDS];
  logic [31:0] state_table [64];          // count, then line index, address and value

  int sample_count = 0;
  int line_count = 0;
  int case_format = 4;

  // FORMATS
  function automatic int line_total(input int code);
    case (code)
      0: return 2640;
      1: return 3960;
      2: return 3300;
      3: return 1980;
      default: return 1650;
    endcase
  endfunction

  function automatic int active_width(input int code);
    return code == 0 ? 1920 : 1280;
  endfunction

  function automatic int frame_lines(input int code);
    return code == 0 ? 1125 : 750;
  endfunction

  function automatic bit active_line(input int code, input int line);
    if (code == 0) begin
      return line >= 42 && line <= 1121;
    end
    return line >= 26 && line <= 745;
  endfunction

  function automatic real line_ns(input int code);
    return line_total(code) * 1000.0 / 74.25;
  endfunction

  function automatic int edge_sample(input int index);
    return int'(line_table[index][31:0]);
  endfunction

  function automatic int line_number(input int index);
    return int'(line_table[index][47:32]);
  endfunction

  function automatic int expect_slot(input int index);
    return int'(line_table[index][62:48]) - 1;
  endfunction

  function automatic int start_sample(input int start);
    return int'(case_info[23 + 4 * start]);
  endfunction

  // The first sync edge at or after h = 0 of the start
  function automatic int start_line(input int start);
    for (int index = 0; index < line_count; index++) begin
      if (edge_sample(index) >= start_sample(start) + 3) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int last_compared();
    int last;
    last = -1;
    for (int index = 0; index < line_count; index++) begin
      if (expect_slot(index) >= 0) begin
        last = index;
      end
    end
    return last;
  endfunction

  function automatic int event_line(input int number);
    return int'(case_info[40 + number]);
  endfunction

  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    $readmemh({stem, ".adc.hex"}, source_words);
    $readmemh({stem, ".lines.hex"}, line_table);
    $readmemh({stem, ".info.hex"}, case_info);
    $readmemh({stem, ".regs.hex"}, register_table);
    $readmemh({stem, ".expect.hex"}, expected_words);
    $readmemh({stem, ".state.hex"}, state_table);
    case_format = int'(case_info[0]);
    sample_count = int'(case_info[1]);
    line_count = int'(case_info[2]);
    $display("case %s: %0d samples, %0d source lines, %0d exact starts, %0d compared lines",
             name, sample_count, line_count, case_info[5], case_info[6]);
  endtask

  // ADC CLOCK
  localparam int  PAUSE_LEAD = 118;       // drives from the start of a frame to the pause
  localparam real PAUSE_NS   = 330.0;     // well under the 64 core cycles of the clock monitor

  real  adc_period = 10.0;     // +adc_period_ns
  logic adc_run = 1'b1;        // cleared for a short pause around an SPI write
  logic adc_stopped = 1'b0;    // set to lose the ADC clock
  int   adc_skip = 0;          // rising edges still to leave out

  initial begin
    if (!$value$plusargs("adc_period_ns=%f", adc_period)) begin
      adc_period = 10.0;
    end
    #3.7;
    forever begin
      #(adc_period / 2.0);
      if (adc_skip > 0) begin
        adc_skip--;
      end else if (adc_run && !adc_stopped) begin
        adc_clk = 1'b1;
      end
      #(adc_period / 2.0);
      adc_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (!adc_run);
      #(PAUSE_NS);
      adc_run = 1'b1;
    end
  end

  // SAMPLE GAPS
  // Rising edges of adc_clk are left out after an edge whose lead to the next core_clk edge makes the
  // two writes around the gap exactly empty + 1 core cycles apart. The source waits, so no sample is lost.
  realtime core_rise = 0.0;

  always @(posedge core_clk) begin
    core_rise = now_ns();
  end

  task automatic adc_gap(input int edges, input int empty);
    realtime span;
    real low;
    real high;
    real lead;
    span = (edges + 1) * adc_period;
    low = span - (empty + 1) * core_period;
    high = span - empty * core_period;
    low = (low < 0.0 ? 0.0 : low) + 0.3;
    high = (high > core_period ? core_period : high) - 0.3;
    if (low >= high) begin
      fail($sformatf("no phase of adc_clk leaves %0d empty core cycles for %0d missing edges", empty, edges));
      return;
    end
    for (int tries = 0; tries < 30; tries++) begin
      @(posedge adc_clk);
      lead = core_rise + core_period - now_ns();
      if (lead >= low && lead <= high) begin
        adc_skip = edges;
        wait (adc_skip == 0);
        @(posedge adc_clk);
        return;
      end
    end
    fail($sformatf("no edge of adc_clk found %0.1f to %0.1f ns ahead of core_clk", low, high));
  endtask

  // The rising edge of adc_clk whose lead to core_clk falls in the first step of the pattern that the
  // two clocks repeat every five ADC periods
  task automatic adc_pattern_start();
    real lead;
    for (int tries = 0; tries < 30; tries++) begin
      @(posedge adc_clk);
      lead = core_rise + core_period - now_ns();
      if (lead >= 0.3 && lead < 0.3 + adc_period - core_period) begin
        return;
      end
    end
    fail("no edge of adc_clk found at the start of its pattern against core_clk");
  endtask

  // ADC SAMPLES
  // A sample is driven 1 ns after a rising edge and captured at the next one.
  bit      adc_constant = 1'b1;   // blanking level, no case loaded
  bit      adc_frozen = 1'b0;     // sync-tip level, the index stands still
  int      adc_index = 0;         // next sample to drive
  int      adc_pins = -1;         // sample on the pins, -1 if none
  longint  adc_drives = 0;
  longint  adc_pause_at = -1;     // drive after which the clock pauses
  int      adc_jump = -1;         // sample driven at the pause drive
  int      lines_seen = 0;        // source lines whose edge sample was captured
  realtime line_time [TABLE_LINES];
  event    adc_drive_event;

  function automatic logic [9:0] sample_value(input int index);
    logic [39:0] word;
    word = source_words[index >> 2];
    return word[(index & 3) * 10 +: 10];
  endfunction

  always @(posedge adc_clk) begin
    if (adc_pins >= 0 && lines_seen < line_count && adc_pins >= edge_sample(lines_seen)) begin
      line_time[lines_seen] = now_ns();
      lines_seen++;
    end
    #1.0;
    adc_drive();
  end

  task automatic adc_drive();
    adc_drives++;
    if (adc_drives == adc_pause_at && adc_jump >= 0) begin
      adc_index = adc_jump;
      adc_frozen = 1'b0;
      adc_jump = -1;
    end
    if (adc_constant) begin
      adc_data = 10'd256;
      adc_pins = -1;
    end else if (adc_frozen) begin
      adc_data = 10'd64;
      adc_pins = -1;
    end else begin
      if (adc_index >= sample_count) begin
        fail("the source ran out of samples");
        finish_run();
      end
      adc_data = sample_value(adc_index);
      adc_pins = adc_index;
      adc_index++;
    end
    if (adc_drives == adc_pause_at) begin
      adc_pause_at = -1;
      adc_run = 1'b0;
    end
    ->adc_drive_event;
  endtask

  // Returns just after sample index has been driven
  task automatic wait_drive(input int index);
    if (adc_index > index + 1) begin
      fail($sformatf("schedule missed: sample %0d was driven before its step", index));
      return;
    end
    while (adc_pins != index) begin
      @(adc_drive_event);
    end
  endtask

  task automatic wait_line(input int index);
    wait (lines_seen > index);
  endtask

  // Most of a line played, so the output lines of the source lines two before have ended
  task automatic wait_line_end(input int index);
    wait_line(index);
    wait_drive(edge_sample(index) + int'(line_ns(case_format) * 0.08));
  endtask

  // Time, within the line, of the middle of its active video
  task automatic wait_mid_line(input int index);
    wait_drive(edge_sample(index) + int'(line_ns(case_format) / 20.0));
  endtask
