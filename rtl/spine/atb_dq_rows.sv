module atb_dq_rows (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  commit_valid,
  input  logic [19:0] commit_slot,
  input  logic [11:0] commit_engine,
  input  logic [3:0]  commit_row_end,
  input  logic        pass,
  input  logic [4:0]  pass_slot,
  input  logic [3:0]  part_valid,
  input  logic [31:0] part_addr,
  input  logic [11:0] part_engine,
  input  logic [3:0]  flush_read,
  input  logic [4:0]  flush_slot,
  output logic [31:0] row_complete,
  output logic        row_committed
);

  logic [7:0] done_q [32];
  logic [7:0] done_set [32];
  logic [31:0] completing;
  logic       committed_q;

  // row ends per slot and engine
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      done_set[s] = '0;
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 8; e++) begin
          if (commit_valid[b] && commit_row_end[b]
              && commit_slot[5*b +: 5] == 5'(s) && commit_engine[3*b +: 3] == 3'(e))
            done_set[s][e] = 1'b1;
        end
      end
      row_complete[s] = &done_q[s];
      completing[s] = &(done_q[s] | done_set[s]) && !row_complete[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++)
        done_q[s] <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (pass && pass_slot == 5'(s))
          done_q[s] <= '0;
        else
          done_q[s] <= done_q[s] | done_set[s];
      end
    end
  end

  // row commit pulse
  always_ff @(posedge clk) begin
    if (!rst_n)
      committed_q <= 1'b0;
    else
      committed_q <= |completing;
  end

  assign row_committed = committed_q;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // interlock checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      for (int b = 0; b < 4; b++) begin
        // a further partial of an engine whose row in this slot has committed belongs to the next tile
        if (part_valid[b])
          assert (!done_q[part_addr[8*b+3 +: 5]][part_engine[3*b +: 3]])
          else $error("%m: partial of engine %0d reaches slot %0d before the flush passed it",
                      part_engine[3*b +: 3], part_addr[8*b+3 +: 5]);
        if (flush_read[b])
          assert (row_complete[flush_slot])
          else $error("%m: flush reads slot %0d before its commits are complete", flush_slot);
      end
    end
  end

endmodule
