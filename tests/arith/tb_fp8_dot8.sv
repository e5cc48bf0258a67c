// vector: eight FP8 a, eight FP8 b and the expected 40-bit y
module tb;

  localparam string UNIT = "fp8_dot8";
  localparam int LATENCY = 3;
  localparam int WIDTH = 168;
  localparam int Y_WIDTH = 40;

  logic [63:0] a;
  logic [63:0] b;

`include "arith_tb.svh"

  atb_fp8_dot8 dut (.clk(clk), .enable(enable), .a(a), .b(b), .y(y));

  function automatic void drive(input logic [WIDTH-1:0] v);
    a = v[167:104];
    b = v[103:40];
  endfunction

  function automatic void drive_junk();
    a = {$urandom, $urandom};
    b = {$urandom, $urandom};
  endfunction

  function automatic void report_mismatch(input int index, input logic [WIDTH-1:0] v);
    $error("fp8_dot8 vector %0d: a %h, b %h, y %h, expected %h", index, v[167:104], v[103:40], y, v[39:0]);
  endfunction

endmodule
