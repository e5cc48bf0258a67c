// vector: the signed 43-bit fixed-point x and the expected y
module tb;

  localparam string UNIT = "fix_to_fp32";
  localparam int LATENCY = 2;
  localparam int WIDTH = 76;
  localparam int Y_WIDTH = 32;

  logic [42:0] x;

`include "arith_tb.svh"

  atb_fix_to_fp32 dut (.clk(clk), .enable(enable), .x(x), .y(y));

  function automatic void drive(input logic [WIDTH-1:0] v);
    x = v[74:32];
  endfunction

  function automatic void drive_junk();
    x = 43'({$urandom, $urandom});
  endfunction

  function automatic void report_mismatch(input int index, input logic [WIDTH-1:0] v);
    $error("fix_to_fp32 vector %0d: x %h, y %h, expected %h", index, v[74:32], y, v[31:0]);
  endfunction

endmodule
