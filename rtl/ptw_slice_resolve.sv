module ptw_slice_resolve (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             c_valid,
  input  logic             c_first,
  input  logic             c_last,
  input  logic [5:0]       c_tag,
  input  logic [1:0]       c_ctx,
  input  logic [3:0]       c_active,
  input  logic [3:0]       c_range,
  input  logic [3:0]       c_hit,
  input  logic [3:0][31:0] c_data,
  input  logic [3:0][31:0] c_vpn,
  input  logic [3:0][1:0]  c_leader,

  output logic [3:0]       lane_lookup,
  output logic [3:0][33:0] lane_key,
  input  logic [3:0]       lane_found,
  input  logic [3:0][33:0] lane_result,
  input  logic [3:0]       lane_wait,
  input  logic [3:0][3:0]  lane_index,

  input  logic             retry_found,
  input  logic [33:0]      retry_result,
  input  logic             retry_wait,
  input  logic [3:0]       retry_index,
  output logic [1:0]       retry_state,
  output logic [33:0]      retry_data,

  output logic             write_valid,
  output logic [3:0]       write_mask,
  output logic [3:0][1:0]  write_state,
  output logic [3:0][33:0] write_data,

  output logic             return_enable,
  input  logic             return_valid,
  input  logic [5:0]       return_tag,
  input  logic [3:0][33:0] return_result,

  output logic             direct,

  output logic             xlat_valid,
  output logic [5:0]       xlat_tag,
  output logic [7:0]       xlat_status,
  output logic [95:0]      xlat_ppn,
  output logic [31:0]      xlat_attr
);

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] PARKED = 2'd2;
  localparam logic [1:0] PENDING = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RANGE = 2'd3;

  // unique pages look up the miss table
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_key[p] = {c_ctx, c_vpn[p]};
      lane_lookup[p] = c_valid && c_active[p] && !c_hit[p] && c_leader[p] == 2'(p);
    end
  end

  // outcome of each probe
  // Duplicates read their own lane's compare, which holds their leader's key, so nothing is copied
  // across lanes after it. A probe that is not done keeps its page key above the entry index, since
  // the replay buffer reads only the low four bits of a waiting probe.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (c_active[p]) begin
        if (c_hit[p]) begin
          write_state[p] = DONE;
          write_data[p] = {STATUS_OK, c_data[p]};
        end else if (lane_found[p]) begin
          write_state[p] = DONE;
          write_data[p] = lane_result[p];
        end else begin
          write_state[p] = lane_wait[p] ? WAIT : PARKED;
          // masked rather than part-selected, since Icarus rejects a part-select of a word picked by p
          write_data[p] = lane_wait[p] ? (lane_result[p] & ~34'hf) | {30'd0, lane_index[p]} : lane_result[p];
        end
      end else if (c_range[p]) begin
        write_state[p] = DONE;
        write_data[p] = {STATUS_RANGE, 32'd0};
      end else begin
        write_state[p] = PENDING;
        write_data[p] = '0;
      end
    end
  end

  // A quad goes straight to OUT only when every probe hit or was RANGE-faulted. One whose misses
  // are all answered by a bypass still takes a replay entry, which keeps the entry write enable
  // off the miss-table compare.
  assign write_mask = c_first ? 4'b1111 : c_active;
  assign direct = c_valid && c_first && c_last && &(c_range | c_hit);
  assign write_valid = c_valid && !direct;
  assign return_enable = !c_valid;

  // retry lane
  always_comb begin
    if (retry_found) begin
      retry_state = DONE;
      retry_data = retry_result;
    end else begin
      retry_state = retry_wait ? WAIT : PARKED;
      retry_data = {retry_result[33:4], retry_wait ? retry_index : retry_result[3:0]};
    end
  end

  // OUT register
  logic [3:0][33:0] out_result;
  logic             out_valid;

  assign out_valid = direct || return_valid;

  logic [7:0]  out_status;
  logic [95:0] out_ppn;
  logic [31:0] out_attr;

  genvar gp;
  generate
    for (gp = 0; gp < 4; gp++) begin : g_out
      logic [33:0] result;

      assign result = out_result[gp];
      assign out_status[2*gp+1:2*gp] = result[33:32];
      assign out_ppn[24*gp+23:24*gp] = result[31:8];
      assign out_attr[8*gp+7:8*gp] = result[7:0];
    end
  endgenerate

  // A direct quad holds only hits and RANGE faults, so its translation is formed from the lookup
  // alone and stays off the miss-table compare.
  logic [3:0][33:0] direct_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      direct_data[p] = c_range[p] ? {STATUS_RANGE, 32'd0} : {STATUS_OK, c_data[p]};
    end
  end

  assign out_result = direct ? direct_data : return_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlat_valid <= 1'b0;
      xlat_tag <= '0;
      xlat_status <= '0;
      xlat_ppn <= '0;
      xlat_attr <= '0;
    end else begin
      xlat_valid <= out_valid;
      xlat_tag <= out_valid ? (direct ? c_tag : return_tag) : 6'd0;
      xlat_status <= out_valid ? out_status : 8'd0;
      xlat_ppn <= out_valid ? out_ppn : 96'd0;
      xlat_attr <= out_valid ? out_attr : 32'd0;
    end
  end

endmodule
