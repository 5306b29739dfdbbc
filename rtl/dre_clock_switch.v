module dre_clock_switch (
  input  wire clk_full,
  input  wire clk_hold,
  input  wire clk_core,
  input  wire rst_core_n,
  input  wire hold_req,
  output wire clk_out,
  output reg  hold_ack
);

  // The two sides pass a turn between them. The full side has the turn while
  // full_token equals hold_token, the hold side while they differ. Each side
  // sees the other's token, the other's enable and hold_req through
  // synchronizers in its own clock, and changes its own registers on its own
  // falling edge. A side that has the turn and sees the other enable off turns
  // its own enable on, whatever its synchronized hold_req says. A side whose
  // enable is on and whose synchronized hold_req asks for the other source
  // drops its enable and passes the turn in the same edge, and the passed turn
  // is never taken back. So every switch that starts ends with at least one
  // rising edge of the new source, however hold_req moves meanwhile.

  // hold side
  wire hold_reset_n;
  wire hold_req_seen;
  wire hold_turn_seen;
  wire hold_full_seen;
  wire hold_ack_seen;
  wire hold_forced;
  wire hold_turn;
  reg  hold_force_req;
  reg  [1:0] hold_force_tail;
  reg  hold_token;
  reg  en_hold;

  // full side
  wire full_req_seen;
  wire full_force_seen;
  wire full_turn_seen;
  wire full_hold_seen;
  wire full_forced;
  wire full_turn;
  reg  full_force_ack;
  reg  full_token;
  reg  en_full;

  // select side
  wire core_full_seen;
  wire core_hold_seen;

  // hold side
  dre_sync u_hold_reset (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (hold_reset_n)
  );

  dre_sync u_hold_req (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (hold_req),
    .q     (hold_req_seen)
  );

  dre_sync u_hold_turn (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (full_token),
    .q     (hold_turn_seen)
  );

  dre_sync u_hold_full_seen (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (en_full),
    .q     (hold_full_seen)
  );

  dre_sync u_hold_ack (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (full_force_ack),
    .q     (hold_ack_seen)
  );

  // A core reset forces the hold side off and the full side on, by a
  // four-phase handshake that works for a reset of any length: the hold side
  // raises hold_force_req when it sees the reset, and lowers it once the reset
  // has ended and it sees the full side's acknowledge. The hold side stays
  // forced off until it sees the acknowledge low again, so it is forced over
  // the whole time in which the full side is.
  // A reset released and asserted again within a few tens of nanoseconds can
  // raise a new request while the acknowledge of the last one is still high,
  // and the hold side then takes that old acknowledge for the answer. The hold
  // side therefore also stays forced for two of its cycles after it lowers
  // hold_force_req: the acknowledge that it reads after that was sampled at
  // least 30 ns after the request fell, when the full side has seen the fall
  // and any earlier pulse, so a low acknowledge is then the final answer.
  assign hold_forced = !hold_reset_n || hold_force_req || hold_force_tail[0] || hold_force_tail[1] || hold_ack_seen;
  assign hold_turn = hold_token != hold_turn_seen;

  always @(negedge clk_hold) begin
    hold_force_req <= !hold_reset_n || (hold_force_req && !hold_ack_seen);
  end

  always @(negedge clk_hold) begin
    hold_force_tail <= {hold_force_tail[0], hold_force_req};
  end

  // While forced, the hold side gives up the turn by setting its token to 0,
  // from the edge after the one that raised hold_force_req, so that the full
  // side sees the request before it sees the token change.
  always @(negedge clk_hold) begin
    if (hold_force_req || hold_force_tail[0] || hold_force_tail[1] || hold_ack_seen) begin
      hold_token <= 1'b0;
    end else if (!hold_forced && hold_turn && !hold_req_seen && en_hold) begin
      hold_token <= hold_turn_seen;
    end
  end

  always @(negedge clk_hold) begin
    en_hold <= !hold_forced && hold_turn && !hold_full_seen && (hold_req_seen || !en_hold);
  end

  // full side
  dre_sync u_full_req (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (hold_req),
    .q     (full_req_seen)
  );

  dre_sync u_full_force (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (hold_force_req),
    .q     (full_force_seen)
  );

  dre_sync u_full_turn (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (hold_token),
    .q     (full_turn_seen)
  );

  dre_sync u_full_hold_seen (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (en_hold),
    .q     (full_hold_seen)
  );

  assign full_forced = full_force_seen || full_force_ack;
  assign full_turn = full_token == full_turn_seen;

  always @(negedge clk_full) begin
    full_force_ack <= full_force_seen;
  end

  // While forced, the full side takes the turn by copying the hold token.
  always @(negedge clk_full) begin
    if (full_forced) begin
      full_token <= full_turn_seen;
    end else if (full_turn && full_req_seen && en_full) begin
      full_token <= !full_turn_seen;
    end
  end

  // Forced, the full side runs once it sees the hold enable off, with or
  // without the turn: the hold side is forced off until the full side's
  // forcing has ended.
  always @(negedge clk_full) begin
    en_full <= !full_hold_seen && (full_forced || (full_turn && (!full_req_seen || !en_full)));
  end

  // output gating
  // the port driver rises slower than it falls and the first nand falls
  // slower than it rises, which would take about 16 ps from the high phase of
  // clk_full. a larger second inverter and a small output nand, with the full
  // side on its slower b input, give that back to within 2 ps at every
  // corner. the hold side uses the same cells.
  // the enable registers sit on the port nets and change one clock-to-output
  // delay after the falling edge, later than the clock at the first nand,
  // which the clock gating check on that nand covers.
  wire full_clk_n;
  wire full_clk_delayed;
  wire full_gated_n;
  wire hold_clk_n;
  wire hold_clk_delayed;
  wire hold_gated_n;

  sg13g2_inv_2 full_inv0 (
    .A (clk_full),
    .Y (full_clk_n)
  );

  sg13g2_inv_4 full_inv1 (
    .A (full_clk_n),
    .Y (full_clk_delayed)
  );

  sg13g2_nand2_2 full_nand (
    .A (full_clk_delayed),
    .B (en_full),
    .Y (full_gated_n)
  );

  sg13g2_inv_2 hold_inv0 (
    .A (clk_hold),
    .Y (hold_clk_n)
  );

  sg13g2_inv_4 hold_inv1 (
    .A (hold_clk_n),
    .Y (hold_clk_delayed)
  );

  sg13g2_nand2_2 hold_nand (
    .A (hold_clk_delayed),
    .B (en_hold),
    .Y (hold_gated_n)
  );

  sg13g2_nand2_1 out_nand (
    .A (hold_gated_n),
    .B (full_gated_n),
    .Y (clk_out)
  );

  // select side
  dre_sync u_core_full_seen (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (en_full),
    .q     (core_full_seen)
  );

  dre_sync u_core_hold_seen (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (en_hold),
    .q     (core_hold_seen)
  );

  always @(posedge clk_core) begin
    hold_ack <= core_hold_seen && !core_full_seen;
  end

endmodule
