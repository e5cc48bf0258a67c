module atb_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  engine_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_op,
  input  logic [2:0]  bcast_sel,
  input  logic [63:0] bcast_data,
  input  logic [1:0]  free_tile,
  input  logic [5:0]  free_slots,
  input  logic        part_grant,
  input  logic [1:0]  part_grant_bank,
  output logic        part_valid,
  output logic [4:0]  part_slot,
  output logic [5:0]  part_dim,
  output logic [31:0] part_value,
  output logic        part_row_end,
  input  logic        dbus_credit,
  output logic        dbus_valid,
  output logic [63:0] dbus_data,
  output logic        update_start,
  output logic        update_done,
  output logic        bist_done,
  output logic [6:0]  bist_fail
);

  // input registers
  // test_mode and bist_mode go straight to the clock gates and the wrappers' multiplexers.
  // bist_mode may change while the engine runs, so func times it as data.
  logic        reset;
  logic [2:0]  engine_id_q;
  logic        bcast_valid_q;
  logic [2:0]  bcast_op_q;
  logic [2:0]  bcast_sel_q;
  logic [63:0] bcast_data_q;
  logic [1:0]  free_tile_q;
  logic [5:0]  free_slots_q;
  logic        part_grant_q;
  logic [1:0]  part_grant_bank_q;
  logic        dbus_credit_q;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    engine_id_q <= engine_id;
    bcast_op_q <= bcast_op;
    bcast_sel_q <= bcast_sel;
    bcast_data_q <= bcast_data;
    free_tile_q <= free_tile;
    free_slots_q <= free_slots;
    part_grant_bank_q <= part_grant_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid_q <= 1'b0;
      part_grant_q <= 1'b0;
      dbus_credit_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
      part_grant_q <= part_grant;
      dbus_credit_q <= dbus_credit;
    end
  end

  // the scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // sequencer
  logic [2:0]  receive_row;
  logic        dot_start;
  logic [2:0]  dot_row;
  logic [31:0] scale_s;
  logic [31:0] scale_dp;
  logic [31:0] row_lse;
  logic [31:0] row_delta;
  logic        lanes_ready;
  logic [2:0]  lanes_row;
  logic [1:0]  lanes_tile;
  logic [4:0]  lanes_slot;
  logic        lanes_first;
  logic        drain_start;
  logic        bist_start;
  logic        softmax_done;
  logic        lanes_row_start;

  atb_engine_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .engine_id       (engine_id_q),
    .bcast_valid     (bcast_valid_q),
    .bcast_op        (bcast_op_q),
    .bcast_sel       (bcast_sel_q),
    .bcast_data      (bcast_data_q),
    .softmax_done    (softmax_done),
    .lanes_row_start (lanes_row_start),
    .receive_row     (receive_row),
    .dot_start       (dot_start),
    .dot_row         (dot_row),
    .scale_s         (scale_s),
    .scale_dp        (scale_dp),
    .row_lse         (row_lse),
    .row_delta       (row_delta),
    .lanes_ready     (lanes_ready),
    .lanes_row       (lanes_row),
    .lanes_tile      (lanes_tile),
    .lanes_slot      (lanes_slot),
    .lanes_first     (lanes_first),
    .drain_start     (drain_start),
    .bist_start      (bist_start)
  );

  // load and staging writer
  logic        key_wr_en;
  logic        value_wr_en;
  logic [6:0]  kv_wr_addr;
  logic        stage_wr_en;
  logic [6:0]  stage_wr_addr;
  logic [63:0] stage_wr_data;
  logic        lanes_stage_rd_en;

  atb_engine_loader u_loader (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .engine_id        (engine_id_q),
    .bcast_valid      (bcast_valid_q),
    .bcast_op         (bcast_op_q),
    .bcast_sel        (bcast_sel_q),
    .bcast_data       (bcast_data_q),
    .receive_row      (receive_row),
    .lanes_stage_read (lanes_stage_rd_en),
    .key_wr_en        (key_wr_en),
    .value_wr_en      (value_wr_en),
    .kv_wr_addr       (kv_wr_addr),
    .stage_wr_en      (stage_wr_en),
    .stage_wr_addr    (stage_wr_addr),
    .stage_wr_data    (stage_wr_data)
  );

  // dot products and softmax
  logic [63:0] stage_rd_data;
  logic [63:0] key_rd_data;
  logic [63:0] value_rd_data;
  logic        dot_stage_rd_en;
  logic [6:0]  dot_stage_rd_addr;
  logic        dot_key_rd_en;
  logic        dot_value_rd_en;
  logic [6:0]  dot_kv_rd_addr;
  logic        lanes_key_rd_en;
  logic        sum_valid;
  logic        sum_is_dp;
  logic [31:0] sum_value;

  atb_engine_dot u_dot (
    .clk           (clk),
    .reset         (reset),
    .start         (dot_start),
    .row           (dot_row),
    .stage_busy    (lanes_stage_rd_en || stage_wr_en),
    .key_busy      (lanes_key_rd_en || key_wr_en),
    .value_busy    (value_wr_en),
    .stage_rd_en   (dot_stage_rd_en),
    .stage_rd_addr (dot_stage_rd_addr),
    .stage_rd_data (stage_rd_data),
    .key_rd_en     (dot_key_rd_en),
    .value_rd_en   (dot_value_rd_en),
    .kv_rd_addr    (dot_kv_rd_addr),
    .key_rd_data   (key_rd_data),
    .value_rd_data (value_rd_data),
    .sum_valid     (sum_valid),
    .sum_is_dp     (sum_is_dp),
    .sum_value     (sum_value)
  );

  logic        result_valid;
  logic [31:0] result_p;
  logic [31:0] result_ds;

  atb_engine_softmax u_softmax (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (sum_valid),
    .in_is_dp  (sum_is_dp),
    .in_value  (sum_value),
    .scale_s   (scale_s),
    .scale_dp  (scale_dp),
    .lse       (row_lse),
    .delta     (row_delta),
    .out_valid (result_valid),
    .out_p     (result_p),
    .out_ds    (result_ds),
    .row_done  (softmax_done)
  );

  logic [1:0][31:0] p_head;
  logic [1:0][31:0] ds_head;
  logic [1:0]       p_rotate;
  logic [1:0]       ds_rotate;

  atb_engine_results u_results (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .shift      (result_valid),
    .shift_bank (dot_row[0]),
    .shift_p    (result_p),
    .shift_ds   (result_ds),
    .p_rotate   (p_rotate),
    .ds_rotate  (ds_rotate),
    .p_head     (p_head),
    .ds_head    (ds_head)
  );

  // update lanes
  logic             credit_ok;
  logic             round_start;
  logic [6:0]       lanes_stage_rd_addr;
  logic [6:0]       lanes_key_rd_addr;
  logic [1:0]       lanes_dk_rd_en;
  logic [1:0]       lanes_dv_rd_en;
  logic [5:0]       lanes_acc_rd_addr;
  logic [255:0]     dk_even_data;
  logic [255:0]     dk_odd_data;
  logic [255:0]     dv_even_data;
  logic [255:0]     dv_odd_data;
  logic [1:0]       dk_wr_en;
  logic [1:0]       dv_wr_en;
  logic [5:0]       acc_wr_addr;
  logic [255:0]     acc_wr_data;
  logic             push;
  logic [3:0][31:0] push_value;
  logic [3:0]       push_group;
  logic [1:0]       push_tile;
  logic [4:0]       push_slot;
  logic             push_row_end;

  atb_engine_lanes u_lanes (
    .clk           (clk),
    .reset         (reset),
    .engine_id     (engine_id_q),
    .row_ready     (lanes_ready),
    .row_index     (lanes_row),
    .row_tile      (lanes_tile),
    .row_slot      (lanes_slot),
    .row_first     (lanes_first),
    .credit_ok     (credit_ok),
    .row_start     (lanes_row_start),
    .round_start   (round_start),
    .stage_rd_en   (lanes_stage_rd_en),
    .stage_rd_addr (lanes_stage_rd_addr),
    .stage_rd_data (stage_rd_data),
    .key_rd_en     (lanes_key_rd_en),
    .key_rd_addr   (lanes_key_rd_addr),
    .key_rd_data   (key_rd_data),
    .dk_rd_en      (lanes_dk_rd_en),
    .dv_rd_en      (lanes_dv_rd_en),
    .acc_rd_addr   (lanes_acc_rd_addr),
    .dk_even_data  (dk_even_data),
    .dk_odd_data   (dk_odd_data),
    .dv_even_data  (dv_even_data),
    .dv_odd_data   (dv_odd_data),
    .dk_wr_en      (dk_wr_en),
    .dv_wr_en      (dv_wr_en),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .p_head        (p_head),
    .ds_head       (ds_head),
    .p_rotate      (p_rotate),
    .ds_rotate     (ds_rotate),
    .push          (push),
    .push_value    (push_value),
    .push_group    (push_group),
    .push_tile     (push_tile),
    .push_slot     (push_slot),
    .push_row_end  (push_row_end),
    .update_start  (update_start),
    .update_done   (update_done)
  );

  // dQ sender
  atb_engine_sender u_sender (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .round_start  (round_start),
    .push         (push),
    .push_value   (push_value),
    .push_group   (push_group),
    .push_tile    (push_tile),
    .push_slot    (push_slot),
    .push_row_end (push_row_end),
    .grant        (part_grant_q),
    .grant_bank   (part_grant_bank_q),
    .free_tile    (free_tile_q),
    .free_slots   (free_slots_q),
    .credit_ok    (credit_ok),
    .part_valid   (part_valid),
    .part_slot    (part_slot),
    .part_dim     (part_dim),
    .part_value   (part_value),
    .part_row_end (part_row_end)
  );

  // drain reader
  logic       drain_busy;
  logic [1:0] drain_dk_rd_en;
  logic [1:0] drain_dv_rd_en;
  logic [5:0] drain_rd_addr;

  atb_engine_drain u_drain (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .start        (drain_start),
    .credit       (dbus_credit_q),
    .busy         (drain_busy),
    .dk_rd_en     (drain_dk_rd_en),
    .dv_rd_en     (drain_dv_rd_en),
    .rd_addr      (drain_rd_addr),
    .dk_even_data (dk_even_data),
    .dk_odd_data  (dk_odd_data),
    .dv_even_data (dv_even_data),
    .dv_odd_data  (dv_odd_data),
    .dbus_valid   (dbus_valid),
    .dbus_data    (dbus_data)
  );

  // bist
  logic       bist_ce_full;
  logic       bist_ce_half;
  logic       bist_we;
  logic [6:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic [6:0] bist_error;
  logic       bist_done_raw;
  logic [6:0] bist_fail_raw;
  logic       bist_done_q;
  logic [6:0] bist_fail_q;

  atb_bist_ctrl #(
    .ADDR_WIDTH      (7),
    .NUM_MACROS      (7),
    .HALF_DEPTH_MASK (7'b1111000)
  ) u_bist (
    .clk          (clk),
    .rst_n        (!reset),
    .bist_mode    (bist_mode),
    .start        (bist_start),
    .bist_ce_full (bist_ce_full),
    .bist_ce_half (bist_ce_half),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .error_in     (bist_error),
    .done         (bist_done_raw),
    .fail         (bist_fail_raw)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 7'd0;
    end else begin
      bist_done_q <= bist_done_raw;
      bist_fail_q <= bist_fail_raw;
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // memories
  atb_sram_128x64 u_key (
    .clk         (clk),
    .rst_n       (!reset),
    .bist_mode   (bist_mode),
    .rd_en       (lanes_key_rd_en || dot_key_rd_en),
    .rd_addr     (lanes_key_rd_en ? lanes_key_rd_addr : dot_kv_rd_addr),
    .wr_en       (key_wr_en),
    .wr_addr     (kv_wr_addr),
    .wr_data     (bcast_data_q),
    .rd_data     (key_rd_data),
    .bist_ce     (bist_ce_full),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[0])
  );

  atb_sram_128x64 u_value (
    .clk         (clk),
    .rst_n       (!reset),
    .bist_mode   (bist_mode),
    .rd_en       (dot_value_rd_en),
    .rd_addr     (dot_kv_rd_addr),
    .wr_en       (value_wr_en),
    .wr_addr     (kv_wr_addr),
    .wr_data     (bcast_data_q),
    .rd_data     (value_rd_data),
    .bist_ce     (bist_ce_full),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[1])
  );

  atb_sram_128x64 u_stage (
    .clk         (clk),
    .rst_n       (!reset),
    .bist_mode   (bist_mode),
    .rd_en       (lanes_stage_rd_en || dot_stage_rd_en),
    .rd_addr     (lanes_stage_rd_en ? lanes_stage_rd_addr : dot_stage_rd_addr),
    .wr_en       (stage_wr_en),
    .wr_addr     (stage_wr_addr),
    .wr_data     (stage_wr_data),
    .rd_data     (stage_rd_data),
    .bist_ce     (bist_ce_full),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[2])
  );

  atb_sram_pair_64x256 u_dk (
    .clk          (clk),
    .rst_n        (!reset),
    .bist_mode    (bist_mode),
    .rd_en        (lanes_dk_rd_en | drain_dk_rd_en),
    .rd_addr_even (drain_busy ? drain_rd_addr : lanes_acc_rd_addr),
    .rd_addr_odd  (drain_busy ? drain_rd_addr : lanes_acc_rd_addr),
    .wr_en        (dk_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data),
    .rd_data_even (dk_even_data),
    .rd_data_odd  (dk_odd_data),
    .bist_ce      (bist_ce_half),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[5:0]),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[4:3])
  );

  atb_sram_pair_64x256 u_dv (
    .clk          (clk),
    .rst_n        (!reset),
    .bist_mode    (bist_mode),
    .rd_en        (lanes_dv_rd_en | drain_dv_rd_en),
    .rd_addr_even (drain_busy ? drain_rd_addr : lanes_acc_rd_addr),
    .rd_addr_odd  (drain_busy ? drain_rd_addr : lanes_acc_rd_addr),
    .wr_en        (dv_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data),
    .rd_data_even (dv_even_data),
    .rd_data_odd  (dv_odd_data),
    .bist_ce      (bist_ce_half),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[5:0]),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[6:5])
  );

  // assertion enable
  // The checks start once the reset has been seen in four cycles in a row and released. A reset
  // that crosses stages without reset (the band pipeline, a synchronizer) shows their power-up
  // values in the first cycles.
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  // shared ports
  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q && !bist_mode) begin
      assert (!(lanes_stage_rd_en && dot_stage_rd_en))
      else $error("%m: lanes and dot-product unit read staging in one cycle");
      assert (!(lanes_key_rd_en && dot_key_rd_en))
      else $error("%m: lanes and dot-product unit read K in one cycle");
      assert (!(drain_busy && (|lanes_dk_rd_en || |lanes_dv_rd_en || |dk_wr_en || |dv_wr_en)))
      else $error("%m: lanes touched dK or dV during the drain");
    end
  end

  logic unused;
  assign unused = ^{scan_en, scan_in};

endmodule
