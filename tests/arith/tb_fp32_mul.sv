// vector: a, b and the expected y
module tb;

  localparam string UNIT = "fp32_mul";
  localparam int LATENCY = 3;
  localparam int WIDTH = 96;
  localparam int Y_WIDTH = 32;

  logic [31:0] a;
  logic [31:0] b;

`include "arith_tb.svh"

  atb_fp32_mul dut (.clk(clk), .enable(enable), .a(a), .b(b), .y(y));

  function automatic void drive(input logic [WIDTH-1:0] v);
    a = v[95:64];
    b = v[63:32];
  endfunction

  function automatic void drive_junk();
    a = $urandom;
    b = $urandom;
  endfunction

  function automatic void report_mismatch(input int index, input logic [WIDTH-1:0] v);
    $error("fp32_mul vector %0d: a %h, b %h, y %h, expected %h", index, v[95:64], v[63:32], y, v[31:0]);
  endfunction

endmodule
