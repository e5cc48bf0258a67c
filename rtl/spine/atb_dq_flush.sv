module atb_dq_flush #(
  parameter int READ_LATENCY = 3,
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [5:0]   start_rows,
  input  logic [31:0]  start_scale,
  input  logic         free_phase,
  input  logic         clear_done,
  input  logic [31:0]  row_complete,

  output logic [3:0]   bank_read,
  output logic [7:0]   bank_read_addr,
  output logic [3:0]   bank_zero,
  output logic [31:0]  bank_zero_addr,
  input  logic [255:0] bank_data,

  output logic         pass,
  output logic [4:0]   pass_slot,
  output logic         busy,
  output logic [1:0]   free_tile,
  output logic [5:0]   free_slots,

  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [63:0]  dq_data,
  output logic         dq_last
);

  localparam int MUL_LATENCY = 3;
  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  logic [1:0]  pending_q;
  logic [5:0]  pending_rows_q [2];
  logic [31:0] pending_scale_q [2];
  logic        queued;
  logic        take_queued;
  logic [1:0]  pending_next;
  logic        active_q;
  logic        reading_q;
  logic [5:0]  rows_q;
  logic [31:0] scale_q;
  logic [4:0]  slot_q;
  logic [4:0]  beat_q;
  logic [COUNT_WIDTH-1:0] reserved_q;

  logic        pipe_busy;
  logic        launch;
  logic        hold_start;
  logic        issue;
  logic        last_slot;
  logic        pop;

  logic [3:0]  zero_pending_q;
  logic [7:0]  zero_addr_q [4];
  logic        pass_q;
  logic [4:0]  pass_slot_q;
  logic        pass_last;

  logic        read_valid_q [1:READ_LATENCY];
  logic [1:0]  read_bank_q [1:READ_LATENCY];
  logic        read_last_q [1:READ_LATENCY];
  logic [63:0] raw_q;
  logic        mul_valid_q [0:MUL_LATENCY];
  logic        mul_last_q [0:MUL_LATENCY];
  logic        mul_enable;
  logic [31:0] scaled_low;
  logic [31:0] scaled_high;
  logic [64:0] head;

  // start and queue
  // A start that finds the previous flush still running, or its products still in the
  // multipliers, waits in the pending registers so the scale never changes under a beat. Two
  // starts can wait behind a held flush, in the order they came (see the specification, dQ
  // accumulator, Flush): entry 0 is the older.
  assign queued = pending_q != 2'd0;
  assign launch = !active_q && !pipe_busy && (queued || start);
  assign take_queued = launch && queued;
  assign hold_start = start && !(launch && !queued);
  assign pending_next = pending_q + 2'(hold_start) - 2'(take_queued);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= 2'd0;
    else
      pending_q <= pending_next;
  end

  always_ff @(posedge clk) begin
    if (take_queued) begin
      pending_rows_q[0] <= pending_rows_q[1];
      pending_scale_q[0] <= pending_scale_q[1];
    end
    if (hold_start) begin
      pending_rows_q[pending_next[1]] <= start_rows;
      pending_scale_q[pending_next[1]] <= start_scale;
    end
  end

  // slot and beat sequencer
  assign last_slot = (slot_q == 5'(rows_q - 6'd1));
  assign issue = reading_q && free_phase && row_complete[slot_q] && (reserved_q < COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      reading_q <= 1'b0;
      slot_q <= '0;
      beat_q <= '0;
    end else if (launch) begin
      active_q <= 1'b1;
      reading_q <= 1'b1;
      slot_q <= '0;
      beat_q <= '0;
    end else begin
      if (issue) begin
        beat_q <= beat_q + 5'd1;
        if (beat_q == 5'd31) begin
          slot_q <= slot_q + 5'd1;
          if (last_slot)
            reading_q <= 1'b0;
        end
      end
      if (pass_q && pass_last)
        active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      rows_q <= queued ? pending_rows_q[0] : start_rows;
      scale_q <= queued ? pending_scale_q[0] : start_scale;
    end
  end

  // bank reads, one bank a beat
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_read[b] = issue && beat_q[1:0] == 2'(b);
  end

  assign bank_read_addr = {slot_q, beat_q[4:2]};

  // zero write-back in the next free cycle of the bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_zero[b] = zero_pending_q[b] && free_phase && !bank_read[b];
      bank_zero_addr[8*b +: 8] = zero_addr_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      zero_pending_q <= '0;
    else
      zero_pending_q <= (zero_pending_q & ~bank_zero) | bank_read;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b])
        zero_addr_q[b] <= bank_read_addr;
    end
  end

  // slot passed
  // bank 3 holds the last beat of a slot and its zero is always the slot's last write
  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_q <= 1'b0;
    else
      pass_q <= bank_zero[3] && zero_addr_q[3][2:0] == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (bank_zero[3])
      pass_slot_q <= zero_addr_q[3][7:3];
  end

  assign pass_last = (pass_slot_q == 5'(rows_q - 6'd1));
  assign pass = pass_q;
  assign pass_slot = pass_slot_q;

  // free-slot pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tile <= 2'd0;
      free_slots <= 6'd0;
    end else if (clear_done) begin
      free_slots <= 6'd32;
    end else if (pass_q) begin
      if (pass_slot_q == 5'd0)
        free_tile <= free_tile + 2'd1;
      if (pass_last)
        free_slots <= 6'd32;
      else
        free_slots <= {1'b0, pass_slot_q} + 6'd1;
    end
  end

  // read data to the multipliers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= READ_LATENCY; i++)
        read_valid_q[i] <= 1'b0;
      for (int i = 0; i <= MUL_LATENCY; i++)
        mul_valid_q[i] <= 1'b0;
    end else begin
      read_valid_q[1] <= issue;
      for (int i = 2; i <= READ_LATENCY; i++)
        read_valid_q[i] <= read_valid_q[i-1];
      mul_valid_q[0] <= read_valid_q[READ_LATENCY];
      for (int i = 1; i <= MUL_LATENCY; i++)
        mul_valid_q[i] <= mul_valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q[1] <= beat_q[1:0];
    read_last_q[1] <= beat_q == 5'd31 && last_slot;
    for (int i = 2; i <= READ_LATENCY; i++) begin
      read_bank_q[i] <= read_bank_q[i-1];
      read_last_q[i] <= read_last_q[i-1];
    end
    raw_q <= bank_data[64*read_bank_q[READ_LATENCY] +: 64];
    mul_last_q[0] <= read_last_q[READ_LATENCY];
    for (int i = 1; i <= MUL_LATENCY; i++)
      mul_last_q[i] <= mul_last_q[i-1];
  end

  always_comb begin
    pipe_busy = 1'b0;
    mul_enable = 1'b0;
    for (int i = 1; i <= READ_LATENCY; i++)
      pipe_busy = pipe_busy | read_valid_q[i];
    for (int i = 0; i < MUL_LATENCY; i++) begin
      pipe_busy = pipe_busy | mul_valid_q[i];
      mul_enable = mul_enable | mul_valid_q[i];
    end
  end

  // scaling
  atb_fp32_mul u_mul_low (
    .clk    (clk),
    .enable (mul_enable),
    .a      (raw_q[31:0]),
    .b      (scale_q),
    .y      (scaled_low)
  );

  atb_fp32_mul u_mul_high (
    .clk    (clk),
    .enable (mul_enable),
    .a      (raw_q[63:32]),
    .b      (scale_q),
    .y      (scaled_high)
  );

  // output buffer
  // a read is issued only while the buffer has room for every beat in flight
  assign pop = dq_valid && dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_q <= '0;
    else
      reserved_q <= reserved_q + COUNT_WIDTH'(issue) - COUNT_WIDTH'(pop);
  end

  atb_dq_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (mul_valid_q[MUL_LATENCY]),
    .push_data ({mul_last_q[MUL_LATENCY], scaled_high, scaled_low}),
    .pop       (pop),
    .out_valid (dq_valid),
    .out_data  (head)
  );

  assign dq_data = head[63:0];
  assign dq_last = head[64];

  assign busy = active_q || queued || reserved_q != '0;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      assert (!(hold_start && pending_q == 2'd2 && !launch))
      else $error("%m: flush start while two are still queued");
      assert ((zero_pending_q & bank_read) == '0)
      else $error("%m: bank read again before its zero was written");
    end
  end

endmodule
