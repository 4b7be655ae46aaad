// Stuck cell for the netlist BIST runs, armed by plusargs in one named macro.
package sram_fault_pkg;
  int    armed = 0;
  string armed_fault = "none";
endpackage

module sram_fault #(
  parameter int    WIDTH      = 64,
  parameter int    ADDR_WIDTH = 9,
  parameter string MACRO      = ""
) (
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      word,
  output logic [WIDTH-1:0]      read_word
);

  string target;
  int    address;
  int    bit_index;
  int    value;
  bit    active;

  initial begin
    if (!$value$plusargs("fault=%s", target))
      target = "none";
    if (!$value$plusargs("fault_address=%d", address))
      address = 163;
    if (!$value$plusargs("fault_bit=%d", bit_index))
      bit_index = 5;
    if (!$value$plusargs("fault_value=%d", value))
      value = 1;
    active = (target == MACRO);
    if (active) begin
      if (bit_index < 0 || bit_index >= WIDTH || address < 0 || address >= 2 ** ADDR_WIDTH || value > 1)
        $fatal(1, "sram_fault: bit %0d of address %0d stuck at %0d does not fit %s", bit_index, address, value, MACRO);
      sram_fault_pkg::armed++;
      sram_fault_pkg::armed_fault = $sformatf("%s bit %0d of address %0d stuck at %0d", MACRO, bit_index, address, value);
      $display("sram_fault: %s", sram_fault_pkg::armed_fault);
    end
  end

  always_comb begin
    read_word = word;
    if (active && addr == ADDR_WIDTH'(address))
      read_word[bit_index] = 1'(value);
  end

endmodule
