// vector: a, the E4M3 b and the expected y
module tb;

  localparam string UNIT = "fp32_mul_fp8";
  localparam int LATENCY = 2;
  localparam int WIDTH = 72;
  localparam int Y_WIDTH = 32;

  logic [31:0] a;
  logic [7:0]  b;

`include "arith_tb.svh"

  atb_fp32_mul_fp8 dut (.clk(clk), .enable(enable), .a(a), .b(b), .y(y));

  function automatic void drive(input logic [WIDTH-1:0] v);
    a = v[71:40];
    b = v[39:32];
  endfunction

  function automatic void drive_junk();
    a = $urandom;
    b = 8'($urandom);
  endfunction

  function automatic void report_mismatch(input int index, input logic [WIDTH-1:0] v);
    $error("fp32_mul_fp8 vector %0d: a %h, b %h, y %h, expected %h", index, v[71:40], v[39:32], y, v[31:0]);
  endfunction

endmodule
