module tb;

  localparam int LATENCY = 3;
  localparam int WIDTH = 168;
  localparam int DEPTH = 32768;

  logic             clk;
  logic             enable;
  logic [63:0]      a;
  logic [63:0]      b;
  logic [39:0]      y;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [WIDTH-1:0] vector;
  int               pending [LATENCY];
  int               issued;
  int               count;
  int               next;
  int               checked;
  int               failed;
  logic [39:0]      held;
  string            path;

  atb_fp8_dot8 dut (.clk(clk), .enable(enable), .a(a), .b(b), .y(y));

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  task automatic check(input int index);
    vector = vectors[index];
    checked++;
    if (y !== vector[39:0]) begin
      failed++;
      $error("fp8_dot8 vector %0d: a %h, b %h, y %h, expected %h", index, vector[167:104], vector[103:40], y, vector[39:0]);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/vectors/fp8_dot8.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= DEPTH) begin
      $fatal(1, "fp8_dot8: no vectors in %s", path);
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
        a = vector[167:104];
        b = vector[103:40];
        issued = next;
        next++;
      end else begin
        a = {$urandom, $urandom};
        b = {$urandom, $urandom};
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
        $error("fp8_dot8: output changed during a stall");
      end
    end

    $display("fp8_dot8: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "fp8_dot8: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
