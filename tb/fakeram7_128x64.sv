module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  // contents start unknown; rd_out changes only on a read and holds through writes and idle cycles
  logic [63:0] mem [0:127];
  string       instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // The fault's path is a list of parts separated by '*', each found in
  // the instance path after the one before. A netlist may carry the
  // hierarchy below a partition as one flattened, escaped or prefixed
  // name (signoff's gate-level flattening names the slice's macros
  // "u_u_lookup.u_bankB_wayW.u_ram"), so parts that span a level are
  // given apart.
  function automatic bit path_selected();
    string pattern;
    string part;
    int    start;
    int    from;
    int    found;
    pattern = ptw_fault_pkg::fault_path_part;
    if (pattern.len() == 0) begin
      return 1'b1;
    end
    start = 0;
    from = 0;
    for (int k = 0; k <= pattern.len(); k++) begin
      if (k == pattern.len() || pattern[k] == "*") begin
        part = pattern.substr(start, k - 1);
        start = k + 1;
        if (part.len() == 0) begin
          continue;
        end
        found = -1;
        for (int i = from; i + part.len() <= instance_path.len(); i++) begin
          if (instance_path.substr(i, i + part.len() - 1) == part) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from = found + part.len();
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] read_word(input logic [6:0] row);
    logic [63:0] word;
    word = mem[row];
    if (ptw_fault_pkg::fault_enable && int'(row) == ptw_fault_pkg::fault_row && path_selected()) begin
      for (int b = 0; b < 64; b++) begin
        if (b == ptw_fault_pkg::fault_bit) begin
          word[b] = ptw_fault_pkg::fault_value;
        end
      end
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

endmodule
