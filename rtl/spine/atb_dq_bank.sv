module atb_dq_bank #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic [3:0]  now,

  input  logic        part_valid,
  input  logic [7:0]  part_addr,
  input  logic        part_half,
  input  logic [31:0] part_value,
  input  logic [2:0]  part_engine,
  input  logic        part_row_end,

  input  logic        flush_read,
  input  logic [7:0]  flush_addr,
  input  logic        zero_write,
  input  logic [7:0]  zero_addr,
  output logic [63:0] read_data,

  output logic        commit_valid,
  output logic [4:0]  commit_slot,
  output logic [2:0]  commit_engine,
  output logic        commit_row_end,
  output logic [3:0]  commit_age,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  localparam int ADD_LATENCY = 3;

  logic        wait_valid_q [1:READ_LATENCY];
  logic [7:0]  wait_addr_q [1:READ_LATENCY];
  logic        wait_half_q [1:READ_LATENCY];
  logic [31:0] wait_value_q [1:READ_LATENCY];
  logic [2:0]  wait_engine_q [1:READ_LATENCY];
  logic        wait_row_end_q [1:READ_LATENCY];
  logic [3:0]  wait_stamp_q [1:READ_LATENCY];
  logic        forward_q;

  logic [63:0] word;
  logic [31:0] add_a_q;
  logic [31:0] add_b_q;
  logic [31:0] sum;
  logic        add_enable;

  logic        sum_valid_q [0:ADD_LATENCY];
  logic [7:0]  sum_addr_q [0:ADD_LATENCY];
  logic        sum_half_q [0:ADD_LATENCY];
  logic [31:0] sum_keep_q [0:ADD_LATENCY];
  logic [2:0]  sum_engine_q [0:ADD_LATENCY];
  logic        sum_row_end_q [0:ADD_LATENCY];
  logic [3:0]  sum_stamp_q [0:ADD_LATENCY];

  logic        back_valid_q;
  logic [7:0]  back_addr_q;
  logic [63:0] back_data_q;
  logic [2:0]  back_engine_q;
  logic        back_row_end_q;
  logic [3:0]  back_stamp_q;

  // read wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= READ_LATENCY; i++)
        wait_valid_q[i] <= 1'b0;
    end else begin
      wait_valid_q[1] <= part_valid;
      for (int i = 2; i <= READ_LATENCY; i++)
        wait_valid_q[i] <= wait_valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    wait_addr_q[1] <= part_addr;
    wait_half_q[1] <= part_half;
    wait_value_q[1] <= part_value;
    wait_engine_q[1] <= part_engine;
    wait_row_end_q[1] <= part_row_end;
    wait_stamp_q[1] <= now;
    for (int i = 2; i <= READ_LATENCY; i++) begin
      wait_addr_q[i] <= wait_addr_q[i-1];
      wait_half_q[i] <= wait_half_q[i-1];
      wait_value_q[i] <= wait_value_q[i-1];
      wait_engine_q[i] <= wait_engine_q[i-1];
      wait_row_end_q[i] <= wait_row_end_q[i-1];
      wait_stamp_q[i] <= wait_stamp_q[i-1];
    end
  end

  // hazard compare
  // one cycle before the read data returns, the word written back in this cycle is the only
  // one the read cannot have seen, and the write-back register keeps it for the select
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_q <= 1'b0;
    else
      forward_q <= wait_valid_q[READ_LATENCY-1] && back_valid_q
                   && wait_addr_q[READ_LATENCY-1] == back_addr_q;
  end

  // forward select
  assign word = forward_q ? back_data_q : read_data;

  // operands, with the untouched half of the word kept for the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= ADD_LATENCY; i++)
        sum_valid_q[i] <= 1'b0;
    end else begin
      sum_valid_q[0] <= wait_valid_q[READ_LATENCY];
      for (int i = 1; i <= ADD_LATENCY; i++)
        sum_valid_q[i] <= sum_valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    add_a_q <= wait_half_q[READ_LATENCY] ? word[63:32] : word[31:0];
    add_b_q <= wait_value_q[READ_LATENCY];
    sum_keep_q[0] <= wait_half_q[READ_LATENCY] ? word[31:0] : word[63:32];
    sum_addr_q[0] <= wait_addr_q[READ_LATENCY];
    sum_half_q[0] <= wait_half_q[READ_LATENCY];
    sum_engine_q[0] <= wait_engine_q[READ_LATENCY];
    sum_row_end_q[0] <= wait_row_end_q[READ_LATENCY];
    sum_stamp_q[0] <= wait_stamp_q[READ_LATENCY];
    for (int i = 1; i <= ADD_LATENCY; i++) begin
      sum_addr_q[i] <= sum_addr_q[i-1];
      sum_half_q[i] <= sum_half_q[i-1];
      sum_keep_q[i] <= sum_keep_q[i-1];
      sum_engine_q[i] <= sum_engine_q[i-1];
      sum_row_end_q[i] <= sum_row_end_q[i-1];
      sum_stamp_q[i] <= sum_stamp_q[i-1];
    end
  end

  // add
  always_comb begin
    add_enable = 1'b0;
    for (int i = 0; i < ADD_LATENCY; i++)
      add_enable = add_enable | sum_valid_q[i];
  end

  atb_fp32_add u_add (
    .clk    (clk),
    .enable (add_enable),
    .a      (add_a_q),
    .b      (add_b_q),
    .y      (sum)
  );

  // write-back
  always_ff @(posedge clk) begin
    if (!rst_n)
      back_valid_q <= 1'b0;
    else
      back_valid_q <= sum_valid_q[ADD_LATENCY];
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q[ADD_LATENCY]) begin
      back_addr_q <= sum_addr_q[ADD_LATENCY];
      if (sum_half_q[ADD_LATENCY])
        back_data_q <= {sum, sum_keep_q[ADD_LATENCY]};
      else
        back_data_q <= {sum_keep_q[ADD_LATENCY], sum};
      back_engine_q <= sum_engine_q[ADD_LATENCY];
      back_row_end_q <= sum_row_end_q[ADD_LATENCY];
      back_stamp_q <= sum_stamp_q[ADD_LATENCY];
    end
  end

  assign commit_valid = back_valid_q;
  assign commit_slot = back_addr_q[7:3];
  assign commit_engine = back_engine_q;
  assign commit_row_end = back_row_end_q;
  assign commit_age = now - back_stamp_q;

  // bank macro
  atb_sram_256x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (part_valid | flush_read),
    .rd_addr     (part_valid ? part_addr : flush_addr),
    .wr_en       (back_valid_q | zero_write),
    .wr_addr     (back_valid_q ? back_addr_q : zero_addr),
    .wr_data     (back_data_q & {64{back_valid_q}}),
    .rd_data     (read_data),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // port and hazard window checks
  // a second message to a word is safe exactly 6 cycles after the first, when the forward
  // catches it, or once the first has been written back
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      assert ($onehot0({part_valid, flush_read, back_valid_q, zero_write}))
      else $error("%m: two accesses to the bank port in one cycle");
      for (int i = 1; i <= READ_LATENCY; i++) begin
        if (i != 6)
          assert (!(part_valid && wait_valid_q[i] && wait_addr_q[i] == part_addr))
          else $error("%m: word %0d hit again %0d cycles after its read", part_addr, i);
      end
      for (int i = 0; i <= ADD_LATENCY; i++) begin
        if (READ_LATENCY + 1 + i != 6)
          assert (!(part_valid && sum_valid_q[i] && sum_addr_q[i] == part_addr))
          else $error("%m: word %0d hit again %0d cycles after its read", part_addr, READ_LATENCY + 1 + i);
      end
    end
  end

endmodule
