`timescale 1ns/1ps

module switch_tb;

  // probe paths into the switch, and the SDF file if any, from the run script
  `include "switch_probes.vh"

  localparam real FULL_PERIOD = 8.51;
  localparam real HOLD_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real MIN_PHASE = 4.25;
  localparam real MAX_COMPLETION = 6.0 * HOLD_PERIOD;
  localparam real CORE_RESET = 200.0;
  localparam real CFG_RESET = 260.0;
  localparam real FAB_RESET = 30.0;
  localparam real SETTLE = 600.0;
  localparam integer LONGEST_PULSE = 150;
  localparam integer SWITCHES = 10;
  localparam real PULSE_GAP = 120.0;
  localparam real DWELL = 500.0;
  localparam real DRAIN_LIMIT = 30000.0;
  localparam integer IN_FLIGHT = 2;
  localparam [7:0] SURVIVORS = 8'h3F;
  localparam [11:0] CTRL_ADDRESS = 12'h000;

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
  reg desc_valid = 1'b0;
  wire desc_ready;
  reg [63:0] desc_data = 64'd0;
  wire recon_tvalid;
  wire [127:0] recon_tdata;
  wire recon_tlast;
  wire [8:0] recon_tuser;
  wire cmd_valid;
  wire [63:0] cmd_data;
  wire cmd_flush;
  reg cpl_flush_done = 1'b0;
  reg cpl_tvalid = 1'b0;
  wire cpl_tready;
  reg [127:0] cpl_tdata = 128'd0;
  reg [3:0] cpl_tid = 4'd0;
  reg [2:0] cpl_tdest = 3'd0;
  reg cpl_tlast = 1'b0;
  reg axil_awvalid = 1'b0;
  wire axil_awready;
  reg [11:0] axil_awaddr = 12'd0;
  reg axil_wvalid = 1'b0;
  wire axil_wready;
  reg [31:0] axil_wdata = 32'd0;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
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
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .recon_tvalid   (recon_tvalid),
    .recon_tready   (1'b1),
    .recon_tdata    (recon_tdata),
    .recon_tlast    (recon_tlast),
    .recon_tuser    (recon_tuser),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b1),
    .cmd_data       (cmd_data),
    .cmd_flush      (cmd_flush),
    .cpl_flush_done (cpl_flush_done),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (cpl_tdata),
    .cpl_tid        (cpl_tid),
    .cpl_tdest      (cpl_tdest),
    .cpl_tlast      (cpl_tlast),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (4'hF),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'd0),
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

