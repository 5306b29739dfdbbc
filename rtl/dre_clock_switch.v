module dre_clock_switch (
  input  wire clk_full,
  input  wire clk_hold,
  input  wire clk_core,
  input  wire rst_core_n,
  input  wire hold_req,
  output wire clk_out,
  output reg  hold_ack
);

  wire full_sel;
  wire full_hold_seen;
  wire full_force_n;
  wire full_force;
  wire en_full_next;
  reg  en_full;

  wire hold_sel;
  wire hold_full_seen;
  wire hold_reset_n;
  wire hold_full_force_n;
  wire hold_force;
  wire en_hold_next;
  reg  en_hold;

  wire core_hold_req;
  wire core_full_seen;
  wire core_hold_seen;
  wire core_reset_n;
  wire core_force_n;
  wire settled_full;
  wire settled_hold;
  wire settled;
  wire idle;
  reg  sel;

  // hold side
  // a core reset turns the hold source off and lets the full side take over,
  // so the core clock keeps running through the reset
  dre_sync u_hold_reset (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (hold_reset_n)
  );

  dre_sync u_hold_full_force (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (full_force_n),
    .q     (hold_full_force_n)
  );

  dre_sync u_hold_sel (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (sel),
    .q     (hold_sel)
  );

  dre_sync u_hold_full_seen (
    .clk   (clk_hold),
    .rst_n (1'b1),
    .d     (en_full),
    .q     (hold_full_seen)
  );

  assign hold_force = !hold_reset_n || !hold_full_force_n;
  assign en_hold_next = hold_sel && !hold_force && !hold_full_seen;

  always @(negedge clk_hold) begin
    en_hold <= en_hold_next;
  end

  // full side
  dre_sync u_full_force (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (hold_reset_n),
    .q     (full_force_n)
  );

  dre_sync u_full_sel (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (sel),
    .q     (full_sel)
  );

  dre_sync u_full_hold_seen (
    .clk   (clk_full),
    .rst_n (1'b1),
    .d     (en_hold),
    .q     (full_hold_seen)
  );

  assign full_force = !full_force_n;
  assign en_full_next = (!full_sel || full_force) && !full_hold_seen;

  always @(negedge clk_full) begin
    en_full <= en_full_next;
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

  // select side on the core clock
  dre_sync u_core_hold_req (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (hold_req),
    .q     (core_hold_req)
  );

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

  dre_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_reset_n)
  );

  dre_sync u_core_force (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (hold_full_force_n),
    .q     (core_force_n)
  );

  assign settled_full = core_full_seen && !core_hold_seen;
  assign settled_hold = core_hold_seen && !core_full_seen;
  assign settled = sel ? settled_hold : settled_full;

  // sel waits for the reset hand-over to end as well, because a hold side
  // still forced off would otherwise stretch the next switch past its limit
  assign idle = settled && core_reset_n && core_force_n;

  always @(posedge clk_core) begin
    if (!core_reset_n && settled_full) begin
      sel <= 1'b0;
    end else if (idle) begin
      sel <= core_hold_req;
    end
  end

  always @(posedge clk_core) begin
    hold_ack <= settled_hold;
  end

endmodule
