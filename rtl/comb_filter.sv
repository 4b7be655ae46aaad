// Three-line adaptive comb with the composite and chroma line delays.
module comb_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  fmt,
  input  logic        adapt_en,
  input  logic [9:0]  thresh,
  input  logic        in_valid,
  input  logic [9:0]  in_comp,
  input  logic [11:0] in_h,
  input  logic [10:0] in_line,
  input  logic        in_uv_valid,
  input  logic [9:0]  in_u,
  input  logic [9:0]  in_v,
  output logic        cld0_men,
  output logic        cld0_wen,
  output logic        cld0_ren,
  output logic [8:0]  cld0_addr,
  output logic [63:0] cld0_din,
  input  logic [63:0] cld0_dout,
  output logic        cld1_men,
  output logic        cld1_wen,
  output logic        cld1_ren,
  output logic [8:0]  cld1_addr,
  output logic [63:0] cld1_din,
  input  logic [63:0] cld1_dout,
  output logic        chd0_men,
  output logic        chd0_wen,
  output logic        chd0_ren,
  output logic [8:0]  chd0_addr,
  output logic [63:0] chd0_din,
  input  logic [63:0] chd0_dout,
  output logic        chd1_men,
  output logic        chd1_wen,
  output logic        chd1_ren,
  output logic [8:0]  chd1_addr,
  output logic [63:0] chd1_din,
  input  logic [63:0] chd1_dout,
  output logic        out_valid,
  output logic [9:0]  out_y,
  output logic [11:0] out_h,
  output logic [10:0] out_line,
  output logic        out_uv_valid,
  output logic [9:0]  out_u,
  output logic [9:0]  out_v
);

  import vdec_pkg::*;

  // Stages 1 and 2 advance together on every sample, so stage k holds the
  // sample that entered k samples earlier.
  logic step;

  assign step = in_valid & ~clear;

  // SETTINGS
  (* keep *) logic [2:0] format;   // own copy, never merged with other units'
  logic [9:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format <= FMT_1080P25;
      threshold <= 10'h010;
    end else begin
      format <= fmt;
      threshold <= thresh;
    end
  end

  // FORMAT CONSTANTS
  // Positions count from the h of the word fetch that precedes the stored
  // window, six samples ahead of it: position 6 is word 0, slot 0.
  logic [11:0] position_base;
  logic [11:0] position_last;   // last stored sample
  logic [11:0] position_active; // last active sample
  logic [8:0]  last_word;       // (A + 11) / 6
  logic [10:0] frame_lines;

  assign position_base = fmt_store_start(format) - 12'(COMB_MARGIN);
  assign position_last = fmt_store_width(format) + 12'(COMB_MARGIN - 1);
  assign position_active = fmt_store_width(format) - 12'd1;
  assign last_word = fmt_is_1080(format) ? 9'd321 : 9'd215;
  assign frame_lines = fmt_frame_lines(format);

  // STAGE 1: POSITION, WORD AND SLOT
  // The word index is position / 6, taken as (position / 2) * 683 / 2048,
  // which is exact below position 2048. The pair index within the word is
  // (position / 2) mod 3, and since -3 = 1 mod 4 it is the low two bits of
  // position / 2 + word.
  logic [11:0] position;
  logic [9:0]  position_half;
  logic [19:0] word_product;
  logic [8:0]  position_word;
  logic [1:0]  position_pair;
  logic        position_in_window;

  assign position = in_h - position_base;
  assign position_half = position[10:1];
  assign word_product = position_half * 10'd683;
  assign position_word = word_product[19:11];
  assign position_pair = position_half[1:0] + position_word[1:0];
  assign position_in_window = (position <= position_last);

  // The sample selects of stage 2 are decoded here, so that the slot's
  // fanout does not lead the line differences (slow-corner path of run R6).
  logic [2:0] position_slot;

  assign position_slot = {position_pair, position[0]};

  function automatic logic [5:0] slot_pick(input logic [2:0] slot);
    for (int k = 0; k < 5; k++) begin
      slot_pick[k] = (slot == 3'(k));
    end
    slot_pick[5] = (slot >= 3'd5);
  endfunction

  logic        s1_valid;
  logic [9:0]  s1_comp;
  logic [9:0]  s1_u;
  logic [9:0]  s1_v;
  logic [11:0] s1_h;
  logic [10:0] s1_line;
  logic [8:0]  s1_word;         // one above the stored word
  // The selects below repeat the slot on purpose, so that the sample
  // multiplexers of stage 2 share their fanout among separate registers:
  // s1_pick drives the h samples of lines n - 1 and n - 2, s1_back_pick the
  // h - 2 samples, s1_pair_pick the chroma pairs. Their next states are equal
  // functions where the slot stays below 6, so synthesis would merge them
  // into one register a bit (50 loads) and the stage 2 registers would then
  // read other registers than these. keep marks them for the synthesis
  // script, which keeps every register whose output is so marked.
  (* keep *) logic [2:0]  s1_slot;
  (* keep *) logic [5:0]  s1_pick;         // slot, one-hot, 5 and above on bit 5
  (* keep *) logic [5:0]  s1_back_pick;    // slot of the h - 2 sample, one-hot
  (* keep *) logic        s1_back_saved;   // h - 2 sample of a delayed line from its slot 5 register
  (* keep *) logic [2:0]  s1_pair_pick;    // chroma pair, one-hot, 2 and above on bit 2
  logic        s1_in_window;
  logic        s1_stored;
  logic        s1_active;
  logic        s1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_comp <= '0;
      s1_u <= '0;
      s1_v <= '0;
      s1_h <= '0;
      s1_line <= '0;
      s1_word <= '0;
      s1_slot <= '0;
      s1_pick <= '0;
      s1_back_pick <= '0;
      s1_back_saved <= 1'b0;
      s1_pair_pick <= '0;
      s1_in_window <= 1'b0;
      s1_stored <= 1'b0;
      s1_active <= 1'b0;
      s1_last <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
    end else if (in_valid) begin
      s1_valid <= 1'b1;
      s1_comp <= in_comp;
      s1_u <= in_u;
      s1_v <= in_v;
      s1_h <= in_h;
      s1_line <= in_line;
      s1_word <= position_word;
      s1_slot <= position_slot;
      s1_pick <= slot_pick(position_slot);
      s1_back_pick <= slot_pick((position_slot >= 3'd2) ? position_slot - 3'd2 : position_slot + 3'd4);
      s1_back_saved <= (position_slot == 3'd1);
      s1_pair_pick <= {(position_slot[2:1] >= 2'd2), (position_slot[2:1] == 2'd1), (position_slot[2:1] == 2'd0)};
      s1_in_window <= position_in_window;
      s1_stored <= position_in_window && (position >= 12'd6);
      s1_active <= (position >= 12'd12) && (position <= position_active);
      s1_last <= (position == position_last);
    end
  end

  // LINE DELAY EVENTS
  // A slot 0 sample fetches the next word of lines n - 1 and n - 2. The sixth
  // sample of a word, or the last of the window, writes the word of line n to
  // u_cld0 and the fetched word of line n - 1 to u_cld1. Each sample makes at
  // most one of the two, so a macro never sees two accesses in one cycle.
  logic window_step;
  logic fetch_event;
  logic store_event;
  logic word_advance;

  assign window_step = step && s1_valid && s1_in_window;
  assign fetch_event = window_step && (s1_slot == 3'd0) && (s1_word <= last_word);
  assign store_event = window_step && s1_stored && ((s1_slot == 3'd5) || s1_last);
  assign word_advance = window_step && s1_stored && (s1_slot == 3'd0);

  // MACRO REQUESTS
  logic       mem_men;
  logic       mem_wen;
  logic       mem_ren;
  logic [8:0] mem_addr;
  logic       fetch_wait1;
  logic       fetch_wait2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= fetch_event | store_event;
      mem_wen <= store_event;
      mem_ren <= fetch_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (fetch_event) begin
      mem_addr <= s1_word;
    end else if (store_event) begin
      mem_addr <= s1_word - 9'd1;
    end
  end

  // Read data leaves the wrapper two cycles after the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait1 <= 1'b0;
      fetch_wait2 <= 1'b0;
    end else begin
      fetch_wait1 <= mem_ren & ~clear;
      fetch_wait2 <= fetch_wait1 & ~clear;
    end
  end

  // WORD REGISTERS
  // The word of line n is assembled in place. The words of lines n - 1
  // (delayed1) and n - 2 (delayed2) land in their next registers, move to
  // their current registers at slot 0 and keep slot 5 of the word before for
  // the h - 2 sample of slot 1.
  logic [59:0] line_word;
  logic [59:0] chroma_word;
  logic [59:0] delayed1_next;
  logic [59:0] delayed2_next;
  logic [59:0] delayed1_chroma_next;
  logic [59:0] delayed2_chroma_next;
  logic [59:0] delayed1_current;
  logic [59:0] delayed2_current;
  logic [59:0] delayed1_chroma_current;
  logic [59:0] delayed2_chroma_current;
  logic [9:0]  delayed1_slot5;
  logic [9:0]  delayed2_slot5;

  // Each slot has its own enable. Yosys wrote only slot 0 of an indexed
  // part-select with a computed base, so the slots are spelled out.
  for (genvar slot = 0; slot < 6; slot++) begin : g_line_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_word[10*slot +: 10] <= '0;
      end else if (window_step && s1_stored && s1_slot == 3'(slot)) begin
        line_word[10*slot +: 10] <= s1_comp;
      end
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_chroma_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chroma_word[20*pair +: 20] <= '0;
      end else if (window_step && s1_stored && s1_slot == 3'(2 * pair)) begin
        chroma_word[20*pair +: 20] <= {s1_v, s1_u};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed1_next <= '0;
      delayed2_next <= '0;
      delayed1_chroma_next <= '0;
      delayed2_chroma_next <= '0;
    end else if (fetch_wait2) begin
      delayed1_next <= cld0_dout[59:0];
      delayed2_next <= cld1_dout[59:0];
      delayed1_chroma_next <= chd0_dout[59:0];
      delayed2_chroma_next <= chd1_dout[59:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed1_current <= '0;
      delayed2_current <= '0;
      delayed1_chroma_current <= '0;
      delayed2_chroma_current <= '0;
      delayed1_slot5 <= '0;
      delayed2_slot5 <= '0;
    end else if (word_advance) begin
      delayed1_current <= delayed1_next;
      delayed2_current <= delayed2_next;
      delayed1_chroma_current <= delayed1_chroma_next;
      delayed2_chroma_current <= delayed2_chroma_next;
      delayed1_slot5 <= delayed1_current[59:50];
      delayed2_slot5 <= delayed2_current[59:50];
    end
  end

  assign cld0_men = mem_men;
  assign cld0_wen = mem_wen;
  assign cld0_ren = mem_ren;
  assign cld0_addr = mem_addr;
  assign cld0_din = {4'b0000, line_word};
  assign cld1_men = mem_men;
  assign cld1_wen = mem_wen;
  assign cld1_ren = mem_ren;
  assign cld1_addr = mem_addr;
  assign cld1_din = {4'b0000, delayed1_current};
  assign chd0_men = mem_men;
  assign chd0_wen = mem_wen;
  assign chd0_ren = mem_ren;
  assign chd0_addr = mem_addr;
  assign chd0_din = {4'b0000, chroma_word};
  assign chd1_men = mem_men;
  assign chd1_wen = mem_wen;
  assign chd1_ren = mem_ren;
  assign chd1_addr = mem_addr;
  assign chd1_din = {4'b0000, delayed1_chroma_current};

  // LINES WRITTEN SINCE THE CLEAR
  logic [1:0] lines_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_written <= '0;
    end else if (clear) begin
      lines_written <= '0;
    end else if (window_step && s1_last && (lines_written != 2'd2)) begin
      lines_written <= lines_written + 2'd1;
    end
  end

  // NEIGHBOUR LOOKUP
  // Slot 0 takes its own sample from the next register, which moves to the
  // current register with this sample. The h - 2 samples of slots 0 and 1
  // are slots 4 and 5 of the word before.
  function automatic logic [9:0] sample_of(input logic [59:0] word, input logic [5:0] pick);
    sample_of = '0;
    for (int k = 0; k < 6; k++) begin
      sample_of |= word[10*k +: 10] & {10{pick[k]}};
    end
  endfunction

  logic [9:0]  a;
  logic [9:0]  a_back;
  logic [9:0]  b;
  logic [9:0]  b_back;
  logic [9:0]  c;
  logic [9:0]  c_back;
  logic [19:0] pair_b;
  logic [19:0] pair_c;

  assign a = s1_comp;
  assign a_back = sample_of(line_word, s1_back_pick);
  assign b = sample_of({delayed1_current[59:10], delayed1_next[9:0]}, s1_pick);
  assign c = sample_of({delayed2_current[59:10], delayed2_next[9:0]}, s1_pick);
  assign b_back = s1_back_saved ? delayed1_slot5 : sample_of(delayed1_current, s1_back_pick);
  assign c_back = s1_back_saved ? delayed2_slot5 : sample_of(delayed2_current, s1_back_pick);
  assign pair_b = (delayed1_chroma_next[19:0] & {20{s1_pair_pick[0]}}) | (delayed1_chroma_current[39:20] & {20{s1_pair_pick[1]}})
                | (delayed1_chroma_current[59:40] & {20{s1_pair_pick[2]}});
  assign pair_c = (delayed2_chroma_next[19:0] & {20{s1_pair_pick[0]}}) | (delayed2_chroma_current[39:20] & {20{s1_pair_pick[1]}})
                | (delayed2_chroma_current[59:40] & {20{s1_pair_pick[2]}});

  // STAGE 2: LINE DIFFERENCES AND CANDIDATES
  // Sums of samples two apart cancel the carrier. Each mode's luma and
  // chroma are formed here and the mode picks one in the next stage.
  logic signed [11:0] upper_delta;
  logic signed [11:0] lower_delta;

  assign upper_delta = 12'(a) + 12'(a_back) - 12'(b) - 12'(b_back);
  assign lower_delta = 12'(c) + 12'(c_back) - 12'(b) - 12'(b_back);

  function automatic logic [9:0] luma_of(input logic [9:0] centre, input logic signed [10:0] chroma);
    logic signed [11:0] luma;
    luma = $signed({2'b00, centre}) - 12'(chroma);
    if (luma < 0) begin
      luma_of = 10'd0;
    end else if (luma > 12'sd1023) begin
      luma_of = 10'd1023;
    end else begin
      luma_of = luma[9:0];
    end
  endfunction

  logic signed [11:0] chroma_upper_full;
  logic signed [11:0] chroma_lower_full;
  logic signed [11:0] chroma_three_full;

  assign chroma_upper_full = 12'(b) - 12'(a);
  assign chroma_lower_full = 12'(b) - 12'(c);
  assign chroma_three_full = 12'({b, 1'b0}) - 12'(a) - 12'(c);

  function automatic logic [9:0] pair_mean(input logic [9:0] first, input logic [9:0] second);
    logic signed [10:0] sum;
    sum = 11'($signed(first)) + 11'($signed(second));
    pair_mean = sum[10:1];
  endfunction

  function automatic logic [9:0] three_mean(input logic [9:0] upper, input logic [9:0] centre, input logic [9:0] lower);
    logic signed [11:0] sum;
    sum = 12'($signed(upper)) + 12'($signed({centre, 1'b0})) + 12'($signed(lower));
    three_mean = sum[11:2];
  endfunction

  logic        s2_valid;
  logic        s2_even;
  logic        s2_ready;
  logic [11:0] s2_h;
  logic [10:0] s2_line;
  logic [10:0] s2_upper_diff;   // magnitude, one less where s2_upper_neg
  logic [10:0] s2_lower_diff;   // magnitude, one less where s2_lower_neg
  logic        s2_upper_neg;
  logic        s2_lower_neg;
  logic [9:0]  s2_y_upper;
  logic [9:0]  s2_y_lower;
  logic [9:0]  s2_y_three;
  logic [9:0]  s2_u_upper;
  logic [9:0]  s2_u_lower;
  logic [9:0]  s2_u_three;
  logic [9:0]  s2_v_upper;
  logic [9:0]  s2_v_lower;
  logic [9:0]  s2_v_three;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_even <= 1'b0;
      s2_ready <= 1'b0;
      s2_h <= '0;
      s2_line <= '0;
      s2_upper_diff <= '0;
      s2_lower_diff <= '0;
      s2_upper_neg <= 1'b0;
      s2_lower_neg <= 1'b0;
      s2_y_upper <= '0;
      s2_y_lower <= '0;
      s2_y_three <= '0;
      s2_u_upper <= '0;
      s2_u_lower <= '0;
      s2_u_three <= '0;
      s2_v_upper <= '0;
      s2_v_lower <= '0;
      s2_v_three <= '0;
    end else if (clear) begin
      s2_valid <= 1'b0;
    end else if (in_valid) begin
      s2_valid <= s1_valid && s1_active;
      s2_even <= !s1_slot[0];
      s2_ready <= (lines_written == 2'd2);
      s2_h <= s1_h;
      s2_line <= (s1_line == 11'd1) ? frame_lines : s1_line - 11'd1;
      // Ones' complement of a negative difference: the increment that
      // completes the magnitude is added in stage 3 (sign-off path of run R8).
      s2_upper_diff <= upper_delta[11] ? ~upper_delta[10:0] : upper_delta[10:0];
      s2_lower_diff <= lower_delta[11] ? ~lower_delta[10:0] : lower_delta[10:0];
      s2_upper_neg <= upper_delta[11];
      s2_lower_neg <= lower_delta[11];
      s2_y_upper <= luma_of(b, 11'(chroma_upper_full >>> 1));
      s2_y_lower <= luma_of(b, 11'(chroma_lower_full >>> 1));
      s2_y_three <= luma_of(b, 11'(chroma_three_full >>> 2));
      s2_u_upper <= pair_mean(s1_u, pair_b[9:0]);
      s2_u_lower <= pair_mean(pair_b[9:0], pair_c[9:0]);
      s2_u_three <= three_mean(s1_u, pair_b[9:0], pair_c[9:0]);
      s2_v_upper <= pair_mean(s1_v, pair_b[19:10]);
      s2_v_lower <= pair_mean(pair_b[19:10], pair_c[19:10]);
      s2_v_three <= three_mean(s1_v, pair_b[19:10], pair_c[19:10]);
    end
  end

  // STAGE 3: MODE AND OUTPUT
  // The output registers follow stage 2 in every cycle, and out_valid marks
  // the cycle after a step, when they hold the sample that left stage 2.
  // Stage 2 holds the magnitudes of the line differences, so this stage only
  // adds the threshold and compares (the slow-corner path of run R5). A
  // negative difference arrives in ones' complement and gets its increment
  // here, as the carry into the threshold sum or beside it.
  logic [11:0] upper_size;
  logic [11:0] lower_size;
  logic [11:0] upper_margin;
  logic [11:0] lower_margin;
  logic        upper_mode;
  logic        lower_mode;

  assign upper_size = 12'(s2_upper_diff) + 12'(s2_upper_neg);
  assign lower_size = 12'(s2_lower_diff) + 12'(s2_lower_neg);
  assign upper_margin = 12'(s2_upper_diff) + {1'b0, threshold, 1'b0} + 12'(s2_upper_neg);
  assign lower_margin = 12'(s2_lower_diff) + {1'b0, threshold, 1'b0} + 12'(s2_lower_neg);
  assign upper_mode = adapt_en && (upper_margin < lower_size);
  assign lower_mode = adapt_en && (lower_margin < upper_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_uv_valid <= 1'b0;
    end else begin
      out_valid <= step && s2_valid;
      out_uv_valid <= step && s2_valid && s2_even;
    end
  end

  // Until two lines are stored the delays hold no older lines, and the
  // comb sends black with no chroma.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_u <= '0;
      out_v <= '0;
      out_h <= '0;
      out_line <= '0;
    end else begin
      out_h <= s2_h;
      out_line <= s2_line;
      if (!s2_ready) begin
        out_y <= 10'd256;
        out_u <= 10'd0;
        out_v <= 10'd0;
      end else if (upper_mode) begin
        out_y <= s2_y_upper;
        out_u <= s2_u_upper;
        out_v <= s2_v_upper;
      end else if (lower_mode) begin
        out_y <= s2_y_lower;
        out_u <= s2_u_lower;
        out_v <= s2_v_lower;
      end else begin
        out_y <= s2_y_three;
        out_u <= s2_u_three;
        out_v <= s2_v_three;
      end
    end
  end

  // ASSERTIONS
  // One access per macro and cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_wen && mem_ren));

  // A fetched word has landed before the line reaches it
  assert property (@(posedge clk) disable iff (!rst_n) !(word_advance && (mem_ren || fetch_wait1 || fetch_wait2)));

  // Every sample of even h carries its U/V pair
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && (in_uv_valid == in_h[0])));

endmodule
