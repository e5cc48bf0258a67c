// vector: z and the expected y
module tb;

  localparam string UNIT = "fp32_exp";
  localparam int LATENCY = 6;
  localparam int WIDTH = 64;
  localparam int Y_WIDTH = 32;

  logic [31:0] z;

`include "arith_tb.svh"

  atb_fp32_exp dut (.clk(clk), .enable(enable), .z(z), .y(y));

  function automatic void drive(input logic [WIDTH-1:0] v);
    z = v[63:32];
  endfunction

  function automatic void drive_junk();
    z = $urandom;
  endfunction

  function automatic void report_mismatch(input int index, input logic [WIDTH-1:0] v);
    $error("fp32_exp vector %0d: z %h, y %h, expected %h", index, v[63:32], y, v[31:0]);
  endfunction

endmodule
