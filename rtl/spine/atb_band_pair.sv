module atb_band_pair (
  input  logic        clk,

  // head side, outward
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_op,
  input  logic [2:0]  bcast_sel,
  input  logic [63:0] bcast_data,
  input  logic [1:0]  free_tile,
  input  logic [5:0]  free_slots,
  input  logic [1:0]  part_grant,
  input  logic [3:0]  part_grant_bank,
  input  logic [1:0]  dbus_credit,

  // head side, inward
  output logic [1:0]  part_valid,
  output logic [9:0]  part_slot,
  output logic [11:0] part_dim,
  output logic [63:0] part_value,
  output logic [1:0]  part_row_end,
  output logic        dbus_valid,
  output logic [63:0] dbus_data,
  output logic [1:0]  update_start,
  output logic [1:0]  update_done,
  output logic [1:0]  bist_done,
  output logic [13:0] bist_fail,

  // engine side, outward to both engines of the pair
  output logic        engine_rst_n,
  output logic        engine_bist_mode,
  output logic        engine_bcast_valid,
  output logic [2:0]  engine_bcast_op,
  output logic [2:0]  engine_bcast_sel,
  output logic [63:0] engine_bcast_data,
  output logic [1:0]  engine_free_tile,
  output logic [5:0]  engine_free_slots,
  output logic [1:0]  engine_part_grant,
  output logic [3:0]  engine_part_grant_bank,
  output logic [1:0]  engine_dbus_credit,

  // engine side, inward (index 0 north, 1 south)
  input  logic [1:0]  engine_part_valid,
  input  logic [9:0]  engine_part_slot,
  input  logic [11:0] engine_part_dim,
  input  logic [63:0] engine_part_value,
  input  logic [1:0]  engine_part_row_end,
  input  logic [1:0]  engine_dbus_valid,
  input  logic [127:0] engine_dbus_data,
  input  logic [1:0]  engine_update_start,
  input  logic [1:0]  engine_update_done,
  input  logic [1:0]  engine_bist_done,
  input  logic [13:0] engine_bist_fail
);

  // no stage is reset, because a core reset outlasts the flush of both stages

  // outward, first stage
  logic        rst_n_q;
  logic        bist_mode_q;
  logic        bcast_valid_q;
  logic [2:0]  bcast_op_q;
  logic [2:0]  bcast_sel_q;
  logic [63:0] bcast_data_q;
  logic [1:0]  free_tile_q;
  logic [5:0]  free_slots_q;
  logic [1:0]  part_grant_q;
  logic [3:0]  part_grant_bank_q;
  logic [1:0]  dbus_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bist_mode_q <= bist_mode;
    bcast_valid_q <= bcast_valid;
    bcast_op_q <= bcast_op;
    bcast_sel_q <= bcast_sel;
    bcast_data_q <= bcast_data;
    free_tile_q <= free_tile;
    free_slots_q <= free_slots;
    part_grant_q <= part_grant;
    part_grant_bank_q <= part_grant_bank;
    dbus_credit_q <= dbus_credit;
  end

  // outward, second stage
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n_q;
    engine_bist_mode <= bist_mode_q;
    engine_bcast_valid <= bcast_valid_q;
    engine_bcast_op <= bcast_op_q;
    engine_bcast_sel <= bcast_sel_q;
    engine_bcast_data <= bcast_data_q;
    engine_free_tile <= free_tile_q;
    engine_free_slots <= free_slots_q;
    engine_part_grant <= part_grant_q;
    engine_part_grant_bank <= part_grant_bank_q;
    engine_dbus_credit <= dbus_credit_q;
  end

  // inward, first stage
  logic [1:0]   part_valid_q;
  logic [9:0]   part_slot_q;
  logic [11:0]  part_dim_q;
  logic [63:0]  part_value_q;
  logic [1:0]   part_row_end_q;
  logic [1:0]   dbus_valid_q;
  logic [127:0] dbus_data_q;
  logic [1:0]   update_start_q;
  logic [1:0]   update_done_q;
  logic [1:0]   bist_done_q;
  logic [13:0]  bist_fail_q;

  always_ff @(posedge clk) begin
    part_valid_q <= engine_part_valid;
    part_slot_q <= engine_part_slot;
    part_dim_q <= engine_part_dim;
    part_value_q <= engine_part_value;
    part_row_end_q <= engine_part_row_end;
    dbus_valid_q <= engine_dbus_valid;
    dbus_data_q <= engine_dbus_data;
    update_start_q <= engine_update_start;
    update_done_q <= engine_update_done;
    bist_done_q <= engine_bist_done;
    bist_fail_q <= engine_bist_fail;
  end

  // inward, second stage
  // one engine drains at a time, so the pair's drain buses merge here
  always_ff @(posedge clk) begin
    part_valid <= part_valid_q;
    part_slot <= part_slot_q;
    part_dim <= part_dim_q;
    part_value <= part_value_q;
    part_row_end <= part_row_end_q;
    dbus_valid <= |dbus_valid_q;
    dbus_data <= (dbus_data_q[63:0] & {64{dbus_valid_q[0]}}) | (dbus_data_q[127:64] & {64{dbus_valid_q[1]}});
    update_start <= update_start_q;
    update_done <= update_done_q;
    bist_done <= bist_done_q;
    bist_fail <= bist_fail_q;
  end

endmodule
