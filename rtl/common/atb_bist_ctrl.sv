module atb_bist_ctrl #(
  parameter int ADDR_WIDTH = 7,
  parameter int NUM_MACROS = 7,
  parameter logic [NUM_MACROS-1:0] HALF_DEPTH_MASK = '0,
  parameter int DATA_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  start,
  output logic                  bist_ce_full,
  output logic                  bist_ce_half,
  output logic                  bist_we,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_COPIES-1:0] bist_data,
  output logic                  bist_check,
  output logic                  bist_expect,
  input  logic [NUM_MACROS-1:0] error_in,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  running_q;
  logic [2:0]            element_q;
  logic                  second_q;
  logic [ADDR_WIDTH-1:0] address_q;

  logic                  descending;
  logic                  two_ops;
  logic                  read_value;
  logic                  op_write;
  logic                  op_data;
  logic                  last_address;
  logic                  last_op;
  logic                  launch;
  logic                  issue;

  logic                  req_ce_q;
  logic                  req_half_q;
  logic                  req_we_q;
  logic [ADDR_WIDTH-1:0] req_addr_q;
  logic [DATA_COPIES-1:0] req_data_q;
  logic                  req_last_q;

  logic [4:1]            read_pipe_q;
  logic [4:1]            upper_pipe_q;
  logic [4:1]            last_pipe_q;
  logic [3:1]            expect_pipe_q;

  logic [NUM_MACROS-1:0] taking_part;
  logic                  done_q;
  logic [NUM_MACROS-1:0] fail_q;

  assign launch = bist_mode & start;
  assign issue = running_q & bist_mode & ~launch;

  // march c- element decode
  always_comb begin
    descending = (element_q == 3'd3) || (element_q == 3'd4);
    two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
    read_value = (element_q == 3'd2) || (element_q == 3'd4);
    op_write = (element_q == 3'd0) || second_q;
    if (element_q == 3'd0)
      op_data = 1'b0;
    else
      op_data = read_value ^ second_q;
    if (descending)
      last_address = (address_q == '0);
    else
      last_address = (address_q == '1);
    last_op = (element_q == LAST_ELEMENT) && last_address;
  end

  // address and element sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= '0;
    end else if (launch) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= '0;
    end else if (!bist_mode) begin
      running_q <= 1'b0;
    end else if (running_q) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          if (descending)
            address_q <= address_q - 1'b1;
          else
            address_q <= address_q + 1'b1;
        end else if (last_op) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          if (element_q == 3'd2 || element_q == 3'd3)
            address_q <= '1;
          else
            address_q <= '0;
        end
      end
    end
  end

  // request registers
  // the background register has one copy for each group of macros that it must reach
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ce_q <= 1'b0;
      req_half_q <= 1'b0;
      req_we_q <= 1'b0;
      req_addr_q <= '0;
      req_data_q <= '0;
      req_last_q <= 1'b0;
    end else begin
      req_ce_q <= issue;
      req_half_q <= issue & ~address_q[ADDR_WIDTH-1];
      req_we_q <= issue & op_write;
      req_addr_q <= address_q;
      req_data_q <= {DATA_COPIES{op_data}};
      req_last_q <= issue & last_op;
    end
  end

  assign bist_ce_full = req_ce_q;
  assign bist_ce_half = req_half_q;
  assign bist_we = req_we_q;
  assign bist_addr = req_addr_q;
  assign bist_data = req_data_q;

  // compare pipeline
  // a word reaches rd_data three cycles after its request and the wrapper flags a mismatch one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      read_pipe_q <= '0;
      upper_pipe_q <= '0;
      last_pipe_q <= '0;
      expect_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[3:1], req_ce_q & ~req_we_q};
      upper_pipe_q <= {upper_pipe_q[3:1], req_addr_q[ADDR_WIDTH-1]};
      last_pipe_q <= {last_pipe_q[3:1], req_last_q};
      expect_pipe_q <= {expect_pipe_q[2:1], req_data_q[0]};
    end
  end

  assign bist_check = read_pipe_q[3];
  assign bist_expect = expect_pipe_q[3];

  // half-depth macros sit out the upper half of the address range
  assign taking_part = upper_pipe_q[4] ? ~HALF_DEPTH_MASK : '1;

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      if (last_pipe_q[4])
        done_q <= 1'b1;
      if (read_pipe_q[4])
        fail_q <= fail_q | (error_in & taking_part);
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
