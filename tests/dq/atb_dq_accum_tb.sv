`timescale 1ns/1ps

module atb_dq_accum_tb;

  import dq_fp32::*;

  parameter int GRANT_STAGES = 2;
  parameter int LINK_STAGES = 2;

  localparam int ENGINES = 8;
  localparam int ENGINE_FIFO = 8;
  localparam int ROUND_CYCLES = 48;
  localparam int RESET_CYCLES = 40;
  localparam int COMMIT_LIMIT = 12;
  localparam int BIST_LIMIT = 2600;

  typedef struct packed {
    logic [1:0]  tile;
    logic [4:0]  slot;
    logic [5:0]  dim;
    logic [31:0] value;
    logic        row_end;
  } partial_t;

  typedef struct {
    int          tile;
    int          rows;
    logic [31:0] scale;
  } flush_t;

  typedef struct {
    int          at;
    flush_t      flush;
  } start_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic [7:0]   link_valid;
  logic [39:0]  link_slot;
  logic [47:0]  link_dim;
  logic [255:0] link_value;
  logic [7:0]   link_row_end;
  logic [7:0]   grant;
  logic [15:0]  grant_bank;
  logic         flush_start = 1'b0;
  logic [5:0]   flush_rows = '0;
  logic [31:0]  flush_scale = '0;
  logic         dq_valid;
  logic         dq_ready = 1'b1;
  logic [63:0]  dq_data;
  logic         dq_last;
  logic [1:0]   free_tile;
  logic [5:0]   free_slots;
  logic         clear_busy;
  logic         flush_busy;
  logic [7:0]   perf_commit_max;
  logic         row_committed;

  always #0.5555 clk = ~clk;

  atb_dq_accum #(
    .GRANT_STAGES (GRANT_STAGES),
    .LINK_STAGES  (LINK_STAGES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .link_valid      (link_valid),
    .link_slot       (link_slot),
    .link_dim        (link_dim),
    .link_value      (link_value),
    .link_row_end    (link_row_end),
    .grant           (grant),
    .grant_bank      (grant_bank),
    .flush_start     (flush_start),
    .flush_rows      (flush_rows),
    .flush_scale     (flush_scale),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_data         (dq_data),
    .dq_last         (dq_last),
    .free_tile       (free_tile),
    .free_slots      (free_slots),
    .clear_busy      (clear_busy),
    .flush_busy      (flush_busy),
    .perf_commit_max (perf_commit_max),
    .row_committed   (row_committed)
  );

  // options
  string       test_name = "step";
  string       stall_mode = "random";
  int          flush_delay = 800;
  int          skew [ENGINES];
  int          bad_free = 0;
  int          bad_slot = 0;
  int          extra_starts = 0;
  int          expect_bist = 0;

  // row stream
  int          row_tile [$];
  int          row_slot [$];
  bit          row_last_of_tile [$];
  logic [31:0] row_scale [$];
  int          row_starts [$];
  int          tile_count;
  bit          stream_on = 1'b0;
  int          stream_at [ENGINES];

  // engines
  partial_t    fifo [ENGINES][$];
  int          engine_row [ENGINES];
  int          engine_round [ENGINES];
  int          engine_timer [ENGINES];
  bit          engine_busy [ENGINES];
  bit          engine_holding [ENGINES];
  int          engine_stalls [ENGINES];
  int          engine_sent [ENGINES];
  logic [7:0]  grant_pipe [GRANT_STAGES+1];
  logic [15:0] bank_pipe [GRANT_STAGES+1];
  logic [1:0]  tile_pipe [GRANT_STAGES+1];
  logic [5:0]  slots_pipe [GRANT_STAGES+1];
  logic [7:0]  out_valid;
  partial_t    out_partial [ENGINES];
  logic [7:0]  link_pipe_valid [LINK_STAGES];
  partial_t    link_pipe [LINK_STAGES][ENGINES];
  bit          late_pending;
  partial_t    late_partial;

  // reference and checks
  logic [31:0] reference [4][32][64];
  int          row_ends [4][32];
  flush_t      flushes [$];
  start_t      starts [$];
  int          beat_slot;
  int          beat_index;
  int          cycle = 0;
  int          errors = 0;
  int          beats = 0;
  int          beats_expected = 0;
  int          rows_committed = 0;
  int          rows_expected = 0;
  int          forwards = 0;
  int          stall_left = 0;
  int          boundary_stalls = 0;
  int          last_bank_cycle [4];
  int          last_bank_word [4];
  int          clear_cycles = 0;

  assign link_valid = link_pipe_valid[LINK_STAGES-1];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      link_slot[5*e +: 5] = link_pipe[LINK_STAGES-1][e].slot;
      link_dim[6*e +: 6] = link_pipe[LINK_STAGES-1][e].dim;
      link_value[32*e +: 32] = link_pipe[LINK_STAGES-1][e].value;
      link_row_end[e] = link_pipe[LINK_STAGES-1][e].row_end;
    end
  end

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    int          exponent;
    value = $urandom;
    if ($urandom_range(15) == 0)
      return {value[31], 31'd0};
    exponent = $urandom_range(140, 112);
    return {value[31], 8'(exponent), value[22:0]};
  endfunction

  function automatic bit partial_free(partial_t p, logic [1:0] tile, logic [5:0] slots);
    return p.tile == tile - 2'd1 || (p.tile == tile && {1'b0, p.slot} < slots);
  endfunction

  // blocks of rows, each block ending its last tile short when needed
  task automatic add_block(int rows);
    logic [31:0] scale;
    int          first;
    scale = {1'b0, 8'($urandom_range(130, 122)), 23'($urandom)};
    for (int r = 0; r < rows; r++) begin
      first = row_tile.size();
      row_tile.push_back(tile_count % 4);
      row_slot.push_back(r % 32);
      row_scale.push_back(scale);
      row_starts.push_back(0);
      row_last_of_tile.push_back(r % 32 == 31 || r == rows - 1);
      if (r % 32 == 31 || r == rows - 1)
        tile_count++;
    end
    rows_expected += rows;
  endtask

  task automatic clear_stream();
    row_tile.delete();
    row_slot.delete();
    row_scale.delete();
    row_starts.delete();
    row_last_of_tile.delete();
    tile_count = 0;
    stream_on = 1'b0;
    flushes.delete();
    starts.delete();
    beat_slot = 0;
    beat_index = 0;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 32; s++) begin
        row_ends[t][s] = 0;
        for (int d = 0; d < 64; d++)
          reference[t][s][d] = '0;
      end
    end
  endtask

  task automatic start_stream();
    for (int e = 0; e < ENGINES; e++)
      stream_at[e] = cycle + 10 + skew[e];
    stream_on = 1'b1;
  endtask

  // engines, band stages and the sequencer's flush timing
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int i = 0; i <= GRANT_STAGES; i++) begin
        grant_pipe[i] <= '0;
        bank_pipe[i] <= '0;
        tile_pipe[i] <= '0;
        slots_pipe[i] <= '0;
      end
      out_valid <= '0;
      for (int i = 0; i < LINK_STAGES; i++)
        link_pipe_valid[i] <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        fifo[e].delete();
        engine_row[e] = 0;
        engine_round[e] = 0;
        engine_timer[e] = 0;
        engine_busy[e] = 1'b0;
        engine_holding[e] = 1'b0;
      end
      late_pending = 1'b0;
      flush_start <= 1'b0;
      for (int b = 0; b < 4; b++)
        last_bank_cycle[b] = -100;
    end else begin
      grant_pipe[0] <= grant;
      bank_pipe[0] <= grant_bank;
      tile_pipe[0] <= free_tile;
      slots_pipe[0] <= free_slots;
      for (int i = 1; i <= GRANT_STAGES; i++) begin
        grant_pipe[i] <= grant_pipe[i-1];
        bank_pipe[i] <= bank_pipe[i-1];
        tile_pipe[i] <= tile_pipe[i-1];
        slots_pipe[i] <= slots_pipe[i-1];
      end

      // send on grant
      for (int e = 0; e < ENGINES; e++) begin
        partial_t head;
        logic [1:0] bank;
        bit send;
        bank = bank_pipe[GRANT_STAGES][2*e +: 2];
        send = 1'b0;
        if (grant_pipe[GRANT_STAGES][e] && fifo[e].size() > 0) begin
          head = fifo[e][0];
          if (head.dim[1:0] == bank
              && (partial_free(head, tile_pipe[GRANT_STAGES], slots_pipe[GRANT_STAGES]) || (bad_free != 0 && e == 3)))
            send = 1'b1;
        end
        if (send) begin
          void'(fifo[e].pop_front());
          reference[head.tile][head.slot][head.dim] = add(reference[head.tile][head.slot][head.dim], head.value);
          if (cycle - last_bank_cycle[bank] < 8 && last_bank_word[bank] == int'({head.tile, head.slot, head.dim[5:3]}))
            forwards++;
          last_bank_cycle[bank] = cycle;
          last_bank_word[bank] = int'({head.tile, head.slot, head.dim[5:3]});
          engine_sent[e]++;
          if (head.row_end)
            row_ends[head.tile][head.slot]++;
        end
        // one partial of engine 5 leaves a cycle after its grant
        if (send && bad_slot != 0 && e == 5 && engine_sent[e] == 100) begin
          late_pending = 1'b1;
          late_partial = head;
          send = 1'b0;
        end else if (e == 5 && late_pending && !send) begin
          late_pending = 1'b0;
          head = late_partial;
          send = 1'b1;
        end
        out_valid[e] <= send;
        out_partial[e] <= head;
      end
      link_pipe_valid[0] <= out_valid;
      link_pipe[0] <= out_partial;
      for (int i = 1; i < LINK_STAGES; i++) begin
        link_pipe_valid[i] <= link_pipe_valid[i-1];
        link_pipe[i] <= link_pipe[i-1];
      end

      // rounds of the update phase
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_busy[e]) begin
          engine_timer[e]--;
          if (engine_timer[e] == 0) begin
            engine_busy[e] = 1'b0;
            engine_holding[e] = 1'b1;
          end
        end
        if (engine_holding[e]) begin
          if (fifo[e].size() <= ENGINE_FIFO - 4) begin
            int group;
            int row;
            row = engine_row[e];
            group = (engine_round[e] + 2 * e) % 16;
            for (int b = 0; b < 4; b++) begin
              partial_t p;
              p.tile = 2'(row_tile[row]);
              p.slot = 5'(row_slot[row]);
              p.dim = 6'(4 * group + b);
              p.value = random_value();
              p.row_end = engine_round[e] == 15 && b == 3;
              fifo[e].push_back(p);
            end
            engine_holding[e] = 1'b0;
            engine_round[e]++;
            if (engine_round[e] == 16) begin
              engine_round[e] = 0;
              engine_row[e]++;
            end
          end else begin
            engine_stalls[e]++;
          end
        end
        if (stream_on && !engine_busy[e] && !engine_holding[e] && engine_row[e] < row_tile.size()
            && cycle >= stream_at[e]) begin
          engine_busy[e] = 1'b1;
          engine_timer[e] = ROUND_CYCLES;
          if (engine_round[e] == 0) begin
            int row;
            row = engine_row[e];
            row_starts[row]++;
            if (row_starts[row] == ENGINES && row_last_of_tile[row] != 0) begin
              start_t s;
              s.at = cycle + flush_delay;
              s.flush.tile = row_tile[row];
              s.flush.rows = row_slot[row] + 1;
              s.flush.scale = row_scale[row];
              starts.push_back(s);
            end
          end
        end
      end

      // flush starts
      flush_start <= 1'b0;
      if (starts.size() > 0 && cycle >= starts[0].at) begin
        start_t s;
        s = starts.pop_front();
        flush_start <= 1'b1;
        flush_rows <= 6'(s.flush.rows);
        flush_scale <= s.flush.scale;
        flushes.push_back(s.flush);
        beats_expected += 32 * s.flush.rows;
        // the same start repeated in the next three cycles
        if (extra_starts > 0) begin
          extra_starts--;
          starts.push_front(s);
        end
      end
    end
  end

  // dq sink
  always @(posedge clk) begin
    if (rst_n && dq_valid && dq_ready) begin
      flush_t      f;
      logic [31:0] low;
      logic [31:0] high;
      int          dim;
      bit          last;
      if (flushes.size() == 0) begin
        errors++;
        $display("BENCH FAIL: cycle %0d beat without a flush", cycle);
      end else begin
        f = flushes[0];
        dim = 8 * (beat_index / 4) + beat_index % 4;
        low = mul(reference[f.tile][beat_slot][dim], f.scale);
        high = mul(reference[f.tile][beat_slot][dim + 4], f.scale);
        last = beat_slot == f.rows - 1 && beat_index == 31;
        if (row_ends[f.tile][beat_slot] != ENGINES) begin
          errors++;
          if (errors < 10)
            $display("BENCH FAIL: cycle %0d tile %0d slot %0d flushed after %0d of its row ends",
                     cycle, f.tile, beat_slot, row_ends[f.tile][beat_slot]);
        end
        if (dq_data !== {high, low} || dq_last !== last) begin
          errors++;
          if (errors < 10)
            $display("BENCH FAIL: cycle %0d tile %0d slot %0d beat %0d data %h last %b, expected %h last %b",
                     cycle, f.tile, beat_slot, beat_index, dq_data, dq_last, {high, low}, last);
        end
        beats++;
        beat_index++;
        if (beat_index == 32) begin
          for (int d = 0; d < 64; d++)
            reference[f.tile][beat_slot][d] = '0;
          row_ends[f.tile][beat_slot] = 0;
          beat_index = 0;
          beat_slot++;
          if (beat_slot == f.rows) begin
            beat_slot = 0;
            void'(flushes.pop_front());
          end
        end
      end
    end
  end

  // dq_ready pattern
  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      dq_ready <= 1'b0;
    end else begin
      dq_ready <= 1'b1;
      if (stall_mode != "none" && $urandom_range(19) == 0) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 70)
          stall_left = $urandom_range(8, 1);
        else if (pick < 95)
          stall_left = $urandom_range(100, 9);
        else
          stall_left = $urandom_range(2000, 101);
      end
      // a long stop at the first beat of a tile, while the next tile's partials pile up
      if (stall_mode == "boundary" && dq_valid && beat_slot == 0 && beat_index == 0 && boundary_stalls == 0) begin
        boundary_stalls++;
        stall_left = 6000;
        dq_ready <= 1'b0;
      end
    end
  end

  // monitors
  always @(posedge clk) begin
    if (rst_n && row_committed)
      rows_committed++;
    if (rst_n && clear_busy)
      clear_cycles++;
  end

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    clear_stream();
    rows_expected = 0;
    beats_expected = 0;
    beats = 0;
    rows_committed = 0;
    rst_n <= 1'b1;
    clear_cycles = 0;
    @(posedge clk);
    while (clear_busy)
      @(posedge clk);
    if (clear_cycles != 256) begin
      errors++;
      $display("BENCH FAIL: bank clear took %0d cycles", clear_cycles);
    end
    if (free_slots != 6'd32 || free_tile != 2'd0) begin
      @(posedge clk);
      if (free_slots != 6'd32 || free_tile != 2'd0) begin
        errors++;
        $display("BENCH FAIL: free pointer %0d/%0d after the clear", free_tile, free_slots);
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit engines_done;
      engines_done = 1'b1;
      for (int e = 0; e < ENGINES; e++)
        if (engine_row[e] < row_tile.size() || fifo[e].size() != 0)
          engines_done = 1'b0;
      if (engines_done && starts.size() == 0 && flushes.size() == 0 && !flush_busy)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      errors++;
      $display("BENCH FAIL: traffic still running after %0d cycles", limit);
    end
  endtask

  task automatic run_bist(int expected_fail);
    int waited;
    bist_mode <= 1'b1;
    repeat (4) @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    waited = 0;
    while (!bist_done && waited < 2 * BIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("bist finished after %0d cycles, fail %b", waited, bist_fail);
    if (!bist_done || waited > BIST_LIMIT) begin
      errors++;
      $display("BENCH FAIL: bist took %0d cycles", waited);
    end
    if (bist_fail != 4'(expected_fail)) begin
      errors++;
      $display("BENCH FAIL: bist fail %b, expected %b", bist_fail, 4'(expected_fail));
    end
    bist_mode <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    int reset_at;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stall=%s", stall_mode));
    void'($value$plusargs("flush_delay=%d", flush_delay));
    void'($value$plusargs("expect_bist=%h", expect_bist));
    bad_free = $test$plusargs("bad_free");
    bad_slot = $test$plusargs("bad_slot");
    if ($test$plusargs("bad_start"))
      extra_starts = 3;
    for (int e = 0; e < ENGINES; e++)
      skew[e] = 0;

    core_reset();

    case (test_name)
      // engines in step, short tiles inside and at the end of blocks
      "step": begin
        add_block(40);
        add_block(5);
        add_block(33);
        start_stream();
        wait_idle(400000);
      end
      // each engine two rounds behind the one before, so neighbours hit a word six cycles apart
      "skew": begin
        for (int e = 0; e < ENGINES; e++)
          skew[e] = 2 * ROUND_CYCLES * e;
        add_block(36);
        add_block(3);
        start_stream();
        wait_idle(400000);
      end
      // uneven skews and a long dq stop at the first tile boundary
      "jitter": begin
        for (int e = 0; e < ENGINES; e++)
          skew[e] = $urandom_range(300);
        add_block(70);
        start_stream();
        wait_idle(400000);
      end
      // a core reset in the middle of a tile, then fresh blocks
      "reset": begin
        add_block(40);
        start_stream();
        reset_at = cycle + 20000 + $urandom_range(3000);
        while (cycle < reset_at)
          @(posedge clk);
        core_reset();
        for (int e = 0; e < ENGINES; e++)
          skew[e] = $urandom_range(100);
        add_block(34);
        start_stream();
        wait_idle(400000);
      end
      // memory test between two functional runs, or alone with a stuck bit
      "bist": begin
        if (expect_bist != 0) begin
          run_bist(expect_bist);
        end else begin
          add_block(4);
          start_stream();
          wait_idle(100000);
          run_bist(0);
          core_reset();
          add_block(3);
          start_stream();
          wait_idle(100000);
        end
      end
      default: begin
        errors++;
        $display("BENCH FAIL: unknown test %s", test_name);
      end
    endcase

    repeat (20) @(posedge clk);
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d: %0d partials sent, lanes stopped %0d cycles", e, engine_sent[e], engine_stalls[e]);
    $display("%0d dq beats, %0d rows committed, %0d partials forwarded in flight", beats, rows_committed, forwards);
    $display("largest commit latency %0d cycles", perf_commit_max);
    if (beats != beats_expected) begin
      errors++;
      $display("BENCH FAIL: %0d beats, expected %0d", beats, beats_expected);
    end
    if (rows_committed != rows_expected) begin
      errors++;
      $display("BENCH FAIL: %0d row commits, expected %0d", rows_committed, rows_expected);
    end
    if ((rows_expected != 0 && perf_commit_max == 0) || int'(perf_commit_max) > COMMIT_LIMIT) begin
      errors++;
      $display("BENCH FAIL: commit latency %0d", perf_commit_max);
    end
    if (test_name == "skew" && forwards == 0) begin
      errors++;
      $display("BENCH FAIL: no partial met another one in flight");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
