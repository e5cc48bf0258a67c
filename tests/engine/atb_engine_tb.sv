`timescale 1ns/1ps

module atb_engine_tb;

  localparam int ENGINE = 3;
  localparam int MAX_BLOCKS = 4;
  localparam int MAX_ROWS = 256;
  localparam int ROW_INTERVAL = 768;

  localparam logic [2:0] OP_ROW = 3'd0;
  localparam logic [2:0] OP_ROW_TAIL = 3'd1;
  localparam logic [2:0] OP_ROW_LAST = 3'd2;
  localparam logic [2:0] OP_KV = 3'd3;
  localparam logic [2:0] OP_CONTEXT = 3'd4;
  localparam logic [2:0] OP_GO = 3'd5;
  localparam logic [2:0] OP_DRAIN = 3'd6;
  localparam logic [2:0] OP_BIST_START = 3'd7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bcast_valid = 1'b0;
  logic [2:0]  bcast_op = '0;
  logic [2:0]  bcast_sel = '0;
  logic [63:0] bcast_data = '0;
  logic [1:0]  free_tile = 2'd0;
  logic [5:0]  free_slots = 6'd32;
  logic        part_grant = 1'b0;
  logic [1:0]  part_grant_bank = '0;
  logic        dbus_credit = 1'b0;
  logic        part_valid;
  logic [4:0]  part_slot;
  logic [5:0]  part_dim;
  logic [31:0] part_value;
  logic        part_row_end;
  logic        dbus_valid;
  logic [63:0] dbus_data;
  logic        update_start;
  logic        update_done;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic [1:0]  scan_out;

  atb_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .engine_id       (3'(ENGINE)),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .bist_mode       (bist_mode),
    .bcast_valid     (bcast_valid),
    .bcast_op        (bcast_op),
    .bcast_sel       (bcast_sel),
    .bcast_data      (bcast_data),
    .free_tile       (free_tile),
    .free_slots      (free_slots),
    .part_grant      (part_grant),
    .part_grant_bank (part_grant_bank),
    .part_valid      (part_valid),
    .part_slot       (part_slot),
    .part_dim        (part_dim),
    .part_value      (part_value),
    .part_row_end    (part_row_end),
    .dbus_credit     (dbus_credit),
    .dbus_valid      (dbus_valid),
    .dbus_data       (dbus_data),
    .update_start    (update_start),
    .update_done     (update_done),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  always #0.5 clk = !clk;

  // test data
  logic [79:0] params [MAX_BLOCKS];
  logic [63:0] kv [MAX_BLOCKS * 256];
  logic [63:0] rows [MAX_ROWS * 17];
  logic [0:0]  last [MAX_ROWS];
  logic [1:0]  tiles [MAX_ROWS];
  logic [44:0] partials [MAX_ROWS * 64];
  logic [63:0] drain [MAX_BLOCKS * 1024];

  int blocks;
  int block_rows [MAX_BLOCKS];
  int block_first [MAX_BLOCKS];
  int total_rows;

  // options
  string case_dir;
  int stops;
  int hold_tile;
  int hold_slot;
  int hold_cycles;
  int grant_phase;
  int credit_gap;
  int bist_expect;
  int run_bist;
  int inner_stop;
  int seed;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // broadcast bus, shared by the control and row processes
  bit bus_busy = 0;

  task automatic send(input logic [2:0] op, input logic [2:0] sel, input logic [63:0] payload);
    while (bus_busy)
      @(posedge clk);
    bus_busy = 1;
    @(negedge clk);
    bcast_valid = 1'b1;
    bcast_op = op;
    bcast_sel = sel;
    bcast_data = payload;
    @(negedge clk);
    bcast_valid = 1'b0;
    bcast_data = 'x;
    bus_busy = 0;
  endtask

  // row bookkeeping
  int rows_sent = 0;
  int rows_done = 0;
  int rows_started = 0;
  realtime start_time [MAX_ROWS];

  always @(posedge clk) begin
    if (update_done)
      rows_done++;
    if (update_start) begin
      if (rows_started < MAX_ROWS)
        start_time[rows_started] = $realtime;
      rows_started++;
    end
  end

  task automatic send_row(input int index);
    while (rows_sent - rows_done >= 4)
      @(posedge clk);
    for (int beat = 0; beat < 16; beat++) begin
      send(OP_ROW, 3'd0, rows[17 * index + beat]);
      if ($urandom_range(0, 3) == 0)
        @(posedge clk);
    end
    send(last[index] ? OP_ROW_LAST : OP_ROW_TAIL, 3'd0, rows[17 * index + 16]);
    rows_sent++;
  endtask

  // partials against the model, in order
  int partial_index = 0;
  int tile_partials [4];

  always @(posedge clk) begin
    if (rst_n && part_valid) begin
      logic [44:0] expected;
      expected = partials[partial_index];
      check(part_slot == expected[44:40] && part_dim == expected[38:33]
            && part_row_end == expected[32] && part_value == expected[31:0],
            $sformatf("partial %0d: slot %0d dim %0d end %0d value %08x, expected slot %0d dim %0d end %0d value %08x",
                      partial_index, part_slot, part_dim, part_row_end, part_value,
                      expected[44:40], expected[38:33], expected[32], expected[31:0]));
      partial_index++;
    end
  end

  // slot table: one grant a bank every 48 cycles
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    part_grant = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if ((cycle - grant_phase - 12 * bank) % 48 == 0) begin
        part_grant = rst_n;
        part_grant_bank = 2'(bank);
      end
    end
  end

  // flush model: a tile's bank region is freed slot by slot once every partial of the
  // previous tile has arrived
  int rows_complete = 0;

  always @(posedge clk) begin
    if (rst_n && part_valid && part_row_end)
      rows_complete++;
  end

  initial begin : flush
    int tile_index;
    int row;
    wait (blocks > 0);
    row = 0;
    tile_index = 0;
    forever begin
      int tile_end;
      tile_end = row;
      while (tile_end < total_rows && !(last[tile_end] || tile_end - row == 31))
        tile_end++;
      if (tile_end >= total_rows)
        break;
      wait (rows_complete > tile_end);
      repeat (40) @(posedge clk);
      @(negedge clk);
      free_tile = 2'(tiles[tile_end] + 1);
      free_slots = 6'd0;
      for (int slot = 0; slot < 32; slot++) begin
        if (tile_index == hold_tile && slot == hold_slot)
          repeat (hold_cycles) @(negedge clk);
        repeat (32) @(negedge clk);
        free_slots = 6'(slot + 1);
      end
      row = tile_end + 1;
      tile_index++;
    end
  end

  // drain against the model
  int drain_block = 0;
  int drain_beat = 0;
  bit drain_running = 0;

  always @(posedge clk) begin
    if (rst_n && dbus_valid) begin
      check(drain_running && dbus_data == drain[1024 * drain_block + drain_beat],
            $sformatf("drain block %0d beat %0d: %016x, expected %016x", drain_block, drain_beat,
                      dbus_data, drain[1024 * drain_block + drain_beat]));
      drain_beat++;
    end
  end

  task automatic run_drain(input int block);
    int credits;
    drain_block = block;
    drain_beat = 0;
    drain_running = 1;
    send(OP_DRAIN, 3'((ENGINE + 1) % 8), '0);
    send(OP_DRAIN, 3'(ENGINE), '0);
    credits = 0;
    while (credits < 1024) begin
      @(negedge clk);
      dbus_credit = credit_gap == 0 || $urandom_range(0, credit_gap) == 0;
      if (dbus_credit)
        credits++;
    end
    @(negedge clk);
    dbus_credit = 1'b0;
    while (drain_beat < 1024)
      @(posedge clk);
    repeat (8) @(posedge clk);
    drain_running = 0;
  endtask

  // lane stops of every length at round boundaries
  initial begin : stopper
    int length;
    length = 1;
    wait (blocks > 0);
    if (stops) begin
      forever begin
        @(negedge clk);
        if (dut.u_lanes.active_q && dut.u_lanes.step_q == 4'd15 && dut.u_lanes.phase_q == 2'd2) begin
          force dut.u_lanes.credit_ok = 1'b0;
          repeat (length) @(negedge clk);
          release dut.u_lanes.credit_ok;
          length = length == stops ? 1 : length + 1;
        end
      end
    end
  end

  // a stop inside a round, which the design must never make; it checks the checks
  initial begin : inner
    wait (blocks > 0);
    if (inner_stop) begin
      wait (rows_started == 3);
      @(negedge clk);
      while (!(dut.u_lanes.step_q == 4'd7 && dut.u_lanes.phase_q == 2'd1))
        @(negedge clk);
      force dut.u_lanes.step_q = 4'd7;
      force dut.u_lanes.phase_q = 2'd1;
      force dut.u_lanes.active_q = 1'b1;
      repeat (inner_stop) @(negedge clk);
      release dut.u_lanes.step_q;
      release dut.u_lanes.phase_q;
      release dut.u_lanes.active_q;
    end
  end

  // cycles in which the dQ fifo held back a round
  int fifo_held = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.u_sender.credit_ok && !dut.u_lanes.active_q)
      fifo_held++;
  end

  // bist
  task automatic run_bist_check();
    bist_mode = 1'b1;
    repeat (4) @(posedge clk);
    send(OP_BIST_START, 3'd0, '0);
    fork
      wait (bist_done);
      repeat (6000) @(posedge clk);
    join_any
    disable fork;
    check(bist_done === 1'b1, "bist did not finish");
    check(bist_fail === 7'(bist_expect), $sformatf("bist_fail %07b, expected %07b", bist_fail, 7'(bist_expect)));
    $display("bist: done %0d fail %07b", bist_done, bist_fail);
    bist_mode = 1'b0;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "build/engine_rtl/case1";
    if (!$value$plusargs("stops=%d", stops))
      stops = 0;
    if (!$value$plusargs("hold_tile=%d", hold_tile))
      hold_tile = -1;
    if (!$value$plusargs("hold_slot=%d", hold_slot))
      hold_slot = 2;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 0;
    if (!$value$plusargs("grant_phase=%d", grant_phase))
      grant_phase = 5;
    if (!$value$plusargs("credit_gap=%d", credit_gap))
      credit_gap = 0;
    if (!$value$plusargs("bist=%d", run_bist))
      run_bist = 0;
    if (!$value$plusargs("inner_stop=%d", inner_stop))
      inner_stop = 0;
    if (!$value$plusargs("bist_expect=%d", bist_expect))
      bist_expect = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    for (int i = 0; i < MAX_BLOCKS; i++)
      params[i] = '0;
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/kv.hex"}, kv);
    $readmemh({case_dir, "/rows.hex"}, rows);
    $readmemh({case_dir, "/last.hex"}, last);
    $readmemh({case_dir, "/tiles.hex"}, tiles);
    $readmemh({case_dir, "/partials.hex"}, partials);
    $readmemh({case_dir, "/drain.hex"}, drain);

    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (run_bist)
      run_bist_check();

    total_rows = 0;
    blocks = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      if (params[b][79:72] != 8'd0) begin
        block_rows[b] = int'(params[b][79:72]);
        block_first[b] = total_rows;
        total_rows += block_rows[b];
        blocks = b + 1;
      end
    end
    $display("case %s: %0d blocks, %0d rows, stops up to %0d, hold %0d cycles", case_dir, blocks,
             total_rows, stops, hold_cycles);

    for (int b = 0; b < blocks; b++) begin
      int first;
      first = block_first[b];
      send(OP_CONTEXT, 3'd0, {params[b][39:8], params[b][71:40]});

      // other engines' beats come first and must be ignored
      for (int beat = 0; beat < 8; beat++)
        send(OP_KV, 3'((ENGINE + 5) % 8), ~kv[256 * b + beat]);
      for (int beat = 0; beat < 256; beat++)
        send(OP_KV, 3'(ENGINE), kv[256 * b + beat]);

      if (b == 0) begin
        send(OP_GO, 3'd0, '0);
        for (int i = 0; i < block_rows[b]; i++)
          send_row(first + i);
      end else begin
        // rows of this block overlap the previous drain; the first row waits for GO
        fork
          begin
            run_drain(b - 1);
            send(OP_GO, 3'd0, '0);
          end
          for (int i = 0; i < block_rows[b]; i++)
            send_row(first + i);
        join
      end
      while (rows_done < first + block_rows[b])
        @(posedge clk);
    end
    run_drain(blocks - 1);

    fork
      wait (partial_index == 64 * total_rows);
      repeat (20000) @(posedge clk);
    join_any
    disable fork;
    repeat (100) @(posedge clk);

    check(partial_index == 64 * total_rows,
          $sformatf("%0d partials received, expected %0d", partial_index, 64 * total_rows));
    check(rows_started == total_rows && rows_done == total_rows,
          $sformatf("rows started %0d done %0d, expected %0d", rows_started, rows_done, total_rows));

    // row interval within the first tile, which runs with no stops unless asked
    begin
      realtime low;
      realtime high;
      int count;
      low = 1.0e9;
      high = 0.0;
      count = block_rows[0] < 32 ? block_rows[0] : 32;
      for (int i = 1; i < count; i++) begin
        realtime gap;
        gap = start_time[i] - start_time[i - 1];
        if (gap < low)
          low = gap;
        if (gap > high)
          high = gap;
      end
      $display("row interval: %0.0f to %0.0f cycles over rows 1 to %0d", low, high, count - 1);
      if (stops == 0 && hold_cycles == 0)
        check(low == ROW_INTERVAL && high == ROW_INTERVAL,
              $sformatf("row interval %0.0f to %0.0f, expected %0d", low, high, ROW_INTERVAL));
    end

    $display("lanes held by the dQ fifo: %0d cycles", fifo_held);
    $display("engine: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("engine bench failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time limit");
    $display("engine: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