`ifdef SDF_FILE
  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end
`endif

  wire switch_out = `SWITCH_OUT;
  wire en_full = `SWITCH_EN_FULL;
  wire en_hold = `SWITCH_EN_HOLD;

  integer seed;
  real full_phase;
  real hold_phase;
  reg started = 1'b0;
  reg checking = 1'b0;
  integer errors = 0;

  task error;
    input [8*160-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("ERROR %0.3f ns: %0s", $realtime, message);
      end
    end
  endtask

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

  // enables never overlap
  always @(en_full or en_hold or checking) begin
    if (checking) begin
      if ((en_full !== 1'b0 && en_full !== 1'b1) || (en_hold !== 1'b0 && en_hold !== 1'b1)) begin
        error("a switch enable is unknown");
      end else if (en_full && en_hold) begin
        error("both switch enables high");
      end
    end
  end

  // phase widths at the switch output, which the limit applies to
  real switch_edge = 0.0;
  real switch_width;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_high_time = 0.0;
  real min_low_time = 0.0;
  reg switch_value = 1'b0;
  integer switch_source = 0;

  task report_phase;
    input [8*4-1:0] kind;
    input real width;
    begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("ERROR %0.3f ns: %0s phase of %0.4f ns at the switch output", $realtime, kind, width);
      end
    end
  endtask

  always @(switch_out) begin
    if (checking) begin
      switch_width = $realtime - switch_edge;
      if (switch_out !== 1'b0 && switch_out !== 1'b1) begin
        error("switch output unknown");
      end else if (switch_out == 1'b0) begin
        if (switch_width < min_high) begin
          min_high = switch_width;
          min_high_time = $realtime;
        end
        if (switch_width < MIN_PHASE) begin
          report_phase("high", switch_width);
        end
      end else begin
        if (switch_width < min_low) begin
          min_low = switch_width;
          min_low_time = $realtime;
        end
        if (switch_width < MIN_PHASE) begin
          report_phase("low", switch_width);
        end
      end
    end
    switch_edge = $realtime;
    switch_value = switch_out;
    if (en_full === 1'b1 && en_hold === 1'b0) begin
      switch_source = 1;
    end else if (en_hold === 1'b1 && en_full === 1'b0) begin
      switch_source = 2;
    end else begin
      switch_source = 0;
    end
  end

  // the same at clk_core_out, behind the test mux and the tree, for the record
  real port_edge = 0.0;
  real port_width;
  real port_min_high = 1.0e9;
  real port_min_low = 1.0e9;

  always @(clk_core_out) begin
    if (checking) begin
      port_width = $realtime - port_edge;
      if (clk_core_out === 1'b0 && port_width < port_min_high) begin
        port_min_high = port_width;
      end
      if (clk_core_out === 1'b1 && port_width < port_min_low) begin
        port_min_low = port_width;
      end
    end
    port_edge = $realtime;
  end

  // clock points from the switch output to the registers and the port
  `include "switch_points.vh"

  // completion: the first switch output edge from the new source, counted
  // from the last edge of hold_req toward that source
  real request_rise = 0.0;
  real request_fall = 0.0;
  real completion;
  real max_completion = 0.0;
  real max_to_hold = 0.0;
  real max_to_full = 0.0;
  integer source = 0;
  integer edge_source;
  integer to_hold = 0;
  integer to_full = 0;

  always @(hold_req) begin
    if (hold_req) begin
      request_rise = $realtime;
    end else begin
      request_fall = $realtime;
    end
  end

  always @(posedge switch_out) begin
    if (en_hold === 1'b1 && en_full === 1'b0) begin
      edge_source = 2;
    end else if (en_full === 1'b1 && en_hold === 1'b0) begin
      edge_source = 1;
    end else begin
      edge_source = 0;
      if (checking) begin
        error("switch output rose with no single enable on");
      end
    end
    if (checking && edge_source != 0 && source != 0 && edge_source != source) begin
      completion = $realtime - ((edge_source == 2) ? request_rise : request_fall);
      if (completion > max_completion) begin
        max_completion = completion;
      end
      if (edge_source == 2) begin
        to_hold = to_hold + 1;
        if (completion > max_to_hold) begin
          max_to_hold = completion;
        end
      end else begin
        to_full = to_full + 1;
        if (completion > max_to_full) begin
          max_to_full = completion;
        end
      end
      if (completion > MAX_COMPLETION) begin
        errors = errors + 1;
        if (errors <= 30) begin
          $display("ERROR %0.3f ns: switch took %0.3f ns from hold_req", $realtime, completion);
        end
      end
    end
    if (edge_source != 0) begin
      source = edge_source;
    end
  end

  // AXI4-Lite write master
  // cfg_phase is high in the core cycle that ends on a clk_cfg rising edge,
  // so the bus is sampled on the falling clk_core_out edge before that edge
  // and changed on the falling edge after it.
  reg cfg_edge_due = 1'b0;
  reg aw_taken = 1'b0;
  reg w_taken = 1'b0;
  reg b_taken = 1'b0;
  reg write_request = 1'b0;
  reg writing = 1'b0;
  reg [11:0] write_address;
  reg [31:0] write_data;
  reg [1:0] write_resp;

  always @(negedge clk_core_out) begin
    if (cfg_phase === 1'b1) begin
      aw_taken = axil_awvalid && axil_awready === 1'b1;
      w_taken = axil_wvalid && axil_wready === 1'b1;
      b_taken = writing && !axil_awvalid && !axil_wvalid && axil_bvalid === 1'b1;
      if (b_taken) begin
        write_resp = axil_bresp;
      end
      cfg_edge_due = 1'b1;
    end else begin
      if (cfg_edge_due) begin
        cfg_edge_due = 1'b0;
        if (aw_taken) begin
          axil_awvalid = 1'b0;
        end
        if (w_taken) begin
          axil_wvalid = 1'b0;
        end
        if (b_taken) begin
          writing = 1'b0;
        end
      end
      if (write_request && !writing) begin
        write_request = 1'b0;
        writing = 1'b1;
        axil_awaddr = write_address;
        axil_wdata = write_data;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
      end
    end
  end

  task register_write;
    input [11:0] address;
    input [31:0] data;
    integer waited;
    begin
      write_address = address;
      write_data = data;
      write_request = 1'b1;
      waited = 0;
      while ((write_request || writing) && waited < 2000) begin
        #(1.0);
        waited = waited + 1;
      end
      if (write_request || writing) begin
        error("register write never completed");
      end else if (write_resp !== 2'd0) begin
        error("register write not OKAY");
      end
    end
  endtask

  // workload
  // Every descriptor reads members 0 to 5 with coefficient set 0, whose reset
  // value is a = 1 and b = 0, so each rebuilt word is the XOR of the six
  // members' beats.
  function [127:0] beat_data;
    input [31:0] address;
    input [2:0] member;
    input [4:0] beat;
    reg [31:0] key;
    integer lane;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        key = address ^ {member, beat, lane[1:0], 22'h2A5C3};
        key = key * 32'h9E3779B1;
        key = key ^ (key >> 15);
        key = key * 32'h85EBCA6B;
        key = key ^ (key >> 13);
        beat_data[32*lane +: 32] = key;
      end
    end
  endfunction

  function [127:0] rebuilt_word;
    input [31:0] address;
    input [4:0] word;
    integer member;
    begin
      rebuilt_word = 128'd0;
      for (member = 0; member < 6; member = member + 1) begin
        rebuilt_word = rebuilt_word ^ beat_data(address, member[2:0], word);
      end
    end
  endfunction

  reg running = 1'b0;
  reg feeding = 1'b0;
  reg [31:0] sector_address [0:255];
  integer sent = 0;
  integer received = 0;
  integer out_word = 0;
  integer words_checked = 0;
  reg desc_fire = 1'b0;
  reg cpl_fire = 1'b0;

  reg [31:0] read_address [0:63];
  reg [2:0] read_member [0:63];
  reg [3:0] read_slot [0:63];
  integer read_head = 0;
  integer read_tail = 0;
  integer beat = 0;
  reg [127:0] expected_word;

  always @(negedge clk_core_out) begin
    if (running) begin
      // flush acknowledge, with no read ever left outstanding at a flush
      cpl_flush_done = cmd_flush === 1'b1;

      // descriptors
      if (desc_fire) begin
        desc_valid = 1'b0;
        sent = sent + 1;
      end
      if (!desc_valid && feeding && sent - received < IN_FLIGHT && sent < 256) begin
        sector_address[sent] = $urandom;
        desc_data = {12'd0, sent[7:0], 4'd0, SURVIVORS, sector_address[sent]};
        desc_valid = 1'b1;
      end
      desc_fire = desc_valid && desc_ready === 1'b1;

      // completions, one read after the other, with idle cycles between beats
      if (cpl_fire) begin
        beat = beat + 1;
        if (beat == 32) begin
          beat = 0;
          read_head = (read_head + 1) % 64;
        end
      end
      if (read_head != read_tail && $urandom % 2 == 0) begin
        cpl_tvalid = 1'b1;
        cpl_tdata = beat_data(read_address[read_head], read_member[read_head], beat[4:0]);
        cpl_tid = read_slot[read_head];
        cpl_tdest = read_member[read_head];
        cpl_tlast = beat == 31;
      end else begin
        cpl_tvalid = 1'b0;
      end
      cpl_fire = cpl_tvalid && cpl_tready === 1'b1;

      // member commands, taken at the coming rising edge
      if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1) begin
        error("cmd_valid unknown");
      end else if (cmd_valid) begin
        read_address[read_tail] = cmd_data[31:0];
        read_member[read_tail] = cmd_data[34:32];
        read_slot[read_tail] = cmd_data[38:35];
        read_tail = (read_tail + 1) % 64;
        if (read_tail == read_head) begin
          error("more than 64 member reads outstanding");
        end
      end

      // rebuilt words, taken at the coming rising edge
      if (recon_tvalid !== 1'b0 && recon_tvalid !== 1'b1) begin
        error("recon_tvalid unknown");
      end else if (recon_tvalid) begin
        if (received >= sent) begin
          error("rebuilt word with no descriptor outstanding");
        end else begin
          expected_word = rebuilt_word(sector_address[received], out_word[4:0]);
          if (recon_tdata !== expected_word) begin
            $display("ERROR %0.3f ns: sector %0d word %0d is %h, expected %h",
                     $realtime, received, out_word, recon_tdata, expected_word);
            errors = errors + 1;
          end
          if (recon_tuser !== {1'b0, received[7:0]} || recon_tlast !== (out_word == 31)) begin
            $display("ERROR %0.3f ns: sector %0d word %0d has tuser %h, tlast %b",
                     $realtime, received, out_word, recon_tuser, recon_tlast);
            errors = errors + 1;
          end
        end
        words_checked = words_checked + 1;
        out_word = out_word + 1;
        if (out_word == 32) begin
          out_word = 0;
          received = received + 1;
        end
      end
    end
  end

  // hold_ack follows a steady request
  task check_settled;
    begin
      if (hold_ack !== hold_req) begin
        $display("ERROR %0.3f ns: hold_ack %b with hold_req %b", $realtime, hold_ack, hold_req);
        errors = errors + 1;
      end
    end
  endtask

  integer length;
  integer count;
  integer pulse_to_hold;
  integer pulse_to_full;
  integer waited;
  integer workload;
  integer pulse_sectors;
  integer steady_sectors;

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

    // power-up, then the switch settles on clk_full
    fork
      #(FAB_RESET) rst_fab_n = 1'b1;
      #(CFG_RESET) rst_cfg_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    running = 1'b1;
    #(SETTLE);
    checking = 1'b1;
    check_settled;

    // start the workload
    if (!$value$plusargs("workload=%d", workload)) begin
      workload = 1;
    end
    register_write(CTRL_ADDRESS, 32'd1);
    feeding = workload != 0;

    // hold_req pulses of every length at random times
    for (length = 1; length <= LONGEST_PULSE; length = length + 1) begin
      #(random_ns(PULSE_GAP));
      hold_req = 1'b1;
      #(length);
      hold_req = 1'b0;
    end
    #(SETTLE);
    check_settled;
    pulse_to_hold = to_hold;
    pulse_to_full = to_full;
    pulse_sectors = received;
    $display("pulses: %0d switches to hold, %0d to full, %0d sectors so far", to_hold, to_full, received);

    // steady switches each way
    for (count = 0; count < SWITCHES; count = count + 1) begin
      hold_req = 1'b1;
      #(DWELL + random_ns(DWELL / 2.0));
      check_settled;
      hold_req = 1'b0;
      #(DWELL + random_ns(DWELL / 2.0));
      check_settled;
    end
    if (to_hold - pulse_to_hold < SWITCHES || to_full - pulse_to_full < SWITCHES) begin
      $display("ERROR: %0d steady switches to hold and %0d to full", to_hold - pulse_to_hold, to_full - pulse_to_full);
      errors = errors + 1;
    end

    steady_sectors = received - pulse_sectors;

    // drain the workload
    feeding = 1'b0;
    waited = 0;
    while ((received < sent || desc_valid) && waited < DRAIN_LIMIT) begin
      #(10.0);
      waited = waited + 10;
    end
    if (received < sent || desc_valid) begin
      $display("ERROR: %0d of %0d sectors came back", received, sent);
      errors = errors + 1;
    end
    if (workload != 0 && (pulse_sectors < 1 || steady_sectors < 1)) begin
      $display("ERROR: %0d sectors during the pulses and %0d during the steady switches", pulse_sectors, steady_sectors);
      errors = errors + 1;
    end
    if (source != (hold_req ? 2 : 1)) begin
      error("the switch output did not end on the requested source");
    end

    $display("switches to hold %0d, to full %0d, sectors %0d, words checked %0d",
             to_hold, to_full, received, words_checked);
    $display("FIGURE switch_min_high_ns %0.4f at %0.3f ns", min_high, min_high_time);
    $display("FIGURE switch_min_low_ns %0.4f at %0.3f ns", min_low, min_low_time);
    $display("FIGURE switch_max_completion_ns %0.3f", max_completion);
    $display("FIGURE switch_max_to_hold_ns %0.3f", max_to_hold);
    $display("FIGURE switch_max_to_full_ns %0.3f", max_to_full);
    $display("FIGURE clk_core_out_min_high_ns %0.4f", port_min_high);
    $display("FIGURE clk_core_out_min_low_ns %0.4f", port_min_low);
    report_points;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

module clock_point (
  input wire clock
);

  parameter NAME = "";
  parameter LIMITED = 0;

  localparam real NONE = 1.0e9;

  real last_edge = 0.0;
  integer last_source = 0;
  reg matched;
  integer source;
  real width;
  real delay;
  real full_high = NONE;
  real full_low = NONE;
  real hold_high = NONE;
  real hold_low = NONE;
  real across = NONE;
  real rise_delay = 0.0;
  real fall_delay = 0.0;

  // Each edge is matched to the last switch output edge, which must have the
  // same direction. The wait lets the switch output record an edge that
  // reaches this point in the same time step, as it does without delays.
  always @(clock) begin
    #0;
    matched = 1'b0;
    source = 0;
    delay = $realtime - switch_tb.switch_edge;
    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (switch_tb.checking) begin
        switch_tb.error({NAME, " unknown"});
      end
    end else if (clock !== switch_tb.switch_value) begin
      if (switch_tb.checking) begin
        switch_tb.error({NAME, " edge does not follow the switch output"});
      end
    end else begin
      matched = 1'b1;
      source = switch_tb.switch_source;
    end

    if (switch_tb.checking && matched) begin
      width = $realtime - last_edge;
      if (source == 0 || source != last_source) begin
        across = (width < across) ? width : across;
      end else if (source == 1 && clock == 1'b0) begin
        full_high = (width < full_high) ? width : full_high;
      end else if (source == 1) begin
        full_low = (width < full_low) ? width : full_low;
      end else if (clock == 1'b0) begin
        hold_high = (width < hold_high) ? width : hold_high;
      end else begin
        hold_low = (width < hold_low) ? width : hold_low;
      end
      if (clock == 1'b1) begin
        rise_delay = (delay > rise_delay) ? delay : rise_delay;
      end else begin
        fall_delay = (delay > fall_delay) ? delay : fall_delay;
      end
    end
    last_edge = $realtime;
    last_source = source;
  end

  task report;
    begin
      if (full_high == NONE || full_low == NONE || hold_high == NONE || hold_low == NONE || across == NONE) begin
        switch_tb.error({NAME, " missed a kind of phase"});
      end
      if (LIMITED) begin
        $display("PHASE %0s: full rate high %0.4f low %0.4f, hold rate high %0.4f low %0.4f, across a switch %0.4f, delay rise %0.4f fall %0.4f ns, limit %0.2f ns",
                 NAME, full_high, full_low, hold_high, hold_low, across, rise_delay, fall_delay, switch_tb.MIN_PHASE);
      end else begin
        $display("PHASE %0s: full rate high %0.4f low %0.4f, hold rate high %0.4f low %0.4f, across a switch %0.4f, delay rise %0.4f fall %0.4f ns, reported",
                 NAME, full_high, full_low, hold_high, hold_low, across, rise_delay, fall_delay);
      end
    end
  endtask

endmodule
