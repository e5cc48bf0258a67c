module atb_dq_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entry_q [DEPTH];
  logic [POINTER_WIDTH-1:0] write_q;
  logic [POINTER_WIDTH-1:0] read_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic                     head_valid_q;
  logic [WIDTH-1:0]         head_q;
  logic                     advance;

  // the head register feeds the outputs, so the stream leaves from flip-flops
  assign advance = (count_q != '0) && (!head_valid_q || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (push)
        write_q <= write_q + 1'b1;
      if (advance)
        read_q <= read_q + 1'b1;
      count_q <= count_q + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(advance);
      head_valid_q <= advance || (head_valid_q && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_q] <= push_data;
    if (advance)
      head_q <= entry_q[read_q];
  end

  assign out_valid = head_valid_q;
  assign out_data = head_q;

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], !rst_n};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q)
      assert (!(push && !advance && count_q == (POINTER_WIDTH+1)'(DEPTH)))
      else $error("%m: push into a full buffer");
  end

endmodule
