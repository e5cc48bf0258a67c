module atb_dq_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   link_valid,
  input  logic [39:0]  link_slot,
  input  logic [47:0]  link_dim,
  input  logic [255:0] link_value,
  input  logic [7:0]   link_row_end,
  input  logic         arrival,
  input  logic [2:0]   round,
  input  logic [31:0]  route,
  output logic [3:0]   part_valid,
  output logic [31:0]  part_addr,
  output logic [3:0]   part_half,
  output logic [127:0] part_value,
  output logic [11:0]  part_engine,
  output logic [3:0]   part_row_end
);

  logic [7:0]  entry_valid_q;
  logic [4:0]  entry_slot_q [8];
  logic [5:0]  entry_dim_q [8];
  logic [31:0] entry_value_q [8];
  logic [7:0]  entry_row_end_q;

  // link entry registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid_q <= '0;
    else
      entry_valid_q <= link_valid;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      entry_slot_q[e] <= link_slot[5*e +: 5];
      entry_dim_q[e] <= link_dim[6*e +: 6];
      entry_value_q[e] <= link_value[32*e +: 32];
    end
    entry_row_end_q <= link_row_end;
  end

  // static routing, bank b takes engine round - 2b
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      part_valid[b] = |(route[8*b +: 8] & entry_valid_q);
      part_addr[8*b +: 8] = '0;
      part_half[b] = 1'b0;
      part_value[32*b +: 32] = '0;
      part_row_end[b] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (route[8*b + e]) begin
          part_addr[8*b +: 8] = part_addr[8*b +: 8] | {entry_slot_q[e], entry_dim_q[e][5:3]};
          part_half[b] = part_half[b] | entry_dim_q[e][2];
          part_value[32*b +: 32] = part_value[32*b +: 32] | entry_value_q[e];
          part_row_end[b] = part_row_end[b] | entry_row_end_q[e];
        end
      end
      part_engine[3*b +: 3] = round - 3'(2 * b);
    end
  end

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // slot table check
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      for (int e = 0; e < 8; e++) begin
        logic [2:0] offset;
        offset = round - 3'(e);
        if (entry_valid_q[e])
          assert (arrival && !offset[0] && entry_dim_q[e][1:0] == offset[2:1])
          else $error("%m: partial of engine %0d off its slot (round %0d, dim %0d)", e, round, entry_dim_q[e]);
      end
    end
  end

endmodule
