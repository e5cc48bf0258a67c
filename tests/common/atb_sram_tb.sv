`timescale 1ns/1ps

module atb_sram_tb;

  localparam int PORTS = 4;
  localparam int SMALL = 0;
  localparam int BANK = 1;
  localparam int EVEN = 2;
  localparam int ODD = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_mode = 1'b0;

  logic         rd_en = 1'b0;
  logic         wr_en = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [7:0]   wr_addr = '0;
  logic [63:0]  wr_data = '0;
  logic [63:0]  small_rd_data;
  logic [63:0]  bank_rd_data;

  logic [1:0]   pair_rd_en = '0;
  logic [1:0]   pair_wr_en = '0;
  logic [5:0]   pair_rd_addr_even = '0;
  logic [5:0]   pair_rd_addr_odd = '0;
  logic [5:0]   pair_wr_addr = '0;
  logic [255:0] pair_wr_data = '0;
  logic [255:0] pair_rd_data_even;
  logic [255:0] pair_rd_data_odd;

  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_expect = 1'b0;
  logic         small_error;
  logic         bank_error;
  logic [1:0]   pair_error;

  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;
  string        conflict;

  always #0.5555 clk = ~clk;

  atb_sram_128x64 u_small (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr[6:0]),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr[6:0]),
    .wr_data     (wr_data),
    .rd_data     (small_rd_data),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (small_error)
  );

  atb_sram_256x64 u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_data     (bank_rd_data),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bank_error)
  );

  atb_sram_pair_64x256 u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .rd_en        (pair_rd_en),
    .rd_addr_even (pair_rd_addr_even),
    .rd_addr_odd  (pair_rd_addr_odd),
    .wr_en        (pair_wr_en),
    .wr_addr      (pair_wr_addr),
    .wr_data      (pair_wr_data),
    .rd_data_even (pair_rd_data_even),
    .rd_data_odd  (pair_rd_data_odd),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[5:0]),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (pair_error)
  );

  // reference model
  logic [255:0] contents [PORTS][256];
  bit           written [PORTS][256];
  logic [255:0] held [PORTS];
  bit           held_known [PORTS];
  logic [255:0] due_value [PORTS][1:3];
  bit           due_known [PORTS][1:3];
  bit           due_valid [PORTS][1:3];
  bit           error_due [PORTS];
  bit           error_known [PORTS];

  function automatic logic [255:0] width_mask(int port);
    return (port >= EVEN) ? {256{1'b1}} : {192'd0, {64{1'b1}}};
  endfunction

  task automatic track(int port, logic ce, logic we, int addr, logic [255:0] data,
                       logic [255:0] rd_data, logic error);
    logic [255:0] mask;
    logic [255:0] background;
    mask = width_mask(port);

    if (due_valid[port][3]) begin
      held[port] = due_value[port][3];
      held_known[port] = due_known[port][3];
    end
    for (int stage = 3; stage > 1; stage--) begin
      due_value[port][stage] = due_value[port][stage - 1];
      due_known[port][stage] = due_known[port][stage - 1];
      due_valid[port][stage] = due_valid[port][stage - 1];
    end
    due_valid[port][1] = ce && !we;
    due_value[port][1] = contents[port][addr];
    due_known[port][1] = written[port][addr];
    if (ce && we) begin
      contents[port][addr] = data & mask;
      written[port][addr] = 1'b1;
    end

    if (held_known[port]) begin
      checks++;
      if ((rd_data & mask) !== held[port]) begin
        errors++;
        $display("BENCH FAIL: cycle %0d port %0d rd_data %h, expected %h", cycle, port, rd_data & mask, held[port]);
      end
    end

    if (error_known[port] && error !== error_due[port]) begin
      errors++;
      $display("BENCH FAIL: cycle %0d port %0d bist_error %b, expected %b", cycle, port, error, error_due[port]);
    end
    background = {256{bist_expect}} & mask;
    error_due[port] = bist_mode && bist_check && (held[port] !== background);
    error_known[port] = !(bist_mode && bist_check) || held_known[port];
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (bist_mode) begin
        track(SMALL, bist_ce, bist_we, int'(bist_addr[6:0]), {256{bist_data}}, 256'(small_rd_data), small_error);
        track(BANK, bist_ce, bist_we, int'(bist_addr), {256{bist_data}}, 256'(bank_rd_data), bank_error);
        track(EVEN, bist_ce, bist_we, int'(bist_addr[5:0]), {256{bist_data}}, pair_rd_data_even, pair_error[0]);
        track(ODD, bist_ce, bist_we, int'(bist_addr[5:0]), {256{bist_data}}, pair_rd_data_odd, pair_error[1]);
      end else begin
        track(SMALL, rd_en | wr_en, wr_en, wr_en ? int'(wr_addr[6:0]) : int'(rd_addr[6:0]), 256'(wr_data), 256'(small_rd_data), small_error);
        track(BANK, rd_en | wr_en, wr_en, wr_en ? int'(wr_addr) : int'(rd_addr), 256'(wr_data), 256'(bank_rd_data), bank_error);
        track(EVEN, pair_rd_en[0] | pair_wr_en[0], pair_wr_en[0], pair_wr_en[0] ? int'(pair_wr_addr) : int'(pair_rd_addr_even), pair_wr_data, pair_rd_data_even, pair_error[0]);
        track(ODD, pair_rd_en[1] | pair_wr_en[1], pair_wr_en[1], pair_wr_en[1] ? int'(pair_wr_addr) : int'(pair_rd_addr_odd), pair_wr_data, pair_rd_data_odd, pair_error[1]);
      end
    end
  end

  // stimulus helpers
  task automatic quiet();
    rd_en = 1'b0;
    wr_en = 1'b0;
    pair_rd_en = '0;
    pair_wr_en = '0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    quiet();
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // directed latency measurement on the bank wrapper
  task automatic measure_latency();
    int issued;
    logic [63:0] previous;
    next_cycle();
    wr_en = 1'b1;
    wr_addr = 8'd200;
    wr_data = 64'h0123_4567_89ab_cdef;
    next_cycle();
    wr_en = 1'b1;
    wr_addr = 8'd201;
    wr_data = 64'hfedc_ba98_7654_3210;
    next_cycle();
    rd_en = 1'b1;
    rd_addr = 8'd200;
    repeat (4) next_cycle();
    previous = bank_rd_data;
    rd_en = 1'b1;
    rd_addr = 8'd201;
    issued = cycle;
    next_cycle();
    while (bank_rd_data === previous && cycle < issued + 10)
      next_cycle();
    $display("read latency %0d cycles", cycle - issued);
    if (cycle - issued != 3) begin
      errors++;
      $display("BENCH FAIL: read latency %0d, expected 3", cycle - issued);
    end
  endtask

  // functional traffic, never a read and a write on one macro in one cycle
  task automatic random_functional(int count);
    repeat (count) begin
      next_cycle();
      if ($urandom_range(1, 0) == 1) begin
        wr_en = 1'b1;
        wr_addr = 8'($urandom);
        wr_data = 64'(random_word());
      end else begin
        rd_en = $urandom_range(3, 0) != 0;
        rd_addr = 8'($urandom);
      end
      case ($urandom_range(2, 0))
        0: pair_wr_en = 2'b01;
        1: pair_wr_en = 2'b10;
        default: pair_wr_en = 2'b00;
      endcase
      pair_rd_en = 2'($urandom) & ~pair_wr_en;
      pair_wr_addr = 6'($urandom);
      pair_wr_data = random_word();
      pair_rd_addr_even = 6'($urandom);
      pair_rd_addr_odd = 6'($urandom);
    end
  endtask

  // bist traffic, with conflicting functional requests that the wrappers must ignore
  task automatic random_bist(int count);
    repeat (count) begin
      next_cycle();
      bist_ce = $urandom_range(3, 0) != 0;
      bist_we = $urandom_range(1, 0) == 1;
      bist_addr = 8'($urandom_range(3, 0));
      bist_data = 1'($urandom);
      bist_check = $urandom_range(1, 0) == 1;
      bist_expect = 1'($urandom);
      rd_en = 1'b1;
      wr_en = 1'b1;
      wr_data = 64'(random_word());
      pair_rd_en = 2'b11;
      pair_wr_en = 2'b11;
    end
  endtask

  task automatic drive_conflict();
    next_cycle();
    if (conflict == "single") begin
      rd_en = 1'b1;
      wr_en = 1'b1;
    end else if (conflict == "pair_read_write") begin
      pair_rd_en = 2'b10;
      pair_wr_en = 2'b10;
    end else if (conflict == "pair_writes") begin
      pair_wr_en = 2'b11;
    end
    repeat (3) next_cycle();
    $display("conflict %s driven", conflict);
    $finish;
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      held_known[port] = 1'b0;
      error_due[port] = 1'b0;
      error_known[port] = 1'b0;
      for (int stage = 1; stage <= 3; stage++)
        due_valid[port][stage] = 1'b0;
      for (int word = 0; word < 256; word++)
        written[port][word] = 1'b0;
    end

    repeat (4) next_cycle();
    rst_n = 1'b1;

    if ($value$plusargs("conflict=%s", conflict))
      drive_conflict();

    measure_latency();
    random_functional(3000);

    // bist mode after a quiet cycle
    next_cycle();
    bist_mode = 1'b1;
    random_bist(400);
    next_cycle();
    repeat (4) next_cycle();
    bist_mode = 1'b0;

    random_functional(1000);
    repeat (6) next_cycle();

    $display("%0d read data checks", checks);
    if (errors == 0 && checks > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
