// Fault injection switches for the SRAM simulation models
package sram_fault_pkg;

  // When set, every fakeram_256x64 reads bit 0 of address 5 as 1
  bit stuck_enable = 1'b0;

endpackage
