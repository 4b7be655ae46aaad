  // MACRO MODELS
  // The bench sets MACROS, MACRO_WIDTH and MACRO_ENABLE_CHECKS and supplies
  // clk, rst_n, clear and errors. Read data is valid only in the cycle two
  // after the access; every other cycle shows noise, so a late or early
  // capture fails.
  logic                   men [MACROS];
  logic                   wen [MACROS];
  logic                   ren [MACROS];
  logic [8:0]             addr [MACROS];
  logic [MACRO_WIDTH-1:0] din [MACROS];
  logic [MACRO_WIDTH-1:0] dout [MACROS];

  logic [MACRO_WIDTH-1:0] memory [MACROS][512];
  logic [MACRO_WIDTH-1:0] macro_out [MACROS];
  logic                   clear_before;
  int                     accesses [MACROS];

  // One macro port of the unit onto a model
  `define MACRO_PORTS(port, index) \
    .port``_men  (men[index]), \
    .port``_wen  (wen[index]), \
    .port``_ren  (ren[index]), \
    .port``_addr (addr[index]), \
    .port``_din  (din[index]), \
    .port``_dout (dout[index])

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < 512; word++) begin
        memory[macro][word] = MACRO_WIDTH'({$urandom, $urandom});
      end
      accesses[macro] = 0;
    end
  end

  always @(posedge clk) begin
    clear_before <= clear;
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_out[macro] <= MACRO_WIDTH'({$urandom, $urandom});
      dout[macro] <= macro_out[macro];
      if (rst_n && men[macro]) begin
        accesses[macro]++;
        if (wen[macro] == ren[macro]) begin
          $display("FAIL macro %0d: access with wen %0b ren %0b at %0t", macro, wen[macro], ren[macro], $time);
          errors++;
        end
        if (MACRO_ENABLE_CHECKS && clear_before) begin
          $display("FAIL macro %0d: access after a cycle of clear at %0t", macro, $time);
          errors++;
        end
        if (wen[macro]) begin
          memory[macro][addr[macro]] <= din[macro];
        end else begin
          macro_out[macro] <= memory[macro][addr[macro]];
        end
      end else if (MACRO_ENABLE_CHECKS && rst_n && (wen[macro] || ren[macro])) begin
        $display("FAIL macro %0d: wen or ren without men at %0t", macro, $time);
        errors++;
      end
    end
  end
