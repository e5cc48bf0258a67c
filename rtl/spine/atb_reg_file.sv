module atb_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register port: the request and its fields forwarded by the clk_reg side,
  // the fields held from before the request rises until the next request
  input  logic        core_req,
  input  logic        core_write,
  input  logic [9:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // scales
  output logic [31:0] scale_q,
  output logic [31:0] scale_k,
  output logic [31:0] scale_v,
  output logic [31:0] scale_do,
  output logic [31:0] scale_softmax,

  // BIST
  output logic        bist_select,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic [8:0]  bist_done,
  input  logic        bist_all_done,
  input  logic [31:0] bist_fail_low,
  input  logic [31:0] bist_fail_high,
  input  logic [31:0] bist_cycles,

  // status and counters
  input  logic        clear_busy,
  input  logic        block_loaded,
  input  logic        drain_busy,
  input  logic        flush_running,
  input  logic        row_finished,
  input  logic        block_sent,
  input  logic        row_committed,
  input  logic [7:0]  perf_commit_max
);

  localparam logic [31:0] DESIGN_ID = 32'h41544201;
  localparam logic [31:0] ONE = 32'h3f800000;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ROW_COUNT = 10'h002;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h003;
  localparam logic [9:0] ADDR_SCALE_Q = 10'h008;
  localparam logic [9:0] ADDR_SCALE_K = 10'h009;
  localparam logic [9:0] ADDR_SCALE_V = 10'h00a;
  localparam logic [9:0] ADDR_SCALE_DO = 10'h00b;
  localparam logic [9:0] ADDR_SCALE_SOFTMAX = 10'h00c;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h010;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h011;
  localparam logic [9:0] ADDR_BIST_FAIL0 = 10'h012;
  localparam logic [9:0] ADDR_BIST_FAIL1 = 10'h013;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h014;
  localparam logic [9:0] ADDR_PERF_COMMIT_MAX = 10'h018;
  localparam logic [9:0] ADDR_PERF_ROWS = 10'h019;
  localparam logic [9:0] ADDR_PERF_FIRST_ROW = 10'h01a;
  localparam logic [9:0] ADDR_PERF_LAST_ROW = 10'h01b;

  // request crossing
  // the clk_reg side holds address, direction and data from the edge at which
  // it raises the forwarded request until the next request, so only the
  // request is synchronized
  logic        request;
  logic        access_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  atb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_q <= request && !core_ack && !access_q;
      if (access_q)
        core_ack <= 1'b1;
      else if (!request)
        core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !core_ack && !access_q) begin
      write_q <= core_write;
      addr_q <= core_addr;
      wdata_q <= core_wdata;
    end
  end

  logic write_enable;

  assign write_enable = access_q && write_q;

  // scale registers
  logic scale_write;
  logic scale_clk;

  assign scale_write = write_enable && addr_q >= ADDR_SCALE_Q && addr_q <= ADDR_SCALE_SOFTMAX;

  atb_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      scale_q <= ONE;
      scale_k <= ONE;
      scale_v <= ONE;
      scale_do <= ONE;
      scale_softmax <= ONE;
    end else begin
      if (scale_write && addr_q == ADDR_SCALE_Q)
        scale_q <= wdata_q;
      if (scale_write && addr_q == ADDR_SCALE_K)
        scale_k <= wdata_q;
      if (scale_write && addr_q == ADDR_SCALE_V)
        scale_v <= wdata_q;
      if (scale_write && addr_q == ADDR_SCALE_DO)
        scale_do <= wdata_q;
      if (scale_write && addr_q == ADDR_SCALE_SOFTMAX)
        scale_softmax <= wdata_q;
    end
  end

  // BIST control
  // a start counts only when the select was set before the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_enable && addr_q == ADDR_BIST_CTRL && wdata_q[1:0] == 2'b11 && bist_select;
      if (write_enable && addr_q == ADDR_BIST_CTRL)
        bist_select <= wdata_q[0];
    end
  end

  // counters
  logic [31:0] cycle_count_q;
  logic [31:0] row_count_q;
  logic [31:0] block_count_q;
  logic [31:0] perf_rows_q;
  logic [31:0] perf_first_row_q;
  logic [31:0] perf_last_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count_q <= 32'd0;
      row_count_q <= 32'd0;
      block_count_q <= 32'd0;
      perf_rows_q <= 32'd0;
      perf_first_row_q <= 32'd0;
      perf_last_row_q <= 32'd0;
    end else begin
      cycle_count_q <= cycle_count_q + 32'd1;
      if (row_finished)
        row_count_q <= row_count_q + 32'd1;
      if (block_sent)
        block_count_q <= block_count_q + 32'd1;
      if (row_committed) begin
        perf_rows_q <= perf_rows_q + 32'd1;
        perf_last_row_q <= cycle_count_q;
        if (perf_rows_q == 32'd0)
          perf_first_row_q <= cycle_count_q;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_STATUS: read_value = {27'd0, bist_running, flush_running, drain_busy, block_loaded, clear_busy};
      ADDR_ROW_COUNT: read_value = row_count_q;
      ADDR_BLOCK_COUNT: read_value = block_count_q;
      ADDR_SCALE_Q: read_value = scale_q;
      ADDR_SCALE_K: read_value = scale_k;
      ADDR_SCALE_V: read_value = scale_v;
      ADDR_SCALE_DO: read_value = scale_do;
      ADDR_SCALE_SOFTMAX: read_value = scale_softmax;
      ADDR_BIST_CTRL: read_value = {31'd0, bist_select};
      ADDR_BIST_STATUS: read_value = {15'd0, bist_all_done, 7'd0, bist_done};
      ADDR_BIST_FAIL0: read_value = bist_fail_low;
      ADDR_BIST_FAIL1: read_value = bist_fail_high;
      ADDR_BIST_CYCLES: read_value = bist_cycles;
      ADDR_PERF_COMMIT_MAX: read_value = {24'd0, perf_commit_max};
      ADDR_PERF_ROWS: read_value = perf_rows_q;
      ADDR_PERF_FIRST_ROW: read_value = perf_first_row_q;
      ADDR_PERF_LAST_ROW: read_value = perf_last_row_q;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_rdata <= 32'd0;
    else if (access_q)
      core_rdata <= write_q ? 32'd0 : read_value;
  end

endmodule
