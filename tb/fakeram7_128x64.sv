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

  function automatic bit path_selected();
    int part_length;
    part_length = ptw_fault_pkg::fault_path_part.len();
    if (part_length == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + part_length <= instance_path.len(); i++) begin
      if (instance_path.substr(i, i + part_length - 1) == ptw_fault_pkg::fault_path_part) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
