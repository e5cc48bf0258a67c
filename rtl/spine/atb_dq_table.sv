module atb_dq_table #(
  parameter int LEAD = 7,
  parameter int WRITE_OFFSET = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant_enable,
  output logic [7:0]  grant,
  output logic [15:0] grant_bank,
  output logic        arrival,
  output logic [2:0]  round,
  output logic [31:0] route,
  output logic        free_phase
);

  // the grant counters run LEAD + 1 cycles ahead of the arrival counters
  localparam int GRANT_PHASE = (LEAD + 1) % 48;
  localparam logic [2:0] GRANT_STEP = 3'(GRANT_PHASE % 6);
  localparam logic [2:0] GRANT_ROUND = 3'(GRANT_PHASE / 6);
  localparam logic [2:0] WRITE_STEP = 3'(WRITE_OFFSET % 6);

  logic [2:0] step_q;
  logic [2:0] round_q;
  logic [2:0] grant_step_q;
  logic [2:0] grant_round_q;

  // phase counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 3'd0;
      round_q <= 3'd0;
      grant_step_q <= GRANT_STEP;
      grant_round_q <= GRANT_ROUND;
    end else begin
      if (step_q == 3'd5) begin
        step_q <= 3'd0;
        round_q <= round_q + 3'd1;
      end else begin
        step_q <= step_q + 3'd1;
      end
      if (grant_step_q == 3'd5) begin
        grant_step_q <= 3'd0;
        grant_round_q <= grant_round_q + 3'd1;
      end else begin
        grant_step_q <= grant_step_q + 3'd1;
      end
    end
  end

  assign arrival = (step_q == 3'd0);
  assign round = round_q;
  assign free_phase = (step_q != 3'd0) && (step_q != WRITE_STEP);

  // routes, bit 8b + e set while bank b takes the partial of engine e
  // They are decoded a step ahead, so the phase counters stay off the crossbar's select path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 8; e++) begin
          logic [2:0] offset;
          offset = round_q + 3'd1 - 3'(e);
          route[8*b + e] <= (step_q == 3'd5) && offset == 3'(2 * b);
        end
      end
    end
  end

  // grants
  // engine e reaches bank b in round e + 2b, so a round serves the engines of one parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_bank <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        logic [2:0] offset;
        offset = grant_round_q - 3'(e);
        grant[e] <= grant_enable && (grant_step_q == 3'd0) && !offset[0];
        grant_bank[2*e +: 2] <= offset[2:1];
      end
    end
  end

endmodule
