module atb_engine_sender (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             round_start,
  input  logic             push,
  input  logic [3:0][31:0] push_value,
  input  logic [3:0]       push_group,
  input  logic [1:0]       push_tile,
  input  logic [4:0]       push_slot,
  input  logic             push_row_end,
  input  logic             grant,
  input  logic [1:0]       grant_bank,
  input  logic [1:0]       free_tile,
  input  logic [5:0]       free_slots,
  output logic             credit_ok,
  output logic             part_valid,
  output logic [4:0]       part_slot,
  output logic [5:0]       part_dim,
  output logic [31:0]      part_value,
  output logic             part_row_end
);

  // the fifo holds whole rounds of four partials, one a bank
  localparam int ROUNDS = 3;
  localparam int ENTRIES = 4 * ROUNDS;

  logic [ROUNDS-1:0][3:0][31:0] value_q;
  logic [ROUNDS-1:0][3:0]       group_q;
  logic [ROUNDS-1:0][1:0]       tile_q;
  logic [ROUNDS-1:0][4:0]       slot_q;
  logic [ROUNDS-1:0]            row_end_q;

  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [1:0] bank_q;
  logic [1:0] count_q;
  logic [3:0] credit_q;

  logic [3:0][31:0] head_value;
  logic [3:0]       head_group;
  logic [1:0]       head_tile;
  logic [4:0]       head_slot;
  logic             head_row_end;
  logic       head_valid;
  logic       head_free;
  logic       send;
  logic [1:0] tile_before;

  logic        part_valid_q;
  logic [4:0]  part_slot_q;
  logic [5:0]  part_dim_q;
  logic [31:0] part_value_q;
  logic        part_row_end_q;

  // storage
  for (genvar r = 0; r < ROUNDS; r++) begin : round
    logic             round_clk;
    logic [3:0][31:0] value;
    logic [3:0]       group;
    logic [1:0]       tile;
    logic [4:0]       slot;
    logic             row_end;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_q == r),
      .test_enable (test_mode),
      .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
      value <= push_value;
      group <= push_group;
      tile <= push_tile;
      slot <= push_slot;
      row_end <= push_row_end;
    end

    assign value_q[r] = value;
    assign group_q[r] = group;
    assign tile_q[r] = tile;
    assign slot_q[r] = slot;
    assign row_end_q[r] = row_end;
  end

  // head partial, in bank order within its round
  always_comb begin
    case (read_q)
      2'd1: begin
        head_value = value_q[1];
        head_group = group_q[1];
        head_tile = tile_q[1];
        head_slot = slot_q[1];
        head_row_end = row_end_q[1];
      end
      2'd2: begin
        head_value = value_q[2];
        head_group = group_q[2];
        head_tile = tile_q[2];
        head_slot = slot_q[2];
        head_row_end = row_end_q[2];
      end
      default: begin
        head_value = value_q[0];
        head_group = group_q[0];
        head_tile = tile_q[0];
        head_slot = slot_q[0];
        head_row_end = row_end_q[0];
      end
    endcase
  end

  // a partial is free once the flush has passed its row slot
  assign tile_before = free_tile - 2'd1;
  assign head_valid = count_q != 2'd0;
  assign head_free = head_tile == tile_before || (head_tile == free_tile && {1'b0, head_slot} < free_slots);
  assign send = grant && head_valid && grant_bank == bank_q && head_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      bank_q <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (push)
        write_q <= write_q == 2'(ROUNDS - 1) ? 2'd0 : write_q + 2'd1;
      if (send) begin
        bank_q <= bank_q + 2'd1;
        if (bank_q == 2'd3)
          read_q <= read_q == 2'(ROUNDS - 1) ? 2'd0 : read_q + 2'd1;
      end
      count_q <= count_q + {1'b0, push} - {1'b0, send && bank_q == 2'd3};
    end
  end

  // room for every partial already promised to a round
  always_ff @(posedge clk) begin
    if (reset)
      credit_q <= 4'(ENTRIES);
    else
      credit_q <= credit_q - (round_start ? 4'd4 : 4'd0) + {3'd0, send};
  end

  assign credit_ok = credit_q >= 4'd4;

  // output registers
  always_ff @(posedge clk) begin
    if (reset)
      part_valid_q <= 1'b0;
    else
      part_valid_q <= send;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      part_slot_q <= head_slot;
      part_dim_q <= {head_group, bank_q};
      part_value_q <= head_value[bank_q];
      part_row_end_q <= head_row_end && bank_q == 2'd3;
    end
  end

  assign part_valid = part_valid_q;
  assign part_slot = part_slot_q;
  assign part_dim = part_dim_q;
  assign part_value = part_value_q;
  assign part_row_end = part_row_end_q;

  // protocol checks
  logic       grant_seen_q;
  logic [1:0] grant_bank_q;
  logic [1:0] sent_tile_q;
  logic [1:0] free_tile_seen_q;
  logic [5:0] free_slots_seen_q;

  always_ff @(posedge clk) begin
    grant_seen_q <= grant;
    grant_bank_q <= grant_bank;
    sent_tile_q <= head_tile;
    free_tile_seen_q <= free_tile;
    free_slots_seen_q <= free_slots;
  end

  // assertion enable, as in atb_engine
  logic [3:0] reset_history_q = 4'd0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[2:0], reset};
    if (&reset_history_q)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q) begin
      assert (!(push && count_q == 2'(ROUNDS)))
      else $error("%m: dQ fifo overflow");
      assert (!(round_start && credit_q < 4'd4))
      else $error("%m: round started without room for its partials");
      assert (!(part_valid_q && !(grant_seen_q && grant_bank_q == part_dim_q[1:0])))
      else $error("%m: partial sent without a grant of its bank");
      assert (!(part_valid_q && !(sent_tile_q + 2'd1 == free_tile_seen_q
                                  || (sent_tile_q == free_tile_seen_q && {1'b0, part_slot_q} < free_slots_seen_q))))
      else $error("%m: partial sent before its row slot was free");
    end
  end

endmodule
