// same-word spacing at a dq bank
// The bank forwards its write-back only to a read that follows the first by exactly 6 cycles,
// and the tile's schedule never makes that distance, so two messages to one word must be
// further apart than the read-to-write-back delay in every tile run.
module atb_dq_spacing #(
  parameter int WRITE_BACK = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       part_valid,
  input logic [7:0] part_addr
);

  longint cycle = 0;
  longint last_seen [256];
  longint messages = 0;
  longint closest = -1;
  longint distance;
  logic [3:0] reset_history = '0;
  bit armed = 1'b0;

  initial begin
    foreach (last_seen[i])
      last_seen[i] = -1;
  end

  // armed after four reset samples, as the design's own checks
  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[2:0], !rst_n};
    if (&reset_history)
      armed = 1'b1;

    if (!rst_n) begin
      foreach (last_seen[i])
        last_seen[i] = -1;
    end else if (armed && part_valid) begin
      if (last_seen[part_addr] >= 0) begin
        distance = cycle - last_seen[part_addr];
        if (closest < 0 || distance < closest)
          closest = distance;
        assert (distance > WRITE_BACK)
        else $error("%m: word %0d hit again %0d cycles after its last message, write-back takes %0d",
                    part_addr, distance, WRITE_BACK);
      end
      last_seen[part_addr] = cycle;
      messages++;
    end
  end

  final begin
    if (closest < 0)
      $display("SPACING %m: %0d messages, no word hit twice", messages);
    else
      $display("SPACING %m: %0d messages, closest %0d cycles, write-back %0d", messages, closest, WRITE_BACK);
  end

endmodule

bind atb_dq_bank atb_dq_spacing #(.WRITE_BACK(READ_LATENCY + ADD_LATENCY + 2)) u_spacing (
  .clk        (clk),
  .rst_n      (rst_n),
  .part_valid (part_valid),
  .part_addr  (part_addr)
);
