// Stuck-at fault planted in one queue store macro (fault_macro -1: none)
package mcs_sram_fault_pkg;

  int fault_macro = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 0;

endpackage
