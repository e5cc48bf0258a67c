module atb_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4154_4201;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  localparam int KV_BEATS = 2048;
  localparam int ROW_BEATS = 17;
  localparam int DRAIN_BEATS = 8192;
  localparam int DQ_ROW_BEATS = 32;
  localparam int TILE_ROWS = 32;
  localparam int MAX_ROWS = 100;
  localparam int SLOTS = 4;
  localparam int SCALES = 5;
  localparam int CLEAR_CYCLES = 256;
  localparam int ROW_INTERVAL_MAX = 768;
  localparam int COMMIT_MAX = 12;
  localparam int BIST_CYCLES_MAX = 4000;
  localparam int BIST_CYCLES_MIN = 2560;
  localparam int MACROS = 60;
  localparam real RESET_NS = 40.0;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ROW_COUNT = 10'h002;
  localparam logic [9:0] REG_BLOCK_COUNT = 10'h003;
  localparam logic [9:0] REG_SCALE_Q = 10'h008;
  localparam logic [9:0] REG_SCALE_DO = 10'h00B;
  localparam logic [9:0] REG_SCALE_SOFTMAX = 10'h00C;
  localparam logic [9:0] REG_BIST_CTRL = 10'h010;
  localparam logic [9:0] REG_BIST_STATUS = 10'h011;
  localparam logic [9:0] REG_BIST_FAIL0 = 10'h012;
  localparam logic [9:0] REG_BIST_FAIL1 = 10'h013;
  localparam logic [9:0] REG_BIST_CYCLES = 10'h014;
  localparam logic [9:0] REG_PERF_COMMIT_MAX = 10'h018;
  localparam logic [9:0] REG_PERF_ROWS = 10'h019;
  localparam logic [9:0] REG_PERF_FIRST_ROW = 10'h01A;
  localparam logic [9:0] REG_PERF_LAST_ROW = 10'h01B;

  localparam logic [9:0] UNMAPPED [8] = '{10'h004, 10'h007, 10'h00D, 10'h015, 10'h01C, 10'h020, 10'h208, 10'h3FF};

  localparam int STATUS_CLEAR = 0;
  localparam int STATUS_LOADED = 1;
  localparam int STATUS_DRAIN = 2;
  localparam int STATUS_FLUSH = 3;
  localparam int STATUS_BIST = 4;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;

  logic row_tvalid = 1'b0;
  wire row_tready;
  logic [63:0] row_tdata = '0;
  logic row_tlast = 1'b0;

  logic kv_tvalid = 1'b0;
  wire kv_tready;
  logic [63:0] kv_tdata = '0;
  logic kv_tlast = 1'b0;

  wire drain_tvalid;
  logic drain_tready = 1'b0;
  wire [63:0] drain_tdata;
  wire drain_tlast;

  wire dq_tvalid;
  logic dq_tready = 1'b0;
  wire [63:0] dq_tdata;
  wire dq_tlast;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  atb_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .row_tvalid(row_tvalid),
    .row_tready(row_tready),
    .row_tdata(row_tdata),
    .row_tlast(row_tlast),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tlast(kv_tlast),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tlast(drain_tlast),
    .dq_tvalid(dq_tvalid),
    .dq_tready(dq_tready),
    .dq_tdata(dq_tdata),
    .dq_tlast(dq_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "";
  string cases_dir = "tests/cases";
  string fault_pattern = "";
  real clk_period = 1.111;
  real reg_period = 10.0;
  real clk_low = 0.555;
  real clk_high = 0.556;
  real reg_shift = 0.0;
  longint timeout_ns = 0;
  int seed = 1;
  bit keep_going = 1'b0;

  // bench state

  longint cycle = 0;
  bit armed = 1'b0;
  int core_epoch = 0;
  int reg_epoch = 0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  longint core_release_cycle = 0;

  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // case data, one slot a block

  logic [63:0] kv_data [SLOTS * KV_BEATS];
  logic [63:0] row_data [SLOTS * MAX_ROWS * ROW_BEATS];
  logic [31:0] scale_data [SLOTS * SCALES];
  logic [63:0] drain_data [SLOTS * DRAIN_BEATS];
  logic [63:0] dq_data [SLOTS * MAX_ROWS * DQ_ROW_BEATS];
  int slot_rows [SLOTS];
  string slot_name [SLOTS];
  int slots_used = 0;

  localparam int FILE_BLOCKS = 2;

  logic [63:0] file_kv [FILE_BLOCKS * KV_BEATS];
  logic [63:0] file_rows [FILE_BLOCKS * MAX_ROWS * ROW_BEATS];
  logic [63:0] file_drain [FILE_BLOCKS * DRAIN_BEATS];
  logic [63:0] file_dq [FILE_BLOCKS * MAX_ROWS * DQ_ROW_BEATS];

  // expected output beats

  logic [64:0] dq_expect [$];
  string dq_where [$];
  logic [64:0] drain_expect [$];
  string drain_where [$];
  bit dq_ignore = 1'b0;
  bit drain_ignore = 1'b0;
  int dq_seen = 0;
  int dq_tlast_seen = 0;
  int drain_seen = 0;
  int dq_errors = 0;
  int drain_errors = 0;

  // stream progress

  int kv_accepted = 0;
  int row_beats_accepted = 0;
  longint first_kv_ready_cycle = -1;
  longint first_dq_valid_cycle = -1;
  bit input_gaps = 1'b0;
  bit kv_every_other = 1'b0;
  bit kv_odd_cycles = 1'b0;

  // ready patterns

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_SWEEP = 2;
  localparam int READY_RANDOM = 3;

  int dq_mode = READY_HIGH;
  int drain_mode = READY_HIGH;
  int dq_stall_left = 0;
  int drain_stall_left = 0;
  int dq_sweep_count = 0;
  int drain_sweep_count = 0;
  int dq_ready_percent = 100;
  int drain_ready_percent = 100;

  // reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%s at %t (cycle %0d)", message, $realtime, cycle);
    if (error_count <= 20)
      $display("[%t] MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%t] test %s: %0d dq beats (%0d wrong), %0d drain beats (%0d wrong), %0d errors", $realtime, test_name,
             dq_seen, dq_errors, drain_seen, drain_errors, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void group(string name, int errors_before);
    $display("[%t] check %s: %s", $realtime, name, pick(error_count == errors_before, "ok", "failed"));
  endfunction

  // clocks

  task automatic drive_clk();
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  endtask

  task automatic drive_clk_reg();
    #(3.3);
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0) clk_reg = 1'b0;
      #(reg_period / 2.0 + reg_shift);
      reg_shift = 0.0;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // settings

  task automatic configure();
    real value;
    int number;
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("cases=%s", text))
      cases_dir = text;
    if ($value$plusargs("sram_fault=%s", text))
      fault_pattern = text;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    if ($value$plusargs("reg_period_ns=%f", value))
      reg_period = value;
    if ($value$plusargs("seed=%d", number))
      seed = number;
    if ($value$plusargs("timeout_us=%d", number))
      timeout_ns = longint'(number) * 1000;
    if ($test$plusargs("keep_going"))
      keep_going = 1'b1;
    clk_low = $floor(clk_period * 500.0) / 1000.0;
    clk_high = clk_period - clk_low;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, clk %0.3f ns, clk_reg %0.3f ns, seed %0d", test_name, clk_period, reg_period, seed);
  endtask

  task automatic watchdog();
    longint limit = timeout_ns;
    if (limit == 0)
      limit = default_timeout_ns(test_name);
    #(limit * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns (%0d kv_ and %0d row_ beats accepted, %0d dq_ and %0d drain_ beats seen)",
                   test_name, limit, kv_accepted, row_beats_accepted, dq_seen, drain_seen));
    finish_run();
  endtask

  task automatic stop_after_error();
    wait (error_count > 0);
    if (keep_going)
      return;
    repeat (2000) @(posedge clk);
    finish_run();
  endtask

  function automatic longint default_timeout_ns(string name);
    case (name)
      "workload": return 200_000;
      "two_blocks": return 300_000;
      "dq_stall": return 300_000;
      "stalls": return 250_000;
      "bist": return 60_000;
      default: return 150_000;
    endcase
  endfunction

  // case files

  typedef struct {
    int rows;
    int first_row;
    logic [31:0] scales [SCALES];
  } block_entry_t;

  // manifest lines: "block B rows R q_scale X k_scale X v_scale X do_scale X softmax_scale X"
  function automatic bit read_manifest(string name, int block, output block_entry_t entry);
    int fd;
    int index;
    int rows;
    int first_row = 0;
    bit found = 1'b0;
    logic [31:0] word [SCALES];
    string line;
    entry.rows = 0;
    entry.first_row = 0;
    fd = $fopen($sformatf("%s/%s/manifest.txt", cases_dir, name), "r");
    if (fd == 0)
      return 1'b0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "block %d rows %d q_scale %h k_scale %h v_scale %h do_scale %h softmax_scale %h", index, rows,
                  word[0], word[1], word[2], word[3], word[4]) == 7) begin
        if (index == block) begin
          entry.rows = rows;
          entry.first_row = first_row;
          entry.scales = word;
          found = 1'b1;
        end
        first_row += rows;
      end
    end
    $fclose(fd);
    return found;
  endfunction

  function automatic int load_block(string name, int block);
    int slot = slots_used;
    block_entry_t entry;
    if (!read_manifest(name, block, entry) || entry.rows < 1 || entry.rows > MAX_ROWS || slot >= SLOTS) begin
      fail($sformatf("case %s block %0d: no usable manifest entry in %s", name, block, cases_dir));
      return 0;
    end
    slots_used++;
    $readmemh($sformatf("%s/%s/kv.hex", cases_dir, name), file_kv);
    $readmemh($sformatf("%s/%s/rows.hex", cases_dir, name), file_rows);
    $readmemh($sformatf("%s/%s/drain.hex", cases_dir, name), file_drain);
    $readmemh($sformatf("%s/%s/dq.hex", cases_dir, name), file_dq);
    for (int i = 0; i < KV_BEATS; i++)
      kv_data[slot * KV_BEATS + i] = file_kv[block * KV_BEATS + i];
    for (int i = 0; i < entry.rows * ROW_BEATS; i++)
      row_data[slot * MAX_ROWS * ROW_BEATS + i] = file_rows[entry.first_row * ROW_BEATS + i];
    for (int i = 0; i < SCALES; i++)
      scale_data[slot * SCALES + i] = entry.scales[i];
    for (int i = 0; i < DRAIN_BEATS; i++)
      drain_data[slot * DRAIN_BEATS + i] = file_drain[block * DRAIN_BEATS + i];
    for (int i = 0; i < entry.rows * DQ_ROW_BEATS; i++)
      dq_data[slot * MAX_ROWS * DQ_ROW_BEATS + i] = file_dq[entry.first_row * DQ_ROW_BEATS + i];
    slot_rows[slot] = entry.rows;
    slot_name[slot] = $sformatf("%s block %0d", name, block);
    $display("case %s block %0d: %0d rows from row %0d, scales %h %h %h %h %h", name, block, entry.rows,
             entry.first_row, entry.scales[0], entry.scales[1], entry.scales[2], entry.scales[3], entry.scales[4]);
    return slot;
  endfunction

  // the slots are loaded again from the first once every expected beat has been seen
  function automatic void release_slots();
    if (dq_expect.size() > 0 || drain_expect.size() > 0)
      fail("slots released with output beats still expected");
    slots_used = 0;
  endfunction

  // expectations

  function automatic void expect_dq(int slot, int rows);
    int base = slot * MAX_ROWS * DQ_ROW_BEATS;
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < DQ_ROW_BEATS; beat++) begin
        bit last = beat == DQ_ROW_BEATS - 1 && (row % TILE_ROWS == TILE_ROWS - 1 || row == rows - 1);
        dq_expect.push_back({last, dq_data[base + row * DQ_ROW_BEATS + beat]});
        dq_where.push_back($sformatf("%s dq tile %0d row %0d beat %0d", slot_name[slot], row / TILE_ROWS, row,
                                     beat));
      end
    end
  endfunction

  function automatic void expect_drain(int slot);
    string part;
    for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
      part = pick((beat % 1024) < 512, "dK", "dV");
      drain_expect.push_back({beat == DRAIN_BEATS - 1, drain_data[slot * DRAIN_BEATS + beat]});
      drain_where.push_back($sformatf("%s drain beat %0d (engine %0d %s key %0d)", slot_name[slot], beat,
                                      beat / 1024, part, (beat % 512) / 32));
    end
  endfunction

  // a block whose every output word is the same, as with a NaN scale
  function automatic void expect_filled(int rows, logic [31:0] word, string name);
    for (int row = 0; row < rows; row++)
      for (int beat = 0; beat < DQ_ROW_BEATS; beat++) begin
        bit last = beat == DQ_ROW_BEATS - 1 && (row % TILE_ROWS == TILE_ROWS - 1 || row == rows - 1);
        dq_expect.push_back({last, word, word});
        dq_where.push_back($sformatf("%s dq tile %0d row %0d beat %0d", name, row / TILE_ROWS, row, beat));
      end
    for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
      drain_expect.push_back({beat == DRAIN_BEATS - 1, word, word});
      drain_where.push_back($sformatf("%s drain beat %0d", name, beat));
    end
  endfunction

  function automatic void forget_outputs();
    dq_expect.delete();
    dq_where.delete();
    drain_expect.delete();
    drain_where.delete();
  endfunction

  // output monitors

  function automatic void check_beat(string port, ref logic [64:0] expected [$], ref string where [$],
                                     input logic [63:0] data, input logic last, inout int errors);
    logic [64:0] wanted;
    string place;
    if (expected.size() == 0) begin
      fail($sformatf("%s beat %h last %b with none expected", port, data, last));
      errors++;
      return;
    end
    wanted = expected.pop_front();
    place = where.pop_front();
    if (wanted !== {last, data}) begin
      fail($sformatf("%s: %s_tdata %h %s_tlast %b, expected %h last %b", place, port, data, port, last,
                     wanted[63:0], wanted[64]));
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (armed && rst_n && dq_tvalid && first_dq_valid_cycle < 0)
      first_dq_valid_cycle = cycle;
    if (armed && rst_n && dq_tvalid && dq_tready) begin
      dq_seen++;
      if (dq_tlast)
        dq_tlast_seen++;
      if (!dq_ignore)
        check_beat("dq", dq_expect, dq_where, dq_tdata, dq_tlast, dq_errors);
    end
    if (armed && rst_n && drain_tvalid && drain_tready) begin
      drain_seen++;
      if (!drain_ignore)
        check_beat("drain", drain_expect, drain_where, drain_tdata, drain_tlast, drain_errors);
    end
  end

  // a stalled output beat must stay as it is until taken

  bit dq_held = 1'b0;
  logic [64:0] dq_held_beat = '0;
  bit drain_held = 1'b0;
  logic [64:0] drain_held_beat = '0;

  always @(posedge clk) begin
    if (armed && rst_n && dq_held && !(dq_tvalid && {dq_tlast, dq_tdata} == dq_held_beat))
      fail($sformatf("dq_ beat %h changed to valid %b data %h while dq_tready was low", dq_held_beat[63:0],
                     dq_tvalid, dq_tdata));
    if (armed && rst_n && drain_held && !(drain_tvalid && {drain_tlast, drain_tdata} == drain_held_beat))
      fail($sformatf("drain_ beat %h changed to valid %b data %h while drain_tready was low",
                     drain_held_beat[63:0], drain_tvalid, drain_tdata));
    dq_held <= rst_n && dq_tvalid && !dq_tready;
    dq_held_beat <= {dq_tlast, dq_tdata};
    drain_held <= rst_n && drain_tvalid && !drain_tready;
    drain_held_beat <= {drain_tlast, drain_tdata};
  end

  // no handshake while its reset is asserted

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      if (row_tvalid && row_tready)
        fail("row_ beat accepted while rst_n is low");
      if (kv_tvalid && kv_tready)
        fail("kv_ beat accepted while rst_n is low");
      if (drain_tvalid && drain_tready)
        fail($sformatf("drain_ beat %h sent while rst_n is low", drain_tdata));
      if (dq_tvalid && dq_tready)
        fail($sformatf("dq_ beat %h sent while rst_n is low", dq_tdata));
    end
  end

  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;

  always @(posedge clk_reg) begin
    if (armed) begin
      if (reg_ack && !rst_n)
        fail($sformatf("reg_ack high while rst_n is low (reg_rdata %h)", reg_rdata));
      if (reg_ack && !rst_reg_n)
        fail($sformatf("reg_ack high while rst_reg_n is low (reg_rdata %h)", reg_rdata));
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail($sformatf("reg_ack rose with no request (reg_addr %h, reg_rdata %h)", reg_addr, reg_rdata));
    end
    reg_ack_before <= reg_ack && rst_reg_n;
    reg_req_before <= reg_req;
  end

  // ready generators

  // stalls of 1 to 96 cycles after the first beats, then a long one every 64 beats and short ones between
  function automatic int dq_sweep_length(int count);
    if (count <= 96)
      return count;
    if (count % 64 == 0)
      return 128 * (1 + (count / 64) % 6);
    return $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
  endfunction

  function automatic int drain_sweep_length(int count);
    if (count <= 64)
      return count;
    if (count % 1024 == 0)
      return 200 * (1 + (count / 1024) % 4);
    return $urandom_range(0, 3) == 0 ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    case (dq_mode)
      READY_HIGH: dq_tready <= 1'b1;
      READY_LOW: dq_tready <= 1'b0;
      READY_RANDOM: dq_tready <= $urandom_range(0, 99) < dq_ready_percent;
      default: begin
        if (dq_stall_left > 0) begin
          dq_stall_left--;
          if (dq_stall_left == 0)
            dq_tready <= 1'b1;
        end else if (rst_n && dq_tvalid && dq_tready) begin
          dq_sweep_count++;
          dq_stall_left = dq_sweep_length(dq_sweep_count);
          if (dq_stall_left > 0)
            dq_tready <= 1'b0;
        end else begin
          dq_tready <= 1'b1;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    case (drain_mode)
      READY_HIGH: drain_tready <= 1'b1;
      READY_LOW: drain_tready <= 1'b0;
      READY_RANDOM: drain_tready <= $urandom_range(0, 99) < drain_ready_percent;
      default: begin
        if (drain_stall_left > 0) begin
          drain_stall_left--;
          if (drain_stall_left == 0)
            drain_tready <= 1'b1;
        end else if (rst_n && drain_tvalid && drain_tready) begin
          drain_sweep_count++;
          drain_stall_left = drain_sweep_length(drain_sweep_count);
          if (drain_stall_left > 0)
            drain_tready <= 1'b0;
        end else begin
          drain_tready <= 1'b1;
        end
      end
    endcase
  end

  // input streams

  // the always blocks below own every bench-driven port, so sampling and driving never race the design
  logic [64:0] kv_queue [$];
  logic [64:0] row_queue [$];
  bit kv_from_queue = 1'b0;
  bit row_from_queue = 1'b0;
  bit offer_kv = 1'b0;
  bit offer_rows = 1'b0;
  int offer_left = 0;

  always @(posedge clk) begin
    bit kv_took;
    bit row_took;
    bit offer;
    kv_took = rst_n && kv_tvalid && kv_tready;
    row_took = rst_n && row_tvalid && row_tready;

    // beats taken on this edge
    if (kv_took) begin
      kv_accepted++;
      if (kv_from_queue && kv_queue.size() > 0)
        void'(kv_queue.pop_front());
    end
    if (row_took) begin
      if (armed && kv_accepted < KV_BEATS)
        fail($sformatf("row_ beat %h accepted after only %0d kv_ beats of the block", row_tdata, kv_accepted));
      row_beats_accepted++;
      if (row_from_queue && row_queue.size() > 0)
        void'(row_queue.pop_front());
    end
    if (rst_n && kv_tready && first_kv_ready_cycle < 0)
      first_kv_ready_cycle = cycle;

    // handshakes are offered through a core reset and a few cycles beyond, so a missing gate shows
    if (!rst_n)
      offer_left = 8;
    else if (offer_left > 0)
      offer_left--;
    offer = !rst_n || offer_left > 0;

    // next kv_ beat
    if (rst_n && kv_tvalid && !kv_took && kv_from_queue) begin
    end else if (rst_n && kv_queue.size() > 0 && !(input_gaps && $urandom_range(0, 7) == 0) &&
                 !(kv_every_other && (cycle % 2 == 1) != kv_odd_cycles)) begin
      kv_tvalid <= 1'b1;
      kv_tdata <= kv_queue[0][63:0];
      kv_tlast <= kv_queue[0][64];
      kv_from_queue = 1'b1;
    end else if ((offer || offer_kv) && kv_queue.size() == 0) begin
      kv_tvalid <= 1'b1;
      kv_tdata <= {$urandom(), $urandom()};
      kv_tlast <= 1'b0;
      kv_from_queue = 1'b0;
    end else begin
      kv_tvalid <= 1'b0;
      kv_from_queue = 1'b0;
    end

    // next row_ beat
    if (rst_n && row_tvalid && !row_took && row_from_queue) begin
    end else if (rst_n && row_queue.size() > 0 && !(input_gaps && $urandom_range(0, 7) == 0)) begin
      row_tvalid <= 1'b1;
      row_tdata <= row_queue[0][63:0];
      row_tlast <= row_queue[0][64];
      row_from_queue = 1'b1;
    end else if ((offer || offer_rows) && row_queue.size() == 0) begin
      row_tvalid <= 1'b1;
      row_tdata <= {$urandom(), $urandom()};
      row_tlast <= 1'b0;
      row_from_queue = 1'b0;
    end else begin
      row_tvalid <= 1'b0;
      row_from_queue = 1'b0;
    end
  end

  task automatic send_kv(int slot, output bit complete);
    int epoch = core_epoch;
    for (int beat = 0; beat < KV_BEATS; beat++)
      kv_queue.push_back({beat == KV_BEATS - 1, kv_data[slot * KV_BEATS + beat]});
    while (kv_queue.size() > 0 && core_epoch == epoch)
      @(posedge clk);
    complete = core_epoch == epoch;
  endtask

  // rows first .. first+count-1 of a slot; the last one carries row_tlast when mark_last is set
  task automatic send_rows(int slot, int first, int count, bit mark_last, output bit complete);
    int epoch = core_epoch;
    int base = slot * MAX_ROWS * ROW_BEATS;
    for (int row = first; row < first + count; row++)
      for (int beat = 0; beat < ROW_BEATS; beat++)
        row_queue.push_back({mark_last && row == first + count - 1 && beat == ROW_BEATS - 1,
                             row_data[base + row * ROW_BEATS + beat]});
    while (row_queue.size() > 0 && core_epoch == epoch)
      @(posedge clk);
    complete = core_epoch == epoch;
  endtask

  // register port

  // the requester's outputs change this long after a clk_reg edge, as a flip-flop's would, so the
  // tile's clk_reg flip-flops, which sit behind the clock multiplexer, never sample them in the
  // edge's own time step
  localparam real REG_DRIVE_NS = 0.2;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_WAIT_LOW = 2;

  int reg_state = REG_IDLE;
  int reg_waited = 0;
  int reg_completed = 0;
  bit reg_timed_out = 1'b0;
  logic [31:0] reg_result = '0;
  realtime reg_ack_time = 0;
  bit reg_busy = 1'b0;
  bit reg_manual = 1'b0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (!reg_manual)
        reg_req <= #(REG_DRIVE_NS) 1'b0;
      reg_state = REG_IDLE;
    end else begin
      case (reg_state)
        REG_WAIT_ACK: begin
          if (reg_ack) begin
            reg_result = reg_rdata;
            reg_ack_time = $realtime;
            reg_req <= #(REG_DRIVE_NS) 1'b0;
            reg_state = REG_WAIT_LOW;
            reg_waited = 0;
          end else if (++reg_waited > 400) begin
            fail($sformatf("no reg_ack for the %s of address %h after %0d clk_reg cycles",
                           pick(reg_write, "write", "read"), reg_addr, reg_waited));
            reg_req <= #(REG_DRIVE_NS) 1'b0;
            reg_timed_out = 1'b1;
            reg_state = REG_IDLE;
            reg_completed++;
          end
        end
        REG_WAIT_LOW: begin
          if (!reg_ack) begin
            reg_state = REG_IDLE;
            reg_completed++;
          end else if (++reg_waited > 400) begin
            fail($sformatf("reg_ack stuck high after the request for address %h was withdrawn", reg_addr));
            reg_state = REG_IDLE;
            reg_completed++;
          end
        end
        default: ;
      endcase
    end
  end

  // raises the request at once, so a call right at a reset release makes the first-cycle access
  task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output realtime ack_time, output bit done);
    int epoch;
    int count;
    done = 1'b0;
    rdata = '0;
    ack_time = 0;
    wait (!reg_busy);
    reg_busy = 1'b1;
    wait (reg_state == REG_IDLE);
    epoch = reg_epoch;
    count = reg_completed;
    if (!rst_reg_n) begin
      reg_busy = 1'b0;
      return;
    end
    #(REG_DRIVE_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    reg_req = 1'b1;
    reg_timed_out = 1'b0;
    reg_waited = 0;
    reg_state = REG_WAIT_ACK;
    while (reg_completed == count && reg_epoch == epoch)
      @(reg_completed or reg_epoch);
    if (reg_epoch == epoch && !reg_timed_out) begin
      done = 1'b1;
      rdata = reg_result;
      ack_time = reg_ack_time;
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(logic [9:0] address, logic [31:0] data);
    logic [31:0] rdata;
    realtime ack_time;
    bit done;
    reg_transfer(1'b1, address, data, rdata, ack_time, done);
    if (!done)
      fail($sformatf("write of %h to address %h did not complete", data, address));
  endtask

  task automatic reg_read_word(logic [9:0] address, output logic [31:0] rdata);
    realtime ack_time;
    bit done;
    reg_transfer(1'b0, address, 32'h0, rdata, ack_time, done);
    if (!done)
      fail($sformatf("read of address %h did not complete", address));
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] wanted, string name);
    logic [31:0] rdata;
    reg_read_word(address, rdata);
    if (rdata !== wanted)
      fail($sformatf("%s: reg_rdata %h from address %h, expected %h", name, rdata, address, wanted));
  endtask

  task automatic poll_register(logic [9:0] address, logic [31:0] mask, logic [31:0] wanted, int limit_ns,
                               string name, output logic [31:0] rdata);
    realtime start = $realtime;
    forever begin
      reg_read_word(address, rdata);
      if ((rdata & mask) == wanted)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: address %h reads %h after %0d ns, expected %h under mask %h", name, address, rdata,
                       limit_ns, wanted, mask));
        return;
      end
    end
  endtask

  // resets

  // asserts rst_n at the current time, which callers keep off the clock edges
  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    core_epoch++;
    core_assert_time = $realtime;
    forget_outputs();
    kv_queue.delete();
    row_queue.delete();
    #(length_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    first_kv_ready_cycle = -1;
    first_dq_valid_cycle = -1;
    kv_accepted = 0;
    row_beats_accepted = 0;
  endtask

  task automatic reg_reset(real length_ns);
    rst_reg_n = 1'b0;
    reg_epoch++;
    reg_req <= 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets(real core_offset_ns, real core_length_ns, real reg_length_ns);
    fork
      reg_reset(reg_length_ns);
      begin
        #(core_offset_ns);
        core_reset(core_length_ns);
      end
    join
  endtask

  task automatic off_edge(real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  // both resets fall before the first clock edge, so the design never runs from its random start state, and
  // they fall as an edge because a two-state start at 0 would not clear the asynchronous reset stages
  task automatic power_on_reset();
    #(0.1);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(61.9);
    armed = 1'b1;
    #(40.0);
    rst_reg_n = 1'b1;
    #(3.7);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    first_kv_ready_cycle = -1;
  endtask

  // bank clear after a core reset

  task automatic check_clear_time(string name);
    int errors = error_count;
    longint ready_after;
    while (first_kv_ready_cycle < 0 && cycle - core_release_cycle < 2000)
      @(posedge clk);
    ready_after = first_kv_ready_cycle - core_release_cycle;
    if (first_kv_ready_cycle < 0)
      fail($sformatf("%s: kv_tready still low %0d cycles after rst_n was released", name, cycle - core_release_cycle));
    else if (ready_after < CLEAR_CYCLES)
      fail($sformatf("%s: kv_tready rose %0d cycles after rst_n was released, before the %0d-cycle bank clear",
                     name, ready_after, CLEAR_CYCLES));
    else
      $display("[%t] %s: kv_tready %0d cycles after release", $realtime, name, ready_after);
    group({name, " bank clear"}, errors);
  endtask

  // registers after a core reset

  task automatic check_reset_values(string name);
    int errors = error_count;
    reg_expect(REG_ID, ID_VALUE, {name, " ID"});
    for (int i = 0; i < SCALES; i++)
      reg_expect(REG_SCALE_Q + i[9:0], FP32_ONE, {name, " scale"});
    reg_expect(REG_ROW_COUNT, 32'h0, {name, " ROW_COUNT"});
    reg_expect(REG_BLOCK_COUNT, 32'h0, {name, " BLOCK_COUNT"});
    reg_expect(REG_BIST_CTRL, 32'h0, {name, " BIST_CTRL"});
    reg_expect(REG_BIST_STATUS, 32'h0, {name, " BIST_STATUS"});
    reg_expect(REG_BIST_FAIL0, 32'h0, {name, " BIST_FAIL0"});
    reg_expect(REG_BIST_FAIL1, 32'h0, {name, " BIST_FAIL1"});
    reg_expect(REG_BIST_CYCLES, 32'h0, {name, " BIST_CYCLES"});
    reg_expect(REG_PERF_COMMIT_MAX, 32'h0, {name, " PERF_COMMIT_MAX"});
    reg_expect(REG_PERF_ROWS, 32'h0, {name, " PERF_ROWS"});
    reg_expect(REG_PERF_FIRST_ROW, 32'h0, {name, " PERF_FIRST_ROW"});
    reg_expect(REG_PERF_LAST_ROW, 32'h0, {name, " PERF_LAST_ROW"});
    group({name, " reset values"}, errors);
  endtask

  // the first access after a reset starts with the release itself
  task automatic first_access(string name);
    logic [31:0] rdata;
    realtime ack_time;
    bit done;
    reg_transfer(1'b0, REG_ID, 32'h0, rdata, ack_time, done);
    if (!done || rdata !== ID_VALUE)
      fail($sformatf("%s: first read after release returned %h (done %b), expected ID %h", name, rdata, done,
                     ID_VALUE));
  endtask

  // blocks

  task automatic write_scales(int slot);
    for (int i = 0; i < SCALES; i++)
      reg_write_word(REG_SCALE_Q + i[9:0], scale_data[slot * SCALES + i]);
  endtask

  task automatic start_block(int slot, bit write_first);
    bit complete;
    if (write_first)
      write_scales(slot);
    expect_dq(slot, slot_rows[slot]);
    expect_drain(slot);
    send_kv(slot, complete);
    if (complete)
      send_rows(slot, 0, slot_rows[slot], 1'b1, complete);
  endtask

  task automatic wait_outputs(int limit_cycles, string name);
    longint start = cycle;
    int errors = error_count;
    while ((dq_expect.size() > 0 || drain_expect.size() > 0) && cycle - start < limit_cycles)
      @(posedge clk);
    if (dq_expect.size() > 0 || drain_expect.size() > 0)
      fail($sformatf("%s: %0d dq and %0d drain beats still missing after %0d cycles (next dq: %s, next drain: %s)",
                     name, dq_expect.size(), drain_expect.size(), limit_cycles,
                     dq_where.size() > 0 ? dq_where[0] : "none", drain_where.size() > 0 ? drain_where[0] : "none"));
    wait_cycles(64);
    $display("[%t] %s: %0d dq beats and %0d drain beats seen in all", $realtime, name, dq_seen, drain_seen);
    group({name, " outputs"}, errors);
  endtask

  task automatic wait_drain_beats(int beats, int limit_cycles, string name);
    longint start = cycle;
    while (drain_seen < beats && cycle - start < limit_cycles)
      @(posedge clk);
    if (drain_seen < beats)
      fail($sformatf("%s: only %0d drain beats within %0d cycles, expected %0d", name, drain_seen, limit_cycles,
                     beats));
  endtask

  task automatic run_block(int slot, string name);
    start_block(slot, 1'b1);
    wait_outputs(40_000, name);
  endtask

  task automatic check_counts(int rows, int blocks, string name);
    int errors = error_count;
    logic [31:0] rdata;
    poll_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, blocks, 2000, {name, " BLOCK_COUNT"}, rdata);
    reg_expect(REG_ROW_COUNT, rows, {name, " ROW_COUNT"});
    reg_expect(REG_PERF_ROWS, rows, {name, " PERF_ROWS"});
    reg_read_word(REG_STATUS, rdata);
    if (rdata[STATUS_CLEAR] || rdata[STATUS_DRAIN] || rdata[STATUS_FLUSH] || rdata[STATUS_BIST])
      fail($sformatf("%s: STATUS %h with the tile idle", name, rdata));
    group({name, " counters"}, errors);
  endtask

  task automatic check_register_map();
    int errors = error_count;
    logic [31:0] rdata;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    foreach (UNMAPPED[i])
      reg_expect(UNMAPPED[i], 32'h0, $sformatf("unmapped %h", UNMAPPED[i]));
    reg_write_word(10'h20F, 32'hFFFF_FFFF);
    reg_expect(10'h20F, 32'h0, "unmapped 0x20F after a write");
    reg_write_word(REG_SCALE_SOFTMAX, 32'h3E00_0000);
    reg_write_word(REG_SCALE_Q + 10'h200, 32'h4000_0000);
    reg_expect(REG_SCALE_SOFTMAX, 32'h3E00_0000, "SCALE_SOFTMAX");
    reg_expect(REG_SCALE_Q, FP32_ONE, "SCALE_Q after a write to an alias address");
    reg_expect(REG_SCALE_Q + 10'h200, 32'h0, "unmapped 208 after a write");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_PERF_ROWS, 32'hFFFF_FFFF);
    reg_expect(REG_PERF_ROWS, 32'h0, "PERF_ROWS after a write");
    reg_read_word(REG_STATUS, rdata);
    if (rdata[STATUS_CLEAR] || rdata[STATUS_LOADED] || rdata[STATUS_DRAIN] || rdata[STATUS_FLUSH] ||
        rdata[STATUS_BIST])
      fail($sformatf("STATUS %h after the bank clear with no traffic", rdata));
    group("register map", errors);
  endtask

  // tests

  task automatic test_workload();
    int slot = load_block("workload", 0);
    int errors;
    logic [31:0] first_row;
    logic [31:0] last_row;
    logic [31:0] rows;
    logic [31:0] commit;
    check_clear_time("power-on");
    check_register_map();
    run_block(slot, "workload");
    check_counts(slot_rows[slot], 1, "workload");

    errors = error_count;
    reg_read_word(REG_PERF_ROWS, rows);
    reg_read_word(REG_PERF_FIRST_ROW, first_row);
    reg_read_word(REG_PERF_LAST_ROW, last_row);
    reg_read_word(REG_PERF_COMMIT_MAX, commit);
    $display("PERF_ROWS %0d, PERF_FIRST_ROW %0d, PERF_LAST_ROW %0d, PERF_COMMIT_MAX %0d", rows, first_row, last_row,
             commit);
    if (rows != slot_rows[slot] || last_row <= first_row) begin
      fail($sformatf("PERF_ROWS %0d, PERF_FIRST_ROW %0d and PERF_LAST_ROW %0d give no row interval", rows, first_row,
                     last_row));
    end else begin
      int interval = (last_row - first_row + rows - 2) / (rows - 1);
      $display("FIGURE row_interval %0d", interval);
      if (interval > ROW_INTERVAL_MAX)
        fail($sformatf("row interval %0d cycles exceeds %0d", interval, ROW_INTERVAL_MAX));
    end
    $display("FIGURE dq_commit_cycles %0d", commit);
    if (commit == 0 || commit > COMMIT_MAX)
      fail($sformatf("PERF_COMMIT_MAX %0d, expected 1 to %0d", commit, COMMIT_MAX));
    group("workload figures", errors);
  endtask

  function automatic int fault_bit();
    int engine = -1;
    int macro = -1;
    string names [7] = '{"u_key", "u_value", "u_stage", "u_dk.u_even", "u_dk.u_odd", "u_dv.u_even", "u_dv.u_odd"};
    int plus;
    if ($value$plusargs("bist_fail_bit=%d", plus))
      return plus;
    if (fault_pattern == "")
      return -1;
    for (int e = 0; e < 8; e++)
      if (contains(fault_pattern, $sformatf("u_engine_%0d.", e)))
        engine = e;
    for (int m = 0; m < 7; m++)
      if (contains(fault_pattern, names[m]))
        macro = m;
    if (engine >= 0 && macro >= 0)
      return 7 * engine + macro;

    // spine banks, dut.u_dq_accum.g_bank[b].u_bank.u_sram
    for (int b = 0; b < 4; b++)
      if (contains(fault_pattern, $sformatf("g_bank[%0d].", b)))
        return 56 + b;
    return -2;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_bist();
    int errors = error_count;
    logic [31:0] rdata;
    longint start_cycle;
    int slot;

    check_clear_time("power-on");

    // a start without the select is ignored, also when the same write sets the select
    reg_write_word(REG_BIST_CTRL, 32'h2);
    wait_cycles(200);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a start without select");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after a start without select");
    reg_write_word(REG_BIST_CTRL, 32'h3);
    wait_cycles(200);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a start that set the select");
    reg_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL after a start that set the select");
    reg_read_word(REG_STATUS, rdata);
    if (rdata[STATUS_BIST])
      fail($sformatf("STATUS %h after a start that set the select, expected BIST idle", rdata));

    // select stops the input streams
    offer_kv = 1'b1;
    offer_rows = 1'b1;
    wait_cycles(100);
    if (kv_accepted != 0 || row_beats_accepted != 0)
      fail($sformatf("%0d kv_ and %0d row_ beats accepted with the BIST select set", kv_accepted,
                     row_beats_accepted));
    group("BIST select", errors);

    // run
    start_cycle = cycle;
    reg_write_word(REG_BIST_CTRL, 32'h3);
    reg_read_word(REG_STATUS, rdata);
    if (!rdata[STATUS_BIST])
      fail($sformatf("STATUS %h right after the BIST start, expected bit %0d set", rdata, STATUS_BIST));
    check_bist_results(fault_bit(), start_cycle);
    bist_restart();
    if (kv_accepted != 0 || row_beats_accepted != 0)
      fail($sformatf("%0d kv_ and %0d row_ beats accepted during BIST", kv_accepted, row_beats_accepted));
    offer_kv = 1'b0;
    offer_rows = 1'b0;

    // a core reset restores functional operation
    reg_write_word(REG_BIST_CTRL, 32'h0);
    off_edge(0.4);
    core_reset(RESET_NS);
    check_clear_time("after BIST");
    check_reset_values("after BIST");
    slot = load_block("short", 0);
    run_block(slot, "short after BIST");
    check_counts(slot_rows[slot], 1, "short after BIST");
  endtask

  // a start after a finished run, and a start while the spine's controller still runs after the
  // engines' controllers have finished, both without a reset: each clears the results at once and
  // the results are those of the run it began
  task automatic bist_restart();
    int errors = error_count;
    logic [31:0] rdata;
    longint start_cycle;
    for (int pass = 0; pass < 2; pass++) begin
      string name = pick(pass == 0, "BIST started again after a run", "BIST started again while running");
      if (pass == 1) begin
        reg_write_word(REG_BIST_CTRL, 32'h3);
        poll_register(REG_BIST_STATUS, 32'h0001_01FF, 32'h0000_00FF, 10_000, "BIST_STATUS with the engines done",
                      rdata);
      end
      start_cycle = cycle;
      reg_write_word(REG_BIST_CTRL, 32'h3);
      reg_read_word(REG_BIST_STATUS, rdata);
      if ((rdata & 32'h0001_01FF) != 32'h0)
        fail($sformatf("%s: BIST_STATUS %h right after the start, expected bits 16 and 8:0 clear", name, rdata));
      reg_read_word(REG_STATUS, rdata);
      if (!rdata[STATUS_BIST])
        fail($sformatf("%s: STATUS %h right after the start, expected bit %0d set", name, rdata, STATUS_BIST));
      check_bist_results(fault_bit(), start_cycle);
    end
    group("BIST restart", errors);
  endtask

  // polls for the end of a run started at start_cycle and checks every done and fail bit
  task automatic check_bist_results(int expected_fail, longint start_cycle);
    int errors = error_count;
    logic [31:0] rdata;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] cycles;
    logic [63:0] fail_bits;
    longint done_cycle;

    if (expected_fail == -2)
      fail($sformatf("+sram_fault=%s names no macro that the bench knows", fault_pattern));
    poll_register(REG_BIST_STATUS, 32'h0001_0000, 32'h0001_0000, 10_000, "BIST_STATUS all done", rdata);
    done_cycle = cycle;
    if (rdata[8:0] != 9'h1FF)
      fail($sformatf("BIST_STATUS %h, expected every done bit 8:0 set", rdata));
    reg_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL after the run");
    reg_read_word(REG_BIST_FAIL0, fail0);
    reg_read_word(REG_BIST_FAIL1, fail1);
    reg_read_word(REG_BIST_CYCLES, cycles);

    fail_bits = {4'b0, fail1, fail0[27:0]};
    if (fail0[31:28] != 4'h0)
      fail($sformatf("BIST_FAIL0 %h has bits above 27 set", fail0));
    for (int m = 0; m < MACROS; m++) begin
      bit wanted = m == expected_fail;
      if (fail_bits[m] != wanted)
        fail($sformatf("BIST macro %0d (%s): fail bit %b, expected %b", m, macro_name(m), fail_bits[m], wanted));
    end
    $display("BIST_FAIL0 %h, BIST_FAIL1 %h, expected failing macro %0d", fail0, fail1, expected_fail);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_CYCLES_MAX || cycles < BIST_CYCLES_MIN || cycles > done_cycle - start_cycle)
      fail($sformatf("BIST_CYCLES %0d, expected %0d to %0d and at most the %0d cycles seen at the port", cycles,
                     BIST_CYCLES_MIN, BIST_CYCLES_MAX, done_cycle - start_cycle));
    group("BIST results", errors);
  endtask

  // BIST selected while the workload streams and tile 0 flushes, with register accesses during the run
  task automatic test_bist_fault();
    int errors = error_count;
    int slot = load_block("workload", 0);
    int kv_taken;
    int rows_taken;
    int dq_before;
    bit complete;
    bit streaming = 1'b1;
    logic [31:0] rdata;
    longint start_cycle;
    longint quiet_start;

    check_clear_time("power-on");
    write_scales(slot);
    expect_dq(slot, slot_rows[slot]);
    expect_drain(slot);

    // a faulty macro spoils the data before BIST too, so then only beats and tlast are counted
    dq_ignore = fault_bit() >= 0;
    drain_ignore = dq_ignore;
    fork
      begin
        send_kv(slot, complete);
        if (complete)
          send_rows(slot, 0, slot_rows[slot], 1'b1, complete);
        streaming = 1'b0;
      end
    join_none

    // select in the middle of tile 0's flush, whose data are undefined from here on
    while (dq_seen < 300 && streaming)
      @(posedge clk);
    if (!streaming)
      fail("the workload block ended before tile 0's flush was half done");
    dq_before = dq_seen;
    dq_ignore = 1'b1;
    drain_ignore = 1'b1;
    reg_write_word(REG_BIST_CTRL, 32'h1);
    kv_taken = kv_accepted;
    rows_taken = row_beats_accepted;
    $display("[%t] BIST select set after %0d row beats and %0d dq beats", $realtime, rows_taken, dq_before);
    row_queue.delete();
    offer_kv = 1'b1;
    offer_rows = 1'b1;

    // run, with register accesses while the controllers work
    start_cycle = cycle;
    reg_write_word(REG_BIST_CTRL, 32'h3);
    reg_read_word(REG_STATUS, rdata);
    if (!rdata[STATUS_BIST] || !rdata[STATUS_LOADED])
      fail($sformatf("STATUS %h right after a BIST start during a block, expected the BIST and loaded bits", rdata));
    reg_expect(REG_ID, ID_VALUE, "ID during BIST");
    reg_write_word(REG_SCALE_DO, 32'h4080_0000);
    reg_expect(REG_SCALE_DO, 32'h4080_0000, "SCALE_DO written during BIST");
    reg_read_word(REG_BIST_STATUS, rdata);
    if (rdata[16])
      fail($sformatf("BIST_STATUS %h %0d cycles after the start, before any controller can finish", rdata,
                     cycle - start_cycle));
    check_bist_results(fault_bit(), start_cycle);

    // the flush that was running ends with its tile, and the stalled rows stay out
    quiet_start = cycle;
    while (cycle - quiet_start < 500) begin
      @(posedge clk);
      if (dq_tvalid)
        quiet_start = cycle;
    end
    if (dq_seen != TILE_ROWS * DQ_ROW_BEATS || dq_tlast_seen != 1)
      fail($sformatf("%0d dq_ beats with %0d tlast after a BIST start during the flush, expected tile 0's %0d with one",
                     dq_seen, dq_tlast_seen, TILE_ROWS * DQ_ROW_BEATS));
    if (kv_accepted != kv_taken || row_beats_accepted != rows_taken)
      fail($sformatf("%0d kv_ and %0d row_ beats accepted after the BIST select was acknowledged",
                     kv_accepted - kv_taken, row_beats_accepted - rows_taken));
    offer_kv = 1'b0;
    offer_rows = 1'b0;
    group("BIST during a block", errors);

    // the faulty macro stays faulty, so only the reset state is checked afterwards
    reg_write_word(REG_BIST_CTRL, 32'h0);
    off_edge(0.4);
    core_reset(RESET_NS);
    check_clear_time("after BIST");
    check_reset_values("after BIST");
  endtask

  function automatic string macro_name(int m);
    string names [7] = '{"K", "V", "staging", "dK even", "dK odd", "dV even", "dV odd"};
    if (m >= 56)
      return $sformatf("spine bank %0d", m - 56);
    return $sformatf("engine %0d %s", m / 7, names[m % 7]);
  endfunction

  // core reset in the middle of a dQ tile, then a block from the start
  task automatic test_core_reset();
    int workload = load_block("workload", 0);
    int short_slot = load_block("short", 0);
    int errors;
    bit complete;
    check_clear_time("power-on");

    write_scales(workload);
    fork
      begin
        send_kv(workload, complete);
        if (complete) begin
          reg_write_word(REG_SCALE_Q, 32'h4000_0000);
          send_rows(workload, 0, slot_rows[workload], 1'b1, complete);
        end
      end
      begin
        wait (row_beats_accepted >= 13 * ROW_BEATS + 9);
        off_edge(0.3);
        errors = error_count;
        $display("[%t] rst_n asserted after %0d row beats", $realtime, row_beats_accepted);
        core_reset(RESET_NS);
      end
    join
    first_access("rst_n alone");
    begin
      logic [31:0] rdata;
      realtime released = core_release_time;
      reg_read_word(REG_STATUS, rdata);
      if ($realtime - released < 200.0 && !rdata[STATUS_CLEAR])
        fail($sformatf("STATUS %h %0.1f ns after rst_n release, expected the bank clear bit", rdata,
                       $realtime - released));
    end
    check_clear_time("rst_n alone");
    check_reset_values("rst_n alone");
    group("rst_n alone", errors);

    run_block(short_slot, "short after rst_n");
    check_counts(slot_rows[short_slot], 1, "short after rst_n");

    // a NaN softmax scale makes every P and dS NaN, and so every output word
    write_scales(short_slot);
    reg_write_word(REG_SCALE_SOFTMAX, FP32_NAN);
    expect_filled(slot_rows[short_slot], FP32_NAN, "short with a NaN softmax scale");
    send_kv(short_slot, complete);
    send_rows(short_slot, 0, slot_rows[short_slot], 1'b1, complete);
    wait_outputs(40_000, "short with a NaN softmax scale");

    // values at both ends of the FP32 range, and infinite and NaN rows
    for (int block = 0; block < 2; block++) begin
      int slot = load_block("range_ends", block);
      run_block(slot, slot_name[slot]);
    end
  endtask

  // register-port reset in the middle of transfers while the core runs
  task automatic test_reg_reset();
    int slot = load_block("short", 0);
    int errors = error_count;
    check_clear_time("power-on");
    write_scales(slot);
    expect_dq(slot, slot_rows[slot]);
    expect_drain(slot);
    fork
      begin
        bit complete;
        send_kv(slot, complete);
        send_rows(slot, 0, slot_rows[slot], 1'b1, complete);
      end
      begin
        wait (kv_accepted >= 100);
        for (int step = 0; step < 12; step++)
          reg_reset_in_transfer(step);
        group("rst_reg_n in transfers", errors);
      end
    join
    wait_outputs(40_000, "short with rst_reg_n");
    check_counts(slot_rows[slot], 1, "short with rst_reg_n");
    held_request_sweep();
    answered_request_sweep();
    ratio_sweep();
  endtask

  // A read of SCALE_K that was acknowledged and is still held, or that is lowered during the reset
  // before its acknowledge, meets rst_reg_n or rst_n. The requester holds reg_req for a number of
  // clk_reg edges after the release (or until acknowledged), lowers it, waits for reg_ack to be low, and
  // starts a read of ID after one or two more edges, then a write and a read of SCALE_Q. Every
  // acknowledge must answer the request that is up: the monitor above fails reg_ack rising with
  // reg_req low, and the reads must return their own registers.
  task automatic held_request_sweep();
    int errors = error_count;
    for (int core = 0; core < 2; core++)
      for (int phase = 0; phase < 3; phase++)
        for (int hold = -2; hold <= 5; hold++)
          held_request(core, phase, hold, 1 + (hold + phase) % 2);
    group("requests held through a reset", errors);
  endtask

  // waits up to limit clk_reg edges for reg_ack, sampled at the edge
  task automatic manual_ack(bit level, int limit, output bit seen, output logic [31:0] rdata);
    seen = 1'b0;
    rdata = '0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge clk_reg);
      if (reg_ack == level) begin
        seen = 1'b1;
        rdata = reg_rdata;
      end
    end
  endtask

  // hold: edges after the release with reg_req still high; -1 holds it until acknowledged, and -2
  // lowers it during the reset before its acknowledge
  task automatic held_request(bit core, int phase, int hold, int low_edges);
    string name = $sformatf("%s with a read held %0d edges, phase %0d", pick(core, "rst_n", "rst_reg_n"), hold,
                            phase);
    logic [31:0] k_value = 32'h4040_0000 + (hold + 2) * 16 + phase;
    logic [31:0] q_value = 32'h4100_0000 + (hold + 2) * 16 + phase;
    logic [31:0] rdata;
    bit seen;
    if (hold == -1)
      name = $sformatf("%s with a read held until acknowledged or 20 edges, phase %0d", pick(core, "rst_n",
                       "rst_reg_n"), phase);
    if (hold == -2)
      name = $sformatf("%s with a read lowered in the reset, phase %0d", pick(core, "rst_n", "rst_reg_n"), phase);
    if (core)
      k_value = FP32_ONE;
    else
      reg_write_word(REG_SCALE_Q + 10'h1, k_value);

    wait (!reg_busy);
    reg_busy = 1'b1;
    reg_manual = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_write = 1'b0;
    reg_addr = REG_SCALE_Q + 10'h1;
    reg_req = 1'b1;
    if (hold != -2) begin
      manual_ack(1'b1, 100, seen, rdata);
      if (!seen)
        fail($sformatf("%s: no reg_ack before the reset", name));
    end
    #(reg_period * (0.15 + 0.3 * phase));
    fork
      if (core) begin
        core_reset(RESET_NS);
      end else begin
        rst_reg_n = 1'b0;
        #(RESET_NS);
        rst_reg_n = 1'b1;
      end
      if (hold == -2) begin
        @(posedge clk_reg);
        #(REG_DRIVE_NS) reg_req = 1'b0;
      end
    join

    // the held request after the release: a read acknowledged before rst_n has been answered and
    // gets no second acknowledge, one held through rst_reg_n is acknowledged again
    if (hold == -1 && core) begin
      manual_ack(1'b1, 20, seen, rdata);
      if (seen)
        fail($sformatf("%s: reg_ack %b with reg_rdata %h after the release, expected none", name, seen, rdata));
    end else if (hold == -1) begin
      manual_ack(1'b1, 100, seen, rdata);
      if (!seen || rdata !== k_value)
        fail($sformatf("%s: reg_ack %b with reg_rdata %h after the release, expected %h", name, seen, rdata,
                       k_value));
    end else if (hold >= 0) begin
      repeat (hold) @(posedge clk_reg);
    end
    #(REG_DRIVE_NS) reg_req = 1'b0;
    manual_ack(1'b0, 100, seen, rdata);
    if (!seen)
      fail($sformatf("%s: reg_ack stays high after the request was lowered", name));
    repeat (low_edges - 1) @(posedge clk_reg);

    // the next request gets its own acknowledge
    #(REG_DRIVE_NS);
    reg_addr = REG_ID;
    reg_req = 1'b1;
    manual_ack(1'b1, 100, seen, rdata);
    if (!seen || rdata !== ID_VALUE)
      fail($sformatf("%s: the next read of ID got reg_ack %b with reg_rdata %h", name, seen, rdata));
    #(REG_DRIVE_NS) reg_req = 1'b0;
    manual_ack(1'b0, 100, seen, rdata);
    reg_manual = 1'b0;
    reg_busy = 1'b0;
    reg_write_word(REG_SCALE_Q, q_value);
    reg_expect(REG_SCALE_Q, q_value, {name, ": SCALE_Q written after it"});
    reg_expect(REG_SCALE_Q + 10'h1, k_value, {name, ": SCALE_K"});
  endtask

  // A request is acknowledged, taken at the next clk_reg edge with reg_ack still high, and then
  // held high while the requester puts a write of SCALE_K on the port, which it has not requested.
  // order 0: rst_n alone, 1 ps after that edge. The request has been answered and its write is
  //   cleared by the reset: no reg_ack while it is held for `hold` edges after the release and two
  //   low edges, SCALE_Q and SCALE_K read 1.0.
  // orders 1 to 3: rst_reg_n as well (1: 7.3 ns into rst_n, 2: 7.3 ns before it, 3: one edge after
  //   the release of rst_n). A request still high at the release of rst_reg_n with no access in
  //   flight is served as a new one with the fields then on the port: reg_ack rises and the write
  //   of SCALE_K is made.
  // first: 0 a write of SCALE_Q, 1 a read of SCALE_V, 2 a write of SCALE_Q whose fields are left
  //   as they are.
  task automatic answered_request(int order, int hold, int first);
    string name = $sformatf("request answered before %s, %0d edges held, %s", pick(order == 0, "rst_n",
                            $sformatf("both resets in order %0d", order)), hold, pick(first == 0, "fields changed",
                            pick(first == 1, "read of SCALE_V then a write", "fields kept")));
    logic [31:0] first_value = 32'h4049_0FDB;
    logic [31:0] later_value = 32'h64BA_EE1C;
    logic [31:0] rdata;
    bit seen;
    wait (!reg_busy);
    reg_busy = 1'b1;
    reg_manual = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_write = first != 1;
    reg_addr = first == 1 ? REG_SCALE_Q + 10'h2 : REG_SCALE_Q;
    reg_wdata = first_value;
    reg_req = 1'b1;
    manual_ack(1'b1, 100, seen, rdata);
    if (!seen)
      fail($sformatf("%s: no reg_ack before the reset", name));
    @(posedge clk_reg);
    if (!reg_ack)
      fail($sformatf("%s: reg_ack fell with the request high", name));
    #0.001;
    fork
      if (order != 2)
        core_reset(RESET_NS);
      if (order == 1 || order == 2) begin
        if (order == 1)
          #7.3;
        rst_reg_n = 1'b0;
        #(RESET_NS);
        rst_reg_n = 1'b1;
      end
      if (order == 2) begin
        #7.3;
        core_reset(RESET_NS);
      end
      if (first != 2) begin
        #(REG_DRIVE_NS);
        reg_write = 1'b1;
        reg_addr = REG_SCALE_Q + 10'h1;
        reg_wdata = later_value;
      end
    join
    if (order == 3) begin
      @(posedge clk_reg);
      #(REG_DRIVE_NS);
      rst_reg_n = 1'b0;
      #(RESET_NS);
      rst_reg_n = 1'b1;
    end

    if (order == 0) begin
      manual_ack(1'b1, hold, seen, rdata);
      if (seen)
        fail($sformatf("%s: reg_ack with reg_rdata %h while the answered request is held", name, rdata));
      #(REG_DRIVE_NS) reg_req = 1'b0;
      manual_ack(1'b1, 2, seen, rdata);
      if (seen)
        fail($sformatf("%s: reg_ack with reg_rdata %h after the request fell", name, rdata));
    end else begin
      manual_ack(1'b1, 100, seen, rdata);
      if (!seen)
        fail($sformatf("%s: no reg_ack for the request held through rst_reg_n", name));
      #(REG_DRIVE_NS) reg_req = 1'b0;
      manual_ack(1'b0, 100, seen, rdata);
      if (!seen)
        fail($sformatf("%s: reg_ack stays high after the request was lowered", name));
      @(posedge clk_reg);
    end
    reg_manual = 1'b0;
    reg_busy = 1'b0;
    reg_expect(REG_SCALE_Q + 10'h1, order != 0 && first != 2 ? later_value : FP32_ONE, {name, ": SCALE_K"});
    reg_expect(REG_SCALE_Q, order != 0 && first == 2 ? first_value : FP32_ONE, {name, ": SCALE_Q"});
    reg_expect(REG_SCALE_Q + 10'h2, FP32_ONE, {name, ": SCALE_V"});
  endtask

  task automatic answered_request_sweep();
    int errors = error_count;
    for (int first = 0; first < 3; first++) begin
      for (int hold = 1; hold <= 4; hold++)
        answered_request(0, hold, first);
      for (int order = 1; order <= 3; order++)
        answered_request(order, 0, first);
    end
    group("requests answered before a reset", errors);
  endtask

  // Register transfers with clk_reg at periods below, near and above the core clock's. The core
  // side's read data must be final when its acknowledge rises: at a short clk_reg period the
  // port takes it within one core cycle. Consecutive reads name registers of different values, so
  // data left from the access before shows at reg_rdata.
  localparam real RATIO_PERIODS_NS [3] = '{0.3, 0.7, 2.3};

  task automatic ratio_sweep();
    real rated = reg_period;
    foreach (RATIO_PERIODS_NS[p])
      ratio_transfers(p);
    reg_period = rated;
  endtask

  task automatic ratio_transfers(int p);
    int errors = error_count;
    string name = $sformatf("clk_reg %0.1f ns", RATIO_PERIODS_NS[p]);
    logic [31:0] values [SCALES];
    logic [31:0] value;
    reg_period = RATIO_PERIODS_NS[p];
    repeat (4) @(posedge clk_reg);
    for (int i = 0; i < SCALES; i++) begin
      values[i] = 32'h4000_0000 + 32'(p) * 32'h100 + 32'(i) * 32'h11;
      reg_write_word(REG_SCALE_Q + i[9:0], values[i]);
    end
    reg_expect(REG_ID, ID_VALUE, {name, ": ID"});
    for (int i = 0; i < SCALES; i++)
      reg_expect(REG_SCALE_Q + i[9:0], values[i], {name, ": scale"});
    reg_expect(10'h3FF, 32'h0, {name, ": unmapped 0x3FF"});
    reg_expect(REG_SCALE_Q + 10'h1, values[1], {name, ": SCALE_K after a zero read"});

    // a read right after a write
    value = ~values[2];
    reg_write_word(REG_SCALE_Q + 10'h2, value);
    reg_expect(REG_SCALE_SOFTMAX, values[4], {name, ": SCALE_SOFTMAX after a write"});
    reg_expect(REG_SCALE_Q + 10'h2, value, {name, ": SCALE_V"});
    reg_expect(REG_BIST_CTRL, 32'h0, {name, ": BIST_CTRL"});
    group(name, errors);
  endtask

  // rst_reg_n cuts a write of SCALE_SOFTMAX after a number of clk_reg cycles and phase
  task automatic reg_reset_in_transfer(int step);
    logic [31:0] value = 32'h3C00_0000 + step;
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] rdata;
    realtime ack_time;
    bit done;
    reg_read_word(REG_SCALE_SOFTMAX, previous);
    fork
      reg_transfer(1'b1, REG_SCALE_SOFTMAX, value, rdata, ack_time, done);
      begin
        wait (reg_req);
        repeat (step / 2) @(posedge clk_reg);
        #(reg_period * (step % 2 == 0 ? 0.3 : 0.8));
        reg_reset(RESET_NS);
      end
    join

    // the acknowledge of the cut write must not appear
    if (step % 3 == 0) begin
      repeat (4) @(posedge clk_reg);
    end else begin
      first_access($sformatf("rst_reg_n step %0d", step));
    end
    reg_read_word(REG_SCALE_SOFTMAX, current);
    if (current !== previous && current !== value)
      fail($sformatf("SCALE_SOFTMAX %h after rst_reg_n cut its write, expected %h or %h", current, previous, value));
  endtask

  // both resets together at their minimum length
  task automatic test_both_resets();
    int slot = load_block("short", 0);
    int errors;
    check_clear_time("power-on");
    for (int order = 0; order < 3; order++) begin
      real core_offset = order == 0 ? 0.0 : (order == 1 ? 7.3 : -7.3);
      bit complete;
      errors = error_count;
      write_scales(slot);
      fork
        begin
          expect_dq(slot, slot_rows[slot]);
          expect_drain(slot);
          send_kv(slot, complete);
        end
        begin
          wait (kv_accepted >= 300 + 500 * order);
          off_edge(0.2 + 0.25 * order);
          if (core_offset >= 0.0) begin
            both_resets(core_offset, RESET_NS, RESET_NS);
          end else begin
            fork
              core_reset(RESET_NS);
              begin
                #(-core_offset);
                reg_reset(RESET_NS);
              end
            join
          end
        end
      join
      first_access($sformatf("both resets, order %0d", order));
      check_clear_time($sformatf("both resets, order %0d", order));
      check_reset_values($sformatf("both resets, order %0d", order));
      group($sformatf("both resets, order %0d", order), errors);
    end
    run_block(slot, "short after both resets");
    check_counts(slot_rows[slot], 1, "short after both resets");
    check_commit_monitor(slot);
  endtask

  int acked_before = 0;
  int acked_after = 0;

  // core reset at every core cycle of a register transfer, at several clk_reg phases
  task automatic test_reset_sweep_register();
    int errors = error_count;
    logic [31:0] model_value = FP32_ONE;
    longint span;
    check_clear_time("power-on");
    transfer_cycles(span);
    $display("a register transfer takes %0d core cycles", span);
    for (int phase = 0; phase < 3; phase++) begin
      reg_shift = clk_period * (0.3 + 0.25 * phase);
      @(posedge clk_reg);
      acked_before = 0;
      acked_after = 0;
      for (int offset = 0; offset <= span + 2; offset++)
        core_reset_in_transfer(offset, phase, model_value);
      $display("clk_reg phase %0d: %0d transfers acknowledged before the reset, %0d after it", phase, acked_before,
               acked_after);
      if (acked_before == 0 || acked_after == 0)
        fail($sformatf("clk_reg phase %0d: the sweep did not reach both outcomes", phase));
    end
    group("rst_n in register transfers", errors);
    check_reset_values("after the sweep");
  endtask

  task automatic transfer_cycles(output longint span);
    logic [31:0] rdata;
    realtime ack_time;
    bit done;
    longint start;
    @(posedge clk_reg);
    start = cycle;
    reg_transfer(1'b0, REG_ID, 32'h0, rdata, ack_time, done);
    span = cycle - start;
  endtask

  task automatic core_reset_in_transfer(int offset, int phase, inout logic [31:0] model_value);
    bit write = offset % 2 == 0;
    logic [31:0] value = 32'h4100_0000 + (offset << 8) + phase;
    logic [31:0] rdata;
    logic [31:0] current;
    realtime ack_time;
    bit done;
    string name = $sformatf("rst_n %0d core cycles into a %s at clk_reg phase %0d", offset, pick(write, "write", "read"),
                            phase);

    if (!write) begin
      reg_write_word(REG_SCALE_Q, value);
      model_value = value;
    end
    fork
      reg_transfer(write, REG_SCALE_Q, value, rdata, ack_time, done);
      begin
        wait (reg_req);
        repeat (offset) @(posedge clk);
        #(clk_period * (0.15 + 0.2 * phase));
        core_reset(RESET_NS);
      end
    join

    if (!done) begin
      fail($sformatf("%s: transfer did not complete", name));
    end else if (ack_time < core_assert_time) begin
      acked_before++;
      if (!write && rdata !== model_value)
        fail($sformatf("%s: acknowledged before the reset with reg_rdata %h, expected %h", name, rdata, model_value));
      model_value = FP32_ONE;
    end else if (ack_time > core_release_time) begin
      acked_after++;
      if (write) begin
        model_value = value;
      end else begin
        if (rdata !== FP32_ONE)
          fail($sformatf("%s: acknowledged after the reset with reg_rdata %h, expected the reset value %h", name,
                         rdata, FP32_ONE));
        model_value = FP32_ONE;
      end
    end else begin
      fail($sformatf("%s: reg_ack seen during the core reset", name));
      model_value = FP32_ONE;
    end
    reg_read_word(REG_SCALE_Q, current);
    if (current !== model_value)
      fail($sformatf("%s: SCALE_Q reads %h afterwards, expected %h", name, current, model_value));
  endtask

  // core reset at several phases of kv_, row_, dq_ and drain_ beats
  task automatic test_reset_sweep_stream();
    int slot = load_block("short", 0);
    int errors;
    bit complete;
    check_clear_time("power-on");
    for (int phase = 0; phase < 4; phase++) begin
      real fraction = 0.1 + 0.25 * phase;

      // kv_
      errors = error_count;
      write_scales(slot);
      fork
        send_kv(slot, complete);
        begin
          wait (kv_accepted >= 50 + 7 * phase);
          off_edge(fraction);
          core_reset(RESET_NS);
        end
      join
      check_clear_time($sformatf("kv_ phase %0d", phase));
      group($sformatf("rst_n during kv_ at phase %0d", phase), errors);

      // row_
      errors = error_count;
      fork
        begin
          send_kv(slot, complete);
          if (complete)
            send_rows(slot, 0, 2, 1'b1, complete);
        end
        begin
          wait (row_beats_accepted >= 5 + 5 * phase);
          off_edge(fraction);
          core_reset(RESET_NS);
        end
      join
      check_clear_time($sformatf("row_ phase %0d", phase));
      group($sformatf("rst_n during row_ at phase %0d", phase), errors);

      // dq_ and drain_ of a one-row block, whose data are not compared
      for (int port = 0; port < 2; port++) begin
        string port_name = pick(port == 0, "dq_", "drain_");
        int seen = port == 0 ? dq_seen : drain_seen;
        errors = error_count;
        dq_ignore = 1'b1;
        drain_ignore = 1'b1;
        fork
          begin
            send_kv(slot, complete);
            if (complete)
              send_rows(slot, 0, 1, 1'b1, complete);
          end
          begin
            longint start = cycle;
            while ((port == 0 ? dq_seen : drain_seen) < seen + 9 + 3 * phase && cycle - start < 20_000)
              @(posedge clk);
            if (cycle - start >= 20_000)
              fail($sformatf("%s of a one-row block did not start", port_name));
            off_edge(fraction);
            core_reset(RESET_NS);
          end
        join
        check_clear_time($sformatf("%s phase %0d", port_name, phase));
        dq_ignore = 1'b0;
        drain_ignore = 1'b0;
        group($sformatf("rst_n during %s at phase %0d", port_name, phase), errors);
      end
    end
    run_block(slot, "short after the sweep");
    check_counts(slot_rows[slot], 1, "short after the sweep");
  endtask

  // long dq_ stall from the first beat of a tile's flush, so the next tile's partials back up
  task automatic test_dq_stall();
    int slot = load_block("two_blocks", 1);
    int errors = error_count;
    int rows_at_end;
    longint stall_start;
    logic [31:0] status;
    check_clear_time("power-on");
    dq_mode = READY_LOW;
    fork
      start_block(slot, 1'b1);
      begin
        while (first_dq_valid_cycle < 0)
          @(posedge clk);
        stall_start = cycle;
        $display("[%t] dq_tvalid first high with dq_tready low, %0d row beats accepted", $realtime,
                 row_beats_accepted);
        wait_cycles(4000);
        reg_read_word(REG_STATUS, status);
        if (!status[STATUS_FLUSH] || !status[STATUS_LOADED] || status[STATUS_DRAIN])
          fail($sformatf("STATUS %h during a stalled flush, expected the flush and loaded bits and no drain", status));
        while (cycle - stall_start < 5000)
          @(posedge clk);
        for (int i = 0; i < 1000; i++) begin
          @(posedge clk);
          if (row_tready)
            fail($sformatf("row_tready high %0d cycles into a dq_ stall", cycle - stall_start));
        end
        rows_at_end = row_beats_accepted / ROW_BEATS;
        if (rows_at_end > TILE_ROWS + 4)
          fail($sformatf("%0d rows accepted during a dq_ stall at the start of a flush, at most %0d can be",
                         rows_at_end, TILE_ROWS + 4));
        if (dq_seen != 0)
          fail($sformatf("%0d dq_ beats seen while dq_tready was low", dq_seen));
        dq_mode = READY_HIGH;
        $display("[%t] dq_tready high again after %0d cycles, %0d rows accepted", $realtime, cycle - stall_start,
                 rows_at_end);
      end
    join
    wait_outputs(40_000, "dq_ stall");
    check_counts(slot_rows[slot], 1, "dq_ stall");
    group("dq_ stall", errors);
    flush_starts_behind_stall();
    flush_starts_slow_consumer();
  endtask

  // a core reset, then up to three blocks (a case name and block number each, an empty name for
  // none) loaded into the slots from the first, with both output streams ready
  task automatic reset_and_load(string name, string cases [3], int numbers [3], output int slots [3],
                                output int count, output int rows, output int errors);
    off_edge(0.3);
    core_reset(RESET_NS);
    check_clear_time(name);
    errors = error_count;
    release_slots();
    count = 0;
    rows = 0;
    for (int b = 0; b < 3; b++) begin
      if (cases[b] != "") begin
        slots[count] = load_block(cases[b], numbers[b]);
        rows += slot_rows[slots[count]];
        count++;
      end
    end
    dq_mode = READY_HIGH;
    drain_mode = READY_HIGH;
  endtask

  task automatic send_blocks(int slots [3], int count);
    for (int b = 0; b < count; b++)
      start_block(slots[b], 1'b1);
  endtask

  // Blocks of 33, 1 and 2 rows, sent as soon as they are taken. dq_tready falls at beat 40 of tile 0's
  // flush for 12,000 cycles. Tile 1 (block 0's row 32) uses slot 0, which the flush has passed, so its
  // start waits and its row finishes; block 0 drains, block 1 gets GO and its row (tile 2) enters its
  // updates, which sends a second start while the first still waits.
  task automatic flush_starts_behind_stall();
    int errors;
    int slots [3];
    int count;
    int rows;
    logic [31:0] rdata;
    reset_and_load("flush starts behind a stall", '{"tile_tails", "tile_tails", "small_blocks"}, '{0, 1, 0}, slots,
                   count, rows, errors);
    fork
      send_blocks(slots, count);
      begin
        int base = dq_seen;
        wait (dq_seen >= base + 40);
        dq_mode = READY_LOW;
        wait_cycles(12_000);
        reg_read_word(REG_BLOCK_COUNT, rdata);
        if (rdata != 1)
          fail($sformatf("flush starts: BLOCK_COUNT %0d at the end of the dq_ stall, expected block 0 drained", rdata));
        reg_read_word(REG_STATUS, rdata);
        if (!rdata[STATUS_LOADED] || !rdata[STATUS_FLUSH])
          fail($sformatf("flush starts: STATUS %h at the end of the dq_ stall, expected block 1 loaded and a flush",
                         rdata));
        dq_mode = READY_HIGH;
      end
    join
    wait_outputs(60_000, "flush starts behind a stall");
    check_counts(rows, count, "flush starts behind a stall");
    group("flush starts behind a dq_ stall", errors);
  endtask

  // blocks of 33 and 1 rows with dq_tready high on 6 % of the cycles at random
  task automatic flush_starts_slow_consumer();
    int errors;
    int slots [3];
    int count;
    int rows;
    reset_and_load("slow dq_ consumer", '{"tile_tails", "tile_tails", ""}, '{0, 1, 0}, slots, count, rows, errors);
    dq_ready_percent = 6;
    dq_mode = READY_RANDOM;
    send_blocks(slots, count);
    wait_outputs(60_000, "slow dq_ consumer");
    check_counts(rows, count, "slow dq_ consumer");
    dq_mode = READY_HIGH;
    group("flush starts with a slow dq_ consumer", errors);
  endtask

  // stalls of every length on dq_ and drain_, and gaps on the inputs
  task automatic test_stalls();
    int slot = load_block("two_blocks", 1);
    bit complete;
    dq_mode = READY_SWEEP;
    drain_mode = READY_SWEEP;
    input_gaps = 1'b1;

    // rows are offered from the first load beat on and must wait for the whole load
    write_scales(slot);
    expect_dq(slot, slot_rows[slot]);
    expect_drain(slot);
    fork
      send_kv(slot, complete);
      send_rows(slot, 0, slot_rows[slot], 1'b1, complete);
      begin
        logic [31:0] status;
        wait (kv_accepted >= 500);
        reg_read_word(REG_STATUS, status);
        if (status[STATUS_LOADED] && kv_accepted < KV_BEATS)
          fail($sformatf("STATUS %h after %0d of %0d load beats, expected the loaded bit clear", status,
                         kv_accepted, KV_BEATS));
      end
    join
    wait_outputs(80_000, "stalls");
    $display("stall patterns ran over %0d dq_ and %0d drain_ beats", dq_sweep_count, drain_sweep_count);
    check_counts(slot_rows[slot], 1, "stalls");
    input_gaps = 1'b0;
    block_count_after_stall();
  endtask

  // three blocks of 1, 2 and 1 rows, each sent as soon as it is taken; drain_tready falls at block 0's
  // beat 8,177 for 8,000 cycles, in which block 1 gets GO, finishes its rows and starts its drain behind
  // block 0's last beats, and is then high on half the cycles; BLOCK_COUNT counts each block once its
  // beat 8,191 has left
  task automatic block_count_after_stall();
    int errors;
    int slots [3];
    int count;
    int rows;
    logic [31:0] rdata;
    reset_and_load("block count", '{"tile_tails", "small_blocks", "small_blocks"}, '{1, 0, 1}, slots, count, rows,
                   errors);
    fork
      send_blocks(slots, count);
      begin
        int base = drain_seen;
        wait (drain_seen >= base + DRAIN_BEATS - 15);
        drain_mode = READY_LOW;
        wait_cycles(8000);
        reg_read_word(REG_ROW_COUNT, rdata);
        if (rdata != slot_rows[slots[0]] + slot_rows[slots[1]])
          fail($sformatf("block count: ROW_COUNT %0d at the end of the drain stall, expected block 1's rows finished",
                         rdata));
        reg_read_word(REG_BLOCK_COUNT, rdata);
        if (rdata != 0)
          fail($sformatf("block count: BLOCK_COUNT %0d with block 0's last beats waiting, expected 0", rdata));
        drain_ready_percent = 50;
        drain_mode = READY_RANDOM;
        wait (drain_seen >= base + DRAIN_BEATS);
        reg_read_word(REG_BLOCK_COUNT, rdata);
        if (rdata != 1)
          fail($sformatf("block count: BLOCK_COUNT %0d right after block 0's beat 8,191 left, expected 1", rdata));
      end
    join
    wait_outputs(60_000, "block count");
    check_counts(rows, count, "block count");
    drain_mode = READY_HIGH;
    group("BLOCK_COUNT after a drain stall", errors);
  endtask

  // PERF_COMMIT_MAX in the cycles after a block's first commit
  // The first partial of a row commits 799 cycles before the row pulse that PERF_FIRST_ROW records
  // (15 rounds of 48 cycles, 36 from a round's bank 0 grant to its bank 3 grant, 42 from the first
  // engine to the last and one to the pulse), and bank 1 takes its first partial 12 cycles after
  // bank 0. The read is raised so that the core samples the monitor in the middle of those 12
  // cycles, where it must already show the latency. The first pass finds the row pulse and the
  // second repeats its timing after another core reset. Both are cut by a core reset once
  // PERF_FIRST_ROW is read, because both_resets has compared this block already.
  localparam int LOAD_START_CYCLES = 1000;
  localparam int COMMIT_READ_LEAD = 791;

  task automatic check_commit_monitor(int slot);
    int errors = error_count;
    logic [31:0] first_row [2];
    logic [31:0] commit = '0;
    for (int pass = 0; pass < 2; pass++) begin
      bit complete;
      off_edge(0.3);
      core_reset(RESET_NS);
      write_scales(slot);
      expect_dq(slot, slot_rows[slot]);
      expect_drain(slot);
      if (cycle - core_release_cycle >= LOAD_START_CYCLES)
        fail($sformatf("commit monitor pass %0d: scales written only %0d cycles after the release", pass,
                       cycle - core_release_cycle));
      wait (cycle - core_release_cycle >= LOAD_START_CYCLES);
      fork
        begin
          send_kv(slot, complete);
          send_rows(slot, 0, slot_rows[slot], 1'b1, complete);
        end
        if (pass == 1) begin
          wait (cycle - core_release_cycle >= longint'(first_row[0]) - COMMIT_READ_LEAD);
          #(clk_period * 0.3);
          reg_read_word(REG_PERF_COMMIT_MAX, commit);
        end
      join
      first_row[pass] = '0;
      while (first_row[pass] == 0 && cycle - core_release_cycle < 20_000)
        reg_read_word(REG_PERF_FIRST_ROW, first_row[pass]);
      $display("[%t] commit monitor pass %0d: PERF_FIRST_ROW %0d", $realtime, pass, first_row[pass]);
    end
    off_edge(0.3);
    core_reset(RESET_NS);

    if (first_row[1] !== first_row[0] || first_row[0] == 0)
      fail($sformatf("PERF_FIRST_ROW %0d in the second pass and %0d in the first, so the read missed its window",
                     first_row[1], first_row[0]));
    $display("PERF_COMMIT_MAX %0d, %0d cycles before the row pulse", commit, COMMIT_READ_LEAD);
    if (commit == 0 || commit > COMMIT_MAX)
      fail($sformatf("PERF_COMMIT_MAX %0d between the first commits of banks 0 and 1, expected 1 to %0d", commit,
                     COMMIT_MAX));
    group("commit monitor", errors);
  endtask

  // two blocks, the second written and loaded while the first drains, with a drain stall of 10,000 cycles
  task automatic test_two_blocks();
    int first = load_block("two_blocks", 0);
    int second = load_block("two_blocks", 1);
    int errors = error_count;
    bit complete;
    check_clear_time("power-on");
    fork
      start_block(first, 1'b1);

      // the load runs into the drain's control operations, and finishes under the stall
      begin
        wait (drain_seen >= 200);
        write_scales(second);
        wait (row_beats_accepted == slot_rows[first] * ROW_BEATS);
        expect_dq(second, slot_rows[second]);
        expect_drain(second);
        kv_accepted = 0;

        // a DRAIN request waits two cycles for the broadcast only when a load beat was taken in the cycle
        // before it and none in its own, so the load comes every other cycle, and its phase turns at drain
        // beat 1,536 so that the requests meet both phases
        kv_every_other = 1'b1;
        send_kv(second, complete);
        kv_every_other = 1'b0;
        $display("[%t] second block loaded with %0d drain beats seen", $realtime, drain_seen);
      end

      begin
        wait (drain_seen >= 1536);
        kv_odd_cycles = 1'b1;
        wait_drain_beats(3584, 20_000, "two blocks");
        drain_mode = READY_LOW;
        $display("[%t] drain_tready held low after %0d drain beats, %0d kv beats of the second block taken",
                 $realtime, drain_seen, kv_accepted);
        fork
          wait_cycles(10_000);
          begin
            logic [31:0] rdata;
            reg_read_word(REG_STATUS, rdata);
            if (!rdata[STATUS_DRAIN])
              fail($sformatf("STATUS %h during a stalled drain, expected bit %0d", rdata, STATUS_DRAIN));
          end
        join
        if (kv_accepted != KV_BEATS)
          fail($sformatf("the second block's load stands at %0d beats after the stalled drain", kv_accepted));
        drain_mode = READY_HIGH;
      end
    join
    send_rows(second, 0, slot_rows[second], 1'b1, complete);
    wait_outputs(40_000, "two blocks");
    check_counts(slot_rows[first] + slot_rows[second], 2, "two blocks");
    group("two blocks", errors);
  endtask

  // main

  initial begin
    configure();
    fork
      drive_clk();
      drive_clk_reg();
      watchdog();
      stop_after_error();
    join_none
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "reset_sweep_register": test_reset_sweep_register();
      "reset_sweep_stream": test_reset_sweep_stream();
      "dq_stall": test_dq_stall();
      "stalls": test_stalls();
      "two_blocks": test_two_blocks();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
