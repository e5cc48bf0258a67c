module atb_engine_lanes (
  input  logic             clk,
  input  logic             reset,
  input  logic [2:0]       engine_id,
  input  logic             row_ready,
  input  logic [2:0]       row_index,
  input  logic [1:0]       row_tile,
  input  logic [4:0]       row_slot,
  input  logic             row_first,
  input  logic             credit_ok,
  output logic             row_start,
  output logic             round_start,
  output logic             stage_rd_en,
  output logic [6:0]       stage_rd_addr,
  input  logic [63:0]      stage_rd_data,
  output logic             key_rd_en,
  output logic [6:0]       key_rd_addr,
  input  logic [63:0]      key_rd_data,
  output logic [1:0]       dk_rd_en,
  output logic [1:0]       dv_rd_en,
  output logic [5:0]       acc_rd_addr,
  input  logic [255:0]     dk_even_data,
  input  logic [255:0]     dk_odd_data,
  input  logic [255:0]     dv_even_data,
  input  logic [255:0]     dv_odd_data,
  output logic [1:0]       dk_wr_en,
  output logic [1:0]       dv_wr_en,
  output logic [5:0]       acc_wr_addr,
  output logic [255:0]     acc_wr_data,
  input  logic [1:0][31:0] p_head,
  input  logic [1:0][31:0] ds_head,
  output logic [1:0]       p_rotate,
  output logic [1:0]       ds_rotate,
  output logic             push,
  output logic [3:0][31:0] push_value,
  output logic [3:0]       push_group,
  output logic [1:0]       push_tile,
  output logic [4:0]       push_slot,
  output logic             push_row_end,
  output logic             update_start,
  output logic             update_done
);

  localparam int LANES = 4;
  localparam int DEPTH = 11;

  // issue counters
  logic       active_q;
  logic [3:0] step_q;
  logic [1:0] phase_q;
  logic [3:0] round_q;
  logic [3:0] next_round_q;
  logic       boundary;
  logic       start;

  logic [2:0] row_q;
  logic       first_q;
  logic [1:0] tile_q;
  logic [4:0] slot_q;

  // step tokens, index = cycles since the step's reads were issued
  logic [DEPTH:0]      token_valid;
  logic [DEPTH:0][3:0] token_step;
  logic [DEPTH:0][3:0] token_round;
  logic [6:0]          token_bank;
  logic [6:0]          token_first;

  logic [DEPTH:1]      valid_q;
  logic [DEPTH:1][3:0] step_pipe_q;
  logic [DEPTH:1][3:0] round_pipe_q;
  logic [6:1]          bank_pipe_q;
  logic [6:1]          first_pipe_q;


  // operands
  logic [31:0]           scale_q;
  logic [31:0]           code_q;
  logic [31:0]           upper_code_q;
  logic [31:0]           ds_round_q;
  logic [31:0]           ds_next_q;
  logic [255:0]          old_word;
  logic [LANES-1:0][31:0] addend_q;
  logic [LANES-1:0][31:0] product;
  logic [LANES-1:0][31:0] sum;
  logic                  feedback;
  logic [LANES-1:0][31:0] lower_sum_q;

  logic [1:0] push_tile_q;
  logic [4:0] push_slot_q;
  logic       update_start_q;
  logic       update_done_q;

  // round issue
  // a round runs its 48 cycles without a break; the lanes may wait only between rounds
  assign boundary = !active_q || (step_q == 4'd15 && phase_q == 2'd2);
  assign start = boundary && credit_ok && (next_round_q != 4'd0 || row_ready);
  assign row_start = start && next_round_q == 4'd0;
  assign round_start = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      step_q <= 4'd0;
      phase_q <= 2'd0;
      round_q <= 4'd0;
      next_round_q <= 4'd0;
    end else if (start) begin
      active_q <= 1'b1;
      step_q <= 4'd0;
      phase_q <= 2'd0;
      round_q <= next_round_q;
      next_round_q <= next_round_q + 4'd1;
    end else if (active_q) begin
      if (phase_q == 2'd2) begin
        phase_q <= 2'd0;
        step_q <= step_q + 4'd1;
        if (step_q == 4'd15)
          active_q <= 1'b0;
      end else begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_q <= row_index;
      first_q <= row_first;
      tile_q <= row_tile;
      slot_q <= row_slot;
    end
  end

  // token pipeline
  assign token_valid[0] = active_q && phase_q == 2'd0;
  assign token_step[0] = step_q;
  assign token_round[0] = round_q;
  assign token_bank[0] = row_q[0];
  assign token_first[0] = first_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= token_valid[DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    step_pipe_q <= token_step[DEPTH-1:0];
    round_pipe_q <= token_round[DEPTH-1:0];
    bank_pipe_q <= token_bank[5:0];
    first_pipe_q <= token_first[5:0];
  end

  assign token_valid[DEPTH:1] = valid_q;
  assign token_step[DEPTH:1] = step_pipe_q;
  assign token_round[DEPTH:1] = round_pipe_q;
  assign token_bank[6:1] = bank_pipe_q;
  assign token_first[6:1] = first_pipe_q;

  // step s of a round: even s updates dK word s/2, odd s updates dV word s/2, and every step
  // adds one dQ term for key s
  // reads, cycle 0: staging (q or dO word) and the dK or dV word
  assign stage_rd_en = token_valid[0];
  assign stage_rd_addr = {row_q, step_q[0], step_q[3:1]};
  assign dk_rd_en = {2{token_valid[0] && !step_q[0]}} & {step_q[1], !step_q[1]};
  assign dv_rd_en = {2{token_valid[0] && step_q[0]}} & {step_q[1], !step_q[1]};
  assign acc_rd_addr = {round_q, step_q[3:2]};

  // read, cycle 2: K word of key s that holds the round's dQ group g = r + 2 engine_id, that is
  // word g/2, bytes 4 (g mod 2) to 4 (g mod 2) + 3
  assign key_rd_en = token_valid[2];
  assign key_rd_addr = {token_step[2], token_round[2][3:1] + engine_id};

  // dS of the round's key for the dK steps
  always_ff @(posedge clk) begin
    if (token_valid[1] && token_step[1] == 4'd0)
      ds_round_q <= token_round[1] == 4'd0 ? ds_head[token_bank[1]] : ds_next_q;
    if (token_valid[6] && token_step[6] == token_round[6])
      ds_next_q <= ds_head[token_bank[6]];
  end

  // multiplier operands, cycles 3 to 5
  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      scale_q <= token_step[3][0] ? p_head[token_bank[3]] : ds_round_q;
      code_q <= stage_rd_data[31:0];
      upper_code_q <= stage_rd_data[63:32];
    end else if (token_valid[4]) begin
      code_q <= upper_code_q;
    end else if (token_valid[5]) begin
      scale_q <= ds_head[token_bank[5]];
      code_q <= token_round[5][0] ? key_rd_data[63:32] : key_rd_data[31:0];
    end
  end

  assign p_rotate = {2{token_valid[3] && token_step[3] == 4'd15}} & {token_bank[3], !token_bank[3]};
  assign ds_rotate = {2{token_valid[5]}} & {token_bank[5], !token_bank[5]};

  // adder operands, cycles 5 to 7
  // the first row of a block adds to zero, which writes the product
  always_comb begin
    case ({token_valid[5] ? token_step[5][0] : token_step[6][0],
           token_valid[5] ? token_step[5][1] : token_step[6][1]})
      2'b00:   old_word = dk_even_data;
      2'b01:   old_word = dk_odd_data;
      2'b10:   old_word = dv_even_data;
      default: old_word = dv_odd_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (token_valid[5])
      addend_q <= token_first[5] ? '0 : old_word[127:0];
    else if (token_valid[6])
      addend_q <= token_first[6] ? '0 : old_word[255:128];
    else if (token_valid[7])
      addend_q <= '0;
  end

  // the dQ sum of key s-1 leaves the adder in the cycle that adds key s
  assign feedback = token_valid[8] && token_step[8] != 4'd0;

  for (genvar l = 0; l < LANES; l++) begin : lane
    atb_fp32_mul_fp8 u_multiply (
      .clk    (clk),
      .enable (1'b1),
      .a      (scale_q),
      .b      (code_q[8*l +: 8]),
      .y      (product[l])
    );

    atb_fp32_add u_add (
      .clk    (clk),
      .enable (1'b1),
      .a      (feedback ? sum[l] : addend_q[l]),
      .b      (product[l]),
      .y      (sum[l])
    );
  end

  // write back, cycle 10
  always_ff @(posedge clk) begin
    if (token_valid[9])
      lower_sum_q <= sum;
  end

  assign dk_wr_en = {2{token_valid[10] && !token_step[10][0]}} & {token_step[10][1], !token_step[10][1]};
  assign dv_wr_en = {2{token_valid[10] && token_step[10][0]}} & {token_step[10][1], !token_step[10][1]};
  assign acc_wr_addr = {token_round[10], token_step[10][3:2]};
  assign acc_wr_data = {sum, lower_sum_q};

  // dQ partials of the round, cycle 11 of its last step
  always_ff @(posedge clk) begin
    if (token_valid[0] && step_q == 4'd15) begin
      push_tile_q <= tile_q;
      push_slot_q <= slot_q;
    end
  end

  assign push = token_valid[11] && token_step[11] == 4'd15;
  assign push_value = sum;
  assign push_group = {token_round[11][3:1] + engine_id, token_round[11][0]};
  assign push_tile = push_tile_q;
  assign push_slot = push_slot_q;
  assign push_row_end = token_round[11] == 4'd15;

  // row events
  always_ff @(posedge clk) begin
    if (reset) begin
      update_start_q <= 1'b0;
      update_done_q <= 1'b0;
    end else begin
      update_start_q <= row_start;
      update_done_q <= token_valid[10] && token_step[10] == 4'd15 && token_round[10] == 4'd15;
    end
  end

  assign update_start = update_start_q;
  assign update_done = update_done_q;

  // the issue counter advances every cycle of a round
  logic [5:0] round_cycle;
  assign round_cycle = {step_q, 2'b00} - {2'b00, step_q} + {4'd0, phase_q};

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
    active_q && !boundary |=> active_q && round_cycle == $past(round_cycle) + 6'd1)
  else $error("%m: lanes stopped inside a round");

endmodule
