module atb_engine_dot (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [2:0]  row,
  input  logic        stage_busy,
  input  logic        key_busy,
  input  logic        value_busy,
  output logic        stage_rd_en,
  output logic [6:0]  stage_rd_addr,
  input  logic [63:0] stage_rd_data,
  output logic        key_rd_en,
  output logic        value_rd_en,
  output logic [6:0]  kv_rd_addr,
  input  logic [63:0] key_rd_data,
  input  logic [63:0] value_rd_data,
  output logic        sum_valid,
  output logic        sum_is_dp,
  output logic [31:0] sum_value
);

  // a macro read requested in cycle c is in rd_data in cycle c+3
  localparam int READ_LATENCY = 3;

  // read, operand register, three product stages
  localparam int PRODUCT_DELAY = READ_LATENCY + 4;

  logic        active_q;
  logic        waiting_q;
  logic [2:0]  row_q;
  logic [3:0]  key_q;
  logic        second_q;
  logic [2:0]  word_q;
  logic        kv_free;
  logic        last_op;

  logic [READ_LATENCY:1] stage_pipe_q;
  logic [PRODUCT_DELAY:1] kv_pipe_q;
  logic [PRODUCT_DELAY:1] second_pipe_q;
  logic [PRODUCT_DELAY:1] first_word_pipe_q;
  logic [PRODUCT_DELAY:1] last_word_pipe_q;

  logic [63:0] code_q;
  logic [63:0] weight_q;
  logic [39:0] product;
  logic [42:0] total_q;
  logic        total_done_q;
  logic        total_second_q;
  logic [2:1]  convert_pipe_q;
  logic [2:1]  convert_second_q;
  logic [31:0] converted;

  // operand reads
  // each product needs a staging word and a K or V word; the staging read goes first, and the
  // K or V read follows in the same cycle or as soon as that macro is free
  assign kv_free = second_q ? !value_busy : !key_busy;
  assign stage_rd_en = active_q && !waiting_q && !stage_busy;
  assign stage_rd_addr = {row_q, second_q, word_q};
  assign key_rd_en = active_q && (waiting_q || !stage_busy) && kv_free && !second_q;
  assign value_rd_en = active_q && (waiting_q || !stage_busy) && kv_free && second_q;
  assign kv_rd_addr = {key_q, word_q};
  assign last_op = key_q == 4'd15 && second_q && word_q == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      waiting_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      waiting_q <= 1'b0;
    end else if (key_rd_en || value_rd_en) begin
      waiting_q <= 1'b0;
      if (last_op)
        active_q <= 1'b0;
    end else if (stage_rd_en) begin
      waiting_q <= 1'b1;
    end
  end

  // operation order: key, then q with K, then dO with V, then word
  always_ff @(posedge clk) begin
    if (start) begin
      row_q <= row;
      key_q <= 4'd0;
      second_q <= 1'b0;
      word_q <= 3'd0;
    end else if (key_rd_en || value_rd_en) begin
      word_q <= word_q + 3'd1;
      if (word_q == 3'd7) begin
        second_q <= !second_q;
        if (second_q)
          key_q <= key_q + 4'd1;
      end
    end
  end

  // read tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_pipe_q <= '0;
      kv_pipe_q <= '0;
    end else begin
      stage_pipe_q <= {stage_pipe_q[READ_LATENCY-1:1], stage_rd_en};
      kv_pipe_q <= {kv_pipe_q[PRODUCT_DELAY-1:1], key_rd_en || value_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    second_pipe_q <= {second_pipe_q[PRODUCT_DELAY-1:1], second_q};
    first_word_pipe_q <= {first_word_pipe_q[PRODUCT_DELAY-1:1], word_q == 3'd0};
    last_word_pipe_q <= {last_word_pipe_q[PRODUCT_DELAY-1:1], word_q == 3'd7};
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (stage_pipe_q[READ_LATENCY])
      code_q <= stage_rd_data;
    if (kv_pipe_q[READ_LATENCY])
      weight_q <= second_pipe_q[READ_LATENCY] ? value_rd_data : key_rd_data;
  end

  atb_fp8_dot8 u_dot (
    .clk    (clk),
    .enable (1'b1),
    .a      (code_q),
    .b      (weight_q),
    .y      (product)
  );

  // exact sum of the eight word products
  always_ff @(posedge clk) begin
    if (kv_pipe_q[PRODUCT_DELAY]) begin
      if (first_word_pipe_q[PRODUCT_DELAY])
        total_q <= {{3{product[39]}}, product};
      else
        total_q <= total_q + {{3{product[39]}}, product};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_done_q <= 1'b0;
      convert_pipe_q <= '0;
    end else begin
      total_done_q <= kv_pipe_q[PRODUCT_DELAY] && last_word_pipe_q[PRODUCT_DELAY];
      convert_pipe_q <= {convert_pipe_q[1], total_done_q};
    end
  end

  always_ff @(posedge clk) begin
    total_second_q <= second_pipe_q[PRODUCT_DELAY];
    convert_second_q <= {convert_second_q[1], total_second_q};
  end

  atb_fix_to_fp32 u_convert (
    .clk    (clk),
    .enable (1'b1),
    .x      (total_q),
    .y      (converted)
  );

  assign sum_valid = convert_pipe_q[2];
  assign sum_is_dp = convert_second_q[2];
  assign sum_value = converted;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q)
      assert (!(start && active_q))
      else $error("%m: dot products of a row started while the previous row was in progress");
  end

endmodule
