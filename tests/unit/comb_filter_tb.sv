// Self-checking bench of comb_filter and its line delays against vectors from gen_comb_filter.py.
`timescale 1ns/1ps
module comb_filter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [2:0]  fmt = 3'd0;
  logic        adapt_en = 1'b1;
  logic [9:0]  thresh = '0;
  logic        in_valid = 1'b0;
  logic [9:0]  in_comp = '0;
  logic [11:0] in_h = '0;
  logic [10:0] in_line = '0;
  logic        in_uv_valid = 1'b0;
  logic [9:0]  in_u = '0;
  logic [9:0]  in_v = '0;
  logic        out_valid;
  logic [9:0]  out_y;
  logic [11:0] out_h;
  logic [10:0] out_line;
  logic        out_uv_valid;
  logic [9:0]  out_u;
  logic [9:0]  out_v;

  always #4.1665 clk = ~clk;

  int errors = 0;

  localparam int MACROS = 4;       // cld0, cld1, chd0, chd1
  localparam int MACRO_WIDTH = 64;
  localparam bit MACRO_ENABLE_CHECKS = 1'b1;

  `include "macro_model.svh"

  comb_filter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .fmt          (fmt),
    .adapt_en     (adapt_en),
    .thresh       (thresh),
    .in_valid     (in_valid),
    .in_comp      (in_comp),
    .in_h         (in_h),
    .in_line      (in_line),
    .in_uv_valid  (in_uv_valid),
    .in_u         (in_u),
    .in_v         (in_v),
    `MACRO_PORTS(cld0, 0),
    `MACRO_PORTS(cld1, 1),
    `MACRO_PORTS(chd0, 2),
    `MACRO_PORTS(chd1, 3),
    .out_valid    (out_valid),
    .out_y        (out_y),
    .out_h        (out_h),
    .out_line     (out_line),
    .out_uv_valid (out_uv_valid),
    .out_u        (out_u),
    .out_v        (out_v)
  );

  // OUTPUT CHECK
  int received = 0;
  int expected_y[$];
  int expected_h[$];
  int expected_line[$];
  int expected_pair[$];
  int expected_u[$];
  int expected_v[$];

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_y.size() == 0) begin
        $display("FAIL extra output at h %0d line %0d", out_h, out_line);
        errors++;
      end else begin
        if (out_y !== 10'(expected_y[0]) || out_h !== 12'(expected_h[0]) || out_line !== 11'(expected_line[0])
            || out_uv_valid !== 1'(expected_pair[0])
            || (expected_pair[0] != 0 && (out_u !== 10'(expected_u[0]) || out_v !== 10'(expected_v[0])))) begin
          if (errors < 10) begin
            $display("FAIL output %0d: got Y %0d h %0d line %0d pair %0b U %0d V %0d, expected Y %0d h %0d line %0d pair %0d U %0d V %0d",
                     received, out_y, out_h, out_line, out_uv_valid, out_u, out_v, expected_y[0], expected_h[0],
                     expected_line[0], expected_pair[0], expected_u[0], expected_v[0]);
          end
          errors++;
        end
        void'(expected_y.pop_front());
        void'(expected_h.pop_front());
        void'(expected_line.pop_front());
        void'(expected_pair.pop_front());
        void'(expected_u.pop_front());
        void'(expected_v.pop_front());
      end
      received++;
    end else if (rst_n && out_uv_valid) begin
      $display("FAIL U/V without a sample at %0t", $time);
      errors++;
    end
  end

  // VECTOR RUN
  task automatic run_vectors(input string prefix);
    int    fd;
    int    code;
    int    count;
    int    format_code;
    int    adapt;
    int    threshold;
    string kind;
    int    gap;
    int    value;
    int    h;
    int    line;
    int    pair;
    int    u;
    int    v;

    fd = $fopen({prefix, ".exp"}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s.exp", prefix);
      $finish;
    end
    code = $fscanf(fd, "%d", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%d %d %d %d %d %d", value, h, line, pair, u, v);
      expected_y.push_back(value);
      expected_h.push_back(h);
      expected_line.push_back(line);
      expected_pair.push_back(pair);
      expected_u.push_back(u);
      expected_v.push_back(v);
    end
    $fclose(fd);

    fd = $fopen({prefix, ".in"}, "r");
    code = $fscanf(fd, "%d %d %d %d", format_code, adapt, threshold, count);
    fmt = 3'(format_code);
    adapt_en = adapt[0];
    thresh = 10'(threshold);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%s", kind);
      if (kind == "C") begin
        // Samples offered during a clear must be dropped.
        code = $fscanf(fd, "%d", gap);
        repeat (gap) begin
          @(negedge clk);
          clear = 1'b1;
          in_valid = 1'($urandom_range(0, 1));
          in_comp = 10'($urandom);
          in_h = 12'($urandom_range(0, 2000));
          in_uv_valid = !in_h[0];
        end
        @(negedge clk);
        clear = 1'b0;
        in_valid = 1'b0;
      end else begin
        code = $fscanf(fd, "%d %d %d %d %d %d", gap, value, h, line, u, v);
        repeat (gap) begin
          @(negedge clk);
          in_valid = 1'b0;
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_comp = 10'(value);
        in_h = 12'(h);
        in_line = 11'(line);
        in_uv_valid = !in_h[0];
        in_u = 10'(u);
        in_v = 10'(v);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    $fclose(fd);
  endtask

  // SEQUENCE
  string prefix;

  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      $display("FAIL no +vectors given");
      $finish;
    end
    run_vectors(prefix);
    if (errors == 0 && expected_y.size() == 0) begin
      $display("PASS comb_filter_tb %s, %0d outputs, %0d accesses per macro", prefix, received, accesses[0]);
    end else begin
      $display("FAIL comb_filter_tb %s: %0d errors, %0d outputs missing", prefix, errors, expected_y.size());
    end
    $finish;
  end

endmodule
