package ptw_fault_pkg;

  // stuck-at fault on the read data of the matching macros
  bit    fault_enable = 1'b0;
  // parts of the macro's instance path, separated by "*" and found in order
  string fault_path_part = "";
  int    fault_row = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

endpackage
