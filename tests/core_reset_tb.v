`timescale 1ns/1ps

module core_reset_tb;

  localparam real FULL_PERIOD = 8.51;
  localparam real HOLD_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real MIN_PHASE = 4.25;
  localparam real CORE_RESET = 200.0;
  localparam real CFG_RESET = 260.0;
  localparam real FAB_RESET = 30.0;
  localparam integer PHASES = 20;
  localparam integer GLITCHES = 200;
  localparam integer MIN_RESET_EDGES = 4;
  localparam real SETTLE = 400.0;
  localparam real READ_START = 50.0;
  localparam real READ_LIMIT = 400.0;
  localparam [11:0] MEMBER1_ADDRESS = 12'h044;
  localparam [31:0] MEMBER1_RESET = 32'h00000102;

  // ports
  reg clk_full = 1'b0;
  reg clk_hold = 1'b0;
  reg clk_fab = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg hold_req = 1'b0;
  wire hold_ack;
  wire clk_core_out;
  wire cfg_phase;
  wire desc_ready;
  wire recon_tvalid;
  wire [127:0] recon_tdata;
  wire recon_tlast;
  wire [8:0] recon_tuser;
  wire cmd_valid;
  wire [63:0] cmd_data;
  wire cmd_flush;
  wire cpl_tready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  reg axil_arvalid = 1'b0;
  wire axil_arready;
  reg [11:0] axil_araddr = 12'd0;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire cfg_irq;
  wire [143:0] fab_out_data;
  wire [7:0] scan_out;

  crocus_dre dut (
    .clk_full       (clk_full),
    .clk_hold       (clk_hold),
    .clk_fab        (clk_fab),
    .clk_scan       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_fab_n      (rst_fab_n),
    .hold_req       (hold_req),
    .hold_ack       (hold_ack),
    .clk_core_out   (clk_core_out),
    .cfg_phase      (cfg_phase),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'd0),
    .recon_tvalid   (recon_tvalid),
    .recon_tready   (1'b1),
    .recon_tdata    (recon_tdata),
    .recon_tlast    (recon_tlast),
    .recon_tuser    (recon_tuser),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b1),
    .cmd_data       (cmd_data),
    .cmd_flush      (cmd_flush),
    .cpl_flush_done (1'b0),
    .cpl_tvalid     (1'b0),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (128'd0),
    .cpl_tid        (4'd0),
    .cpl_tdest      (3'd0),
    .cpl_tlast      (1'b0),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_awaddr    (12'd0),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'd0),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_irq        (cfg_irq),
    .fab_in_data    (144'd0),
    .fab_out_data   (fab_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  integer seed;
  real full_phase;
  real hold_phase;
  reg started = 1'b0;
  integer errors = 0;

  function real random_ns;
    input real limit;
    begin
      random_ns = ($urandom % $rtoi(limit * 1000.0 + 1.0)) / 1000.0;
    end
  endfunction

  // oscillators at random phases
  initial begin
    wait (started);
    #(full_phase);
    forever begin
      clk_full = 1'b1;
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b0;
      #(FULL_PERIOD / 2.0);
    end
  end

  initial begin
    wait (started);
    #(hold_phase);
    forever begin
      clk_hold = 1'b1;
      #(HOLD_PERIOD / 2.0);
      clk_hold = 1'b0;
      #(HOLD_PERIOD / 2.0);
    end
  end

  always begin
    #(FAB_PERIOD / 2.0);
    clk_fab = ~clk_fab;
  end

  // phase widths of clk_core_out
  reg checking = 1'b0;
  real last_edge = 0.0;
  real width;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_high_time = 0.0;
  real min_low_time = 0.0;

  always @(clk_core_out) begin
    if (checking) begin
      width = $realtime - last_edge;
      if (clk_core_out !== 1'b0 && clk_core_out !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: clk_core_out is %b", $realtime, clk_core_out);
        end
      end else if (clk_core_out == 1'b0) begin
        if (width < min_high) begin
          min_high = width;
          min_high_time = $realtime;
        end
        if (width < MIN_PHASE) begin
          errors = errors + 1;
          if (errors <= 30) begin
            $display("ERROR %0.3f ns: high phase of %0.3f ns on clk_core_out", $realtime, width);
          end
        end
      end else begin
        if (width < min_low) begin
          min_low = width;
          min_low_time = $realtime;
        end
        if (width < MIN_PHASE) begin
          errors = errors + 1;
          if (errors <= 30) begin
            $display("ERROR %0.3f ns: low phase of %0.3f ns on clk_core_out", $realtime, width);
          end
        end
      end
    end
    last_edge = $realtime;
  end

  // edges during a core reset, and the period once it has settled
  integer reset_edges = 0;
  real last_rise = 0.0;
  real period = 0.0;

  always @(posedge clk_core_out) begin
    if (!rst_core_n) begin
      reset_edges = reset_edges + 1;
    end
    period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // AXI4-Lite read master
  // cfg_phase is high in the core cycle that ends on a clk_cfg rising edge,
  // so the bus is sampled on the falling clk_core_out edge before that edge
  // and changed on the falling edge after it.
  reg edge_due = 1'b0;
  reg ar_taken = 1'b0;
  reg r_taken = 1'b0;
  reg read_request = 1'b0;
  reg reading = 1'b0;
  real read_start = 0.0;
  real read_end = 0.0;
  reg [31:0] read_data;
  reg [1:0] read_resp;

  always @(negedge clk_core_out) begin
    if (cfg_phase === 1'b1) begin
      ar_taken = axil_arvalid && axil_arready === 1'b1;
      r_taken = reading && axil_rvalid === 1'b1;
      if (r_taken) begin
        read_data = axil_rdata;
        read_resp = axil_rresp;
      end
      edge_due = 1'b1;
    end else begin
      if (edge_due) begin
        edge_due = 1'b0;
        if (ar_taken) begin
          axil_arvalid = 1'b0;
        end
        if (r_taken) begin
          reading = 1'b0;
          read_end = $realtime;
        end
      end
      if (read_request && !reading) begin
        read_request = 1'b0;
        reading = 1'b1;
        read_start = $realtime;
        axil_araddr = MEMBER1_ADDRESS;
        axil_arvalid = 1'b1;
      end
    end
  end

  // one core reset of minimum length with a read started inside it
  integer resets = 0;
  integer fewest_edges = 1000000;
  real slowest_read = 0.0;
  real reset_start;

  task core_reset;
    input real offset;
    input reference;
    begin
      if (reference) begin
        @(posedge clk_hold);
      end else begin
        @(posedge clk_full);
      end
      #(offset);
      reset_edges = 0;
      rst_core_n = 1'b0;
      reset_start = $realtime;
      #(READ_START);
      read_request = 1'b1;
      #(CORE_RESET - READ_START);
      rst_core_n = 1'b1;
      resets = resets + 1;
      if (reset_edges < fewest_edges) begin
        fewest_edges = reset_edges;
      end
      if (reset_edges < MIN_RESET_EDGES) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: %0d clk_core_out edges during a core reset", $realtime, reset_edges);
        end
      end

      #(SETTLE);
      if (read_request || reading) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: the read started in the core reset at %0.3f ns never completed",
                 $realtime, reset_start);
        end
        read_request = 1'b0;
        reading = 1'b0;
        axil_arvalid = 1'b0;
      end else begin
        if (read_start > reset_start + CORE_RESET) begin
          errors = errors + 1;
          if (errors <= 30) begin
            $display("ERROR %0.3f ns: the read meant for the core reset started after it", $realtime);
          end
        end
        if (read_end - read_start > READ_LIMIT) begin
          errors = errors + 1;
          if (errors <= 30) begin
            $display("ERROR %0.3f ns: a read took %0.3f ns", $realtime, read_end - read_start);
          end
        end
        if (read_end - read_start > slowest_read) begin
          slowest_read = read_end - read_start;
        end
        if (read_data !== MEMBER1_RESET || read_resp !== 2'd0) begin
          errors = errors + 1;
          if (errors <= 30) begin
            $display("ERROR %0.3f ns: read MEMBER[1] gave %h, response %b", $realtime, read_data, read_resp);
          end
        end
      end
      check_settled;
    end
  endtask

  // the core clock runs on the requested source again
  real expected;

  task check_settled;
    begin
      expected = hold_req ? HOLD_PERIOD : FULL_PERIOD;
      if (hold_ack !== hold_req) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: hold_ack %b with hold_req %b", $realtime, hold_ack, hold_req);
        end
      end
      if ($realtime - last_rise > expected || period < expected - 0.01 || period > expected + 0.01) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: clk_core_out period %0.3f ns, last rise at %0.3f ns, expected %0.3f ns",
                 $realtime, period, last_rise, expected);
        end
      end
    end
  endtask

  // A core reset released and asserted again after a short time, shorter than
  // the minimum. A release of 1 to 37 ns and a second reset of 4 to 36 ns once
  // turned both switch enables on, when the hold side took the full side's
  // acknowledge of the first reset for the acknowledge of the second.
  real released;
  real again;
  integer glitches = 0;

  task core_reset_glitch;
    begin
      @(posedge clk_hold);
      #(random_ns(HOLD_PERIOD));
      rst_core_n = 1'b0;
      #(CORE_RESET);
      released = 1.0 + random_ns(39.0);
      again = 4.0 + random_ns(36.0);
      rst_core_n = 1'b1;
      #(released);
      rst_core_n = 1'b0;
      #(again);
      rst_core_n = 1'b1;
      glitches = glitches + 1;
      #(SETTLE);
      check_settled;
    end
  endtask

  integer phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    full_phase = $urandom(seed);
    full_phase = random_ns(FULL_PERIOD);
    hold_phase = random_ns(HOLD_PERIOD);
    $display("clk_full phase %0.3f ns, clk_hold phase %0.3f ns", full_phase, hold_phase);
    started = 1'b1;

    // power-up
    fork
      #(FAB_RESET) rst_fab_n = 1'b1;
      #(CFG_RESET) rst_cfg_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    #(SETTLE);
    checking = 1'b1;
    check_settled;

    // running on clk_full, a reset in each phase of clk_full
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      core_reset(phase * FULL_PERIOD / PHASES, 1'b0);
    end

    // running on clk_hold, a reset in each phase of clk_full and of clk_hold
    hold_req = 1'b1;
    #(SETTLE);
    check_settled;
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      core_reset(phase * FULL_PERIOD / PHASES, 1'b0);
    end
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      core_reset(phase * HOLD_PERIOD / PHASES, 1'b1);
    end

    // a second, short core reset right after the release, with hold_req high
    for (phase = 0; phase < GLITCHES; phase = phase + 1) begin
      core_reset_glitch;
    end

    $display("core resets %0d, fewest clk_core_out edges during one %0d, slowest read %0.3f ns, %0d short second resets",
             resets, fewest_edges, slowest_read, glitches);
    $display("FIGURE core_reset_min_high_ns %0.3f at %0.3f ns", min_high, min_high_time);
    $display("FIGURE core_reset_min_low_ns %0.3f at %0.3f ns", min_low, min_low_time);
    if (resets != 3 * PHASES) begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("ERROR: %0d core resets instead of %0d", resets, 3 * PHASES);
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
