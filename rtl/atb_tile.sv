module atb_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        row_tvalid,
  output logic        row_tready,
  input  logic [63:0] row_tdata,
  input  logic        row_tlast,

  input  logic        kv_tvalid,
  output logic        kv_tready,
  input  logic [63:0] kv_tdata,
  input  logic        kv_tlast,

  output logic        drain_tvalid,
  input  logic        drain_tready,
  output logic [63:0] drain_tdata,
  output logic        drain_tlast,

  output logic        dq_tvalid,
  input  logic        dq_tready,
  output logic [63:0] dq_tdata,
  output logic        dq_tlast,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // kv_tlast is not used, the beat count ends a load
  logic kv_tlast_unused;

  assign kv_tlast_unused = kv_tlast;

  // clocks and resets
  logic core_rst_n;
  logic reg_clk;

  atb_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // scan puts the register port on the core clock
  atb_clock_mux u_reg_clock_mux (
    .clk_a   (clk_reg),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (reg_clk)
  );

  // register port and register file
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [31:0] scale_q;
  logic [31:0] scale_k;
  logic [31:0] scale_v;
  logic [31:0] scale_do;
  logic [31:0] scale_softmax;
  logic        bist_select;
  logic        bist_start;
  logic        bist_running;
  logic [8:0]  bist_done;
  logic        bist_all_done;
  logic [31:0] bist_fail_low;
  logic [31:0] bist_fail_high;
  logic [31:0] bist_cycles;
  logic        clear_busy;
  logic        block_loaded;
  logic        drain_busy;
  logic        flush_busy;
  logic        row_finished;
  logic        block_sent;
  logic        row_committed;
  logic [7:0]  perf_commit_max;

  logic        core_req;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;

  atb_reg_port u_reg_port (
    .clk_reg    (reg_clk),
    .test_mode  (test_mode),
    .rst_reg_n  (rst_reg_n),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  atb_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .scale_q         (scale_q),
    .scale_k         (scale_k),
    .scale_v         (scale_v),
    .scale_do        (scale_do),
    .scale_softmax   (scale_softmax),
    .bist_select     (bist_select),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_all_done   (bist_all_done),
    .bist_fail_low   (bist_fail_low),
    .bist_fail_high  (bist_fail_high),
    .bist_cycles     (bist_cycles),
    .clear_busy      (clear_busy),
    .block_loaded    (block_loaded),
    .drain_busy      (drain_busy),
    .flush_running   (flush_busy),
    .row_finished    (row_finished),
    .block_sent      (block_sent),
    .row_committed   (row_committed),
    .perf_commit_max (perf_commit_max)
  );

  // BIST start and results
  logic        bist_engine_start;
  logic        bist_spine_start;
  logic        bist_spine_done;
  logic [3:0]  bist_spine_fail;
  logic [7:0]  bist_engine_done;
  logic [55:0] bist_engine_fail;

  atb_bist u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .engine_start (bist_engine_start),
    .spine_start  (bist_spine_start),
    .engine_done  (bist_engine_done),
    .engine_fail  (bist_engine_fail),
    .spine_done   (bist_spine_done),
    .spine_fail   (bist_spine_fail),
    .running      (bist_running),
    .done         (bist_done),
    .all_done     (bist_all_done),
    .fail_low     (bist_fail_low),
    .fail_high    (bist_fail_high),
    .cycles       (bist_cycles)
  );

  // block context
  logic        kv_first;
  logic        context_ready;
  logic [31:0] context_c;
  logic [31:0] context_t;
  logic [31:0] dk_scale;
  logic [31:0] dv_scale;
  logic [31:0] dq_scale;

  atb_block_context u_context (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .sample        (kv_first),
    .scale_q       (scale_q),
    .scale_k       (scale_k),
    .scale_v       (scale_v),
    .scale_do      (scale_do),
    .scale_softmax (scale_softmax),
    .ready         (context_ready),
    .c             (context_c),
    .t             (context_t),
    .dk_scale      (dk_scale),
    .dv_scale      (dv_scale),
    .dq_scale      (dq_scale)
  );

  // stream inputs and broadcast generator
  logic        row_start_allowed;
  logic        load_start_allowed;
  logic        kv_release;
  logic        row_first;
  logic        row_end;
  logic        row_end_last;
  logic        kv_final;
  logic        go_request;
  logic        drain_request;
  logic [2:0]  drain_engine;
  logic        context_sent;
  logic        go_sent;
  logic        drain_sent;
  logic        bcast_valid;
  logic [2:0]  bcast_op;
  logic [2:0]  bcast_sel;
  logic [63:0] bcast_data;

  atb_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_async_n        (core_rst_n),
    .bist_select        (bist_select),
    .row_tvalid         (row_tvalid),
    .row_tready         (row_tready),
    .row_tdata          (row_tdata),
    .row_tlast          (row_tlast),
    .kv_tvalid          (kv_tvalid),
    .kv_tready          (kv_tready),
    .kv_tdata           (kv_tdata),
    .row_start_allowed  (row_start_allowed),
    .load_start_allowed (load_start_allowed),
    .kv_release         (kv_release),
    .row_first          (row_first),
    .row_end            (row_end),
    .row_end_last       (row_end_last),
    .kv_first           (kv_first),
    .kv_final           (kv_final),
    .context_request    (context_ready),
    .context_data       ({context_t, context_c}),
    .go_request         (go_request),
    .drain_request      (drain_request),
    .drain_engine       (drain_engine),
    .bist_request       (bist_engine_start),
    .context_sent       (context_sent),
    .go_sent            (go_sent),
    .drain_sent         (drain_sent),
    .bcast_valid        (bcast_valid),
    .bcast_op           (bcast_op),
    .bcast_sel          (bcast_sel),
    .bcast_data         (bcast_data)
  );

  // sequencer
  logic [7:0]  update_start;
  logic [7:0]  update_done;
  logic        drain_start;
  logic        drain_active;
  logic        drain_finished;
  logic        flush_start;
  logic [5:0]  flush_rows;
  logic [31:0] flush_scale;

  atb_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .clear_busy         (clear_busy),
    .row_first          (row_first),
    .row_end            (row_end),
    .row_end_last       (row_end_last),
    .kv_first           (kv_first),
    .kv_final           (kv_final),
    .row_start_allowed  (row_start_allowed),
    .load_start_allowed (load_start_allowed),
    .kv_release         (kv_release),
    .bcast_valid        (bcast_valid),
    .bcast_op           (bcast_op),
    .context_sent       (context_sent),
    .go_sent            (go_sent),
    .go_request         (go_request),
    .dq_scale           (dq_scale),
    .update_start       (update_start),
    .update_done        (update_done),
    .drain_start        (drain_start),
    .drain_active       (drain_active),
    .drain_finished     (drain_finished),
    .flush_start        (flush_start),
    .flush_rows         (flush_rows),
    .flush_scale        (flush_scale),
    .block_loaded       (block_loaded),
    .row_finished       (row_finished)
  );

  // drain
  logic [7:0]  dbus_credit;
  logic [3:0]  pair_dbus_valid;
  logic [255:0] pair_dbus_data;

  atb_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_async_n   (core_rst_n),
    .test_mode     (test_mode),
    .start         (drain_start),
    .dk_scale      (dk_scale),
    .dv_scale      (dv_scale),
    .active        (drain_active),
    .busy          (drain_busy),
    .engines_done  (drain_finished),
    .block_sent    (block_sent),
    .drain_request (drain_request),
    .drain_engine  (drain_engine),
    .drain_sent    (drain_sent),
    .credit        (dbus_credit),
    .dbus_valid    (|pair_dbus_valid),
    .dbus_data     (pair_dbus_data[63:0] | pair_dbus_data[127:64] | pair_dbus_data[191:128] | pair_dbus_data[255:192]),
    .drain_tvalid  (drain_tvalid),
    .drain_tready  (drain_tready),
    .drain_tdata   (drain_tdata),
    .drain_tlast   (drain_tlast)
  );

  // dQ accumulator
  logic [7:0]   link_valid;
  logic [39:0]  link_slot;
  logic [47:0]  link_dim;
  logic [255:0] link_value;
  logic [7:0]   link_row_end;
  logic [7:0]   grant;
  logic [15:0]  grant_bank;
  logic [1:0]   free_tile;
  logic [5:0]   free_slots;
  logic         dq_valid;
  logic         dq_last;

  atb_dq_accum u_dq_accum (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_select),
    .bist_start      (bist_spine_start),
    .bist_done       (bist_spine_done),
    .bist_fail       (bist_spine_fail),
    .link_valid      (link_valid),
    .link_slot       (link_slot),
    .link_dim        (link_dim),
    .link_value      (link_value),
    .link_row_end    (link_row_end),
    .grant           (grant),
    .grant_bank      (grant_bank),
    .flush_start     (flush_start),
    .flush_rows      (flush_rows),
    .flush_scale     (flush_scale),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_tready & core_rst_n),
    .dq_data         (dq_tdata),
    .dq_last         (dq_last),
    .free_tile       (free_tile),
    .free_slots      (free_slots),
    .clear_busy      (clear_busy),
    .flush_busy      (flush_busy),
    .perf_commit_max (perf_commit_max),
    .row_committed   (row_committed)
  );

  // the accumulator's buffer leaves its last bit unknown while empty
  assign dq_tvalid = dq_valid & core_rst_n;
  assign dq_tlast = dq_last & dq_valid;

  // band and engines
  // pair p holds engines 2p (north) and 2p+1 (south)
  logic [3:0]   pair_rst_n;
  logic [3:0]   pair_bist_mode;
  logic [3:0]   pair_bcast_valid;
  logic [11:0]  pair_bcast_op;
  logic [11:0]  pair_bcast_sel;
  logic [255:0] pair_bcast_data;
  logic [7:0]   pair_free_tile;
  logic [23:0]  pair_free_slots;
  logic [7:0]   engine_part_grant;
  logic [15:0]  engine_part_grant_bank;
  logic [7:0]   engine_dbus_credit;
  logic [7:0]   engine_part_valid;
  logic [39:0]  engine_part_slot;
  logic [47:0]  engine_part_dim;
  logic [255:0] engine_part_value;
  logic [7:0]   engine_part_row_end;
  logic [7:0]   engine_dbus_valid;
  logic [511:0] engine_dbus_data;
  logic [7:0]   engine_update_start;
  logic [7:0]   engine_update_done;
  logic [7:0]   engine_bist_done;
  logic [55:0]  engine_bist_fail;

  atb_band_pair u_band_0 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bist_mode              (bist_select),
    .bcast_valid            (bcast_valid),
    .bcast_op               (bcast_op),
    .bcast_sel              (bcast_sel),
    .bcast_data             (bcast_data),
    .free_tile              (free_tile),
    .free_slots             (free_slots),
    .part_grant             (grant[1:0]),
    .part_grant_bank        (grant_bank[3:0]),
    .dbus_credit            (dbus_credit[1:0]),
    .part_valid             (link_valid[1:0]),
    .part_slot              (link_slot[9:0]),
    .part_dim               (link_dim[11:0]),
    .part_value             (link_value[63:0]),
    .part_row_end           (link_row_end[1:0]),
    .dbus_valid             (pair_dbus_valid[0]),
    .dbus_data              (pair_dbus_data[63:0]),
    .update_start           (update_start[1:0]),
    .update_done            (update_done[1:0]),
    .bist_done              (bist_engine_done[1:0]),
    .bist_fail              (bist_engine_fail[13:0]),
    .engine_rst_n           (pair_rst_n[0]),
    .engine_bist_mode       (pair_bist_mode[0]),
    .engine_bcast_valid     (pair_bcast_valid[0]),
    .engine_bcast_op        (pair_bcast_op[2:0]),
    .engine_bcast_sel       (pair_bcast_sel[2:0]),
    .engine_bcast_data      (pair_bcast_data[63:0]),
    .engine_free_tile       (pair_free_tile[1:0]),
    .engine_free_slots      (pair_free_slots[5:0]),
    .engine_part_grant      (engine_part_grant[1:0]),
    .engine_part_grant_bank (engine_part_grant_bank[3:0]),
    .engine_dbus_credit     (engine_dbus_credit[1:0]),
    .engine_part_valid      (engine_part_valid[1:0]),
    .engine_part_slot       (engine_part_slot[9:0]),
    .engine_part_dim        (engine_part_dim[11:0]),
    .engine_part_value      (engine_part_value[63:0]),
    .engine_part_row_end    (engine_part_row_end[1:0]),
    .engine_dbus_valid      (engine_dbus_valid[1:0]),
    .engine_dbus_data       (engine_dbus_data[127:0]),
    .engine_update_start    (engine_update_start[1:0]),
    .engine_update_done     (engine_update_done[1:0]),
    .engine_bist_done       (engine_bist_done[1:0]),
    .engine_bist_fail       (engine_bist_fail[13:0])
  );

  atb_band_pair u_band_1 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bist_mode              (bist_select),
    .bcast_valid            (bcast_valid),
    .bcast_op               (bcast_op),
    .bcast_sel              (bcast_sel),
    .bcast_data             (bcast_data),
    .free_tile              (free_tile),
    .free_slots             (free_slots),
    .part_grant             (grant[3:2]),
    .part_grant_bank        (grant_bank[7:4]),
    .dbus_credit            (dbus_credit[3:2]),
    .part_valid             (link_valid[3:2]),
    .part_slot              (link_slot[19:10]),
    .part_dim               (link_dim[23:12]),
    .part_value             (link_value[127:64]),
    .part_row_end           (link_row_end[3:2]),
    .dbus_valid             (pair_dbus_valid[1]),
    .dbus_data              (pair_dbus_data[127:64]),
    .update_start           (update_start[3:2]),
    .update_done            (update_done[3:2]),
    .bist_done              (bist_engine_done[3:2]),
    .bist_fail              (bist_engine_fail[27:14]),
    .engine_rst_n           (pair_rst_n[1]),
    .engine_bist_mode       (pair_bist_mode[1]),
    .engine_bcast_valid     (pair_bcast_valid[1]),
    .engine_bcast_op        (pair_bcast_op[5:3]),
    .engine_bcast_sel       (pair_bcast_sel[5:3]),
    .engine_bcast_data      (pair_bcast_data[127:64]),
    .engine_free_tile       (pair_free_tile[3:2]),
    .engine_free_slots      (pair_free_slots[11:6]),
    .engine_part_grant      (engine_part_grant[3:2]),
    .engine_part_grant_bank (engine_part_grant_bank[7:4]),
    .engine_dbus_credit     (engine_dbus_credit[3:2]),
    .engine_part_valid      (engine_part_valid[3:2]),
    .engine_part_slot       (engine_part_slot[19:10]),
    .engine_part_dim        (engine_part_dim[23:12]),
    .engine_part_value      (engine_part_value[127:64]),
    .engine_part_row_end    (engine_part_row_end[3:2]),
    .engine_dbus_valid      (engine_dbus_valid[3:2]),
    .engine_dbus_data       (engine_dbus_data[255:128]),
    .engine_update_start    (engine_update_start[3:2]),
    .engine_update_done     (engine_update_done[3:2]),
    .engine_bist_done       (engine_bist_done[3:2]),
    .engine_bist_fail       (engine_bist_fail[27:14])
  );

  atb_band_pair u_band_2 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bist_mode              (bist_select),
    .bcast_valid            (bcast_valid),
    .bcast_op               (bcast_op),
    .bcast_sel              (bcast_sel),
    .bcast_data             (bcast_data),
    .free_tile              (free_tile),
    .free_slots             (free_slots),
    .part_grant             (grant[5:4]),
    .part_grant_bank        (grant_bank[11:8]),
    .dbus_credit            (dbus_credit[5:4]),
    .part_valid             (link_valid[5:4]),
    .part_slot              (link_slot[29:20]),
    .part_dim               (link_dim[35:24]),
    .part_value             (link_value[191:128]),
    .part_row_end           (link_row_end[5:4]),
    .dbus_valid             (pair_dbus_valid[2]),
    .dbus_data              (pair_dbus_data[191:128]),
    .update_start           (update_start[5:4]),
    .update_done            (update_done[5:4]),
    .bist_done              (bist_engine_done[5:4]),
    .bist_fail              (bist_engine_fail[41:28]),
    .engine_rst_n           (pair_rst_n[2]),
    .engine_bist_mode       (pair_bist_mode[2]),
    .engine_bcast_valid     (pair_bcast_valid[2]),
    .engine_bcast_op        (pair_bcast_op[8:6]),
    .engine_bcast_sel       (pair_bcast_sel[8:6]),
    .engine_bcast_data      (pair_bcast_data[191:128]),
    .engine_free_tile       (pair_free_tile[5:4]),
    .engine_free_slots      (pair_free_slots[17:12]),
    .engine_part_grant      (engine_part_grant[5:4]),
    .engine_part_grant_bank (engine_part_grant_bank[11:8]),
    .engine_dbus_credit     (engine_dbus_credit[5:4]),
    .engine_part_valid      (engine_part_valid[5:4]),
    .engine_part_slot       (engine_part_slot[29:20]),
    .engine_part_dim        (engine_part_dim[35:24]),
    .engine_part_value      (engine_part_value[191:128]),
    .engine_part_row_end    (engine_part_row_end[5:4]),
    .engine_dbus_valid      (engine_dbus_valid[5:4]),
    .engine_dbus_data       (engine_dbus_data[383:256]),
    .engine_update_start    (engine_update_start[5:4]),
    .engine_update_done     (engine_update_done[5:4]),
    .engine_bist_done       (engine_bist_done[5:4]),
    .engine_bist_fail       (engine_bist_fail[41:28])
  );

  atb_band_pair u_band_3 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bist_mode              (bist_select),
    .bcast_valid            (bcast_valid),
    .bcast_op               (bcast_op),
    .bcast_sel              (bcast_sel),
    .bcast_data             (bcast_data),
    .free_tile              (free_tile),
    .free_slots             (free_slots),
    .part_grant             (grant[7:6]),
    .part_grant_bank        (grant_bank[15:12]),
    .dbus_credit            (dbus_credit[7:6]),
    .part_valid             (link_valid[7:6]),
    .part_slot              (link_slot[39:30]),
    .part_dim               (link_dim[47:36]),
    .part_value             (link_value[255:192]),
    .part_row_end           (link_row_end[7:6]),
    .dbus_valid             (pair_dbus_valid[3]),
    .dbus_data              (pair_dbus_data[255:192]),
    .update_start           (update_start[7:6]),
    .update_done            (update_done[7:6]),
    .bist_done              (bist_engine_done[7:6]),
    .bist_fail              (bist_engine_fail[55:42]),
    .engine_rst_n           (pair_rst_n[3]),
    .engine_bist_mode       (pair_bist_mode[3]),
    .engine_bcast_valid     (pair_bcast_valid[3]),
    .engine_bcast_op        (pair_bcast_op[11:9]),
    .engine_bcast_sel       (pair_bcast_sel[11:9]),
    .engine_bcast_data      (pair_bcast_data[255:192]),
    .engine_free_tile       (pair_free_tile[7:6]),
    .engine_free_slots      (pair_free_slots[23:18]),
    .engine_part_grant      (engine_part_grant[7:6]),
    .engine_part_grant_bank (engine_part_grant_bank[15:12]),
    .engine_dbus_credit     (engine_dbus_credit[7:6]),
    .engine_part_valid      (engine_part_valid[7:6]),
    .engine_part_slot       (engine_part_slot[39:30]),
    .engine_part_dim        (engine_part_dim[47:36]),
    .engine_part_value      (engine_part_value[255:192]),
    .engine_part_row_end    (engine_part_row_end[7:6]),
    .engine_dbus_valid      (engine_dbus_valid[7:6]),
    .engine_dbus_data       (engine_dbus_data[511:384]),
    .engine_update_start    (engine_update_start[7:6]),
    .engine_update_done     (engine_update_done[7:6]),
    .engine_bist_done       (engine_bist_done[7:6]),
    .engine_bist_fail       (engine_bist_fail[55:42])
  );

  atb_engine u_engine_0 (
    .clk             (clk),
    .rst_n           (pair_rst_n[0]),
    .engine_id       (3'd0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .bist_mode       (pair_bist_mode[0]),
    .bcast_valid     (pair_bcast_valid[0]),
    .bcast_op        (pair_bcast_op[2:0]),
    .bcast_sel       (pair_bcast_sel[2:0]),
    .bcast_data      (pair_bcast_data[63:0]),
    .free_tile       (pair_free_tile[1:0]),
    .free_slots      (pair_free_slots[5:0]),
    .part_grant      (engine_part_grant[0]),
    .part_grant_bank (engine_part_grant_bank[1:0]),
    .part_valid      (engine_part_valid[0]),
    .part_slot       (engine_part_slot[4:0]),
    .part_dim        (engine_part_dim[5:0]),
    .part_value      (engine_part_value[31:0]),
    .part_row_end    (engine_part_row_end[0]),
    .dbus_valid      (engine_dbus_valid[0]),
    .dbus_data       (engine_dbus_data[63:0]),
    .update_start    (engine_update_start[0]),
    .update_done     (engine_update_done[0]),
    .bist_done       (engine_bist_done[0]),
    .bist_fail       (engine_bist_fail[6:0]),
    .dbus_credit     (engine_dbus_credit[0])
  );

  atb_engine u_engine_1 (
    .clk             (clk),
    .rst_n           (pair_rst_n[0]),
    .engine_id       (3'd1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .bist_mode       (pair_bist_mode[0]),
    .bcast_valid     (pair_bcast_valid[0]),
    .bcast_op        (pair_bcast_op[2:0]),
    .bcast_sel       (pair_bcast_sel[2:0]),
    .bcast_data      (pair_bcast_data[63:0]),
    .free_tile       (pair_free_tile[1:0]),
    .free_slots      (pair_free_slots[5:0]),
    .part_grant      (engine_part_grant[1]),
    .part_grant_bank (engine_part_grant_bank[3:2]),
    .part_valid      (engine_part_valid[1]),
    .part_slot       (engine_part_slot[9:5]),
    .part_dim        (engine_part_dim[11:6]),
    .part_value      (engine_part_value[63:32]),
    .part_row_end    (engine_part_row_end[1]),
    .dbus_valid      (engine_dbus_valid[1]),
    .dbus_data       (engine_dbus_data[127:64]),
    .update_start    (engine_update_start[1]),
    .update_done     (engine_update_done[1]),
    .bist_done       (engine_bist_done[1]),
    .bist_fail       (engine_bist_fail[13:7]),
    .dbus_credit     (engine_dbus_credit[1])
  );

  atb_engine u_engine_2 (
    .clk             (clk),
    .rst_n           (pair_rst_n[1]),
    .engine_id       (3'd2),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .bist_mode       (pair_bist_mode[1]),
    .bcast_valid     (pair_bcast_valid[1]),
    .bcast_op        (pair_bcast_op[5:3]),
    .bcast_sel       (pair_bcast_sel[5:3]),
    .bcast_data      (pair_bcast_data[127:64]),
    .free_tile       (pair_free_tile[3:2]),
    .free_slots      (pair_free_slots[11:6]),
    .part_grant      (engine_part_grant[2]),
    .part_grant_bank (engine_part_grant_bank[5:4]),
    .part_valid      (engine_part_valid[2]),
    .part_slot       (engine_part_slot[14:10]),
    .part_dim        (engine_part_dim[17:12]),
    .part_value      (engine_part_value[95:64]),
    .part_row_end    (engine_part_row_end[2]),
    .dbus_valid      (engine_dbus_valid[2]),
    .dbus_data       (engine_dbus_data[191:128]),
    .update_start    (engine_update_start[2]),
    .update_done     (engine_update_done[2]),
    .bist_done       (engine_bist_done[2]),
    .bist_fail       (engine_bist_fail[20:14]),
    .dbus_credit     (engine_dbus_credit[2])
  );

  atb_engine u_engine_3 (
    .clk             (clk),
    .rst_n           (pair_rst_n[1]),
    .engine_id       (3'd3),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .bist_mode       (pair_bist_mode[1]),
    .bcast_valid     (pair_bcast_valid[1]),
    .bcast_op        (pair_bcast_op[5:3]),
    .bcast_sel       (pair_bcast_sel[5:3]),
    .bcast_data      (pair_bcast_data[127:64]),
    .free_tile       (pair_free_tile[3:2]),
    .free_slots      (pair_free_slots[11:6]),
    .part_grant      (engine_part_grant[3]),
    .part_grant_bank (engine_part_grant_bank[7:6]),
    .part_valid      (engine_part_valid[3]),
    .part_slot       (engine_part_slot[19:15]),
    .part_dim        (engine_part_dim[23:18]),
    .part_value      (engine_part_value[127:96]),
    .part_row_end    (engine_part_row_end[3]),
    .dbus_valid      (engine_dbus_valid[3]),
    .dbus_data       (engine_dbus_data[255:192]),
    .update_start    (engine_update_start[3]),
    .update_done     (engine_update_done[3]),
    .bist_done       (engine_bist_done[3]),
    .bist_fail       (engine_bist_fail[27:21]),
    .dbus_credit     (engine_dbus_credit[3])
  );

  atb_engine u_engine_4 (
    .clk             (clk),
    .rst_n           (pair_rst_n[2]),
    .engine_id       (3'd4),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .bist_mode       (pair_bist_mode[2]),
    .bcast_valid     (pair_bcast_valid[2]),
    .bcast_op        (pair_bcast_op[8:6]),
    .bcast_sel       (pair_bcast_sel[8:6]),
    .bcast_data      (pair_bcast_data[191:128]),
    .free_tile       (pair_free_tile[5:4]),
    .free_slots      (pair_free_slots[17:12]),
    .part_grant      (engine_part_grant[4]),
    .part_grant_bank (engine_part_grant_bank[9:8]),
    .part_valid      (engine_part_valid[4]),
    .part_slot       (engine_part_slot[24:20]),
    .part_dim        (engine_part_dim[29:24]),
    .part_value      (engine_part_value[159:128]),
    .part_row_end    (engine_part_row_end[4]),
    .dbus_valid      (engine_dbus_valid[4]),
    .dbus_data       (engine_dbus_data[319:256]),
    .update_start    (engine_update_start[4]),
    .update_done     (engine_update_done[4]),
    .bist_done       (engine_bist_done[4]),
    .bist_fail       (engine_bist_fail[34:28]),
    .dbus_credit     (engine_dbus_credit[4])
  );

  atb_engine u_engine_5 (
    .clk             (clk),
    .rst_n           (pair_rst_n[2]),
    .engine_id       (3'd5),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .bist_mode       (pair_bist_mode[2]),
    .bcast_valid     (pair_bcast_valid[2]),
    .bcast_op        (pair_bcast_op[8:6]),
    .bcast_sel       (pair_bcast_sel[8:6]),
    .bcast_data      (pair_bcast_data[191:128]),
    .free_tile       (pair_free_tile[5:4]),
    .free_slots      (pair_free_slots[17:12]),
    .part_grant      (engine_part_grant[5]),
    .part_grant_bank (engine_part_grant_bank[11:10]),
    .part_valid      (engine_part_valid[5]),
    .part_slot       (engine_part_slot[29:25]),
    .part_dim        (engine_part_dim[35:30]),
    .part_value      (engine_part_value[191:160]),
    .part_row_end    (engine_part_row_end[5]),
    .dbus_valid      (engine_dbus_valid[5]),
    .dbus_data       (engine_dbus_data[383:320]),
    .update_start    (engine_update_start[5]),
    .update_done     (engine_update_done[5]),
    .bist_done       (engine_bist_done[5]),
    .bist_fail       (engine_bist_fail[41:35]),
    .dbus_credit     (engine_dbus_credit[5])
  );

  atb_engine u_engine_6 (
    .clk             (clk),
    .rst_n           (pair_rst_n[3]),
    .engine_id       (3'd6),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .bist_mode       (pair_bist_mode[3]),
    .bcast_valid     (pair_bcast_valid[3]),
    .bcast_op        (pair_bcast_op[11:9]),
    .bcast_sel       (pair_bcast_sel[11:9]),
    .bcast_data      (pair_bcast_data[255:192]),
    .free_tile       (pair_free_tile[7:6]),
    .free_slots      (pair_free_slots[23:18]),
    .part_grant      (engine_part_grant[6]),
    .part_grant_bank (engine_part_grant_bank[13:12]),
    .part_valid      (engine_part_valid[6]),
    .part_slot       (engine_part_slot[34:30]),
    .part_dim        (engine_part_dim[41:36]),
    .part_value      (engine_part_value[223:192]),
    .part_row_end    (engine_part_row_end[6]),
    .dbus_valid      (engine_dbus_valid[6]),
    .dbus_data       (engine_dbus_data[447:384]),
    .update_start    (engine_update_start[6]),
    .update_done     (engine_update_done[6]),
    .bist_done       (engine_bist_done[6]),
    .bist_fail       (engine_bist_fail[48:42]),
    .dbus_credit     (engine_dbus_credit[6])
  );

  atb_engine u_engine_7 (
    .clk             (clk),
    .rst_n           (pair_rst_n[3]),
    .engine_id       (3'd7),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .bist_mode       (pair_bist_mode[3]),
    .bcast_valid     (pair_bcast_valid[3]),
    .bcast_op        (pair_bcast_op[11:9]),
    .bcast_sel       (pair_bcast_sel[11:9]),
    .bcast_data      (pair_bcast_data[255:192]),
    .free_tile       (pair_free_tile[7:6]),
    .free_slots      (pair_free_slots[23:18]),
    .part_grant      (engine_part_grant[7]),
    .part_grant_bank (engine_part_grant_bank[15:14]),
    .part_valid      (engine_part_valid[7]),
    .part_slot       (engine_part_slot[39:35]),
    .part_dim        (engine_part_dim[47:42]),
    .part_value      (engine_part_value[255:224]),
    .part_row_end    (engine_part_row_end[7]),
    .dbus_valid      (engine_dbus_valid[7]),
    .dbus_data       (engine_dbus_data[511:448]),
    .update_start    (engine_update_start[7]),
    .update_done     (engine_update_done[7]),
    .bist_done       (engine_bist_done[7]),
    .bist_fail       (engine_bist_fail[55:49]),
    .dbus_credit     (engine_dbus_credit[7])
  );

endmodule
