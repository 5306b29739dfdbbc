`timescale 1ns/1ps

module crocus_dre_tb;

  localparam int RING = 512;
  localparam int READS = 1024;
  localparam int KA_DESCRIPTORS = 16;
  localparam real CFG_RESET_MIN_NS = 260.0;
  localparam real CORE_GAP_MAX_NS = 85.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_SECTOR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_CPL_ERROR_COUNT = 12'h014;
  localparam logic [11:0] ADDR_DESC_ERROR_COUNT = 12'h018;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_MEMBER = 12'h040;
  localparam logic [11:0] ADDR_COEF = 12'h080;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [2:0] IRQ_SECTOR_DONE = 3'b001;
  localparam logic [2:0] IRQ_CPL_ERROR = 3'b010;
  localparam logic [2:0] IRQ_DESC_ERROR = 3'b100;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_HOLD = 2;

  // ports

  logic clk_full = 1'b0;
  logic clk_hold = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic hold_req = 1'b0;
  wire hold_ack;
  wire clk_core_out;
  wire cfg_phase;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [63:0] desc_data = '0;
  wire recon_tvalid;
  logic recon_tready = 1'b0;
  wire [127:0] recon_tdata;
  wire recon_tlast;
  wire [8:0] recon_tuser;
  wire cmd_valid;
  logic cmd_ready = 1'b0;
  wire [63:0] cmd_data;
  wire cmd_flush;
  logic cpl_flush_done = 1'b0;
  logic cpl_tvalid = 1'b0;
  wire cpl_tready;
  logic [127:0] cpl_tdata = '0;
  logic [3:0] cpl_tid = '0;
  logic [2:0] cpl_tdest = '0;
  logic cpl_tlast = 1'b0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire cfg_irq;
  logic [143:0] fab_in_data = '0;
  wire [143:0] fab_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  crocus_dre dut (
    .clk_full(clk_full),
    .clk_hold(clk_hold),
    .clk_fab(clk_fab),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_fab_n(rst_fab_n),
    .hold_req(hold_req),
    .hold_ack(hold_ack),
    .clk_core_out(clk_core_out),
    .cfg_phase(cfg_phase),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .recon_tvalid(recon_tvalid),
    .recon_tready(recon_tready),
    .recon_tdata(recon_tdata),
    .recon_tlast(recon_tlast),
    .recon_tuser(recon_tuser),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_flush(cmd_flush),
    .cpl_flush_done(cpl_flush_done),
    .cpl_tvalid(cpl_tvalid),
    .cpl_tready(cpl_tready),
    .cpl_tdata(cpl_tdata),
    .cpl_tid(cpl_tid),
    .cpl_tdest(cpl_tdest),
    .cpl_tlast(cpl_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .cfg_irq(cfg_irq),
    .fab_in_data(fab_in_data),
    .fab_out_data(fab_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  real period_full = 8.51;
  real period_hold = 20.0;
  real period_fab = 10.0;
  real edge_tolerance = 0.01;
  int errors = 0;
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit clock_checks_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL run=%s t=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    if (errors >= 10) begin
      $fatal(1, "BENCH FAIL run=%s: too many errors", test_name);
    end
  endtask

  // GF(2^8), polynomial 0x11D

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(input logic [7:0] a, input int n);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < n; i++) begin
      result = gf_mul(result, a);
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return gf_pow(a, 254);
  endfunction

  function automatic logic [127:0] gf_mul_word(input logic [7:0] c, input logic [127:0] word);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = gf_mul(c, word[8*i +: 8]);
    end
    return result;
  endfunction

  function automatic logic [127:0] rebuild_word(input logic [7:0] a, input logic [7:0] b, input logic [127:0] p, input logic [127:0] q);
    return gf_mul_word(a, p) ^ gf_mul_word(b, q);
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // consistent stripe of the default layout, with data members 0 to 5, P on 6 and Q on 7
  function automatic logic [127:0] stripe_word(input logic [31:0] seed, input int member, input int beat);
    logic [127:0] data [6];
    logic [127:0] result;
    for (int m = 0; m < 6; m++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[m][32*lane +: 32] = mix(seed ^ (beat << 8) ^ (m << 16) ^ (lane << 24));
      end
    end
    if (member < 6) begin
      return data[member];
    end
    result = '0;
    for (int m = 0; m < 6; m++) begin
      result = result ^ ((member == 6) ? data[m] : gf_mul_word(gf_pow(8'h02, m), data[m]));
    end
    return result;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] make_descriptor(input logic [31:0] sector, input logic [7:0] mask, input logic [3:0] set, input logic [7:0] tag, input logic [11:0] reserved);
    return {reserved, tag, set, mask, sector};
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += value[i];
    end
    return count;
  endfunction

  function automatic logic [7:0] random_mask(input int survivors);
    logic [7:0] mask;
    mask = '0;
    while (popcount8(mask) < survivors) begin
      mask[$urandom_range(0, 7)] = 1'b1;
    end
    return mask;
  endfunction

  // register shadow, as firmware wrote it

  logic [31:0] shadow_ctrl = 32'h0;
  logic [2:0] shadow_irq_enable = 3'h0;
  logic [7:0] shadow_c [8];
  logic shadow_p [8];
  logic [7:0] shadow_a [16];
  logic [7:0] shadow_b [16];

  // member table copy of the core
  logic [7:0] core_c [8];
  logic core_p [8];

  function automatic logic [7:0] default_c(input int member);
    case (member)
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h04;
      3: return 8'h08;
      4: return 8'h10;
      5: return 8'h20;
      6: return 8'h00;
      default: return 8'h01;
    endcase
  endfunction

  function automatic logic default_p(input int member);
    return member != 7;
  endfunction

  task automatic shadow_cfg_reset();
    shadow_ctrl = 32'h0;
    shadow_irq_enable = 3'h0;
    for (int m = 0; m < 8; m++) begin
      shadow_c[m] = default_c(m);
      shadow_p[m] = default_p(m);
    end
    for (int s = 0; s < 16; s++) begin
      shadow_a[s] = 8'h01;
      shadow_b[s] = 8'h00;
    end
  endtask

  // expected counters and causes (core domain)

  int exp_sectors = 0;
  int exp_cpl_errors = 0;
  int exp_desc_errors = 0;
  int exp_stalls = 0;
  logic [2:0] exp_irq = 3'h0;

  // descriptor records

  logic [31:0] d_sector [RING];
  logic [7:0] d_mask [RING];
  logic [3:0] d_set [RING];
  logic [7:0] d_tag [RING];
  logic [7:0] d_a [RING];
  logic [7:0] d_b [RING];
  logic [3:0] d_slot [RING];
  logic [7:0] d_c [RING][8];
  logic d_p [RING][8];
  logic [4:0] d_plan_last [RING][8];
  logic d_plan_no_last [RING][8];
  logic [127:0] d_pq_p [RING][32];
  logic [127:0] d_pq_q [RING][32];
  logic d_error [RING];
  logic d_alloc [RING];
  logic d_hold [RING];
  logic d_release [RING];
  logic d_scripted [RING];
  logic d_stripe [RING];
  logic [31:0] d_seed [RING];
  int d_target [RING];
  int d_ka [RING];
  int d_commands_left [RING];
  int d_beats_left [RING];
  int d_script_block [RING];
  longint d_last_beat_cycle [RING];
  int next_id = 0;
  bit d_defer [RING];
  bit defer_next = 1'b0;

  int exp_out [$];
  int cmd_exp [$];
  int slot_owner [16];
  int allocated = 0;
  int out_word = 0;
  bit head_seen = 1'b0;
  int sectors_received = 0;
  longint sector_done_cycle [$];
  int latency_max = 0;
  int latency_count = 0;
  bit alloc_forbidden = 1'b0;
  int cfg_window = 0;

  // host queue

  typedef struct packed {
    logic [63:0] descriptor;
    logic [63:0] plan;
    logic hold;
    logic scripted;
    logic stripe;
    logic [3:0] target;
    logic [7:0] ka;
  } host_item_t;

  host_item_t host_queue [$];
  int desc_gap_pct = 0;
  int desc_accepted = 0;

  function automatic logic [63:0] normal_plan();
    logic [63:0] plan;
    for (int m = 0; m < 8; m++) begin
      plan[8*m +: 8] = 8'd31;
    end
    return plan;
  endfunction

  task automatic send(input logic [63:0] descriptor, input logic [63:0] plan, input bit hold, input bit scripted);
    host_item_t item;
    item.descriptor = descriptor;
    item.plan = plan;
    item.hold = hold;
    item.scripted = scripted;
    item.stripe = 1'b0;
    item.target = 4'hF;
    item.ka = 8'hFF;
    host_queue.push_back(item);
  endtask

  task automatic send_random(input int survivors, input bit hold, input bit scripted);
    logic [63:0] descriptor;
    descriptor = make_descriptor($urandom(), random_mask(survivors), $urandom_range(0, 15), $urandom_range(0, 255), 12'h000);
    send(descriptor, normal_plan(), hold, scripted);
  endtask

  // completion reads of the drive-port switch

  int r_desc [READS];
  int r_member [READS];
  int r_beat [READS];
  int r_last [READS];
  bit r_no_last [READS];
  bit r_stale [READS];
  logic [3:0] r_slot [READS];
  int reads [$];
  int next_read = 0;
  int script [$];

  typedef struct packed {
    logic [15:0] gap;
    logic [3:0] slot;
    logic [2:0] member;
    logic last;
    logic counts;
    logic [127:0] data;
  } inject_t;

  inject_t inject_queue [$];
  int case_id = -1;
  longint case_cycle [8][32];
  longint inject_accept_cycle = 0;
  logic [127:0] inject_accept_data = '0;

  int cpl_idle_pct = 0;
  int cpl_window = 64;
  bit cpl_busy = 1'b0;
  int cpl_kind = 0;
  int cpl_read = 0;
  bit cpl_counts = 1'b0;
  int stale_accepted = 0;
  int beats_accepted = 0;

  // flush handshake of the drive-port switch
  int flush_state = 0;
  int flush_stale_left = 0;
  int flush_delay = 0;
  int flush_delay_left = 0;
  int flushes = 0;
  bit flush_lower_late = 1'b0;
  bit flush_lower_armed = 1'b0;
  bit cmd_block = 1'b0;
  bit script_manual = 1'b0;

  // output sink
  int recon_ready_pct = 100;
  int cmd_ready_pct = 100;
  int stall_first_sectors = 0;
  int stall_left = 0;
  longint last_progress = 0;

  // samples, taken just after each falling edge of clk_core_out

  logic s_desc_ready = 1'b0;
  logic s_cmd_valid = 1'b0;
  logic [63:0] s_cmd_data = '0;
  logic s_cmd_flush = 1'b0;
  logic s_cpl_tready = 1'b0;
  logic s_recon_tvalid = 1'b0;
  logic [127:0] s_recon_tdata = '0;
  logic s_recon_tlast = 1'b0;
  logic [8:0] s_recon_tuser = '0;
  logic s_hold_ack = 1'b0;
  logic s_cfg_phase = 1'b0;
  logic s_awready = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic [1:0] s_bresp = '0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;
  logic s_cfg_irq = 1'b0;
  logic core_reset_at_edge = 1'b1;
  int cfg_low_cycles = 0;
  int cfg_phase_low_run = 0;
  int cfg_released_cycles = 0;
  int hold_mismatch_run = 0;

  // AXI4-Lite master

  int wr_state = 0;
  bit wr_request = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  int wr_order = 0;
  int wr_count = 0;
  logic [1:0] wr_resp = '0;
  bit wr_aborted = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int b_wait = 0;
  int rd_state = 0;
  bit rd_request = 1'b0;
  logic [11:0] rd_addr = '0;
  int rd_count = 0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_resp = '0;
  bit rd_aborted = 1'b0;
  int r_wait = 0;
  longint wr_done_cycle = 0;
  longint rd_done_cycle = 0;

  // core reset assertion and release, counted in clk_core rising edges, and the flush that follows it
  int assert_edges = 0;
  bit assert_exact = 1'b0;
  bit core_reset_taken = 1'b0;
  int release_edges = 0;
  bit release_exact = 1'b0;
  bit flush_done_edge = 1'b0;
  bit exp_cmd_flush = 1'b1;
  bit previous_cmd_flush = 1'b1;
  realtime t_previous_core_rise = 0;

  // descriptors held by the block: taken, not dropped and not yet seen with a command
  int desc_held = 0;
  int desc_drop_next = 0;
  bit d_popped [RING];
  int no_alloc_run = 0;
  int desc_exact_cycles = 0;

  // clock monitor

  realtime t_core_rise = 0;
  realtime t_core_fall = 0;
  realtime t_full_rise = -100;
  realtime t_hold_rise = -100;
  realtime min_high = 1000;
  realtime min_low = 1000;
  int source = SOURCE_NONE;
  realtime t_source_change = 0;
  realtime t_hold_req_rise = 0;
  realtime t_hold_req_fall = 0;
  realtime switch_max = 0;
  realtime switch_reset_max = 0;
  realtime switch_reset_min = 1000;
  realtime hold_req_after_reset_max = 0;
  int hold_req_after_reset = 0;
  realtime gap_hold_min = 1000;
  realtime gap_full_min = 1000;
  int reset_returns = 0;
  int unclear_changes = 0;
  realtime t_ambiguous = -1000;
  int switches_to_hold = 0;
  int switches_to_full = 0;
  realtime core_period_max = 0;
  realtime t_source_rise = 0;

  // clock switch with hold_req turned back
  bit bounce_on = 1'b0;
  string bounce_case = "";
  realtime bounce_gap_max = 0;
  realtime bounce_gap_open = 0;

  // fabric checker
  logic [143:0] fab_history [2];
  int fab_clean = 0;
  bit fab_checks_on = 1'b0;
  int fab_checked = 0;
  int fab_assert_edges = 0;
  bit fab_assert_exact = 1'b0;
  realtime t_fab_rise = -100;
  realtime t_fab_reset_assert = 0;

  // known-answer vectors
  logic [31:0] ka_config [32];
  logic [127:0] ka_descriptors [KA_DESCRIPTORS];
  logic [127:0] ka_data [KA_DESCRIPTORS * 8 * 32];
  logic [127:0] ka_expected [KA_DESCRIPTORS * 32];
  logic [8:0] ka_user [KA_DESCRIPTORS];
  int ka_outputs = 0;
  bit ka_mode = 1'b0;

  // clocks

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_full = value;
    end
    #(($urandom_range(0, 999) / 1000.0) * period_full);
    forever begin
      clk_full = 1'b1;
      #(period_full / 2.0);
      clk_full = 1'b0;
      #(period_full / 2.0);
    end
  end

  initial begin
    #(($urandom_range(0, 999) / 1000.0) * period_hold);
    forever begin
      clk_hold = 1'b1;
      #(period_hold / 2.0);
      clk_hold = 1'b0;
      #(period_hold / 2.0);
    end
  end

  initial begin
    #(($urandom_range(0, 999) / 1000.0) * period_fab);
    forever begin
      clk_fab = 1'b1;
      #(period_fab / 2.0);
      clk_fab = 1'b0;
      #(period_fab / 2.0);
    end
  end

  always @(posedge clk_full) begin
    t_full_rise = $realtime;
  end

  // The core takes rst_core_n through two clk_core stages in both directions, so the handshakes at the first two
  // edges after it falls are still transfers and the ports show reset values from the second edge on. An
  // assertion or release closer than 50 ps to a clock edge may take one more edge, so it is not checked to the
  // cycle.
  always @(posedge clk_core_out) begin
    flush_done_edge = cpl_flush_done;
    core_reset_at_edge = core_reset_taken;
    if (rst_core_n) begin
      assert_edges = 0;
      core_reset_taken = 1'b0;
    end else begin
      if (assert_edges == 0) begin
        assert_exact = ($realtime - t_core_reset_assert > 0.05) && (t_core_reset_assert - t_previous_core_rise > 0.05);
      end
      if (assert_edges < 1000000) begin
        assert_edges++;
      end
      if (!core_reset_taken && assert_edges >= (assert_exact ? 2 : 3)) begin
        core_reset_taken = 1'b1;
        core_reset_pending = 1'b1;
      end
    end
    if (core_reset_taken) begin
      release_edges = 0;
    end else if (rst_core_n) begin
      if (release_edges == 0) begin
        release_exact = ($realtime - t_core_reset_release > 0.05) && (t_core_reset_release - t_previous_core_rise > 0.05);
      end
      if (release_edges < 1000000) begin
        release_edges++;
      end
    end
    t_previous_core_rise = $realtime;
  end

  always @(posedge clk_hold) begin
    t_hold_rise = $realtime;
  end

  realtime t_core_reset_assert = 0;
  realtime t_core_reset_release = 0;

  always @(posedge rst_core_n or negedge rst_core_n) begin
    if (rst_core_n) begin
      t_core_reset_release = $realtime;
    end else begin
      t_core_reset_assert = $realtime;
    end
  end

  always @(posedge hold_req or negedge hold_req) begin
    if (hold_req) begin
      t_hold_req_rise = $realtime;
    end else begin
      t_hold_req_fall = $realtime;
    end
  end

  // phases of the core clock
  always @(posedge clk_core_out or negedge clk_core_out) begin
    if (clk_core_out) begin
      if (clock_checks_on && ($realtime - t_core_fall) < 4.2495) begin
        fail($sformatf("clk_core_out low phase of %0.3f ns is under 4.25 ns", $realtime - t_core_fall));
      end
      if (clock_checks_on && ($realtime - t_core_fall) < min_low) begin
        min_low = $realtime - t_core_fall;
      end
      if (clock_checks_on && ($realtime - t_core_rise) > core_period_max) begin
        core_period_max = $realtime - t_core_rise;
      end
      if (clock_checks_on && ($realtime - t_core_rise) > CORE_GAP_MAX_NS) begin
        fail($sformatf("%sno clk_core_out rising edge for %0.3f ns, over %0.1f ns", bounce_on ? {bounce_case, ": "} : "", $realtime - t_core_rise, CORE_GAP_MAX_NS));
      end
      t_core_rise = $realtime;
    end else begin
      if (clock_checks_on && ($realtime - t_core_rise) < 4.2495) begin
        fail($sformatf("clk_core_out high phase of %0.3f ns is under 4.25 ns", $realtime - t_core_rise));
      end
      if (clock_checks_on && ($realtime - t_core_rise) < min_high) begin
        min_high = $realtime - t_core_rise;
      end
      t_core_fall = $realtime;
    end
  end

  // outputs on clk_core and clk_cfg change only in the time step of a clk_core_out rising edge, resets included
  task automatic core_port_changed(input string name);
    if (checks_on && $realtime - t_core_rise > 0.0005) begin
      fail($sformatf("%s changed %0.3f ns after the last clk_core_out rising edge", name, $realtime - t_core_rise));
    end
  endtask

  always @(desc_ready) core_port_changed("desc_ready");
  always @(recon_tvalid) core_port_changed("recon_tvalid");
  always @(recon_tdata) core_port_changed("recon_tdata");
  always @(recon_tlast) core_port_changed("recon_tlast");
  always @(recon_tuser) core_port_changed("recon_tuser");
  always @(cmd_valid) core_port_changed("cmd_valid");
  always @(cmd_data) core_port_changed("cmd_data");
  always @(cmd_flush) core_port_changed("cmd_flush");
  always @(cpl_tready) core_port_changed("cpl_tready");
  always @(hold_ack) core_port_changed("hold_ack");
  always @(cfg_phase) core_port_changed("cfg_phase");
  always @(axil_awready) core_port_changed("axil_awready");
  always @(axil_wready) core_port_changed("axil_wready");
  always @(axil_bvalid) core_port_changed("axil_bvalid");
  always @(axil_bresp) core_port_changed("axil_bresp");
  always @(axil_arready) core_port_changed("axil_arready");
  always @(axil_rvalid) core_port_changed("axil_rvalid");
  always @(axil_rdata) core_port_changed("axil_rdata");
  always @(axil_rresp) core_port_changed("axil_rresp");
  always @(cfg_irq) core_port_changed("cfg_irq");

  // source of each rising edge, decided once both inputs have settled in this time step
  always @(posedge clk_core_out) begin
    realtime rise;
    realtime from_full;
    realtime from_hold;
    int edge_source;
    realtime request;
    realtime taken;
    realtime limit;
    realtime gap;
    realtime gap_floor;
    realtime interval;
    bit stopped;
    bit by_reset;
    bit clear;
    rise = $realtime;
    #0.002;
    from_full = rise - t_full_rise;
    from_hold = rise - t_hold_rise;
    if (from_full >= 0 && from_full <= edge_tolerance && !(from_hold >= 0 && from_hold <= edge_tolerance)) begin
      edge_source = SOURCE_FULL;
    end else if (from_hold >= 0 && from_hold <= edge_tolerance && !(from_full >= 0 && from_full <= edge_tolerance)) begin
      edge_source = SOURCE_HOLD;
    end else if (from_hold >= 0 && from_hold <= edge_tolerance) begin
      edge_source = source;
      t_ambiguous = rise;
    end else begin
      edge_source = SOURCE_NONE;
      if (clock_checks_on) begin
        fail($sformatf("clk_core_out rose %0.3f ns after clk_full and %0.3f ns after clk_hold", from_full, from_hold));
      end
    end
    // With hold_req turned back, every gap in the clock must end on the other source. An edge on which both
    // clocks rose can belong to either, so a gap before it is judged at the next edge: another gap there means
    // a switch and a switch back, and a full period means that the clock went on from the old source.
    if (bounce_on && edge_source != SOURCE_NONE) begin
      interval = rise - t_source_rise;
      if (interval > bounce_gap_max) begin
        bounce_gap_max = interval;
      end
      stopped = interval > 1.5 * ((source == SOURCE_HOLD) ? period_hold : period_full);
      if (t_ambiguous == rise) begin
        bounce_gap_open = stopped ? interval : 0;
      end else begin
        if (edge_source == source && stopped && !(t_ambiguous == t_source_rise && bounce_gap_open > 0)) begin
          fail($sformatf("%s: clk_core_out stopped for %0.3f ns and went on from %s without a switch", bounce_case, interval, (source == SOURCE_HOLD) ? "clk_hold" : "clk_full"));
        end
        if (edge_source == source && !stopped && bounce_gap_open > 0) begin
          fail($sformatf("%s: clk_core_out stopped for %0.3f ns and went on from %s without a switch", bounce_case, bounce_gap_open, (source == SOURCE_HOLD) ? "clk_hold" : "clk_full"));
        end
        bounce_gap_open = 0;
      end
    end
    t_source_rise = rise;
    if (edge_source != SOURCE_NONE && edge_source != source) begin
      if (clock_checks_on && source != SOURCE_NONE) begin
        request = (edge_source == SOURCE_HOLD) ? t_hold_req_rise : t_hold_req_fall;
        by_reset = 1'b0;
        // a switch to clk_hold asked up to 120 ns after a core reset's release can wait for the forcing handshake,
        // and is counted from the release
        if (edge_source == SOURCE_HOLD && t_core_reset_release > request - 6.0 * period_hold) begin
          // a rise after the release is also timed from hold_req, since six clk_hold cycles from it are not always met
          if (request >= t_core_reset_release) begin
            hold_req_after_reset++;
            if (rise - request > hold_req_after_reset_max) begin
              hold_req_after_reset_max = rise - request;
            end
          end
          request = t_core_reset_release;
          by_reset = 1'b1;
        end
        if (edge_source == SOURCE_FULL && t_core_reset_assert > request) begin
          request = t_core_reset_assert;
          by_reset = 1'b1;
        end
        taken = rise - request;
        // six clk_hold cycles from the edge of hold_req, whatever the switch was doing when it came
        limit = 6.0 * period_hold;
        // a core reset reaches the switch through its own synchronizers in clk_hold and clk_full first, and the
        // return to clk_hold after the release waits for the forcing handshake to end: ten clk_hold cycles
        if (by_reset) begin
          limit = (edge_source == SOURCE_HOLD) ? 10.0 * period_hold : 6.0 * period_hold;
          if (taken > switch_reset_max) begin
            switch_reset_max = taken;
          end
        end else if (taken > switch_max) begin
          switch_max = taken;
        end
        if (taken > limit) begin
          fail($sformatf("switch to %s took %0.3f ns from its request, over %0.3f ns", (edge_source == SOURCE_HOLD) ? "clk_hold" : "clk_full", taken, limit));
        end
        // the new side starts only after two stages of its own clock have seen the old enable off. An edge
        // shortly before, on which both clocks rose together, may have been the new clock's first one.
        clear = (rise - t_ambiguous) > 1.5 * period_hold;
        if (!clear) begin
          unclear_changes++;
        end
        gap = clear ? rise - t_core_fall : 1000.0;
        gap_floor = 2.0 * ((edge_source == SOURCE_HOLD) ? period_hold : period_full) - 0.5;
        if (gap < gap_floor) begin
          fail($sformatf("switch to %s: first edge %0.3f ns after the last edge of the old clock, under %0.3f ns", (edge_source == SOURCE_HOLD) ? "clk_hold" : "clk_full", gap, gap_floor));
        end
        if (edge_source == SOURCE_HOLD && gap < gap_hold_min) begin
          gap_hold_min = gap;
        end
        if (edge_source == SOURCE_FULL && gap < gap_full_min) begin
          gap_full_min = gap;
        end
        // hold_req high through a core reset: 100 to 140 ns from the release without metastable stages
        if (clear && by_reset && edge_source == SOURCE_HOLD && hold_req && t_hold_req_rise < t_core_reset_assert) begin
          reset_returns++;
          if (taken < 99.5 || taken > 140.5) begin
            fail($sformatf("return to clk_hold %0.3f ns after the release of rst_core_n, outside 100 to 140 ns", taken));
          end
          if (taken < switch_reset_min) begin
            switch_reset_min = taken;
          end
        end
        if (edge_source == SOURCE_HOLD) begin
          switches_to_hold++;
        end else begin
          switches_to_full++;
        end
      end
      source = edge_source;
      t_source_change = rise;
    end
  end

  // own check of the field arithmetic
  function automatic bit gf_self_check();
    bit good;
    good = 1'b1;
    good &= (gf_mul(8'h80, 8'h02) == 8'h1D);
    good &= (gf_mul(8'h53, gf_inv(8'h53)) == 8'h01);
    good &= (gf_pow(8'h02, 255) == 8'h01);
    good &= (gf_pow(8'h02, 8) == 8'h1D);
    return good;
  endfunction

  // descriptor accepted by the design

  task automatic host_accepted();
    host_item_t item;
    int id;
    logic [7:0] mask;
    item = host_queue.pop_front();
    desc_accepted++;
    desc_held++;
    mask = item.descriptor[39:32];
    if (item.descriptor[63:52] != 12'h000 || mask == 8'h00) begin
      desc_drop_next++;
      exp_desc_errors++;
      exp_irq = exp_irq | IRQ_DESC_ERROR;
      return;
    end
    id = next_id % RING;
    next_id++;
    d_sector[id] = item.descriptor[31:0];
    d_mask[id] = mask;
    d_set[id] = item.descriptor[43:40];
    d_tag[id] = item.descriptor[51:44];
    d_error[id] = 1'b0;
    d_alloc[id] = 1'b0;
    d_hold[id] = item.hold;
    d_defer[id] = defer_next;
    defer_next = 1'b0;
    d_release[id] = 1'b0;
    d_scripted[id] = item.scripted;
    d_stripe[id] = item.stripe;
    d_seed[id] = $urandom();
    d_target[id] = (item.target == 4'hF) ? -1 : int'(item.target);
    d_ka[id] = (item.ka == 8'hFF) ? -1 : int'(item.ka);
    d_commands_left[id] = popcount8(mask);
    d_popped[id] = 1'b0;
    d_accept_cycle[id] = cycle;
    d_beats_left[id] = 0;
    d_script_block[id] = $urandom_range(1, 4);
    for (int m = 0; m < 8; m++) begin
      d_plan_last[id][m] = item.plan[8*m +: 5];
      d_plan_no_last[id][m] = item.plan[8*m + 5];
      if (mask[m]) begin
        d_beats_left[id] += int'(item.plan[8*m +: 5]) + 1;
        cmd_exp.push_back(id * 8 + m);
      end
    end
    for (int k = 0; k < 32; k++) begin
      d_pq_p[id][k] = '0;
      d_pq_q[id][k] = '0;
    end
    exp_out.push_back(id);
  endtask

  // a slot may be allocated up to the second clk_core edge after rst_cfg_n falls, and its first command is offered
  // a cycle later, so a slot seen this close to the assertion was allocated before the reset took effect
  localparam int CFG_ALLOC_WINDOW = 5;
  logic [7:0] snap_a [16];
  logic [7:0] snap_b [16];
  longint cfg_reset_cycle = -1000;
  longint d_first_cmd_cycle [RING];
  longint d_accept_cycle [RING];

  // first cycle in which the command of a new slot is offered
  task automatic allocation_seen(input int id, input int slot);
    bit early;
    early = (cycle - cfg_reset_cycle) <= CFG_ALLOC_WINDOW;
    if (alloc_forbidden && !early) begin
      fail($sformatf("slot %0d allocated to tag %h while CTRL.ENABLE is clear or the register block is in reset", slot, d_tag[id]));
    end
    if (slot_owner[slot] >= 0) begin
      if (d_beats_left[slot_owner[slot]] != 0) begin
        fail($sformatf("slot %0d reallocated to tag %h while tag %h still has reads outstanding", slot, d_tag[id], d_tag[slot_owner[slot]]));
      end
    end
    slot_owner[slot] = id;
    d_alloc[id] = 1'b1;
    d_slot[id] = slot[3:0];
    d_first_cmd_cycle[id] = cycle;
    d_a[id] = early ? snap_a[d_set[id]] : shadow_a[d_set[id]];
    d_b[id] = early ? snap_b[d_set[id]] : shadow_b[d_set[id]];
    for (int m = 0; m < 8; m++) begin
      d_c[id][m] = core_c[m];
      d_p[id][m] = core_p[m];
    end
    allocated++;
  endtask

  // member command received from the design

  task automatic command_received();
    int entry;
    int id;
    int member;
    int slot;
    int r;
    if (cmd_exp.size() == 0) begin
      fail($sformatf("unexpected command %h", s_cmd_data));
      return;
    end
    entry = cmd_exp.pop_front();
    id = entry / 8;
    member = entry % 8;
    slot = int'(s_cmd_data[38:35]);
    if (s_cmd_data[31:0] != d_sector[id] || int'(s_cmd_data[34:32]) != member || s_cmd_data[63:39] != '0) begin
      fail($sformatf("command %h, expected sector %h member %0d of tag %h", s_cmd_data, d_sector[id], member, d_tag[id]));
    end
    if (!d_alloc[id]) begin
      allocation_seen(id, slot);
    end else if (slot != int'(d_slot[id])) begin
      fail($sformatf("command for member %0d of tag %h names slot %0d, its first command named %0d", member, d_tag[id], slot, d_slot[id]));
    end
    r = next_read % READS;
    next_read++;
    r_desc[r] = id;
    r_member[r] = member;
    r_beat[r] = 0;
    r_last[r] = int'(d_plan_last[id][member]);
    r_no_last[r] = d_plan_no_last[id][member];
    r_stale[r] = 1'b0;
    r_slot[r] = slot[3:0];
    reads.push_back(r);
    d_commands_left[id]--;
    if (d_commands_left[id] == 0 && d_scripted[id] && !script_manual) begin
      build_script(id);
    end
  endtask

  // beat order with the same word of successive members a fixed number of beats apart
  task automatic build_script(input int id);
    int order [8];
    int count;
    int block;
    int first;
    count = 0;
    for (int i = 0; i < reads.size(); i++) begin
      if (r_desc[reads[i]] == id && !r_stale[reads[i]]) begin
        order[count] = reads[i];
        count++;
      end
    end
    first = 0;
    while (first < 32) begin
      block = d_script_block[id];
      if ($urandom_range(0, 3) == 0) begin
        d_script_block[id] = $urandom_range(1, 4);
      end
      for (int n = 0; n < count; n++) begin
        for (int k = first; k < first + block && k < 32; k++) begin
          if (k <= r_last[order[n]]) begin
            script.push_back(order[n]);
          end
        end
      end
      first += block;
    end
  endtask

  function automatic logic [127:0] beat_data(input int r);
    int id;
    id = r_desc[r];
    if (d_ka[id] >= 0) begin
      return ka_data[(d_ka[id] * 8 + r_member[r]) * 32 + r_beat[r]];
    end
    if (d_stripe[id]) begin
      return stripe_word(d_seed[id], r_member[r], r_beat[r]);
    end
    return random_word();
  endfunction

  task automatic remove_read(input int r);
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i] == r) begin
        reads.delete(i);
        break;
      end
    end
  endtask

  // completion beat taken by the design

  task automatic completion_accepted();
    int r;
    int id;
    int member;
    int beat;
    logic [7:0] c;
    beats_accepted++;
    last_progress = cycle;
    cpl_busy = 1'b0;
    if (cpl_kind == 1) begin
      inject_accept_cycle = cycle;
      inject_accept_data = cpl_tdata;
      if (s_cmd_flush) begin
        stale_accepted++;
      end else if (cpl_counts) begin
        exp_cpl_errors++;
        exp_irq = exp_irq | IRQ_CPL_ERROR;
      end
      return;
    end
    r = cpl_read;
    if (r_stale[r]) begin
      stale_accepted++;
      if (flush_state == 1 && flush_stale_left > 0) begin
        flush_stale_left--;
      end
    end else begin
      id = r_desc[r];
      member = r_member[r];
      beat = r_beat[r];
      c = d_c[id][member];
      if (d_p[id][member]) begin
        d_pq_p[id][beat] = d_pq_p[id][beat] ^ cpl_tdata;
      end
      d_pq_q[id][beat] = d_pq_q[id][beat] ^ gf_mul_word(c, cpl_tdata);
      d_beats_left[id]--;
      d_last_beat_cycle[id] = cycle - 1;
      if (id == case_id) begin
        case_cycle[member][beat] = cycle;
      end
      if (cpl_tlast && beat < 31) begin
        d_error[id] = 1'b1;
        exp_cpl_errors++;
        exp_irq = exp_irq | IRQ_CPL_ERROR;
      end
      if (beat == 31 && !cpl_tlast) begin
        exp_cpl_errors++;
        exp_irq = exp_irq | IRQ_CPL_ERROR;
      end
    end
    r_beat[r]++;
    if (r_beat[r] > r_last[r]) begin
      remove_read(r);
    end
  endtask

  // reconstructed word taken from the design

  task automatic output_received();
    int id;
    logic [127:0] expected;
    logic [8:0] user;
    last_progress = cycle;
    if (exp_out.size() == 0) begin
      fail($sformatf("unexpected output word %h tuser %h", s_recon_tdata, s_recon_tuser));
      return;
    end
    id = exp_out[0];
    if (out_word == 0 && (d_beats_left[id] != 0 || !d_alloc[id])) begin
      fail($sformatf("output of tag %h started with %0d completion beats still to come", d_tag[id], d_beats_left[id]));
    end
    expected = rebuild_word(d_a[id], d_b[id], d_pq_p[id][out_word], d_pq_q[id][out_word]);
    user = {d_error[id], d_tag[id]};
    if (s_recon_tdata !== expected) begin
      fail($sformatf("tag %h word %0d: recon_tdata %h, expected %h (a %h b %h slot %0d)", d_tag[id], out_word, s_recon_tdata, expected, d_a[id], d_b[id], d_slot[id]));
    end
    if (s_recon_tuser !== user) begin
      fail($sformatf("tag %h word %0d: recon_tuser %h, expected %h", d_tag[id], out_word, s_recon_tuser, user));
    end
    if (s_recon_tlast !== (out_word == 31)) begin
      fail($sformatf("tag %h word %0d: recon_tlast %b", d_tag[id], out_word, s_recon_tlast));
    end
    if (d_target[id] >= 0 && !d_error[id] && s_recon_tdata !== stripe_word(d_seed[id], d_target[id], out_word)) begin
      fail($sformatf("tag %h word %0d: rebuilt member %0d differs from its data", d_tag[id], out_word, d_target[id]));
    end
    if (d_ka[id] >= 0) begin
      if (s_recon_tdata !== ka_expected[ka_outputs * 32 + out_word]) begin
        fail($sformatf("known answer %0d word %0d: %h, the model gives %h", ka_outputs, out_word, s_recon_tdata, ka_expected[ka_outputs * 32 + out_word]));
      end
      if (s_recon_tuser !== ka_user[ka_outputs]) begin
        fail($sformatf("known answer %0d word %0d: tuser %h, the model gives %h", ka_outputs, out_word, s_recon_tuser, ka_user[ka_outputs]));
      end
    end
    out_word++;
    if (out_word == 32) begin
      out_word = 0;
      head_seen = 1'b0;
      void'(exp_out.pop_front());
      if (d_ka[id] >= 0) begin
        ka_outputs++;
      end
      if (slot_owner[d_slot[id]] == id) begin
        slot_owner[d_slot[id]] = -1;
      end
      allocated--;
      sectors_received++;
      exp_sectors++;
      exp_irq = exp_irq | IRQ_SECTOR_DONE;
      sector_done_cycle.push_back(cycle - 1);
    end
  endtask

  // everything that a core reset throws away

  task automatic core_reset_event();
    exp_out.delete();
    cmd_exp.delete();
    script.delete();
    inject_queue.delete();
    out_word = 0;
    head_seen = 1'b0;
    allocated = 0;
    for (int s = 0; s < 16; s++) begin
      slot_owner[s] = -1;
    end
    for (int i = 0; i < reads.size(); i++) begin
      r_stale[reads[i]] = 1'b1;
    end
    exp_sectors = 0;
    exp_cpl_errors = 0;
    exp_desc_errors = 0;
    exp_stalls = 0;
    exp_irq = 3'h0;
    stall_left = 0;
    desc_held = 0;
    desc_drop_next = 0;
  endtask

  task automatic axi_abort();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (wr_state != 0 || wr_request) begin
      wr_aborted = 1'b1;
      wr_count++;
    end
    if (rd_state != 0 || rd_request) begin
      rd_aborted = 1'b1;
      rd_count++;
    end
    wr_state = 0;
    rd_state = 0;
    wr_request = 1'b0;
    rd_request = 1'b0;
  endtask

  task automatic cfg_reset_event();
    for (int s = 0; s < 16; s++) begin
      snap_a[s] = shadow_a[s];
      snap_b[s] = shadow_b[s];
    end
    cfg_reset_cycle = cycle;
    axi_abort();
    shadow_cfg_reset();
    alloc_forbidden = 1'b1;
    cfg_window = 1;
  endtask

  // one cycle of the bench, at the falling edge of clk_core_out

  task automatic pick_completion();
    int candidates [$];
    int released [$];
    int window [$];
    int r;
    int id;
    bit near;
    inject_t item;
    if (flush_state == 1) begin
      for (int i = 0; i < reads.size(); i++) begin
        if (r_stale[reads[i]]) begin
          candidates.push_back(reads[i]);
        end
      end
      if (candidates.size() == 0 || flush_stale_left == 0) begin
        return;
      end
      r = candidates[$urandom_range(0, candidates.size() - 1)];
      offer_read(r);
      return;
    end
    if (inject_queue.size() > 0) begin
      if (inject_queue[0].gap > 0) begin
        inject_queue[0].gap = inject_queue[0].gap - 1;
        return;
      end
      item = inject_queue.pop_front();
      cpl_busy = 1'b1;
      cpl_kind = 1;
      cpl_counts = item.counts;
      cpl_tvalid = 1'b1;
      cpl_tid = item.slot;
      cpl_tdest = item.member;
      cpl_tdata = item.data;
      cpl_tlast = item.last;
      return;
    end
    if (script.size() > 0) begin
      // a negative entry is an idle cycle
      if (script[0] < 0) begin
        void'(script.pop_front());
        return;
      end
      offer_read(script.pop_front());
      return;
    end
    if (cpl_idle_pct > 0 && $urandom_range(0, 99) < cpl_idle_pct) begin
      return;
    end
    // the switch returns the reads of the oldest few sectors, interleaved at random
    foreach (exp_out[i]) begin
      if (window.size() < cpl_window && d_alloc[exp_out[i]] && d_beats_left[exp_out[i]] > 0 && !d_scripted[exp_out[i]]) begin
        window.push_back(exp_out[i]);
      end
    end
    for (int i = 0; i < reads.size(); i++) begin
      r = reads[i];
      if (r_stale[r]) begin
        continue;
      end
      id = r_desc[r];
      if (d_scripted[id] || d_defer[id]) begin
        continue;
      end
      near = 1'b0;
      foreach (window[w]) begin
        if (window[w] == id) begin
          near = 1'b1;
        end
      end
      if (!near) begin
        continue;
      end
      if (d_hold[id] && d_beats_left[id] == 1) begin
        if (d_release[id]) begin
          released.push_back(r);
        end
        continue;
      end
      candidates.push_back(r);
    end
    if (released.size() > 0) begin
      offer_read(released[$urandom_range(0, released.size() - 1)]);
    end else if (candidates.size() > 0) begin
      offer_read(candidates[$urandom_range(0, candidates.size() - 1)]);
    end
  endtask

  task automatic offer_read(input int r);
    cpl_busy = 1'b1;
    cpl_kind = 0;
    cpl_read = r;
    cpl_tvalid = 1'b1;
    cpl_tid = r_slot[r];
    cpl_tdest = r_member[r][2:0];
    cpl_tdata = beat_data(r);
    cpl_tlast = (r_beat[r] == r_last[r]) && !(r_beat[r] == 31 && r_no_last[r]);
  endtask

  task automatic flush_step();
    bit stale;
    case (flush_state)
      0: begin
        if (s_cmd_flush) begin
          flush_state = 1;
          flush_stale_left = $urandom_range(2, 6);
          flush_delay_left = flush_delay;
        end
      end
      1: begin
        stale = 1'b0;
        foreach (reads[i]) begin
          if (r_stale[reads[i]]) begin
            stale = 1'b1;
          end
        end
        if (flush_delay_left > 0) begin
          flush_delay_left--;
        end else if (!cpl_busy && (flush_stale_left == 0 || !stale)) begin
          for (int i = reads.size() - 1; i >= 0; i--) begin
            if (r_stale[reads[i]]) begin
              reads.delete(i);
            end
          end
          cpl_flush_done = 1'b1;
          flush_state = 2;
          flushes++;
        end
      end
      default: begin
        // sampled low at the last edge, so lowered now even if a new core reset has raised cmd_flush again
        if (flush_lower_armed) begin
          cpl_flush_done = 1'b0;
          flush_state = 0;
          flush_lower_armed = 1'b0;
        end else if (!s_cmd_flush) begin
          if (flush_lower_late) begin
            flush_lower_armed = 1'b1;
          end else begin
            cpl_flush_done = 1'b0;
            flush_state = 0;
          end
        end
      end
    endcase
  endtask

  task automatic axi_evaluate();
    if (axil_awvalid && s_awready) begin
      aw_done = 1'b1;
    end
    if (axil_wvalid && s_wready) begin
      w_done = 1'b1;
    end
    if (axil_bready && s_bvalid) begin
      wr_resp = s_bresp;
      wr_aborted = 1'b0;
      wr_state = 0;
      wr_done_cycle = cycle;
      wr_count++;
      axil_bready = 1'b0;
    end else if (s_bvalid && wr_state != 2 && rst_cfg_n && cfg_released_cycles > 12) begin
      fail("axil_bvalid without a write in progress");
    end
    if (axil_arvalid && s_arready) begin
      axil_arvalid = 1'b0;
      rd_state = 2;
      r_wait = $urandom_range(0, 2);
    end
    if (axil_rready && s_rvalid) begin
      rd_data = s_rdata;
      rd_resp = s_rresp;
      rd_aborted = 1'b0;
      rd_state = 0;
      rd_done_cycle = cycle;
      rd_count++;
      axil_rready = 1'b0;
    end else if (s_rvalid && rd_state != 2 && rst_cfg_n && cfg_released_cycles > 12) begin
      fail("axil_rvalid without a read in progress");
    end
  endtask

  task automatic axi_drive();
    if (wr_state == 0 && wr_request) begin
      wr_request = 1'b0;
      wr_state = 1;
      aw_done = 1'b0;
      w_done = 1'b0;
      axil_awaddr = wr_addr;
      axil_wdata = wr_data;
      axil_wstrb = wr_strb;
      axil_awvalid = (wr_order != 2);
      axil_wvalid = (wr_order != 1);
    end else if (wr_state == 1) begin
      if (aw_done) begin
        axil_awvalid = 1'b0;
      end
      if (w_done) begin
        axil_wvalid = 1'b0;
      end
      if (aw_done && !w_done && !axil_wvalid) begin
        axil_wvalid = 1'b1;
      end
      if (w_done && !aw_done && !axil_awvalid) begin
        axil_awvalid = 1'b1;
      end
      if (aw_done && w_done) begin
        wr_state = 2;
        b_wait = $urandom_range(0, 2);
      end
    end
    if (wr_state == 2) begin
      if (b_wait > 0) begin
        b_wait--;
      end else begin
        axil_bready = 1'b1;
      end
    end
    if (rd_state == 0 && rd_request) begin
      rd_request = 1'b0;
      rd_state = 1;
      axil_araddr = rd_addr;
      axil_arvalid = 1'b1;
    end
    if (rd_state == 2) begin
      if (r_wait > 0) begin
        r_wait--;
      end else begin
        axil_rready = 1'b1;
      end
    end
  endtask

  task automatic core_step();
    bit edge_ok;
    bit cmd_stalled;
    bit recon_stalled;
    logic [63:0] old_cmd;
    logic [127:0] old_recon;
    logic [8:0] old_user;
    bit previous_phase;
    cycle++;
    edge_ok = checks_on && !core_reset_at_edge;
    desc_held -= desc_drop_next;
    desc_drop_next = 0;

    // handshakes at the rising edge that has just passed
    if (edge_ok && desc_valid && s_desc_ready) begin
      host_accepted();
      desc_valid = 1'b0;
    end
    if (edge_ok && s_cmd_valid && cmd_ready) begin
      if (flush_done_edge) begin
        fail("command transferred at an edge at which cpl_flush_done is still high from the last flush");
      end
      command_received();
    end
    if (edge_ok && cpl_tvalid && s_cpl_tready) begin
      completion_accepted();
      cpl_tvalid = 1'b0;
    end
    if (edge_ok && s_recon_tvalid && recon_tready) begin
      output_received();
    end
    if (edge_ok && s_recon_tvalid && !recon_tready) begin
      exp_stalls++;
    end
    cmd_stalled = edge_ok && s_cmd_valid && !cmd_ready;
    recon_stalled = edge_ok && s_recon_tvalid && !recon_tready;
    old_cmd = s_cmd_data;
    old_recon = s_recon_tdata;
    old_user = s_recon_tuser;
    previous_phase = s_cfg_phase;
    if (checks_on && previous_phase) begin
      axi_evaluate();
    end
    if (core_reset_pending) begin
      core_reset_pending = 1'b0;
      core_reset_event();
    end

    // drive
    if (checks_on) begin
      flush_step();
      if (cfg_window > 0) begin
        cfg_window = rst_cfg_n ? cfg_window + 1 : 1;
        if (cfg_window > 4) begin
          cfg_window = 0;
        end
      end
      if (allocated == 0 && cfg_window == 0) begin
        for (int m = 0; m < 8; m++) begin
          core_c[m] = shadow_c[m];
          core_p[m] = shadow_p[m];
        end
      end
      if (!desc_valid && host_queue.size() > 0 && (desc_gap_pct == 0 || $urandom_range(0, 99) >= desc_gap_pct)) begin
        desc_valid = 1'b1;
        desc_data = host_queue[0].descriptor;
      end
      cmd_ready = !cmd_block && ((cmd_ready_pct >= 100) || ($urandom_range(0, 99) < cmd_ready_pct));
      if (!cpl_busy) begin
        cpl_tvalid = 1'b0;
        pick_completion();
      end
      if (stall_left > 0) begin
        stall_left--;
        recon_tready = 1'b0;
      end else begin
        recon_tready = (recon_ready_pct >= 100) || ($urandom_range(0, 99) < recon_ready_pct);
      end
      if (!cfg_phase) begin
        axi_drive();
      end
    end

    #0.001;
    s_desc_ready = desc_ready;
    s_cmd_valid = cmd_valid;
    s_cmd_data = cmd_data;
    s_cmd_flush = cmd_flush;
    s_cpl_tready = cpl_tready;
    s_recon_tvalid = recon_tvalid;
    s_recon_tdata = recon_tdata;
    s_recon_tlast = recon_tlast;
    s_recon_tuser = recon_tuser;
    s_hold_ack = hold_ack;
    s_cfg_phase = cfg_phase;
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_bvalid = axil_bvalid;
    s_bresp = axil_bresp;
    s_arready = axil_arready;
    s_rvalid = axil_rvalid;
    s_rdata = axil_rdata;
    s_rresp = axil_rresp;
    s_cfg_irq = cfg_irq;
    if (!checks_on) begin
      return;
    end

    // an assertion within 50 ps of an edge may be taken one edge earlier or later, so these samples can show
    // either state
    if (!rst_core_n && !assert_exact && assert_edges >= 1 && assert_edges <= 2) begin
      previous_cmd_flush = s_cmd_flush;
      return;
    end

    // the cycles after the release of rst_core_n
    if (core_reset_taken) begin
      exp_cmd_flush = 1'b1;
    end else if (!release_exact) begin
      exp_cmd_flush = s_cmd_flush && exp_cmd_flush;
    end else if (release_edges >= 3 && flush_done_edge) begin
      exp_cmd_flush = 1'b0;
    end
    if (core_reset_taken && !s_cmd_flush) begin
      fail($sformatf("cmd_flush low during rst_core_n, %0d clk_core edges after it fell", assert_edges));
    end
    if (rst_core_n && release_exact && release_edges >= 1 && release_edges <= 2 && (s_desc_ready || s_cpl_tready || !s_cmd_flush || s_cmd_valid || s_recon_tvalid)) begin
      fail($sformatf("clk_core cycle %0d after the release of rst_core_n, before the core is out of reset for a cycle: desc_ready %b cpl_tready %b cmd_flush %b cmd_valid %b recon_tvalid %b", release_edges, s_desc_ready, s_cpl_tready, s_cmd_flush, s_cmd_valid, s_recon_tvalid));
    end
    if (rst_core_n && release_exact && release_edges == 3 && (!s_desc_ready || !s_cpl_tready)) begin
      fail($sformatf("clk_core cycle 3 after the release of rst_core_n, the second after the core left reset: desc_ready %b cpl_tready %b", s_desc_ready, s_cpl_tready));
    end
    if (!core_reset_taken && s_cmd_flush != exp_cmd_flush) begin
      fail($sformatf("cmd_flush is %b in clk_core cycle %0d after the release of rst_core_n, expected %b from cpl_flush_done", s_cmd_flush, release_edges, exp_cmd_flush));
      exp_cmd_flush = s_cmd_flush;
    end
    if (previous_cmd_flush && !s_cmd_flush && s_cmd_valid) begin
      fail("cmd_valid high in the first cycle after cmd_flush fell");
    end
    previous_cmd_flush = s_cmd_flush;

    // descriptors held, with an allocation counted from the first cycle that shows its command
    if (s_cmd_valid && cmd_exp.size() > 0) begin
      if (!d_popped[cmd_exp[0] / 8]) begin
        d_popped[cmd_exp[0] / 8] = 1'b1;
        desc_held--;
        allocation_seen(cmd_exp[0] / 8, int'(s_cmd_data[38:35]));
      end
    end
    no_alloc_run = (alloc_forbidden || s_cmd_flush) ? no_alloc_run + 1 : 0;
    if (!core_reset_taken && (release_edges >= 3 || !release_exact)) begin
      if (desc_held < 4 && !s_desc_ready && (release_exact || release_edges > 6)) begin
        fail($sformatf("desc_ready low with %0d descriptors held", desc_held));
      end
      // with no allocation possible, the count is exact
      if (no_alloc_run >= 8) begin
        desc_exact_cycles++;
        if (s_desc_ready && desc_held >= 4) begin
          fail($sformatf("desc_ready high with %0d descriptors held and no slot allocated", desc_held));
        end
      end
    end

    // port rules
    if (core_reset_taken && (s_desc_ready || s_cmd_valid || s_recon_tvalid || s_cpl_tready)) begin
      fail($sformatf("a core port accepts or offers a transfer during rst_core_n, %0d clk_core edges after it fell (desc_ready %b cmd_valid %b recon_tvalid %b cpl_tready %b)", assert_edges, s_desc_ready, s_cmd_valid, s_recon_tvalid, s_cpl_tready));
    end
    cfg_low_cycles = rst_cfg_n ? 0 : cfg_low_cycles + 1;
    if (cfg_low_cycles > 8 && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid)) begin
      fail("the AXI4-Lite port accepts or offers a transfer during rst_cfg_n");
    end
    if (s_cmd_valid && s_cmd_flush) begin
      fail("cmd_valid while cmd_flush is high");
    end
    if (cmd_stalled && !core_reset_taken && (!s_cmd_valid || s_cmd_data != old_cmd)) begin
      fail($sformatf("cmd_data changed from %h to %h (valid %b) before cmd_ready", old_cmd, s_cmd_data, s_cmd_valid));
    end
    if (recon_stalled && !core_reset_taken && (!s_recon_tvalid || s_recon_tdata != old_recon || s_recon_tuser != old_user)) begin
      fail("recon_tdata or recon_tuser changed, or recon_tvalid fell, before recon_tready");
    end
    if (previous_phase && s_cfg_phase) begin
      fail("cfg_phase high in two cycles in a row");
    end
    cfg_released_cycles = rst_cfg_n ? cfg_released_cycles + 1 : 0;
    cfg_phase_low_run = s_cfg_phase ? 0 : cfg_phase_low_run + 1;
    if (cfg_released_cycles > 40 && cfg_phase_low_run > 40) begin
      fail("cfg_phase stays low, so clk_cfg has stopped");
      cfg_phase_low_run = 0;
    end
    if (clock_checks_on && source != SOURCE_NONE && s_hold_ack != (source == SOURCE_HOLD)) begin
      hold_mismatch_run++;
      if (hold_mismatch_run == 8) begin
        fail($sformatf("hold_ack is %b eight cycles after clk_core_out came from %s", s_hold_ack, (source == SOURCE_HOLD) ? "clk_hold" : "clk_full"));
      end
    end else begin
      hold_mismatch_run = 0;
    end

    // latency from the last completion beat to the first reconstructed word
    if (s_recon_tvalid && out_word == 0 && !head_seen && exp_out.size() > 0) begin
      head_seen = 1'b1;
      if (d_beats_left[exp_out[0]] == 0) begin
        latency_count++;
        if (int'(cycle - d_last_beat_cycle[exp_out[0]]) > latency_max) begin
          latency_max = int'(cycle - d_last_beat_cycle[exp_out[0]]);
        end
        if (stall_first_sectors > 0) begin
          stall_first_sectors--;
          stall_left = 39;
          recon_tready = 1'b0;
        end
      end
    end
  endtask

  always @(negedge clk_core_out) begin
    core_step();
  end

  // fabric stages

  always @(negedge clk_fab) begin
    logic [143:0] expected;
    expected = fab_history[1];
    if (fab_checks_on) begin
      if (!rst_fab_n && fab_assert_edges >= (fab_assert_exact ? 2 : 3)) begin
        if (fab_out_data != '0) begin
          fail($sformatf("fab_out_data is %h during rst_fab_n, %0d clk_fab edges after it fell", fab_out_data, fab_assert_edges));
        end
      end else if (fab_clean < 5) begin
        if (fab_out_data != '0 && fab_out_data != expected) begin
          fail($sformatf("fab_out_data %h just after rst_fab_n, expected %h or zero", fab_out_data, expected));
        end
      end else begin
        fab_checked++;
        if (fab_out_data != expected) begin
          fail($sformatf("fab_out_data %h, expected %h from two clk_fab cycles before", fab_out_data, expected));
        end
      end
    end
    fab_history[1] = fab_history[0];
    fab_history[0] = {random_word(), 16'($urandom())};
    fab_in_data = fab_history[0];
  end

  // the stages take rst_fab_n at the second clk_fab edge after it falls, and carry data up to that edge
  always @(posedge clk_fab) begin
    if (rst_fab_n) begin
      fab_assert_edges = 0;
    end else begin
      if (fab_assert_edges == 0) begin
        fab_assert_exact = ($realtime - t_fab_reset_assert > 0.05) && (t_fab_reset_assert - t_fab_rise > 0.05);
      end
      if (fab_assert_edges < 1000000) begin
        fab_assert_edges++;
      end
    end
    fab_clean = (!rst_fab_n && (fab_assert_edges >= 2 || !fab_assert_exact)) ? 0 : fab_clean + 1;
    t_fab_rise = $realtime;
  end

  always @(negedge rst_fab_n) begin
    t_fab_reset_assert = $realtime;
  end

  // fab_out_data changes only in the time step of a clk_fab rising edge, rst_fab_n included
  always @(fab_out_data) begin
    if (fab_checks_on && $realtime - t_fab_rise > 0.0005) begin
      fail($sformatf("fab_out_data changed %0.3f ns after the last clk_fab rising edge", $realtime - t_fab_rise));
    end
  end

  // firmware access

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp, output bit aborted);
    int start;
    longint begin_cycle;
    while (wr_state != 0 || wr_request) begin
      @(negedge clk_core_out);
    end
    start = wr_count;
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_order = $urandom_range(0, 2);
    wr_request = 1'b1;
    begin_cycle = cycle;
    while (wr_count == start) begin
      @(negedge clk_core_out);
      if (cycle - begin_cycle > 400) begin
        fail($sformatf("AXI4-Lite write to %h never completed", addr));
        axi_abort();
      end
    end
    resp = wr_resp;
    aborted = wr_aborted;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    int start;
    longint begin_cycle;
    while (rd_state != 0 || rd_request) begin
      @(negedge clk_core_out);
    end
    start = rd_count;
    rd_addr = addr;
    rd_request = 1'b1;
    begin_cycle = cycle;
    while (rd_count == start) begin
      @(negedge clk_core_out);
      if (cycle - begin_cycle > 400) begin
        fail($sformatf("AXI4-Lite read of %h never completed", addr));
        axi_abort();
      end
    end
    data = rd_data;
    resp = rd_resp;
    aborted = rd_aborted;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    if (addr == ADDR_CTRL && data[0]) begin
      alloc_forbidden = 1'b0;
    end
    axi_write(addr, data, 4'hF, resp, aborted);
    if (aborted) begin
      return;
    end
    if (resp != OKAY) begin
      fail($sformatf("write of %h to %h gave response %0d", data, addr, resp));
    end
    if (addr == ADDR_CTRL) begin
      shadow_ctrl = {31'h0, data[0]};
      alloc_forbidden = alloc_forbidden || !data[0];
    end else if (addr == ADDR_IRQ_ENABLE) begin
      shadow_irq_enable = data[2:0];
    end else if (addr == ADDR_IRQ_STATUS) begin
      exp_irq = exp_irq & ~data[2:0];
    end else if (addr >= ADDR_MEMBER && addr < ADDR_MEMBER + 32) begin
      shadow_c[(addr - ADDR_MEMBER) / 4] = data[7:0];
      shadow_p[(addr - ADDR_MEMBER) / 4] = data[8];
    end else if (addr >= ADDR_COEF && addr < ADDR_COEF + 64) begin
      shadow_a[(addr - ADDR_COEF) / 4] = data[7:0];
      shadow_b[(addr - ADDR_COEF) / 4] = data[15:8];
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_read(addr, data, resp, aborted);
    if (!aborted && resp != OKAY) begin
      fail($sformatf("read of %h gave response %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic write_member(input int member, input logic [7:0] c, input logic p);
    reg_write(ADDR_MEMBER + 12'(4 * member), {23'h0, p, c});
  endtask

  task automatic write_coef(input int set, input logic [7:0] a, input logic [7:0] b);
    reg_write(ADDR_COEF + 12'(4 * set), {16'h0, b, a});
  endtask

  task automatic random_table();
    for (int m = 0; m < 8; m++) begin
      write_member(m, 8'($urandom()), $urandom_range(0, 3) != 0);
    end
  endtask

  task automatic default_table();
    for (int m = 0; m < 8; m++) begin
      write_member(m, default_c(m), default_p(m));
    end
  endtask

  task automatic random_coefficients();
    for (int s = 0; s < 16; s++) begin
      write_coef(s, 8'($urandom()), 8'($urandom()));
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge clk_core_out);
    end
  endtask

  function automatic bit quiet();
    return host_queue.size() == 0 && exp_out.size() == 0 && reads.size() == 0 && inject_queue.size() == 0 && script.size() == 0 && !cpl_busy && !desc_valid;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk_core_out);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d descriptors queued, %0d sectors and %0d reads outstanding)", what, limit, host_queue.size(), exp_out.size(), reads.size()));
        return;
      end
    end
    cycles(12);
  endtask

  task automatic wait_flush_end(input string what);
    longint start;
    start = cycle;
    while (s_cmd_flush || flush_state != 0) begin
      @(negedge clk_core_out);
      if (cycle - start > 400) begin
        fail($sformatf("%s: cmd_flush still high %0d cycles after the reset", what, cycle - start));
        return;
      end
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] status;
    reg_expect(ADDR_SECTOR_COUNT, exp_sectors, {what, ", SECTOR_COUNT"});
    reg_expect(ADDR_CPL_ERROR_COUNT, exp_cpl_errors, {what, ", CPL_ERROR_COUNT"});
    reg_expect(ADDR_DESC_ERROR_COUNT, exp_desc_errors, {what, ", DESC_ERROR_COUNT"});
    reg_expect(ADDR_STALL_COUNT, exp_stalls, {what, ", STALL_COUNT"});
    reg_expect(ADDR_IRQ_STATUS, {29'h0, exp_irq}, {what, ", IRQ_STATUS"});
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b00 || status[8:3] != '0 || status[31:9] != '0) begin
      fail($sformatf("%s: STATUS reads %h when idle", what, status));
    end
    cycles(4);
    if (s_cfg_irq !== ((exp_irq & shadow_irq_enable) != 0)) begin
      fail($sformatf("%s: cfg_irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, s_cfg_irq, exp_irq, shadow_irq_enable));
    end
  endtask

  task automatic hold_all_released();
    for (int i = 0; i < RING; i++) begin
      d_release[i] = 1'b1;
    end
  endtask

  function automatic int held_waiting();
    int count;
    count = 0;
    foreach (exp_out[i]) begin
      if (d_hold[exp_out[i]] && !d_release[exp_out[i]] && d_beats_left[exp_out[i]] == 1 && d_commands_left[exp_out[i]] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_held(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (held_waiting() < count) begin
      @(negedge clk_core_out);
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d slots reached their last beat", what, held_waiting(), count));
        return;
      end
    end
  endtask

  task automatic inject(input int gap, input int slot, input int member, input bit last, input bit counts);
    inject_t item;
    item.gap = 16'(gap);
    item.slot = slot[3:0];
    item.member = member[2:0];
    item.last = last;
    item.counts = counts;
    item.data = random_word();
    inject_queue.push_back(item);
  endtask

  task automatic wait_injected();
    while (inject_queue.size() > 0 || (cpl_busy && cpl_kind == 1)) begin
      @(negedge clk_core_out);
    end
  endtask

  // resets are asserted at a random point of a core cycle

  task automatic random_phase();
    @(negedge clk_core_out);
    #($urandom_range(1, 999) / 1000.0 * 4.0);
  endtask

  // set at the edge that takes the core reset, and served after that edge's handshakes
  bit core_reset_pending = 1'b0;

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
  endtask

  task automatic assert_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_reset_event();
  endtask

  // power-up from whatever state the design starts in

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fab_n = 1'b0;
    shadow_cfg_reset();
    for (int m = 0; m < 8; m++) begin
      core_c[m] = default_c(m);
      core_p[m] = default_p(m);
    end
    for (int s = 0; s < 16; s++) begin
      slot_owner[s] = -1;
    end
    fab_history[0] = '0;
    fab_history[1] = '0;
    alloc_forbidden = 1'b1;
    #300;
    rst_fab_n = 1'b1;
    #($urandom_range(0, 20));
    rst_cfg_n = 1'b1;
    #($urandom_range(0, 20));
    rst_core_n = 1'b1;
    fab_checks_on = 1'b1;
    @(negedge clk_core_out);
    checks_on = 1'b1;
    cycles(8);
    clock_checks_on = 1'b1;
    wait_flush_end("power-up");
  endtask

  task automatic start_engine();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // runs

  task automatic run_workload();
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] denominator;
    host_item_t item;
    longint first;
    longint last;
    int count;
    int figure;
    // members 1 and 4 lost, member 1 rebuilt from 0, 2, 3, 5, P and Q
    denominator = gf_pow(8'h02, 1) ^ gf_pow(8'h02, 4);
    a = gf_mul(gf_pow(8'h02, 4), gf_inv(denominator));
    b = gf_inv(denominator);
    write_coef(3, a, b);
    start_engine();
    cpl_window = 1;
    count = 40;
    for (int i = 0; i < count; i++) begin
      item.descriptor = make_descriptor($urandom(), 8'hED, 4'd3, 8'(i), 12'h000);
      item.plan = normal_plan();
      item.hold = 1'b0;
      item.scripted = 1'b0;
      item.stripe = 1'b1;
      item.target = 4'd1;
      item.ka = 8'hFF;
      host_queue.push_back(item);
    end
    wait_idle(count * 400, "workload");
    if (sector_done_cycle.size() != count) begin
      fail($sformatf("workload: %0d of %0d sectors", sector_done_cycle.size(), count));
      return;
    end
    // both ends of the window have later sectors in flight, so neither end is favoured
    first = sector_done_cycle[8];
    last = sector_done_cycle[count - 9];
    figure = int'((last - first + (count - 17) - 1) / (count - 17));
    $display("FIGURE sector_cycles %0d", figure);
    if (figure > 224) begin
      fail($sformatf("workload: %0d cycles per sector, over 224", figure));
    end
    check_counters("workload");
  endtask

  task automatic run_latency();
    random_coefficients();
    start_engine();
    for (int i = 0; i < 10; i++) begin
      send_random($urandom_range(1, 8), 1'b0, 1'b0);
      wait_idle(2000, "latency");
    end
    $display("FIGURE drain_latency_cycles %0d", latency_max);
    if (latency_count != 10) begin
      fail($sformatf("latency: measured %0d of 10 sectors", latency_count));
    end
    if (latency_max > 8) begin
      fail($sformatf("latency: %0d cycles from the last completion beat to recon_tvalid, over 8", latency_max));
    end
    // slot protocol case single_survivor: a slot with one survivor completes, for each member
    for (int m = 0; m < 8; m++) begin
      send(make_descriptor($urandom(), 8'h01 << m, 4'($urandom()), 8'(8'hE0 + m), 12'h000), normal_plan(), 1'b0, 1'b0);
      wait_idle(1000, "single survivor");
    end
    check_counters("latency");
  endtask

  // one descriptor whose beats follow a script written here
  task automatic scripted_descriptor(input logic [7:0] mask, input logic [63:0] plan, output int x, output int order [8]);
    int serial;
    int count;
    serial = next_id;
    send(make_descriptor($urandom(), mask, 4'($urandom()), 8'($urandom()), 12'h000), plan, 1'b0, 1'b1);
    while (next_id == serial) begin
      mid_cycle();
    end
    x = serial % RING;
    case_id = x;
    while (!d_alloc[x] || d_commands_left[x] != 0) begin
      mid_cycle();
    end
    count = 0;
    for (int m = 0; m < 8; m++) begin
      foreach (reads[i]) begin
        if (r_desc[reads[i]] == x && r_member[reads[i]] == m) begin
          order[count] = reads[i];
          count++;
        end
      end
    end
  endtask

  // read-modify-write pipeline cases same_word_gap_three, same_word_gap_one_two and drain_forward
  task automatic pipeline_cases();
    int x;
    int order [8];
    int gap_first;
    int gap_second;
    logic [63:0] plan;
    script_manual = 1'b1;
    wait_idle(4000, "pipeline cases, setup");

    // two members, word k of the second 1 to 4 cycles behind word k of the first
    scripted_descriptor(random_mask(2), normal_plan(), x, order);
    for (int k = 0; k < 32; k++) begin
      script.push_back(order[0]);
      repeat (k % 4) begin
        script.push_back(-1);
      end
      script.push_back(order[1]);
      repeat (4) begin
        script.push_back(-1);
      end
    end
    wait_idle(2000, "same-word beats of two members");
    for (int k = 0; k < 32; k++) begin
      if (case_cycle[r_member[order[1]]][k] - case_cycle[r_member[order[0]]][k] != 1 + k % 4) begin
        fail($sformatf("same-word beats of two members: word %0d taken %0d cycles apart, planned %0d", k, case_cycle[r_member[order[1]]][k] - case_cycle[r_member[order[0]]][k], 1 + k % 4));
      end
    end

    // three members, the gaps between them 1 to 3 cycles in every combination, so that W, W2 and W3 compete
    scripted_descriptor(random_mask(3), normal_plan(), x, order);
    for (int k = 0; k < 32; k++) begin
      gap_first = 1 + k % 3;
      gap_second = 1 + (k / 3) % 3;
      script.push_back(order[0]);
      repeat (gap_first - 1) begin
        script.push_back(-1);
      end
      script.push_back(order[1]);
      repeat (gap_second - 1) begin
        script.push_back(-1);
      end
      script.push_back(order[2]);
      repeat (4) begin
        script.push_back(-1);
      end
    end
    wait_idle(2000, "same-word beats of three members");
    for (int k = 0; k < 32; k++) begin
      if (case_cycle[r_member[order[1]]][k] - case_cycle[r_member[order[0]]][k] != 1 + k % 3 || case_cycle[r_member[order[2]]][k] - case_cycle[r_member[order[1]]][k] != 1 + (k / 3) % 3) begin
        fail($sformatf("same-word beats of three members: word %0d not taken at the planned distances", k));
      end
    end

    // three reads that end with cpl_tlast on beat 0 in consecutive cycles, and the readout of word 0 at once
    plan = '0;
    for (int n = 0; n < 4; n++) begin
      scripted_descriptor(random_mask(3), plan, x, order);
      script.push_back(order[0]);
      script.push_back(order[1]);
      script.push_back(order[2]);
      wait_idle(1000, "slot completed by three beats to word 0");
    end
    case_id = -1;
    script_manual = 1'b0;
    check_counters("pipeline cases");
  endtask

  task automatic run_forwarding();
    random_table();
    random_coefficients();
    start_engine();
    for (int i = 0; i < 12; i++) begin
      send_random($urandom_range(2, 8), 1'b0, 1'b1);
      wait_idle(3000, "forwarding, one slot");
    end
    for (int i = 0; i < 12; i++) begin
      send_random($urandom_range(2, 8), 1'b0, 1'b1);
    end
    wait_idle(12 * 600, "forwarding, overlapped slots");
    cpl_idle_pct = 30;
    for (int i = 0; i < 8; i++) begin
      send_random($urandom_range(2, 8), 1'b0, 1'b0);
    end
    wait_idle(8 * 900, "forwarding, random");
    cpl_idle_pct = 0;
    check_counters("forwarding");
    pipeline_cases();
  endtask

  task automatic run_backtoback();
    int total;
    int done;
    int batch;
    random_table();
    for (int s = 0; s < 16; s++) begin
      write_coef(s, 8'($urandom_range(1, 255)), 8'($urandom_range(1, 255)));
    end
    start_engine();
    total = 36;
    for (int i = 0; i < total; i++) begin
      send(make_descriptor($urandom(), random_mask($urandom_range(4, 8)), 4'((i * 7 + 3) % 16), 8'(i * 5 + 1), 12'h000), normal_plan(), 1'b1, 1'b0);
    end
    done = 0;
    while (done < total) begin
      batch = (total - done >= 16) ? 16 : total - done;
      wait_held(batch, 12000, "back-to-back");
      foreach (exp_out[i]) begin
        if (d_hold[exp_out[i]] && d_beats_left[exp_out[i]] == 1) begin
          d_release[exp_out[i]] = 1'b1;
        end
      end
      done += batch;
    end
    wait_idle(8000, "back-to-back");
    check_counters("back-to-back");
  endtask

  task automatic run_backpressure();
    random_coefficients();
    start_engine();
    stall_first_sectors = 3;
    for (int i = 0; i < 6; i++) begin
      send_random(6, 1'b0, 1'b0);
    end
    wait_idle(6 * 700, "backpressure, long stalls");
    recon_ready_pct = 45;
    cmd_ready_pct = 60;
    desc_gap_pct = 40;
    cpl_idle_pct = 25;
    for (int i = 0; i < 24; i++) begin
      send_random($urandom_range(1, 8), 1'b0, 1'b0);
    end
    wait_idle(24 * 900, "backpressure, random");
    recon_ready_pct = 100;
    cmd_ready_pct = 100;
    desc_gap_pct = 0;
    cpl_idle_pct = 0;
    cycles(20);
    check_counters("backpressure");

    // pipeline case seven_sectors_stalled: seven sectors complete with recon_tready low throughout
    stall_left = 1000000;
    recon_tready = 1'b0;
    for (int i = 0; i < 7; i++) begin
      send_random(1, 1'b0, 1'b0);
    end
    while (host_queue.size() > 0 || reads.size() > 0 || cmd_exp.size() > 0) begin
      mid_cycle();
    end
    cycles(60);
    if (!s_recon_tvalid || exp_out.size() != 7) begin
      fail($sformatf("seven sectors stalled: recon_tvalid %b with %0d sectors waiting", s_recon_tvalid, exp_out.size()));
    end
    stall_left = 0;
    wait_idle(2000, "seven sectors stalled");
    check_counters("seven sectors stalled");
  endtask

  task automatic register_map_check();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    logic [11:0] unmapped [6];
    reg_expect(ADDR_CTRL, 32'h0, "reset value of CTRL");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "reset value of IRQ_STATUS");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "reset value of IRQ_ENABLE");
    reg_expect(ADDR_SECTOR_COUNT, 32'h0, "reset value of SECTOR_COUNT");
    reg_expect(ADDR_CPL_ERROR_COUNT, 32'h0, "reset value of CPL_ERROR_COUNT");
    reg_expect(ADDR_DESC_ERROR_COUNT, 32'h0, "reset value of DESC_ERROR_COUNT");
    reg_expect(ADDR_STALL_COUNT, 32'h0, "reset value of STALL_COUNT");
    reg_expect(ADDR_STATUS, {29'h0, s_hold_ack, 2'b00}, "STATUS after power-up");
    for (int m = 0; m < 8; m++) begin
      reg_expect(ADDR_MEMBER + 12'(4 * m), {23'h0, default_p(m), default_c(m)}, "reset value of MEMBER");
    end
    for (int s = 0; s < 16; s++) begin
      reg_expect(ADDR_COEF + 12'(4 * s), 32'h1, "reset value of COEF");
    end

    // unmapped addresses
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h060;
    unmapped[3] = 12'h07C;
    unmapped[4] = 12'h0C0;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp, aborted);
      if (data != 32'h0 || resp != SLVERR) begin
        fail($sformatf("read of unmapped %h gave %h response %0d, expected 0 with SLVERR", unmapped[i], data, resp));
      end
      axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, resp, aborted);
      if (resp != SLVERR) begin
        fail($sformatf("write to unmapped %h gave response %0d, expected SLVERR", unmapped[i], resp));
      end
    end

    // read-only registers ignore writes
    axi_write(ADDR_SECTOR_COUNT, 32'h12345678, 4'hF, resp, aborted);
    if (resp != OKAY) begin
      fail($sformatf("write to SECTOR_COUNT gave response %0d, expected OKAY", resp));
    end
    axi_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, resp, aborted);
    if (resp != OKAY) begin
      fail($sformatf("write to STATUS gave response %0d, expected OKAY", resp));
    end
    reg_expect(ADDR_SECTOR_COUNT, 32'h0, "SECTOR_COUNT after a write");

    // reserved bits and byte strobes
    reg_write(ADDR_MEMBER + 12'd12, 32'hFFFFFFFF);
    reg_expect(ADDR_MEMBER + 12'd12, 32'h000001FF, "MEMBER[3] reserved bits");
    reg_write(ADDR_COEF + 12'd20, 32'hFFFFFFFF);
    reg_expect(ADDR_COEF + 12'd20, 32'h0000FFFF, "COEF[5] reserved bits");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h00000007, "IRQ_ENABLE reserved bits");
    axi_write(ADDR_COEF + 12'd20, 32'h12345678, 4'b0010, resp, aborted);
    reg_expect(ADDR_COEF + 12'd20, 32'h000056FF, "COEF[5] after a write with strobe 0010");
    axi_write(ADDR_COEF + 12'd20, 32'h9ABCDEF0, 4'b1101, resp, aborted);
    reg_expect(ADDR_COEF + 12'd20, 32'h000056F0, "COEF[5] after a write with strobe 1101");
    axi_write(ADDR_MEMBER + 12'd12, 32'h00000000, 4'b0001, resp, aborted);
    reg_expect(ADDR_MEMBER + 12'd12, 32'h00000100, "MEMBER[3] after a write with strobe 0001");
    axi_write(ADDR_MEMBER + 12'd12, 32'h00000000, 4'b0010, resp, aborted);
    reg_expect(ADDR_MEMBER + 12'd12, 32'h00000000, "MEMBER[3] after a write with strobe 0010");
    axi_write(ADDR_CTRL, 32'hFFFFFF00, 4'hF, resp, aborted);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL with ENABLE written 0");

    // a read and a write both pending, the write served first
    for (int n = 0; n < 3; n++) begin
      int write_start;
      int read_start;
      logic [31:0] value;
      value = {16'h0, 8'($urandom()), 8'($urandom())};
      while (wr_state != 0 || rd_state != 0) begin
        @(negedge clk_core_out);
      end
      write_start = wr_count;
      read_start = rd_count;
      wr_addr = ADDR_COEF + 12'd36;
      wr_data = value;
      wr_strb = 4'hF;
      wr_order = 0;
      rd_addr = ADDR_COEF + 12'd36;
      wr_request = 1'b1;
      rd_request = 1'b1;
      while (wr_count == write_start || rd_count == read_start) begin
        @(negedge clk_core_out);
      end
      if (rd_data != value) begin
        fail($sformatf("read and write of COEF[9] pending together: read %h, the write of %h must be served first", rd_data, value));
      end
      shadow_a[9] = value[7:0];
      shadow_b[9] = value[15:8];
    end

    // restore
    write_member(3, default_c(3), default_p(3));
    write_coef(5, 8'h01, 8'h00);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  function automatic int finished_member(input int id, input int preferred);
    bit active;
    int found;
    found = -1;
    for (int m = 0; m < 8; m++) begin
      if (!d_mask[id][m]) begin
        continue;
      end
      active = 1'b0;
      foreach (reads[i]) begin
        if (r_desc[reads[i]] == id && r_member[reads[i]] == m) begin
          active = 1'b1;
        end
      end
      if (!active && (found < 0 || m == preferred)) begin
        found = m;
      end
    end
    return found;
  endfunction

  // beats for free slots between two uses, then beats offered around the allocation of slots 0 and 6
  task automatic free_slot_beats();
    logic [63:0] plan;
    int first;
    int x;
    int old_member;
    plan = '0;
    for (int m = 0; m < 8; m++) begin
      plan[8*m +: 8] = 8'd3;
    end
    first = next_id;
    for (int i = 0; i < 16; i++) begin
      send(make_descriptor($urandom(), random_mask($urandom_range(2, 4)), 4'($urandom()), 8'(8'h40 + i), 12'h000), plan, 1'b1, 1'b0);
    end
    wait_held(16, 4000, "beats for free slots, first use");
    hold_all_released();
    wait_idle(4000, "beats for free slots, first use");
    for (int i = 0; i < 16; i++) begin
      x = (first + i) % RING;
      for (int m = 0; m < 8; m++) begin
        if (d_mask[x][m]) begin
          old_member = m;
        end
      end
      inject(i % 3, d_slot[x], old_member, i[0], 1'b1);
    end
    wait_injected();
    early_outcomes[0] = 0;
    early_outcomes[1] = 0;
    for (int gap = 0; gap < 6; gap++) begin
      early_beat(0, gap);
      early_beat(6, gap);
    end
    $display("early beats: %0d taken as error a, %0d used", early_outcomes[0], early_outcomes[1]);
    if (early_outcomes[0] == 0 || early_outcomes[1] == 0) begin
      fail("early beats: the gaps did not reach both outcomes");
    end
    check_counters("beats for free slots");
  endtask

  int early_outcomes [2];

  // a beat offered before its command, around the allocation of the lowest free slot behind some held slots,
  // is taken as error a while the slot is free and used as data once the slot's first command is offered
  task automatic early_beat(input int held, input int gap);
    bit used;
    logic [63:0] plan;
    logic [31:0] count;
    logic [7:0] c;
    int first;
    int x;
    int member;
    int r;
    plan = '0;
    for (int m = 0; m < 8; m++) begin
      plan[8*m +: 8] = 8'd3;
    end
    first = next_id;
    for (int i = 0; i < held; i++) begin
      send(make_descriptor($urandom(), random_mask(2), 4'($urandom()), 8'(8'h60 + i), 12'h000), plan, 1'b1, 1'b0);
    end
    if (held > 0) begin
      wait_held(held, 3000, "early beat, held slots");
    end
    member = $urandom_range(0, 7);
    x = next_id % RING;
    defer_next = 1'b1;
    send(make_descriptor($urandom(), random_mask(3) | (8'h01 << member), 4'($urandom()), 8'(8'h70 + gap), 12'h000), normal_plan(), 1'b1, 1'b0);
    inject(gap, held, member, 1'b0, 1'b0);
    wait_injected();
    while (!d_alloc[x] || d_commands_left[x] != 0) begin
      @(negedge clk_core_out);
    end
    cycles(8);
    reg_read(ADDR_CPL_ERROR_COUNT, count);
    if (d_slot[x] != 4'(held)) begin
      fail($sformatf("early beat: the descriptor got slot %0d, the lowest free slot is %0d", d_slot[x], held));
    end
    used = (count == exp_cpl_errors);
    if (count == exp_cpl_errors + 1) begin
      exp_cpl_errors++;
      exp_irq = exp_irq | IRQ_CPL_ERROR;
      if (inject_accept_cycle > d_first_cmd_cycle[x]) begin
        fail($sformatf("early beat: dropped although its T stage was %0d cycles after the first command of its slot", inject_accept_cycle - d_first_cmd_cycle[x]));
      end
    end else if (count == exp_cpl_errors) begin
      if (inject_accept_cycle <= d_accept_cycle[x]) begin
        fail("early beat: used before its descriptor was checked");
      end
      r = -1;
      foreach (reads[i]) begin
        if (r_desc[reads[i]] == x && r_member[reads[i]] == member) begin
          r = reads[i];
        end
      end
      c = d_c[x][member];
      if (d_p[x][member]) begin
        d_pq_p[x][0] = d_pq_p[x][0] ^ inject_accept_data;
      end
      d_pq_q[x][0] = d_pq_q[x][0] ^ gf_mul_word(c, inject_accept_data);
      d_beats_left[x]--;
      if (r >= 0) begin
        r_beat[r]++;
      end
    end else begin
      fail($sformatf("early beat: CPL_ERROR_COUNT reads %0d, expected %0d or %0d", count, exp_cpl_errors, exp_cpl_errors + 1));
    end
    early_outcomes[used]++;
    d_defer[x] = 1'b0;
    for (int i = 0; i < held; i++) begin
      d_release[(first + i) % RING] = 1'b1;
    end
    // the slot must not be read out before its last beat
    while (exp_out.size() > 1) begin
      @(negedge clk_core_out);
    end
    wait_held(1, 3000, "early beat, its own slot");
    cycles(40);
    d_release[x] = 1'b1;
    wait_idle(3000, "early beat");
  endtask

  // desc_ready with CTRL.ENABLE clear: four descriptors held, counting one in error until it is dropped
  task automatic queue_depth();
    int start;
    logic [63:0] bad;
    wait_idle(2000, "descriptor queue, setup");
    reg_write(ADDR_CTRL, 32'h0);
    cycles(12);
    start = desc_accepted;
    send_random(3, 1'b0, 1'b0);
    send_random(2, 1'b0, 1'b0);
    send_random(4, 1'b0, 1'b0);
    bad = make_descriptor($urandom(), 8'h00, 4'd0, 8'hF0, 12'h000);
    send(bad, normal_plan(), 1'b0, 1'b0);
    send_random(5, 1'b0, 1'b0);
    send_random(2, 1'b0, 1'b0);
    cycles(30);
    if (desc_accepted - start != 5 || desc_held != 4 || s_desc_ready) begin
      fail($sformatf("descriptor queue: %0d taken and %0d held with ENABLE clear, desc_ready %b; expected 5, 4 and 0", desc_accepted - start, desc_held, s_desc_ready));
    end
    // pops with a new descriptor taken in the same cycle
    for (int i = 0; i < 6; i++) begin
      send_random($urandom_range(1, 3), 1'b0, 1'b0);
    end
    start_engine();
    wait_idle(6000, "descriptor queue");
    if (desc_exact_cycles == 0) begin
      fail("descriptor queue: desc_ready was never checked exactly");
    end
    check_counters("descriptor queue");
  endtask

  task automatic run_errors();
    int id;
    int slot;
    int done_member;
    int outside;
    logic [63:0] plan;
    register_map_check();
    random_coefficients();
    queue_depth();
    start_engine();

    // each reserved bit and an empty survivor mask, between good descriptors
    for (int bit_index = 52; bit_index < 64; bit_index++) begin
      logic [63:0] bad;
      bad = make_descriptor($urandom(), random_mask(6), 4'($urandom()), 8'($urandom()), 12'h000);
      bad[bit_index] = 1'b1;
      send(bad, normal_plan(), 1'b0, 1'b0);
      if (bit_index % 3 == 0) begin
        send_random(6, 1'b0, 1'b0);
      end
    end
    send(make_descriptor($urandom(), 8'h00, 4'd2, 8'h55, 12'h000), normal_plan(), 1'b0, 1'b0);
    send(make_descriptor($urandom(), 8'h00, 4'd2, 8'h56, 12'hFFF), normal_plan(), 1'b0, 1'b0);
    send_random(3, 1'b0, 1'b0);
    wait_idle(20000, "descriptor errors");
    check_counters("descriptor errors");

    // beats for slots that are not allocated
    inject(0, 0, 0, 1'b0, 1'b1);
    inject(3, 7, 5, 1'b1, 1'b1);
    inject(0, 15, 2, 1'b0, 1'b1);
    wait_injected();

    // unallocated slot, member outside the mask and finished member, around one slot that waits for its last beat
    send(make_descriptor($urandom(), 8'b0110_1101, 4'd4, 8'hA1, 12'h000), normal_plan(), 1'b1, 1'b0);
    wait_held(1, 3000, "completion errors");
    id = exp_out[0];
    slot = d_slot[id];
    outside = 1;
    done_member = finished_member(id, -1);
    inject(0, (slot + 5) % 16, 0, 1'b0, 1'b1);
    inject(1, slot, outside, 1'b0, 1'b1);
    inject(0, slot, 4, 1'b1, 1'b1);
    if (done_member >= 0) begin
      inject(2, slot, done_member, 1'b0, 1'b1);
      inject(0, slot, done_member, 1'b1, 1'b1);
    end else begin
      fail("completion errors: no finished member to repeat");
    end
    wait_injected();
    d_release[id] = 1'b1;
    wait_idle(2000, "completion errors around a waiting slot");
    check_counters("completion errors around a waiting slot");

    // last beat early, on beat 5 of one member and on beat 0 of another
    plan = normal_plan();
    plan[8*2 +: 8] = 8'd5;
    plan[8*6 +: 8] = 8'd0;
    send(make_descriptor($urandom(), 8'b1100_0111, 4'd6, 8'hB2, 12'h000), plan, 1'b0, 1'b0);
    // last flag missing on beat 31
    plan = normal_plan();
    plan[8*0 +: 8] = 8'd31 | 8'h20;
    send(make_descriptor($urandom(), 8'b0011_1111, 4'd7, 8'hB3, 12'h000), plan, 1'b0, 1'b0);
    // d and e in one sector, and a repeated member after its early last beat
    plan = normal_plan();
    plan[8*1 +: 8] = 8'd17;
    plan[8*3 +: 8] = 8'd31 | 8'h20;
    send(make_descriptor($urandom(), 8'b1000_1010, 4'd8, 8'hB4, 12'h000), plan, 1'b1, 1'b0);
    wait_held(1, 6000, "early and missing last beats");
    id = exp_out[exp_out.size() - 1];
    inject(0, d_slot[id], finished_member(id, 1), 1'b0, 1'b1);
    wait_injected();
    d_release[id] = 1'b1;
    // every member ends early
    plan = '0;
    send(make_descriptor($urandom(), 8'b0101_0101, 4'd9, 8'hB5, 12'h000), plan, 1'b0, 1'b0);
    send_random(6, 1'b0, 1'b0);
    wait_idle(6000, "early and missing last beats");
    check_counters("early and missing last beats");

    free_slot_beats();

    // interrupt causes and their clearing
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    cycles(6);
    if (!s_cfg_irq) begin
      fail("cfg_irq low with CPL_ERROR pending and enabled");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_counters("after clearing CPL_ERROR");
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    check_counters("all causes enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h5);
    check_counters("after clearing every cause");
    reg_expect(ADDR_STATUS, {23'h0, 5'd0, 1'b0, s_hold_ack, 2'b00}, "STATUS after errors");
  endtask

  task automatic run_events();
    int first;
    int second;
    int gaps [4];
    random_coefficients();
    start_engine();
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    gaps[0] = 41;
    gaps[1] = 63;
    gaps[2] = 77;
    gaps[3] = 52;

    // two retirements a chosen number of cycles apart
    foreach (gaps[g]) begin
      send_random(6, 1'b1, 1'b0);
      send_random(6, 1'b1, 1'b0);
      wait_held(2, 4000, "events");
      first = exp_out[0];
      second = exp_out[1];
      d_release[first] = 1'b1;
      cycles(gaps[g]);
      d_release[second] = 1'b1;
      wait_idle(2000, "events, retirements");
      check_counters($sformatf("two retirements %0d cycles apart", gaps[g]));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      check_counters("SECTOR_DONE cleared");
    end

    // two completion errors one, three and five cycles apart
    for (int g = 0; g < 3; g++) begin
      inject(4, $urandom_range(0, 15), $urandom_range(0, 7), 1'b0, 1'b1);
      inject(2 * g, $urandom_range(0, 15), $urandom_range(0, 7), 1'b1, 1'b1);
      wait_injected();
      cycles(10);
      check_counters($sformatf("two completion errors %0d cycles apart", 2 * g + 1));
    end
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_counters("CPL_ERROR cleared");

    // two descriptor errors back to back, then with a gap
    send(make_descriptor(32'h1, 8'h00, 4'd0, 8'h01, 12'h000), normal_plan(), 1'b0, 1'b0);
    send(make_descriptor(32'h2, 8'h0F, 4'd0, 8'h02, 12'h100), normal_plan(), 1'b0, 1'b0);
    wait_idle(200, "events, descriptor errors");
    check_counters("two descriptor errors one cycle apart");
    desc_gap_pct = 50;
    for (int i = 0; i < 5; i++) begin
      send(make_descriptor($urandom(), 8'h00, 4'd0, 8'(i), 12'h000), normal_plan(), 1'b0, 1'b0);
    end
    wait_idle(400, "events, descriptor errors");
    desc_gap_pct = 0;
    check_counters("descriptor errors with gaps");

    // a cause raised after its clear stays set
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    send(make_descriptor(32'h3, 8'h00, 4'd0, 8'h03, 12'h000), normal_plan(), 1'b0, 1'b0);
    wait_idle(200, "events, cause after clear");
    check_counters("DESC_ERROR raised again after its clear");

    // an event beside every phase of clk_cfg: retirements and errors mixed
    for (int i = 0; i < 6; i++) begin
      send_random($urandom_range(1, 8), 1'b0, 1'b0);
      if (i % 2 == 0) begin
        send(make_descriptor($urandom(), 8'h00, 4'd0, 8'h00, 12'h000), normal_plan(), 1'b0, 1'b0);
      end
    end
    cpl_idle_pct = 20;
    wait_idle(8000, "events, mixed");
    cpl_idle_pct = 0;
    check_counters("mixed events");
  endtask

  // rst_cfg_n around the allocation of one descriptor, the allocation cycle taken from the first command
  task automatic cfg_reset_around_allocation(input bit with_reset, input int offset, input int latency, output longint command_delay, output bit allocated_first);
    logic [63:0] descriptor;
    longint reference;
    longint reset_cycle;
    realtime reset_start;
    bit pushed;
    bit asserted;
    int id;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    random_table();
    write_coef(5, 8'($urandom_range(2, 255)), 8'($urandom_range(1, 255)));
    start_engine();
    wait_idle(400, "rst_cfg_n around an allocation, setup");
    @(posedge clk_core_out);
    reference = cycle + 16;
    reset_cycle = reference + latency - 1 + offset;
    descriptor = make_descriptor($urandom(), random_mask(3), 4'd5, 8'($urandom()), 12'h000);
    id = next_id % RING;
    pushed = 1'b0;
    asserted = !with_reset;
    while (!pushed || !asserted) begin
      @(posedge clk_core_out);
      if (!pushed && cycle + 1 >= reference) begin
        send(descriptor, normal_plan(), 1'b0, 1'b0);
        pushed = 1'b1;
      end
      if (!asserted && cycle + 1 >= reset_cycle) begin
        #($urandom_range(200, 8200) / 1000.0);
        reset_start = $realtime;
        assert_cfg_reset();
        asserted = 1'b1;
      end
    end
    if (!with_reset) begin
      wait_idle(1000, "rst_cfg_n around an allocation, no reset");
      command_delay = d_first_cmd_cycle[id] - reference;
      allocated_first = 1'b1;
      return;
    end
    #(CFG_RESET_MIN_NS - ($realtime - reset_start));
    rst_cfg_n = 1'b1;
    axi_read(ADDR_CTRL, data, resp, aborted);
    if (data != 32'h0 || resp != OKAY) begin
      fail($sformatf("CTRL reads %h response %0d in the first access after rst_cfg_n", data, resp));
    end
    cycles(20);
    allocated_first = d_alloc[id];
    command_delay = d_first_cmd_cycle[id] - reset_cycle;
    if (!d_alloc[id]) begin
      // queued, so allocated with what firmware loads next
      random_table();
      write_coef(5, 8'($urandom_range(2, 255)), 8'($urandom_range(1, 255)));
      if (d_alloc[id]) begin
        fail("a descriptor queued during rst_cfg_n was allocated before CTRL.ENABLE was set again");
      end
      start_engine();
    end
    wait_idle(1000, $sformatf("rst_cfg_n %0d cycles from an allocation", offset));
  endtask

  // rst_cfg_n in every cycle from seven before to six after the allocation cycle, with a loaded table and set
  task automatic cfg_reset_allocation_sweep();
    longint latency;
    longint delay;
    bit first;
    int allocated_first;
    int allocated_later;
    int last_blocked;
    allocated_first = 0;
    allocated_later = 0;
    last_blocked = -100;
    // the first command follows the offered descriptor by a fixed number of cycles on an idle engine
    cfg_reset_around_allocation(1'b0, 0, 0, latency, first);
    for (int offset = -7; offset <= 6; offset++) begin
      cfg_reset_around_allocation(1'b1, offset, int'(latency), delay, first);
      if (first) begin
        allocated_first++;
      end else begin
        allocated_later++;
        last_blocked = offset;
        if (allocated_first > 0) begin
          fail($sformatf("rst_cfg_n %0d cycles from the allocation cycle stopped an allocation that an earlier reset let through", offset));
        end
      end
    end
    $display("rst_cfg_n around an allocation: %0d slots allocated before the reset, %0d after ENABLE; a reset up to %0d cycles ahead of the cycle before the first command stops the allocation", allocated_first, allocated_later, -last_blocked);
    if (allocated_first == 0 || allocated_later == 0) begin
      fail("rst_cfg_n around an allocation: the window did not reach both outcomes");
    end
    check_counters("rst_cfg_n around an allocation");
  endtask

  // rst_cfg_n while idle: the copy holds the loaded table through the reset, then takes the reset table
  task automatic cfg_reset_idle_table();
    realtime reset_start;
    for (int n = 0; n < 4; n++) begin
      random_table();
      random_coefficients();
      start_engine();
      wait_idle(400, "rst_cfg_n while idle, setup");
      random_phase();
      reset_start = $realtime;
      assert_cfg_reset();
      if (n >= 2) begin
        // a sector that arrives during the reset is queued and waits for ENABLE
        send_random(4, 1'b0, 1'b0);
      end
      #(CFG_RESET_MIN_NS - ($realtime - reset_start));
      rst_cfg_n = 1'b1;
      cycles(n * 3);
      if (n % 2 == 1) begin
        write_member(3, 8'hE7, 1'b0);
      end
      start_engine();
      for (int i = 0; i < 3; i++) begin
        send_random($urandom_range(3, 8), 1'b0, 1'b0);
      end
      wait_idle(3000, "rst_cfg_n while idle");
    end
    check_counters("rst_cfg_n while idle");
  endtask

  // rst_cfg_n at its minimum length in every cycle of one slot's ingest, six resets per slot 32 cycles apart
  task automatic cfg_reset_ingest_sweep();
    int id;
    int serial;
    longint start;
    for (int shift = 0; shift < 32; shift++) begin
      random_table();
      write_coef(6, 8'($urandom_range(2, 255)), 8'($urandom_range(1, 255)));
      start_engine();
      wait_idle(400, "rst_cfg_n during ingest, setup");
      serial = next_id;
      send(make_descriptor($urandom(), random_mask(6), 4'd6, 8'(shift), 12'h000), normal_plan(), 1'b0, 1'b0);
      while (next_id == serial) begin
        @(posedge clk_core_out);
      end
      id = serial % RING;
      for (int r = 0; r < 6; r++) begin
        start = cycle;
        do begin
          @(posedge clk_core_out);
        end while (!(d_alloc[id] && 192 - d_beats_left[id] >= shift + 32 * r) && cycle - start < 2000);
        #($urandom_range(200, 8200) / 1000.0);
        assert_cfg_reset();
        #(CFG_RESET_MIN_NS);
        rst_cfg_n = 1'b1;
      end
      wait_idle(1000, $sformatf("rst_cfg_n during ingest, shift %0d", shift));
      if (shift % 8 == 7) begin
        check_counters($sformatf("rst_cfg_n during ingest, shift %0d", shift));
      end
    end
    random_coefficients();
    start_engine();
  endtask

  // rst_core_n in mid-traffic with a read whose data is captured at the first clk_cfg edge after the fall, which
  // comes before the second clk_core edge, so the read returns the state from before the reset
  task automatic core_reset_early_read(input bit counter, input bit late);
    logic [11:0] addr;
    logic [31:0] expected;
    string name;
    longint start;
    int reads_done;
    int cfg_edges;
    int performed;
    bit phase_before;
    realtime reset_start;
    addr = counter ? ADDR_SECTOR_COUNT : ADDR_STATUS;
    name = counter ? "SECTOR_COUNT" : "STATUS";
    for (int i = 0; i < 12; i++) begin
      send_random(6, 1'b0, 1'b0);
    end

    // a command held on cmd_valid behind four slots, and a sector after the first one early in its words
    start = cycle;
    do begin
      mid_cycle();
    end while (!(s_cmd_valid && allocated >= 4) && cycle - start < 2000);
    cmd_block = 1'b1;
    cmd_ready = 1'b0;
    do begin
      mid_cycle();
    end while (!(exp_sectors > 0 && s_recon_tvalid && out_word >= 1 && out_word <= 8) && cycle - start < 8000);

    // read address taken at one clk_cfg edge, so the read is performed at the next
    while (rd_state != 0 || wr_state != 0 || wr_request) begin
      mid_cycle();
    end
    reads_done = rd_count;
    rd_addr = addr;
    rd_request = 1'b1;
    while (rd_state != 2) begin
      mid_cycle();
    end
    if (late) begin
      mid_cycle();
    end
    #($urandom_range(0, 3000) / 1000.0);
    if (!(s_recon_tvalid && out_word <= 20 && s_cmd_valid && !cmd_ready && exp_sectors > 0 && allocated > 0)) begin
      fail($sformatf("read before the core reset: no traffic to reset (recon_tvalid %b word %0d cmd_valid %b, %0d sectors, %0d slots)", s_recon_tvalid, out_word, s_cmd_valid, exp_sectors, allocated));
    end
    expected = counter ? 32'(exp_sectors) : {23'h0, 5'(allocated), 1'b0, s_hold_ack, s_cmd_flush, 1'b1};
    reset_start = $realtime;
    assert_core_reset();

    // the clk_cfg edge after which rvalid rises performed the read
    phase_before = s_cfg_phase;
    cfg_edges = 0;
    performed = 0;
    while (rd_count == reads_done) begin
      mid_cycle();
      if (phase_before) begin
        cfg_edges++;
      end
      if (s_rvalid && performed == 0) begin
        performed = cfg_edges;
      end
      phase_before = s_cfg_phase;
      if ($realtime - reset_start > 150.0) begin
        fail("read before the core reset: no read data 150 ns after rst_core_n fell");
        break;
      end
    end
    if (performed != 1) begin
      fail($sformatf("read before the core reset: read data captured at clk_cfg edge %0d after rst_core_n fell, not the first", performed));
    end else if (rd_data !== expected || rd_resp != OKAY) begin
      fail($sformatf("%s read at the first clk_cfg edge after rst_core_n fell: %h response %0d, expected %h from before the reset", name, rd_data, rd_resp, expected));
    end

    #(200.0 - ($realtime - reset_start));
    cmd_block = 1'b0;
    rst_core_n = 1'b1;
    wait_flush_end("read before the core reset");
    wait_idle(12 * 800, "read before the core reset");
    check_counters("read before the core reset");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int progress [3];
    longint start;
    realtime reset_start;
    random_coefficients();
    start_engine();

    // rst_fab_n alone, in mid-traffic
    for (int i = 0; i < 8; i++) begin
      send_random(6, 1'b0, 1'b0);
    end
    cycles(300);
    @(negedge clk_fab);
    #($urandom_range(0, 9));
    rst_fab_n = 1'b0;
    #30;
    rst_fab_n = 1'b1;
    wait_idle(8 * 600, "rst_fab_n");
    check_counters("after rst_fab_n");

    // rst_cfg_n alone, with a member table that is not the default, at three points of a slot's ingest
    progress[0] = 180;
    progress[1] = 100;
    progress[2] = 8;
    for (int n = 0; n < 3; n++) begin
      int target;
      random_table();
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      wait_idle(200, "rst_cfg_n setup");
      for (int i = 0; i < 4; i++) begin
        send_random(6, 1'b1, 1'b0);
      end
      while (host_queue.size() > 0 || cmd_exp.size() > 0) begin
        @(negedge clk_core_out);
      end
      target = exp_out[0];
      start = cycle;
      while (d_beats_left[target] > progress[n] && cycle - start < 4000) begin
        @(negedge clk_core_out);
      end
      random_phase();
      reset_start = $realtime;
      assert_cfg_reset();
      cycles(10);
      for (int i = 0; i < 3; i++) begin
        send_random($urandom_range(2, 8), 1'b0, 1'b0);
      end
      #(CFG_RESET_MIN_NS - ($realtime - reset_start));
      rst_cfg_n = 1'b1;
      // first access after the reset
      axi_read(ADDR_CTRL, data, resp, aborted);
      if (data != 32'h0 || resp != OKAY) begin
        fail($sformatf("CTRL reads %h response %0d just after rst_cfg_n", data, resp));
      end
      reg_expect(ADDR_MEMBER + 12'd8, {23'h0, default_p(2), default_c(2)}, "MEMBER[2] after rst_cfg_n");
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_cfg_n");
      reg_expect(ADDR_COEF + 12'd4, 32'h1, "COEF[1] after rst_cfg_n");
      hold_all_released();
      start = cycle;
      while (allocated > 0 && cycle - start < 4000) begin
        @(negedge clk_core_out);
      end
      cycles(50);
      random_table();
      random_coefficients();
      start_engine();
      wait_idle(4000, "rst_cfg_n");
      check_counters($sformatf("after rst_cfg_n %0d", n));
    end

    cfg_reset_allocation_sweep();
    cfg_reset_idle_table();
    cfg_reset_ingest_sweep();

    // member table rewritten under a slot in flight
    random_table();
    wait_idle(100, "table rewrite setup");
    send_random(6, 1'b1, 1'b0);
    send_random(7, 1'b1, 1'b0);
    wait_held(2, 3000, "table rewrite");
    random_table();
    hold_all_released();
    wait_idle(2000, "table rewrite, old table");
    for (int i = 0; i < 4; i++) begin
      send_random(6, 1'b0, 1'b0);
    end
    wait_idle(4000, "table rewrite, new table");
    check_counters("after a table rewrite");

    // rst_core_n alone, in mid-traffic, with a read during the reset and stale completions
    flush_delay = 40;
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 10; i++) begin
        send_random($urandom_range(4, 8), 1'b0, 1'b0);
      end
      cycles(400 + $urandom_range(0, 200));
      random_phase();
      reset_start = $realtime;
      assert_core_reset();
      stale_accepted = 0;
      axi_read(ADDR_STATUS, data, resp, aborted);
      if ($realtime - reset_start >= 200.0) begin
        fail("AXI4-Lite read of STATUS issued during rst_core_n did not complete during the reset");
      end else if (!data[3]) begin
        fail($sformatf("STATUS reads %h during rst_core_n, CORE_RESET clear", data));
      end
      reg_expect(ADDR_SECTOR_COUNT, 32'h0, "SECTOR_COUNT during rst_core_n");
      send_random(6, 1'b0, 1'b0);
      send_random(5, 1'b0, 1'b0);
      if ($realtime - reset_start < 200.0) begin
        #(200.0 - ($realtime - reset_start));
      end
      rst_core_n = 1'b1;
      cycles(12);
      reg_read(ADDR_STATUS, data);
      if (flush_state == 1 && !data[1]) begin
        fail($sformatf("STATUS reads %h while cmd_flush is high, FLUSH clear", data));
      end
      wait_flush_end("rst_core_n");
      if (stale_accepted == 0) begin
        fail("no stale completion beat was sent during the flush");
      end
      wait_idle(8000, "after rst_core_n");
      check_counters($sformatf("after rst_core_n %0d", n));
    end
    flush_delay = 0;

    // rst_core_n alone, in mid-traffic, with STATUS and SECTOR_COUNT read as it falls
    core_reset_early_read(1'b0, 1'b0);
    core_reset_early_read(1'b0, 1'b1);
    core_reset_early_read(1'b1, 1'b0);
    core_reset_early_read(1'b1, 1'b1);
  endtask

  bit firmware_stop = 1'b0;

  task automatic firmware_poll(input int count);
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    for (int i = 0; i < count && !firmware_stop; i++) begin
      case ($urandom_range(0, 3))
        0: axi_read(ADDR_STATUS, data, resp, aborted);
        1: axi_read(ADDR_SECTOR_COUNT, data, resp, aborted);
        2: axi_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, resp, aborted);
        default: axi_read(ADDR_COEF + 12'(4 * $urandom_range(0, 15)), data, resp, aborted);
      endcase
    end
  endtask

  // half a cycle into the cycle that core_step has just sampled
  task automatic mid_cycle();
    @(negedge clk_core_out);
    #0.5;
  endtask

  task automatic core_reset_pulse();
    random_phase();
    assert_core_reset();
    #(200.0 + $urandom_range(0, 5000) / 1000.0);
    rst_core_n = 1'b1;
  endtask

  // a second core reset a number of cycles after the flush of the first one has ended
  task automatic reset_after_flush(input int offset, output int outstanding);
    for (int i = 0; i < 8; i++) begin
      send_random($urandom_range(4, 8), 1'b0, 1'b0);
    end
    cycles(200 + $urandom_range(0, 100));
    core_reset_pulse();
    // descriptors that wait for the end of the flush
    for (int i = 0; i < 4; i++) begin
      send_random($urandom_range(2, 8), 1'b0, 1'b0);
    end
    do begin
      mid_cycle();
    end while (s_cmd_flush);
    repeat (offset) begin
      mid_cycle();
    end
    #($urandom_range(0, 3000) / 1000.0);
    outstanding = reads.size();
    assert_core_reset();
    #(200.0 + $urandom_range(0, 5000) / 1000.0);
    rst_core_n = 1'b1;
    wait_flush_end($sformatf("core reset %0d cycles after a flush", offset));
    for (int i = 0; i < 3; i++) begin
      send_random($urandom_range(2, 8), 1'b0, 1'b0);
    end
    wait_idle(12000, $sformatf("core reset %0d cycles after a flush", offset));
    check_counters($sformatf("core reset %0d cycles after a flush", offset));
  endtask

  // slot protocol cases flush_done_still_high and reset_without_flush: a core reset in the cycle after the
  // first command of slot 0, the stale beats of that read during the flush, and slot 0 used again
  task automatic reset_after_first_command(input bit after_flush);
    int serial;
    int x;
    int commands;
    wait_idle(8000, "reset after the first command, setup");
    if (after_flush) begin
      core_reset_pulse();
    end
    serial = next_id;
    send(make_descriptor($urandom(), 8'b0000_0001 | random_mask(2), 4'($urandom()), 8'hD0 + 8'(after_flush), 12'h000), normal_plan(), 1'b0, 1'b0);
    while (next_id == serial) begin
      mid_cycle();
    end
    x = serial % RING;
    commands = d_commands_left[x];
    while (d_commands_left[x] == commands) begin
      mid_cycle();
    end
    if (d_slot[x] != 4'd0) begin
      fail($sformatf("reset after the first command: slot %0d, expected slot 0", d_slot[x]));
    end
    #($urandom_range(0, 3000) / 1000.0);
    assert_core_reset();
    #(200.0 + $urandom_range(0, 5000) / 1000.0);
    rst_core_n = 1'b1;
    wait_flush_end("reset after the first command");
    send(make_descriptor($urandom(), 8'b0000_0001 | random_mask(2), 4'($urandom()), 8'hD2, 12'h000), normal_plan(), 1'b0, 1'b0);
    wait_idle(4000, "reset after the first command");
    check_counters("reset after the first command");
  endtask

  // slot protocol case slot_reuse_after_reset: member 0 of slot 0 read in full, core reset, then slot 0 again
  // with member 0 ending on beat 0, so word 0 holds the new beat alone and the other words are zero
  task automatic slot_reuse_after_reset();
    int serial;
    int x;
    int waited;
    logic [63:0] plan;
    bit pending;
    wait_idle(8000, "slot reuse after a reset, setup");
    serial = next_id;
    send(make_descriptor($urandom(), 8'b0000_0011, 4'($urandom()), 8'hD4, 12'h000), normal_plan(), 1'b0, 1'b0);
    while (next_id == serial) begin
      mid_cycle();
    end
    x = serial % RING;
    while (d_commands_left[x] == 2) begin
      mid_cycle();
    end
    // member 1's command is held back
    cmd_block = 1'b1;
    cmd_ready = 1'b0;
    waited = 0;
    do begin
      mid_cycle();
      waited++;
      pending = 1'b0;
      foreach (reads[i]) begin
        if (r_desc[reads[i]] == x) begin
          pending = 1'b1;
        end
      end
    end while (pending && waited < 400);
    if (d_beats_left[x] != 32 || d_commands_left[x] != 1) begin
      fail($sformatf("slot reuse after a reset: %0d beats and %0d commands left, expected 32 and 1", d_beats_left[x], d_commands_left[x]));
    end
    cycles(10);
    random_phase();
    assert_core_reset();
    #(200.0 + $urandom_range(0, 5000) / 1000.0);
    rst_core_n = 1'b1;
    cmd_block = 1'b0;
    wait_flush_end("slot reuse after a reset");
    plan = normal_plan();
    plan[7:0] = 8'd0;
    send(make_descriptor($urandom(), 8'b0000_0001, 4'($urandom()), 8'hD5, 12'h000), plan, 1'b0, 1'b0);
    wait_idle(4000, "slot reuse after a reset");
    check_counters("slot reuse after a reset");
  endtask

  // the flush handshake at its edges, with the drive-port switch lowering cpl_flush_done as late as it may
  task automatic flush_edges();
    int outstanding;
    int with_reads;
    with_reads = 0;
    flush_lower_late = 1'b1;
    random_table();
    random_coefficients();
    start_engine();
    for (int offset = 0; offset <= 6; offset++) begin
      reset_after_flush(offset, outstanding);
      $display("core reset %0d cycles after a flush: %0d reads outstanding, %0d stale beats taken in all", offset, outstanding, stale_accepted);
      if (outstanding > 0) begin
        with_reads++;
      end
    end
    if (with_reads == 0) begin
      fail("core reset after a flush: no reset found reads outstanding");
    end
    reset_after_first_command(1'b1);
    reset_after_first_command(1'b0);
    slot_reuse_after_reset();
    flush_lower_late = 1'b0;
  endtask

  task automatic run_resets_together();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    for (int n = 0; n < 4; n++) begin
      random_table();
      random_coefficients();
      start_engine();
      if (n == 2) begin
        hold_req = 1'b1;
      end
      desc_gap_pct = 20;
      cpl_idle_pct = 10;
      for (int i = 0; i < 12; i++) begin
        send_random($urandom_range(1, 8), 1'b0, 1'b0);
      end
      firmware_stop = 1'b0;
      fork
        firmware_poll(40);
      join_none
      #($urandom_range(300, 3000));
      #($urandom_range(0, 999) / 100.0);
      firmware_stop = 1'b1;
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      rst_fab_n = 1'b0;
      cfg_reset_event();
      case (n)
        0: begin
          #(CFG_RESET_MIN_NS);
          rst_fab_n = 1'b1;
          rst_cfg_n = 1'b1;
          rst_core_n = 1'b1;
        end
        1: begin
          #30;
          rst_fab_n = 1'b1;
          #170;
          rst_core_n = 1'b1;
          #(CFG_RESET_MIN_NS - 200.0);
          rst_cfg_n = 1'b1;
        end
        2: begin
          #200;
          rst_core_n = 1'b1;
          #(CFG_RESET_MIN_NS - 200.0 + $urandom_range(0, 50));
          rst_cfg_n = 1'b1;
          #($urandom_range(0, 50));
          rst_fab_n = 1'b1;
        end
        default: begin
          #(CFG_RESET_MIN_NS + $urandom_range(0, 60));
          rst_cfg_n = 1'b1;
          #($urandom_range(0, 20));
          rst_fab_n = 1'b1;
          #($urandom_range(0, 20));
          rst_core_n = 1'b1;
        end
      endcase
      while (wr_state != 0 || rd_state != 0 || wr_request || rd_request) begin
        #1;
      end
      axi_read(ADDR_CTRL, data, resp, aborted);
      if (data != 32'h0 || resp != OKAY) begin
        fail($sformatf("CTRL reads %h response %0d just after the resets", data, resp));
      end
      wait_flush_end("resets together");
      reg_expect(ADDR_SECTOR_COUNT, 32'h0, "SECTOR_COUNT after the resets");
      if (n == 2) begin
        hold_req = 1'b0;
      end
      random_table();
      random_coefficients();
      start_engine();
      wait_idle(12 * 1200, "resets together");
      desc_gap_pct = 0;
      cpl_idle_pct = 0;
      for (int i = 0; i < 3; i++) begin
        send_random(6, 1'b0, 1'b0);
      end
      wait_idle(3000, "resets together, after");
      check_counters($sformatf("resets together %0d", n));
    end
    flush_edges();
    $display("FIGURE switch_after_reset_max_ns %0.3f", switch_reset_max);
  endtask

  bit feeder_on = 1'b0;
  int feeder_sent = 0;

  // sustained load of stripes with members 1 and 4 lost
  always @(negedge clk_core_out) begin
    host_item_t item;
    if (feeder_on && host_queue.size() < 4) begin
      item.descriptor = make_descriptor($urandom(), 8'hED, 4'd3, 8'(feeder_sent), 12'h000);
      item.plan = normal_plan();
      item.hold = 1'b0;
      item.scripted = 1'b0;
      item.stripe = 1'b1;
      item.target = 4'd1;
      item.ka = 8'hFF;
      host_queue.push_back(item);
      feeder_sent++;
    end
  end

  // wait for a time from which clk_full rises after full_phase and clk_hold after hold_phase, modulo their periods
  task automatic align_clocks(input real full_phase, input real hold_phase);
    realtime start;
    real offset;
    forever begin
      @(posedge clk_hold);
      start = $realtime + period_hold - hold_phase;
      offset = t_full_rise - start - full_phase;
      offset = offset - period_full * $floor(offset / period_full + 0.5);
      if (offset > -0.02 && offset < 0.02) begin
        break;
      end
    end
    #(start - $realtime);
  endtask

  // hold_req steady for 500 ns: the clock runs from the source that it asks for, and hold_ack follows it
  task automatic expect_settled();
    #500;
    if ($realtime - t_core_rise > CORE_GAP_MAX_NS) begin
      fail($sformatf("%s: no clk_core_out rising edge for %0.3f ns", bounce_case, $realtime - t_core_rise));
    end
    if (source != (hold_req ? SOURCE_HOLD : SOURCE_FULL)) begin
      fail($sformatf("%s: clk_core_out runs from %s with hold_req %b for 500 ns", bounce_case, (source == SOURCE_HOLD) ? "clk_hold" : "clk_full", hold_req));
    end
    if (s_hold_ack != hold_req) begin
      fail($sformatf("%s: hold_ack %b with hold_req %b for 500 ns", bounce_case, s_hold_ack, hold_req));
    end
  endtask

  // hold_req high for width, low for gap, then high until it settles, and back to clk_full
  task automatic turned_back_pulse(input real width, input real gap);
    hold_req = 1'b1;
    #(width);
    hold_req = 1'b0;
    #(gap);
    hold_req = 1'b1;
    expect_settled();
    hold_req = 1'b0;
    expect_settled();
  endtask

  // hold_req toggled every 30 ns, rising at 0 and falling for the last time at 870 ns
  task automatic hold_req_train();
    for (int n = 0; n < 15; n++) begin
      hold_req = 1'b1;
      #30;
      hold_req = 1'b0;
      #30;
    end
  endtask

  task automatic switch_turned_back();
    bounce_on = 1'b1;

    // a pulse of 8.4 ns and a new rise 37.3 ns after it. The outcome depends on the clock phases, so clk_full
    // rises 6.035 ns and clk_hold 10 ns after the first change of hold_req.
    bounce_case = "hold_req turned back once";
    align_clocks(6.035, 10.0);
    turned_back_pulse(8.4, 37.3);

    // pulses of 1 to 24 ns, each followed by a new rise 4 to 90 ns later
    for (int width = 1; width <= 24; width++) begin
      for (int step = 0; step <= 10; step++) begin
        bounce_case = $sformatf("hold_req pulse of %0d ns and a new rise %0.1f ns after it", width, 4.0 + 8.6 * step);
        #($urandom_range(0, 20000) / 1000.0);
        turned_back_pulse(width, 4.0 + 8.6 * step);
      end
    end

    // a train of 30 ns toggles, clk_full rising 7 ns and clk_hold 4.3 ns after its start
    bounce_case = "hold_req toggled every 30 ns";
    align_clocks(7.0, 4.3);
    hold_req_train();
    expect_settled();

    // the same train with rst_cfg_n at its minimum length in it
    bounce_case = "hold_req toggled every 30 ns with rst_cfg_n";
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    write_coef(1, 8'h5A, 8'h5A);
    align_clocks(7.0, 4.3);
    fork
      hold_req_train();
      begin
        #375;
        assert_cfg_reset();
        #(CFG_RESET_MIN_NS);
        rst_cfg_n = 1'b1;
      end
    join
    expect_settled();
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_cfg_n in a hold_req train");
    reg_expect(ADDR_COEF + 12'd4, 32'h1, "COEF[1] after rst_cfg_n in a hold_req train");
    bounce_on = 1'b0;
    $display("FIGURE switch_bounce_gap_max_ns %0.3f", bounce_gap_max);
  endtask

  task automatic run_switch();
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] denominator;
    logic [31:0] data;
    denominator = gf_pow(8'h02, 1) ^ gf_pow(8'h02, 4);
    a = gf_mul(gf_pow(8'h02, 4), gf_inv(denominator));
    b = gf_inv(denominator);
    write_coef(3, a, b);
    start_engine();
    feeder_on = 1'b1;
    cycles(200);
    for (int n = 0; n < 10; n++) begin
      // a long request
      #($urandom_range(0, 20000) / 1000.0);
      hold_req = 1'b1;
      #($urandom_range(400, 1200));
      if (!s_hold_ack) begin
        fail("hold_ack still low long after hold_req");
      end
      reg_read(ADDR_STATUS, data);
      if (!data[2]) begin
        fail($sformatf("STATUS reads %h on clk_hold, HOLD clear", data));
      end
      #($urandom_range(0, 20000) / 1000.0);
      hold_req = 1'b0;
      #($urandom_range(400, 900));
      if (s_hold_ack) begin
        fail("hold_ack still high long after hold_req fell");
      end
      // a short pulse
      #($urandom_range(0, 20000) / 1000.0);
      hold_req = 1'b1;
      #($urandom_range(1000, 150000) / 1000.0);
      hold_req = 1'b0;
      #($urandom_range(400, 700));
    end
    // core resets with hold_req high, released at random phases, each back on clk_hold 100 to 140 ns later
    for (int n = 0; n < 4; n++) begin
      hold_req = 1'b1;
      #($urandom_range(400, 800));
      random_phase();
      assert_core_reset();
      #(200.0 + $urandom_range(0, 20000) / 1000.0);
      rst_core_n = 1'b1;
      #400;
      if (!s_hold_ack) begin
        fail("hold_ack low 400 ns after a core reset with hold_req high");
      end
      wait_flush_end("switch, core reset");
      start_engine();
      hold_req = 1'b0;
      #($urandom_range(400, 800));
    end
    if (reset_returns + unclear_changes < 4) begin
      fail($sformatf("switch: %0d of 4 returns to clk_hold after a core reset were measured", reset_returns));
    end

    // hold_req raised with the release
    // The first release comes 1 ps after a clk_hold rising edge, so the hold side sees it one cycle later. This is
    // the longest switch from hold_req without metastability.
    for (int n = 0; n < 4; n++) begin
      random_phase();
      assert_core_reset();
      #(200.0 + $urandom_range(0, 20000) / 1000.0);
      @(posedge clk_hold);
      #((n == 0) ? 0.001 : $urandom_range(1, 19999) / 1000.0);
      rst_core_n = 1'b1;
      hold_req = 1'b1;
      #400;
      if (!s_hold_ack) begin
        fail("hold_ack low 400 ns after hold_req rose with the release of a core reset");
      end
      wait_flush_end("switch, hold_req with the release");
      start_engine();
      hold_req = 1'b0;
      #($urandom_range(400, 800));
    end
    if (hold_req_after_reset < 4) begin
      fail($sformatf("switch: %0d of 4 switches asked with the release of a core reset were measured", hold_req_after_reset));
    end
    feeder_on = 1'b0;
    wait_idle(20000, "switch");
    $display("FIGURE switch_gap_to_hold_min_ns %0.3f", gap_hold_min);
    $display("FIGURE switch_gap_to_full_min_ns %0.3f", gap_full_min);
    $display("FIGURE switch_after_reset_min_ns %0.3f", switch_reset_min);
    $display("FIGURE switch_after_reset_from_hold_req_max_ns %0.3f", hold_req_after_reset_max);
    $display("FIGURE switch_max_ns %0.3f", switch_max);
    $display("FIGURE clk_core_min_high_ns %0.3f", min_high);
    $display("FIGURE clk_core_min_low_ns %0.3f", min_low);
    if (switches_to_hold < 10 || switches_to_full < 10) begin
      fail($sformatf("switch: %0d switches to clk_hold and %0d to clk_full, ten each expected", switches_to_hold, switches_to_full));
    end
    if (sectors_received < 8) begin
      fail($sformatf("switch: only %0d sectors under load", sectors_received));
    end
    check_counters("switch");
    switch_turned_back();
  endtask

  task automatic run_fabric();
    for (int i = 0; i < 6; i++) begin
      send_random(6, 1'b0, 1'b0);
    end
    start_engine();
    for (int n = 0; n < 6; n++) begin
      #($urandom_range(100, 400));
      #($urandom_range(0, 9999) / 1000.0);
      rst_fab_n = 1'b0;
      #30;
      rst_fab_n = 1'b1;
    end
    random_phase();
    assert_core_reset();
    #200;
    rst_core_n = 1'b1;
    wait_flush_end("fabric");
    for (int i = 0; i < 4; i++) begin
      send_random(6, 1'b0, 1'b0);
    end
    #($urandom_range(100, 400));
    rst_fab_n = 1'b0;
    #($urandom_range(30, 60));
    rst_fab_n = 1'b1;
    #500;
    if (fab_checked < 100) begin
      fail($sformatf("fabric: only %0d cycles checked", fab_checked));
    end
    wait_idle(6000, "fabric");
    check_counters("fabric");
  endtask

  task automatic run_known_answer();
    host_item_t item;
    int count;
    int outputs;
    $readmemh("tests/cases/known_answer_config.hex", ka_config);
    $readmemh("tests/cases/known_answer_descriptors.hex", ka_descriptors);
    $readmemh("tests/cases/known_answer_data.hex", ka_data);
    $readmemh("tests/cases/known_answer_expected.hex", ka_expected);
    $readmemh("tests/cases/known_answer_user.hex", ka_user);
    count = int'(ka_config[24]);
    outputs = int'(ka_config[25]);
    if (count < 1 || count > KA_DESCRIPTORS) begin
      fail($sformatf("known answer: %0d descriptors in tests/cases", count));
      return;
    end
    for (int m = 0; m < 8; m++) begin
      write_member(m, ka_config[m][7:0], ka_config[m][8]);
    end
    for (int s = 0; s < 16; s++) begin
      write_coef(s, ka_config[8 + s][7:0], ka_config[8 + s][15:8]);
    end
    start_engine();
    cpl_idle_pct = 10;
    for (int i = 0; i < count; i++) begin
      item.descriptor = ka_descriptors[i][63:0];
      item.plan = ka_descriptors[i][127:64];
      item.hold = 1'b0;
      item.scripted = 1'b0;
      item.stripe = 1'b0;
      item.target = 4'hF;
      item.ka = 8'(i);
      host_queue.push_back(item);
    end
    wait_idle(count * 1000, "known answer");
    if (ka_outputs != outputs) begin
      fail($sformatf("known answer: %0d sectors, the model gives %0d", ka_outputs, outputs));
    end
    reg_expect(ADDR_SECTOR_COUNT, ka_config[26], "known answer SECTOR_COUNT");
    reg_expect(ADDR_CPL_ERROR_COUNT, ka_config[27], "known answer CPL_ERROR_COUNT");
    reg_expect(ADDR_DESC_ERROR_COUNT, ka_config[28], "known answer DESC_ERROR_COUNT");
    reg_expect(ADDR_IRQ_STATUS, ka_config[29], "known answer IRQ_STATUS");
    check_counters("known answer");
  endtask

  // run selection

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!gf_self_check()) begin
      fail("the bench's own GF(2^8) arithmetic is wrong");
    end
    case (test_name)
      "switch": limit = 500000;
      "resets_together": limit = 200000;
      "resets": limit = 400000;
      default: limit = 150000;
    endcase
    fork
      begin
        #(limit);
        $fatal(1, "BENCH FAIL run=%s: watchdog at %0.0f ns", test_name, limit);
      end
      begin
        forever begin
          @(negedge clk_core_out);
          if (checks_on && exp_out.size() > 0 && cycle - last_progress > 6000) begin
            fail($sformatf("no completion beat or output word for 6000 cycles with %0d sectors outstanding", exp_out.size()));
            last_progress = cycle;
          end
          if (exp_out.size() == 0) begin
            last_progress = cycle;
          end
        end
      end
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "forwarding": run_forwarding();
      "backtoback": run_backtoback();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "events": run_events();
      "resets": run_resets();
      "resets_together": run_resets_together();
      "switch": run_switch();
      "fabric": run_fabric();
      "known_answer": run_known_answer();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    cycles(20);
    if (exp_out.size() != 0 || reads.size() != 0) begin
      fail($sformatf("%0d sectors and %0d reads left at the end", exp_out.size(), reads.size()));
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL run=%s: %0d errors", test_name, errors);
    end
    $display("sectors %0d, completion beats %0d, descriptors %0d", sectors_received, beats_accepted, desc_accepted);
    $display("BENCH PASS");
    $finish;
  end

endmodule
