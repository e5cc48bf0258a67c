module atb_dq_accum #(
  parameter int GRANT_STAGES = 2,
  parameter int LINK_STAGES = 2,
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic [7:0]   link_valid,
  input  logic [39:0]  link_slot,
  input  logic [47:0]  link_dim,
  input  logic [255:0] link_value,
  input  logic [7:0]   link_row_end,
  output logic [7:0]   grant,
  output logic [15:0]  grant_bank,

  input  logic         flush_start,
  input  logic [5:0]   flush_rows,
  input  logic [31:0]  flush_scale,
  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [63:0]  dq_data,
  output logic         dq_last,

  output logic [1:0]   free_tile,
  output logic [5:0]   free_slots,
  output logic         clear_busy,
  output logic         flush_busy,
  output logic [7:0]   perf_commit_max,
  output logic         row_committed
);

  // an engine registers a grant on input and loads the partial into its output register
  localparam int ENGINE_STAGES = 2;
  localparam int ENTRY_STAGES = LINK_STAGES + 1;
  localparam int LEAD = GRANT_STAGES + ENGINE_STAGES + ENTRY_STAGES;
  localparam int WRITE_OFFSET = READ_LATENCY + 5;
  localparam int COMMIT_LIMIT = 12;

  logic         arrival;
  logic [2:0]   round;
  logic [31:0]  route;
  logic         free_phase;

  logic [3:0]   part_valid;
  logic [31:0]  part_addr;
  logic [3:0]   part_half;
  logic [127:0] part_value;
  logic [11:0]  part_engine;
  logic [3:0]   part_row_end;

  logic [3:0]   now_q;
  logic         clear_q;
  logic [7:0]   clear_addr_q;
  logic         clear_done;

  logic [3:0]   flush_read;
  logic [7:0]   flush_addr;
  logic [3:0]   flush_zero;
  logic [31:0]  flush_zero_addr;
  logic [255:0] bank_data;
  logic         pass;
  logic [4:0]   pass_slot;
  logic [31:0]  row_complete;

  logic [3:0]   commit_valid;
  logic [19:0]  commit_slot;
  logic [11:0]  commit_engine;
  logic [3:0]   commit_row_end;
  logic [15:0]  commit_age;
  logic [4:0]   latency [4];
  logic [4:0]   latency_max_q [4];
  logic [4:0]   latency_pair_q [2];
  logic [7:0]   perf_q;

  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [3:0]   bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic [3:0]   bist_error;

  // slot table
  atb_dq_table #(
    .LEAD         (LEAD),
    .WRITE_OFFSET (WRITE_OFFSET)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_enable (!clear_q),
    .grant        (grant),
    .grant_bank   (grant_bank),
    .arrival      (arrival),
    .round        (round),
    .route        (route),
    .free_phase   (free_phase)
  );

  // link entry and crossbar
  atb_dq_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_valid   (link_valid),
    .link_slot    (link_slot),
    .link_dim     (link_dim),
    .link_value   (link_value),
    .link_row_end (link_row_end),
    .arrival      (arrival),
    .round        (round),
    .route        (route),
    .part_valid   (part_valid),
    .part_addr    (part_addr),
    .part_half    (part_half),
    .part_value   (part_value),
    .part_engine  (part_engine),
    .part_row_end (part_row_end)
  );

  // bank clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
      clear_addr_q <= 8'd0;
    end else if (clear_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'd255)
        clear_q <= 1'b0;
    end
  end

  assign clear_done = clear_q && clear_addr_q == 8'd255;
  assign clear_busy = clear_q;

  // commit age reference
  always_ff @(posedge clk) begin
    if (!rst_n)
      now_q <= 4'd0;
    else
      now_q <= now_q + 4'd1;
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    atb_dq_bank #(
      .READ_LATENCY (READ_LATENCY)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_mode      (bist_mode),
      .now            (now_q),
      .part_valid     (part_valid[b]),
      .part_addr      (part_addr[8*b +: 8]),
      .part_half      (part_half[b]),
      .part_value     (part_value[32*b +: 32]),
      .part_engine    (part_engine[3*b +: 3]),
      .part_row_end   (part_row_end[b]),
      .flush_read     (flush_read[b]),
      .flush_addr     (flush_addr),
      .zero_write     (clear_q | flush_zero[b]),
      .zero_addr      (clear_q ? clear_addr_q : flush_zero_addr[8*b +: 8]),
      .read_data      (bank_data[64*b +: 64]),
      .commit_valid   (commit_valid[b]),
      .commit_slot    (commit_slot[5*b +: 5]),
      .commit_engine  (commit_engine[3*b +: 3]),
      .commit_row_end (commit_row_end[b]),
      .commit_age     (commit_age[4*b +: 4]),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data[b]),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_error     (bist_error[b])
    );
  end

  // flush
  atb_dq_flush #(
    .READ_LATENCY (READ_LATENCY),
    .DEPTH        (8)
  ) u_flush (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (flush_start),
    .start_rows     (flush_rows),
    .start_scale    (flush_scale),
    .free_phase     (free_phase),
    .clear_done     (clear_done),
    .row_complete   (row_complete),
    .bank_read      (flush_read),
    .bank_read_addr (flush_addr),
    .bank_zero      (flush_zero),
    .bank_zero_addr (flush_zero_addr),
    .bank_data      (bank_data),
    .pass           (pass),
    .pass_slot      (pass_slot),
    .busy           (flush_busy),
    .free_tile      (free_tile),
    .free_slots     (free_slots),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_data        (dq_data),
    .dq_last        (dq_last)
  );

  // row commits
  atb_dq_rows u_rows (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .commit_engine  (commit_engine),
    .commit_row_end (commit_row_end),
    .pass           (pass),
    .pass_slot      (pass_slot),
    .part_valid     (part_valid),
    .part_addr      (part_addr),
    .part_engine    (part_engine),
    .flush_read     (flush_read),
    .flush_slot     (flush_addr[7:3]),
    .row_complete   (row_complete),
    .row_committed  (row_committed)
  );

  // commit latency monitor
  // latencies count from the engine's output register, ahead of the link stages and the entry register
  always_comb begin
    for (int b = 0; b < 4; b++)
      latency[b] = 5'(commit_age[4*b +: 4]) + 5'(ENTRY_STAGES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        latency_max_q[b] <= '0;
      latency_pair_q[0] <= '0;
      latency_pair_q[1] <= '0;
      perf_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (commit_valid[b] && latency[b] > latency_max_q[b])
          latency_max_q[b] <= latency[b];
      end
      for (int p = 0; p < 2; p++) begin
        if (latency_max_q[2*p] > latency_max_q[2*p+1])
          latency_pair_q[p] <= latency_max_q[2*p];
        else
          latency_pair_q[p] <= latency_max_q[2*p+1];
      end
      if (latency_pair_q[0] > latency_pair_q[1])
        perf_q <= 8'(latency_pair_q[0]);
      else
        perf_q <= 8'(latency_pair_q[1]);
    end
  end

  assign perf_commit_max = perf_q;

  // spine bist over the four banks
  atb_bist_ctrl #(
    .ADDR_WIDTH      (8),
    .NUM_MACROS      (4),
    .HALF_DEPTH_MASK (4'b0000),
    .DATA_COPIES     (4)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .start        (bist_start),
    .bist_ce_full (bist_ce),
    /* verilator lint_off PINCONNECTEMPTY */
    .bist_ce_half (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .error_in     (bist_error),
    .done         (bist_done),
    .fail         (bist_fail)
  );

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
      for (int b = 0; b < 4; b++) begin
        if (commit_valid[b])
          assert (latency[b] <= 5'(COMMIT_LIMIT))
          else $error("%m: bank %0d committed %0d cycles after the partial left its engine", b, latency[b]);
      end
    end
  end

endmodule
