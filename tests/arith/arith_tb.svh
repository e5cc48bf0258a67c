// included inside module tb after UNIT, LATENCY, WIDTH, Y_WIDTH and the unit's inputs;
// the bench then defines drive, drive_junk and report_mismatch

  localparam int DEPTH = 32768;

  logic               clk;
  logic               enable;
  logic [Y_WIDTH-1:0] y;

  logic [WIDTH-1:0]   vectors [DEPTH];
  logic [WIDTH-1:0]   vector;
  int                 pending [LATENCY];
  int                 issued;
  int                 count;
  int                 next;
  int                 checked;
  int                 failed;
  logic [Y_WIDTH-1:0] held;
  string              path;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  task automatic check(input int index);
    vector = vectors[index];
    checked++;
    if (y !== vector[Y_WIDTH-1:0]) begin
      failed++;
      report_mismatch(index, vector);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = {"build/arith/vectors/", UNIT, ".hex"};
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= DEPTH) begin
      $fatal(1, "%s: no vectors in %s", UNIT, path);
    end

    for (int k = 0; k < LATENCY; k++) begin
      pending[k] = 0;
    end
    next = 1;
    checked = 0;
    failed = 0;

    // one cycle in eight stalls, with junk on the inputs
    while (checked < count) begin
      enable = $urandom_range(7) != 0;
      if (enable && next <= count) begin
        vector = vectors[next];
        drive(vector);
        issued = next;
        next++;
      end else begin
        drive_junk();
        issued = 0;
      end
      held = y;
      @(posedge clk);
      #1;
      if (enable) begin
        for (int k = LATENCY - 1; k > 0; k--) begin
          pending[k] = pending[k - 1];
        end
        pending[0] = issued;
        if (pending[LATENCY - 1] != 0) begin
          check(pending[LATENCY - 1]);
        end
      end else if (y !== held) begin
        failed++;
        $error("%s: output changed during a stall", UNIT);
      end
    end

    $display("%s: %0d passed, %0d failed", UNIT, checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "%s: %0d mismatches", UNIT, failed);
    end
    $finish;
  end
