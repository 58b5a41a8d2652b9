// Both the model and the bench include this file, so it is guarded.
`ifndef CAISSON_FAULT_PKG_SVH
`define CAISSON_FAULT_PKG_SVH

package caisson_fault_pkg;
  // the fault applies to the macro instances whose path holds fault_instance
  bit fault_on = 0;
  string fault_instance = "";
  // the cell: bit fault_bit of word fault_address reads as fault_value on either port
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b1;
endpackage

`endif
