`include "fdr_tb_pkg.sv"

module mukdahan_fdr_tb;
  import fdr_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.888;
  real hclk_period_ns = 2.5;
  real clk_offset_ns = 0.0;
  real hclk_offset_ns = 0.0;
  real watchdog_ns = 60000.0;
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         fe_valid = 1'b0;
  logic [WIDTH-1:0] fe_data = '0;
  logic         xbi_valid = 1'b0;
  logic [WIDTH-1:0] xbi_data = '0;
  logic         te_smp_valid;
  logic [WIDTH-1:0] te_smp_data;
  logic         te_smp_last;
  logic         te_smp_ready = 1'b0;
  logic         te_bin_valid = 1'b0;
  logic [WIDTH-1:0] te_bin_data = '0;
  logic         te_bin_last = 1'b0;
  logic         te_bin_ready;
  logic         eq_valid;
  logic [WIDTH-1:0] eq_data;
  logic         eq_last;
  logic         eq_ready = 1'b0;
  logic         tc_valid = 1'b0;
  logic [23:0]  tc_data = '0;
  logic         xbo_valid;
  logic [WIDTH-1:0] xbo_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Interconnect: the data phase of a transfer to another slave takes its ready from that slave
  logic foreign_dphase = 1'b0;
  logic foreign_ready = 1'b1;
  assign ahb_hready = foreign_dphase ? foreign_ready : ahb_hreadyout;

`ifdef FDR_TB_LANES
  mukdahan_fdr #(
    .LANES (LANES)
  ) dut (
`else
  mukdahan_fdr dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fe_valid      (fe_valid),
    .fe_data       (fe_data),
    .xbi_valid     (xbi_valid),
    .xbi_data      (xbi_data),
    .te_smp_valid  (te_smp_valid),
    .te_smp_data   (te_smp_data),
    .te_smp_last   (te_smp_last),
    .te_smp_ready  (te_smp_ready),
    .te_bin_valid  (te_bin_valid),
    .te_bin_data   (te_bin_data),
    .te_bin_last   (te_bin_last),
    .te_bin_ready  (te_bin_ready),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_last       (eq_last),
    .eq_ready      (eq_ready),
    .tc_valid      (tc_valid),
    .tc_data       (tc_data),
    .xbo_valid     (xbo_valid),
    .xbo_data      (xbo_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS AND VERDICT
  int error_count = 0;
  bit finished = 1'b0;
  longint cyc = 0;                      // clk edges since time 0
  longint hcyc = 0;                     // hclk edges since time 0

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, cyc, message);
    if (error_count == 30)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("note: %s", message);
  endfunction

  function automatic logic [31:0] random32();
    return next_random(random_state);
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % limit);
  endfunction

  function automatic logic [WIDTH-1:0] random_beat();
    logic [WIDTH-1:0] beat;
    for (int lane = 0; lane < LANES; lane++)
      beat[32*lane +: 32] = random32();
    return beat;
  endfunction

  // CORE-SIDE STATE
  // Samples of the ports, as they stood in the cycle before the current clk edge
  logic         s_rst_n;
  logic         s_fe_valid;
  logic [WIDTH-1:0] s_fe_data;
  logic         s_tc_valid;
  logic [23:0]  s_tc_data;
  logic         s_smp_valid;
  logic [WIDTH-1:0] s_smp_data;
  logic         s_smp_last;
  logic         s_smp_ready;
  logic         s_bin_valid;
  logic [WIDTH-1:0] s_bin_data;
  logic         s_bin_last;
  logic         s_bin_ready;
  logic         s_eq_valid;
  logic [WIDTH-1:0] s_eq_data;
  logic         s_eq_last;
  logic         s_eq_ready;
  logic         s_xbi_valid;
  logic [WIDTH-1:0] s_xbi_data;
  logic         s_xbo_valid;
  logic [WIDTH-1:0] s_xbo_data;

  real last_clk_edge_ns = 0.0;

  // Reset synchronizer as the core sees it: the core is in reset at an edge when rst_q2 was 0
  bit rst_q1 = 1'b1;
  bit rst_q2 = 1'b1;
  bit checks_armed = 1'b0;
  bit last_edge_reset = 1'b0;
  bit previous_checked = 1'b0;
  longint core_resets = 0;

  // Input side
  longint nsc = 0;                      // clk edges without stall
  longint stall_edges = 0;
  bit stall_m = 1'b0;
  bit enable_m = 1'b0;
  logic signed [31:0] drift_m = '0;
  logic signed [31:0] acc_m = '0;
  int corr_m = 0;
  bit feq_valid_m = 1'b0;
  logic [WIDTH-1:0] feq_data_m = '0;
  bit tcq_valid_m = 1'b0;
  logic [23:0] tcq_data_m = '0;
  longint w_m = 0;
  longint p_m = 0;
  longint pn_m = 0;
  bit busy_m = 1'b0;
  int beat_m = 0;
  logic [31:0] ring_m [RING_SAMPLES];
  logic signed [31:0] mu_fifo [$];
  int bin_m = 0;
  bit start_now = 1'b0;
  longint blocks_started = 0;
  int inserted_m = 0;
  int deleted_m = 0;
  int overflow_m = 0;
  int framing_m = 0;
  int corrections_saturated = 0;
  longint max_occupancy = 0;

  longint reset_edges = 0;
  longint smp_taken_in_reset = 0;       // te_smp beats taken at an edge at which the core enters reset

  // Deferred enable: while the input streams, the edge at which the core's enable acts is not known to the
  // bench, so the model keeps discarding and records each edge, and replays them from the first beat that
  // the first te_smp beat shows was written
  typedef struct {
    longint       cyc;
    longint       nsc;
    bit           stall;
    bit           fe_valid;
    logic [WIDTH-1:0] fe_data;
    bit           tc_valid;
    logic [23:0]  tc_data;
    bit           bin_ready;
    bit           bin_hs;
  } await_edge_t;

  await_edge_t await_edges [$];
  bit await_active = 1'b0;
  bit await_on_reset = 1'b0;            // start a deferred enable at every core reset edge
  logic signed [31:0] await_drift = '0;
  int await_corr = 0;
  longint await_low_cyc = 0;            // the first written beat is written after this edge
  longint await_high_cyc = -1;          // edge of the STATUS read that showed BUSY 0
  longint await_resolved = 0;

  // Sample order on te_smp, from the sample numbers that the front end put into the words
  bit seq_active = 1'b0;
  bit seq_restart = 1'b1;
  logic [31:0] seq_base = '0;
  logic [31:0] seq_floor = '0;          // first sample sent after the enable was requested
  longint seq_beats = 0;

  // Block records, indexed by block number since time 0
  longint blk_p [$];
  logic signed [31:0] blk_mu [$];
  int blk_hop [$];
  longint blk_cyc [$];

  typedef struct {
    logic [WIDTH-1:0] data;
    bit           last;
    int           index;
    longint       nsc;
    longint       block;
  } smp_beat_t;

  typedef struct {
    logic [WIDTH-1:0] data;
    bit           last;
    int           index;
    longint       nsc;
    longint       block;
  } eq_beat_t;

  smp_beat_t exp_smp [$];
  eq_beat_t exp_eq [$];
  bit smp_front_seen = 1'b0;
  bit eq_front_seen = 1'b0;
  int smp_presented_index = -1;
  int last_smp_taken_index = -1;
  longint last_smp_taken_block = -1;
  longint bin_block_m = 0;              // blocks whose bins have all been taken since time 0
  longint smp_taken = 0;
  longint eq_taken = 0;
  longint bins_taken = 0;
  int smp_latency_max = 0;
  int eq_latency_max = 0;

  // Throughput measurement
  bit measuring = 1'b0;
  longint smp_first_cyc [$];
  longint eq_first_cyc [$];

  // Output hold tracking
  logic         prev_smp_valid = 1'b0;
  logic         prev_smp_ready = 1'b0;
  logic [WIDTH-1:0] prev_smp_data = '0;
  logic         prev_smp_last = 1'b0;
  logic         prev_eq_valid = 1'b0;
  logic         prev_eq_ready = 1'b0;
  logic [WIDTH-1:0] prev_eq_data = '0;
  logic         prev_eq_last = 1'b0;

  // Crossing bus model
  bit xw_valid = 1'b0;
  bit xw_known = 1'b0;
  logic [WIDTH-1:0] xw_data = '0;
  bit xe_valid = 1'b0;
  bit xe_known = 1'b0;
  logic [WIDTH-1:0] xe_data = '0;
  longint xbo_beats = 0;

  // Tables as loaded, and the fabric's registers
  logic [31:0] table_m [4][256];
  logic [31:0] table_addr_m = '0;
  logic [31:0] ctrl_reg_m = '0;
  logic [31:0] drift_reg_m = '0;
  int table_commands = 0;               // TABLE_DATA transfers not yet answered
  real table_done_ns = -1000.0;

  // TRANSFORM ENGINE MODEL
  int eng_smp_mode = 0;                 // 0 ready, 1 random, 2 after valid, 3 held low
  int eng_smp_pct = 100;
  int eng_delay = 20;
  int eng_depth = 0;
  int eng_gap_pct = 0;
  int eng_flush = 300;
  bit eng_hold = 1'b0;
  bit eng_junk = 1'b0;
  bit eng_vector_bins = 1'b0;
  int eng_bin_style = 0;                // 0 uniform, 1 mixed with small and full-scale values
  longint eng_vector_base = 0;
  int eng_bad_last = 0;                 // 1 corrupt te_bin_last on some beats, 2 on every beat of the budget
  int eng_bad_budget = 0;               // beats left to corrupt in mode 2
  longint eng_rx_blocks = 0;
  int eng_rx_beat = 0;
  longint eng_rx_last_cyc = 0;
  longint eng_pend_cyc [$];
  longint eng_pend_block [$];
  int eng_tx_beat = 0;
  longint eng_tx_blocks = 0;
  bit eng_bin_valid = 1'b0;
  logic [WIDTH-1:0] eng_bin_data = '0;
  bit eng_bin_last = 1'b0;
  bit eng_smp_ready_n = 1'b0;
  int bad_last_sent = 0;
  longint eng_epoch_base = 0;           // blocks received before the last core reset
  longint eng_junk_edges = 0;

  // Directed te_smp_ready drop: low from the handshake of beat pos-1 until beat pos was seen len times
  bit smp_drop_armed = 1'b0;
  bit smp_drop_active = 1'b0;
  int smp_drop_pos = 0;
  int smp_drop_len = 0;
  int smp_drop_residue = -1;            // for pos 0: only before a block whose p mod 8 matches
  int smp_drop_seen = 0;
  longint smp_drops_done = 0;

  // EQUALIZER SINK
  int eq_mode = 0;                      // 0 ready, 1 random, 2 after valid, 3 held low
  int eq_pct = 100;
  int ready_persistence = 0;            // percent of cycles in which a random ready keeps its value
  bit eq_drop_armed = 1'b0;
  int eq_drop_offset = 0;
  int eq_drop_len = 0;
  longint eq_drop_from = -1;
  longint eq_drop_to = -1;
  longint eq_drops_done = 0;
  int clean_edges = 0;
  bit eq_ready_n = 1'b0;

  // FRONT END AND CORRECTION DRIVERS
  int fe_mode = 0;                      // 0 off, 1 three in four, 2 random, 3 vector, 4 full-rate words
  int fe_permille = 750;
  bit hold_idle_data = 1'b0;           // idle inputs keep their last beat, as a real source would
  longint fe_phase = 0;
  logic [31:0] fe_counter = 32'h0;
  logic [31:0] fe_salt = 32'h0;
  longint fe_beats_left = -1;           // stop after this many beats (-1: no limit)
  longint fe_beats_sent = 0;
  int fe_vec_pos = 0;
  int fe_vec_end = 0;
  longint fr_cycle = 0;
  longint fr_cycles = 0;
  longint fr_sent = 0;
  longint fr_edge0 = -1;
  bit fe_valid_n = 1'b0;
  logic [WIDTH-1:0] fe_data_n = '0;

  int tc_mode = 0;                      // 0 off, 1 random in beats 8 to 39, 2 random in any cycle
  int tc_at_start = 0;                  // tc beats registered at a block start edge
  int tc_pct = 20;
  int tc_queue [$];
  longint tc_sent = 0;
  bit tc_valid_n = 1'b0;
  logic [23:0] tc_data_n = '0;

  int xbi_pct = 50;
  bit xbi_valid_n = 1'b0;
  logic [WIDTH-1:0] xbi_data_n = '0;

  // VECTOR CASES
  logic [31:0]  vec_info [16];
  logic [31:0]  vec_seg [64];
  logic [31:0]  vec_blk [1024];
  logic [31:0]  vec_tab [1024];
  logic [WIDTH-1:0] vec_in [4096];
  logic [WIDTH-1:0] vec_smp [8192];
  logic [WIDTH-1:0] vec_bin [8192];
  logic [WIDTH-1:0] vec_eq [8192];
  logic [31:0]  vec_q15 [256];
  logic [31:0]  vec_regs [32];
  logic [31:0]  fr_info [8];
  logic [31:0]  fr_blocks [16384];
  bit vec_active = 1'b0;
  longint vec_block_base = 0;
  longint vec_w_base = 0;
  longint vec_smp_pos = 0;
  longint vec_eq_pos = 0;
  int vec_blocks = 0;
  bit vec_tc_active = 1'b0;
  bit fr_active = 1'b0;
  longint fr_block_base = 0;
  longint fr_w_base = 0;
  int fr_check_blocks = 0;
  int fr_checked = 0;

  // CLK DOMAIN: SAMPLE, CHECK, MODEL, DRIVE
  task automatic sample_ports();
    s_rst_n = rst_n;
    s_fe_valid = fe_valid;
    s_fe_data = fe_data;
    s_tc_valid = tc_valid;
    s_tc_data = tc_data;
    s_smp_valid = te_smp_valid;
    s_smp_data = te_smp_data;
    s_smp_last = te_smp_last;
    s_smp_ready = te_smp_ready;
    s_bin_valid = te_bin_valid;
    s_bin_data = te_bin_data;
    s_bin_last = te_bin_last;
    s_bin_ready = te_bin_ready;
    s_eq_valid = eq_valid;
    s_eq_data = eq_data;
    s_eq_last = eq_last;
    s_eq_ready = eq_ready;
    s_xbi_valid = xbi_valid;
    s_xbi_data = xbi_data;
    s_xbo_valid = xbo_valid;
    s_xbo_data = xbo_data;
  endtask

  function automatic bit table_relaxed();
    return (table_commands > 0) || ($realtime - table_done_ns < 60.0);
  endfunction

  task automatic check_outputs();
    bit expected_ready;
    int latency;

    if (await_active && s_smp_valid)
      await_resolve();

    // no unknown control output, nor data output while valid
    if ($isunknown(te_smp_valid) || $isunknown(te_bin_ready) || $isunknown(eq_valid) || $isunknown(xbo_valid))
      fail("control output unknown after reset");
    if (s_smp_valid && $isunknown({s_smp_data, s_smp_last}))
      fail("te_smp beat unknown");
    if (s_eq_valid && $isunknown({s_eq_data, s_eq_last}))
      fail("eq beat unknown");
    if (s_xbo_valid && $isunknown(s_xbo_data))
      fail("xbo_data unknown while valid");

    // reset values
    if (last_edge_reset) begin
      if (s_smp_valid)
        fail("te_smp_valid high after a core reset edge");
      if (s_eq_valid)
        fail("eq_valid high after a core reset edge");
      if (s_xbo_valid)
        fail("xbo_valid high after a core reset edge");
    end

    // te_bin_ready = out of reset, no stall, a delay waiting, no table command
    expected_ready = rst_q2 && !stall_m && (mu_fifo.size() > 0);
    // while the enable is deferred, te_bin_ready is checked in the replay
    if (!await_active || !rst_q2) begin
      if (s_bin_ready && !rst_q2)
        fail("te_bin_ready high while the core is in reset");
      else if (s_bin_ready && stall_m)
        fail("te_bin_ready high in a stalled cycle");
      else if (s_bin_ready && mu_fifo.size() == 0)
        fail("te_bin_ready high with no block delay waiting");
      else if (!s_bin_ready && expected_ready && !table_relaxed())
        fail($sformatf("te_bin_ready low with %0d block delays waiting and no stall", mu_fifo.size()));
    end

    // valid/ready rules and the hold rule on te_smp
    if (previous_checked && !last_edge_reset) begin
      if (prev_smp_valid && !prev_smp_ready) begin
        if (!s_smp_valid)
          fail("te_smp_valid fell before its handshake");
        else if (s_smp_data !== prev_smp_data || s_smp_last !== prev_smp_last)
          fail("te_smp beat changed before its handshake");
      end
      if (!s_smp_valid && (s_smp_data !== prev_smp_data || s_smp_last !== prev_smp_last))
        fail("te_smp_data or te_smp_last changed while te_smp_valid was low");
      if (prev_eq_valid && !prev_eq_ready) begin
        if (!s_eq_valid)
          fail("eq_valid fell before its handshake");
        else if (s_eq_data !== prev_eq_data || s_eq_last !== prev_eq_last)
          fail("eq beat changed before its handshake");
      end
      if (!s_eq_valid && (s_eq_data !== prev_eq_data || s_eq_last !== prev_eq_last))
        fail("eq_data or eq_last changed while eq_valid was low");
    end

    // every presented beat was issued or accepted, within its latency
    smp_presented_index = -1;
    if (s_smp_valid) begin
      if (exp_smp.size() == 0) begin
        fail("te_smp_valid with no beat issued by the reader");
      end else begin
        smp_presented_index = exp_smp[0].index;
        if (!smp_front_seen) begin
          latency = int'(nsc - exp_smp[0].nsc);
          if (latency > smp_latency_max)
            smp_latency_max = latency;
          if (latency > 8)
            fail($sformatf("te_smp beat %0d of block %0d presented %0d unstalled edges after its read", exp_smp[0].index, exp_smp[0].block, latency));
          smp_front_seen = 1'b1;
        end
      end
    end
    if (s_eq_valid) begin
      if (exp_eq.size() == 0) begin
        fail("eq_valid with no bin accepted");
      end else if (!eq_front_seen) begin
        latency = int'(nsc - exp_eq[0].nsc);
        if (latency > eq_latency_max)
          eq_latency_max = latency;
        if (latency > 11)
          fail($sformatf("eq beat %0d of block %0d presented %0d unstalled edges after its bin was accepted", exp_eq[0].index, exp_eq[0].block, latency));
        eq_front_seen = 1'b1;
      end
    end

    // crossing bus: xbo is xbi of two edges earlier
    if (s_xbo_valid !== xe_valid)
      fail($sformatf("xbo_valid %0b, expected %0b from xbi two edges earlier", s_xbo_valid, xe_valid));
    if (xe_known && s_xbo_data !== xe_data)
      fail($sformatf("xbo_data %h, expected %h", s_xbo_data, xe_data));
  endtask

  task automatic take_smp_beat();
    smp_beat_t expected;
    longint case_block;
    longint index;
    if (exp_smp.size() == 0) begin
      fail("te_smp handshake with no beat issued");
      return;
    end
    expected = exp_smp.pop_front();
    smp_front_seen = 1'b0;
    smp_taken++;
    last_smp_taken_index = expected.index;
    last_smp_taken_block = expected.block;
    if (s_smp_data !== expected.data)
      fail($sformatf("te_smp block %0d beat %0d: got %h expected %h", expected.block, expected.index, s_smp_data, expected.data));
    if (s_smp_last !== expected.last)
      fail($sformatf("te_smp block %0d beat %0d: te_smp_last %0b", expected.block, expected.index, s_smp_last));
    if (expected.index == 0 && measuring)
      smp_first_cyc.push_back(cyc);
    if (seq_active)
      check_sample_order(expected.block, expected.index);
    if (vec_active) begin
      if (s_smp_data !== vec_smp[vec_smp_pos])
        fail($sformatf("te_smp beat %0d of the vector case: got %h, file has %h", vec_smp_pos, s_smp_data, vec_smp[vec_smp_pos]));
      vec_smp_pos++;
    end
    if (fr_active) begin
      case_block = expected.block - fr_block_base;
      if (case_block >= 0 && case_block < fr_check_blocks) begin
        index = 4 * case_block;
        if (expected.index == 0 && s_smp_data[31:0] !== fr_blocks[index + 2])
          fail($sformatf("full-rate block %0d: beat 0 lane 0 %h, file has %h", case_block, s_smp_data[31:0], fr_blocks[index + 2]));
        if (expected.index == BLOCK_BEATS - 1) begin
          if (s_smp_data[WIDTH-1 -: 32] !== fr_blocks[index + 3])
            fail($sformatf("full-rate block %0d: last beat, last lane %h, file has %h", case_block, s_smp_data[WIDTH-1 -: 32], fr_blocks[index + 3]));
          fr_checked++;
        end
      end
    end
  endtask

  task automatic take_eq_beat();
    eq_beat_t expected;
    if (exp_eq.size() == 0) begin
      fail("eq handshake with no bin accepted");
      return;
    end
    expected = exp_eq.pop_front();
    eq_front_seen = 1'b0;
    eq_taken++;
    if (s_eq_data !== expected.data)
      fail($sformatf("eq block %0d beat %0d: got %h expected %h", expected.block, expected.index, s_eq_data, expected.data));
    if (s_eq_last !== expected.last)
      fail($sformatf("eq block %0d beat %0d: eq_last %0b", expected.block, expected.index, s_eq_last));
    if (expected.index == 0 && measuring)
      eq_first_cyc.push_back(cyc);
    if (vec_active) begin
      if (s_eq_data !== vec_eq[vec_eq_pos])
        fail($sformatf("eq beat %0d of the vector case: got %h, file has %h", vec_eq_pos, s_eq_data, vec_eq[vec_eq_pos]));
      vec_eq_pos++;
    end
  endtask

  task automatic accept_bin();
    eq_beat_t beat;
    logic signed [31:0] mu;
    logic [9:0] phi;
    int k;
    if (mu_fifo.size() == 0) begin
      fail("bin accepted with no block delay waiting");
      return;
    end
    mu = mu_fifo[0];
    for (int lane = 0; lane < LANES; lane++) begin
      k = LANES * bin_m + lane;
      phi = phase_index(k, mu);
      beat.data[32*lane +: 32] = rotate_word(s_bin_data[32*lane +: 32], phi, table_m[lane][phi[7:0]]);
    end
    beat.last = (bin_m == BLOCK_BEATS - 1);
    beat.index = bin_m;
    beat.nsc = nsc;
    beat.block = bin_block_m;
    exp_eq.push_back(beat);
    bins_taken++;
    if (s_bin_last != (bin_m == BLOCK_BEATS - 1))
      framing_m++;
    bin_m++;
    if (bin_m == BLOCK_BEATS) begin
      bin_m = 0;
      void'(mu_fifo.pop_front());
      bin_block_m++;
    end
  endtask

  task automatic model_reset();
    stall_m = 1'b0;
    enable_m = 1'b0;
    drift_m = '0;
    acc_m = '0;
    corr_m = 0;
    feq_valid_m = 1'b0;
    tcq_valid_m = 1'b0;
    w_m = 0;
    p_m = 0;
    pn_m = 0;
    busy_m = 1'b0;
    beat_m = 0;
    mu_fifo.delete();
    bin_m = 0;
    inserted_m = 0;
    deleted_m = 0;
    overflow_m = 0;
    framing_m = 0;
    bin_block_m = blocks_started;
    exp_smp.delete();
    exp_eq.delete();
    smp_front_seen = 1'b0;
    eq_front_seen = 1'b0;
    xw_valid = 1'b0;
    xe_valid = 1'b0;
    xw_known = 1'b0;
    xe_known = 1'b0;
  endtask

  task automatic input_step(input bit bin_hs);
    bit stall_before;
    bit busy_before;
    bit enable_before;
    int fifo_before;
    longint w_before;
    longint p_before;
    longint pn_before;
    bit start;
    bit issue;
    int issue_index;
    int hop;
    smp_beat_t beat;

    stall_before = stall_m;
    busy_before = busy_m;
    enable_before = enable_m;
    fifo_before = mu_fifo.size();
    w_before = w_m;
    p_before = p_m;
    pn_before = pn_m;

    // reader
    start = 1'b0;
    issue = 1'b0;
    issue_index = 0;
    if (!stall_before) begin
      if (busy_before) begin
        issue = 1'b1;
        issue_index = beat_m;
      end else if (enable_before && (w_before - pn_before) >= START_SAMPLES && fifo_before < 4) begin
        start = 1'b1;
        issue = 1'b1;
        issue_index = 0;
      end
    end
    start_now = start;

    // framer write at the ring limit
    if (feq_valid_m && (enable_before || busy_before)) begin
      if (w_before + 2 * LANES - p_before <= RING_SAMPLES) begin
        for (int lane = 0; lane < LANES; lane++)
          ring_m[(w_before + lane) % RING_SAMPLES] = feq_data_m[32*lane +: 32];
        w_m = w_before + LANES;
      end else begin
        overflow_m++;
      end
    end
    if (!enable_before && !busy_before) begin
      p_m = w_before;
      pn_m = w_before;
    end

    // bins take the delay at the head, before this edge's push
    if (bin_hs)
      accept_bin();

    // block start: push mu, step the accumulator
    if (start) begin
      mu_fifo.push_back(acc_m);
      blk_mu.push_back(acc_m);
      hop = accumulator_step(acc_m, drift_m, corr_m);
      if (hop == 191)
        inserted_m++;
      if (hop == 193)
        deleted_m++;
      p_m = pn_before;
      pn_m = pn_before + hop;
      blk_p.push_back(p_m);
      blk_hop.push_back(hop);
      blk_cyc.push_back(cyc);
      blocks_started++;
      busy_m = 1'b1;
      corr_m = tcq_valid_m ? saturate24(sign24(tcq_data_m)) : 0;
      if (tcq_valid_m)
        tc_at_start++;
    end else if (tcq_valid_m) begin
      if (saturate24(longint'(corr_m) + longint'(sign24(tcq_data_m))) != corr_m + sign24(tcq_data_m))
        corrections_saturated++;
      corr_m = saturate24(longint'(corr_m) + longint'(sign24(tcq_data_m)));
    end

    if (issue) begin
      for (int lane = 0; lane < LANES; lane++)
        beat.data[32*lane +: 32] = ring_m[(p_m + LANES * issue_index + lane) % RING_SAMPLES];
      beat.last = (issue_index == BLOCK_BEATS - 1);
      beat.index = issue_index;
      beat.nsc = nsc;
      beat.block = blocks_started - 1;
      exp_smp.push_back(beat);
      beat_m = issue_index + 1;
      if (beat_m == BLOCK_BEATS) begin
        beat_m = 0;
        busy_m = 1'b0;
      end
    end

    if (w_m - p_m > max_occupancy)
      max_occupancy = w_m - p_m;
  endtask

  task automatic model_edge(input bit bin_hs);
    if (!stall_m)
      nsc++;
    else
      stall_edges++;
    if (await_active)
      await_record(bin_hs);
    input_step(bin_hs);

    // input registers and the stall
    feq_valid_m = s_fe_valid;
    feq_data_m = s_fe_data;
    tcq_valid_m = s_tc_valid;
    tcq_data_m = s_tc_data;
    stall_m = (!s_smp_ready && s_smp_valid) || (!s_eq_ready && s_eq_valid);

    // crossing bus stages
    if (xw_valid) begin
      xe_data = xw_data;
      xe_known = xw_known;
    end
    xe_valid = xw_valid;
    if (s_xbi_valid) begin
      xw_data = s_xbi_data;
      xw_known = 1'b1;
    end
    xw_valid = s_xbi_valid;
    if (s_xbo_valid)
      xbo_beats++;
  endtask

  function automatic logic [31:0] sample_number(input logic [31:0] word);
    return unscramble(word) - fe_salt;
  endfunction

  task automatic check_sample_order(input longint block, input int index);
    logic [31:0] number;
    if (index == 0) begin
      if (seq_restart)
        seq_base = sample_number(s_smp_data[31:0]);
      else
        seq_base = seq_base + 32'(blk_hop[block - 1]);
      seq_restart = 1'b0;
    end else if (seq_restart) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      number = sample_number(s_smp_data[32*lane +: 32]);
      if ($signed(number - seq_floor) < 0)
        fail($sformatf("te_smp block %0d beat %0d lane %0d carries sample %0d, sent while disabled (first sample after the enable request %0d)",
                       block, index, lane, number, seq_floor));
      else if (number !== seq_base + 32'(LANES * index + lane))
        fail($sformatf("te_smp block %0d beat %0d lane %0d carries sample %0d, expected %0d", block, index, lane, number,
                       seq_base + 32'(LANES * index + lane)));
    end
    seq_beats++;
  endtask

  task automatic await_begin(input longint low_cyc, input logic signed [31:0] drift, input logic [31:0] floor);
    if (busy_m || enable_m || mu_fifo.size() != 0)
      fail("bench: deferred enable begun with the model enabled or the reader busy");
    await_edges.delete();
    await_active = 1'b1;
    await_corr = corr_m;
    await_low_cyc = low_cyc;
    await_high_cyc = -1;
    await_drift = drift;
    seq_floor = floor;
    seq_restart = 1'b1;
  endtask

  task automatic await_record(input bit bin_hs);
    await_edge_t edge_record;
    edge_record.cyc = cyc;
    edge_record.nsc = nsc;
    edge_record.stall = stall_m;
    edge_record.fe_valid = feq_valid_m;
    edge_record.fe_data = feq_data_m;
    edge_record.tc_valid = tcq_valid_m;
    edge_record.tc_data = tcq_data_m;
    edge_record.bin_ready = s_bin_ready;
    edge_record.bin_hs = bin_hs;
    await_edges.push_back(edge_record);
  endtask

  // The first te_smp beat names the first written sample, and so the edge from which the enable acted
  task automatic await_resolve();
    logic [31:0] first;
    int found;
    int limit;
    bit expected_ready;
    bit saved_stall;
    bit saved_fe_valid;
    logic [WIDTH-1:0] saved_fe_data;
    bit saved_tc_valid;
    logic [23:0] saved_tc_data;
    longint saved_cyc;
    longint saved_nsc;

    await_active = 1'b0;
    first = sample_number(s_smp_data[31:0]);
    found = -1;
    limit = -1;
    foreach (await_edges[n]) begin
      if (found < 0 && await_edges[n].fe_valid && sample_number(await_edges[n].fe_data[31:0]) == first)
        found = n;
      if (limit < 0 && await_high_cyc >= 0 && await_edges[n].fe_valid && await_edges[n].cyc >= await_high_cyc)
        limit = n;
    end
    if (found < 0) begin
      if ($signed(first - seq_floor) < 0)
        fail($sformatf("first te_smp beat after the enable starts at sample %0d, sent while disabled (first sample after the enable request %0d)",
                       first, seq_floor));
      else
        fail($sformatf("first te_smp beat after the enable starts at sample %0d, which no beat written after the enable began with", first));
      finish_run();
      return;
    end
    if (await_edges[found].cyc <= await_low_cyc)
      fail($sformatf("first sample after the enable (%0d) was written at edge %0d, before the enable could reach the core (edge %0d)",
                     first, await_edges[found].cyc, await_low_cyc));
    if (await_high_cyc < 0)
      fail("bench: te_smp began before STATUS showed the configuration taken, so the enable window is not checked");
    else if (limit >= 0 && found > limit)
      fail($sformatf("first sample after the enable (%0d) was written at edge %0d, but STATUS showed the configuration taken at edge %0d and beat %0d was written after it",
                     first, await_edges[found].cyc, await_high_cyc, sample_number(await_edges[limit].fe_data[31:0])));
    note($sformatf("enable acted by edge %0d, %0d edges after the write or reset; first sample %0d",
                   await_edges[found].cyc, await_edges[found].cyc - await_low_cyc, first));

    saved_stall = stall_m;
    saved_fe_valid = feq_valid_m;
    saved_fe_data = feq_data_m;
    saved_tc_valid = tcq_valid_m;
    saved_tc_data = tcq_data_m;
    saved_cyc = cyc;
    saved_nsc = nsc;
    corr_m = await_corr;
    enable_m = 1'b0;
    foreach (await_edges[n]) begin
      if (n == found) begin
        enable_m = 1'b1;
        drift_m = await_drift;
      end
      cyc = await_edges[n].cyc;
      nsc = await_edges[n].nsc;
      stall_m = await_edges[n].stall;
      feq_valid_m = await_edges[n].fe_valid;
      feq_data_m = await_edges[n].fe_data;
      tcq_valid_m = await_edges[n].tc_valid;
      tcq_data_m = await_edges[n].tc_data;
      expected_ready = !stall_m && (mu_fifo.size() > 0);
      if (await_edges[n].bin_ready !== expected_ready)
        fail($sformatf("te_bin_ready %0b at edge %0d, expected %0b with %0d block delays waiting", await_edges[n].bin_ready, cyc,
                       expected_ready, mu_fifo.size()));
      if (await_edges[n].bin_hs)
        fail("bench: a bin was taken before the first block after the enable");
      input_step(1'b0);
    end
    stall_m = saved_stall;
    feq_valid_m = saved_fe_valid;
    feq_data_m = saved_fe_data;
    tcq_valid_m = saved_tc_valid;
    tcq_data_m = saved_tc_data;
    cyc = saved_cyc;
    nsc = saved_nsc;
    await_edges.delete();
    seq_restart = 1'b1;
    await_resolved++;
  endtask

  // Small values make rounding ties with tables of coarse fractions, full-scale values saturate
  function automatic logic [15:0] mixed_value(input int style);
    int pick;
    case (style)
      0: return random32();
      1: return 16'(random_below(13) - 6);
      default: begin
        pick = random_below(4);
        return (pick == 0) ? 16'h8000 : (pick == 1) ? 16'h8001 : (pick == 2) ? 16'h7FFF : 16'h0000;
      end
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] mixed_bins();
    logic [WIDTH-1:0] beat;
    int style;
    for (int lane = 0; lane < LANES; lane++) begin
      style = random_below(4);
      style = (style < 2) ? 0 : style - 1;
      beat[32*lane +: 32] = {mixed_value(style), mixed_value(style)};
    end
    return beat;
  endfunction

  task automatic engine_edge(input bit smp_hs, input bit bin_hs);
    bit eligible;
    bit present;
    longint head;
    // rst_n drops every block of this chain in the engine. A te_smp beat can still be taken at the third edge
    // after rst_n falls, which a two-edge pulse puts after rst_n has risen, so the engine also drops at the
    // edges at which the core is in reset.
    if (!s_rst_n || last_edge_reset) begin
      eng_pend_cyc.delete();
      eng_pend_block.delete();
      eng_rx_beat = 0;
      eng_tx_beat = 0;
      eng_tx_blocks = eng_rx_blocks;
      eng_epoch_base = eng_rx_blocks;
      if (!eng_junk)
        eng_bin_valid = 1'b0;
    end else begin
      if (eng_junk && eng_bin_valid)
        eng_junk_edges++;
      if (eng_junk && bin_hs)
        fail("te_bin handshake on the stale beat held across the core reset");
      if (eng_junk && start_now) begin
        eng_junk = 1'b0;
        eng_bin_valid = 1'b0;
      end
      if (smp_hs) begin
        if (eng_rx_beat == 0 && eng_rx_blocks - eng_tx_blocks > 3)
          fail("te_smp block taken while four earlier blocks' bins are outstanding");
        eng_rx_beat++;
        if (eng_rx_beat == BLOCK_BEATS) begin
          eng_pend_cyc.push_back(cyc);
          eng_pend_block.push_back(eng_rx_blocks);
          eng_rx_blocks++;
          eng_rx_beat = 0;
          eng_rx_last_cyc = cyc;
        end
      end
      if (bin_hs && !eng_junk && eng_bin_valid) begin
        eng_bin_valid = 1'b0;
        eng_tx_beat++;
        if (eng_tx_beat == BLOCK_BEATS) begin
          eng_tx_beat = 0;
          void'(eng_pend_cyc.pop_front());
          void'(eng_pend_block.pop_front());
          eng_tx_blocks++;
        end
      end
      if (!eng_bin_valid && !eng_junk && !eng_hold && eng_pend_cyc.size() > 0) begin
        head = eng_pend_block[0];
        eligible = (cyc >= eng_pend_cyc[0] + eng_delay) &&
                   (eng_depth == 0 || eng_rx_blocks > head + eng_depth || cyc - eng_rx_last_cyc >= eng_flush);
        present = eligible && (eng_gap_pct == 0 || random_below(100) >= eng_gap_pct);
        if (present && head < eng_epoch_base)
          fail($sformatf("engine model: bin of block %0d offered, but the block was sent before the core reset", head));
        if (present) begin
          eng_bin_valid = 1'b1;
          if (eng_vector_bins)
            eng_bin_data = vec_bin[BLOCK_BEATS * (head - eng_vector_base) + eng_tx_beat];
          else if (eng_bin_style == 1)
            eng_bin_data = mixed_bins();
          else
            eng_bin_data = random_beat();
          eng_bin_last = (eng_tx_beat == BLOCK_BEATS - 1);
          if (eng_bad_last == 2) begin
            if (eng_bad_budget > 0) begin
              eng_bin_last = !eng_bin_last;
              eng_bad_budget--;
              bad_last_sent++;
            end
          end else if (eng_bad_last != 0) begin
            if ((head % 5 == 2 && eng_tx_beat == 10) || (head % 5 == 4 && eng_tx_beat == BLOCK_BEATS - 1) ||
                (head % 7 == 3 && (eng_tx_beat == 0 || eng_tx_beat == 62))) begin
              eng_bin_last = !eng_bin_last;
              bad_last_sent++;
            end
          end
        end
      end
    end

    // te_smp_ready
    case (eng_smp_mode)
      0: eng_smp_ready_n = 1'b1;
      1: if (random_below(100) >= ready_persistence)
           eng_smp_ready_n = (random_below(100) < eng_smp_pct);
      2: eng_smp_ready_n = s_smp_valid;
      default: eng_smp_ready_n = 1'b0;
    endcase
    if (smp_drop_armed && !smp_drop_active && smp_hs && last_smp_taken_index == (smp_drop_pos + BLOCK_BEATS - 1) % BLOCK_BEATS) begin
      if (smp_drop_residue < 0 || smp_drop_pos != 0 ||
          ((blk_p[last_smp_taken_block] + blk_hop[last_smp_taken_block]) % 8) == smp_drop_residue) begin
        smp_drop_active = 1'b1;
        smp_drop_seen = 0;
      end
    end else if (smp_drop_active) begin
      if (s_smp_valid && smp_presented_index == smp_drop_pos)
        smp_drop_seen++;
      if (smp_drop_seen >= smp_drop_len) begin
        smp_drop_active = 1'b0;
        smp_drop_armed = 1'b0;
        smp_drops_done++;
      end
    end
    if (smp_drop_active)
      eng_smp_ready_n = 1'b0;
  endtask

  task automatic eq_sink_edge(input bit bin_hs);
    if (!stall_m)
      clean_edges++;
    else
      clean_edges = 0;
    case (eq_mode)
      0: eq_ready_n = 1'b1;
      1: if (random_below(100) >= ready_persistence)
           eq_ready_n = (random_below(100) < eq_pct);
      2: eq_ready_n = s_eq_valid;
      default: eq_ready_n = 1'b0;
    endcase
    if (eq_drop_armed && bin_hs && clean_edges >= 12) begin
      eq_drop_from = cyc + eq_drop_offset;
      eq_drop_to = eq_drop_from + eq_drop_len;
      eq_drop_armed = 1'b0;
      eq_drops_done++;
    end
    if (cyc >= eq_drop_from && cyc < eq_drop_to)
      eq_ready_n = 1'b0;
  endtask

  function automatic logic [WIDTH-1:0] next_samples();
    logic [WIDTH-1:0] beat;
    for (int lane = 0; lane < LANES; lane++)
      beat[32*lane +: 32] = scramble(fe_counter + lane + fe_salt);
    fe_counter = fe_counter + LANES;
    return beat;
  endfunction

  task automatic fe_edge();
    bit valid;
    logic [WIDTH-1:0] data;
    valid = 1'b0;
    data = hold_idle_data ? fe_data : random_beat();
    if (fr_edge0 < 0 && fe_mode == 4 && s_fe_valid)
      fr_edge0 = cyc;
    case (fe_mode)
      1: begin
        valid = (fe_phase % 4) != 3;
        fe_phase++;
        if (valid)
          data = next_samples();
      end
      2: begin
        valid = random_below(1000) < fe_permille;
        if (valid)
          data = next_samples();
      end
      3: begin
        if (fe_vec_pos < fe_vec_end && random_below(1000) < fe_permille) begin
          valid = 1'b1;
          data = vec_in[fe_vec_pos];
          fe_vec_pos++;
        end
      end
      4: begin
        if (fr_cycle < fr_cycles) begin
          valid = (fr_cycle % 4) != 3;
          if (valid) begin
            for (int lane = 0; lane < LANES; lane++)
              data[32*lane +: 32] = 32'(LANES * fr_sent + lane);
            fr_sent++;
          end
          fr_cycle++;
        end
      end
      default: valid = 1'b0;
    endcase
    if (valid && fe_beats_left == 0)
      valid = 1'b0;
    if (valid) begin
      fe_beats_sent++;
      if (fe_beats_left > 0)
        fe_beats_left--;
    end
    fe_valid_n = valid;
    fe_data_n = data;
  endtask

  function automatic logic [23:0] random_correction();
    int choice;
    int value;
    choice = random_below(10);
    if (choice < 5)
      value = random_below(8192) - 4096;
    else if (choice < 8)
      value = random_below(1 << 23) - (1 << 22);
    else if (choice == 8)
      value = 32'h007F_FFFF - random_below(4);
    else
      value = -(1 << 23) + random_below(4);
    return value[23:0];
  endfunction

  task automatic tc_edge(input bit smp_hs);
    int value;
    tc_valid_n = 1'b0;
    tc_data_n = random32();
    if (vec_tc_active && smp_hs && last_smp_taken_index == 0) begin
      value = int'(last_smp_taken_block - vec_block_base);
      if (value >= 0 && value < vec_blocks) begin
        for (int slot = 0; slot < int'(vec_blk[8 * value + 3]); slot++)
          tc_queue.push_back(int'(vec_blk[8 * value + 4 + slot]));
      end
    end
    if (tc_queue.size() > 0) begin
      value = tc_queue.pop_front();
      tc_valid_n = 1'b1;
      tc_data_n = value[23:0];
    end else if (tc_mode == 1 && smp_presented_index >= 8 && smp_presented_index <= 39 &&
                 random_below(100) < tc_pct) begin
      tc_valid_n = 1'b1;
      tc_data_n = random_correction();
    end else if (tc_mode == 2 && random_below(100) < tc_pct) begin
      tc_valid_n = 1'b1;
      tc_data_n = random_correction();
    end
    if (tc_valid_n)
      tc_sent++;
  endtask

  task automatic xbi_edge();
    xbi_valid_n = (random_below(100) < xbi_pct);
    if (xbi_valid_n || !hold_idle_data)
      xbi_data_n = random_beat();
  endtask

  // LONG RUNS
  // While coasting, the bench drives fixed traffic and only counts handshakes. The model and the port checks
  // rest, because a carry into the high counter bytes takes millions of cycles.
  bit coasting = 1'b0;
  bit coast_fe = 1'b0;
  longint coast_fe_budget = -1;         // beats left to send (-1: no limit)
  bit coast_tc = 1'b0;
  bit coast_smp_ready = 1'b1;
  longint coast_blocks = 0;             // blocks taken on te_smp
  longint coast_bin_blocks = 0;         // blocks whose bins have all been taken
  int coast_bin_beat = 0;

  // The engine returns a block's bins once it has taken the block's last beat
  task automatic coast_edge();
    cyc++;
    last_clk_edge_ns = $realtime;
    if (te_smp_valid && te_smp_ready && te_smp_last)
      coast_blocks++;
    if (te_bin_valid && te_bin_ready) begin
      coast_bin_beat++;
      if (coast_bin_beat == BLOCK_BEATS) begin
        coast_bin_beat = 0;
        coast_bin_blocks++;
      end
    end
    fe_valid_n = coast_fe && coast_fe_budget != 0;
    if (fe_valid_n && coast_fe_budget > 0)
      coast_fe_budget--;
    tc_valid_n = coast_tc;
    tc_data_n = 24'h7F_FFFF;
    eng_smp_ready_n = coast_smp_ready;
    eng_bin_valid = coast_bin_blocks < coast_blocks;
    eng_bin_last = (coast_bin_beat == BLOCK_BEATS - 1);
    eq_ready_n = 1'b1;
    xbi_valid_n = 1'b0;
  endtask

  task automatic coast_start();
    if (busy_m || exp_smp.size() > 0 || exp_eq.size() > 0 || mu_fifo.size() > 0)
      fail("bench: coasting begun with traffic in flight");
    fe_mode = 0;
    tc_mode = 0;
    hold_idle_data = 1'b1;
    eng_bin_data = '0;
    coasting = 1'b1;
  endtask

  // Wait until blocks have stopped and every block's bins are back
  task automatic coast_settle();
    longint blocks;
    do begin
      blocks = coast_blocks;
      #(2000.0 * clk_period_ns);
    end while (coast_blocks != blocks || coast_bin_blocks != coast_blocks || te_smp_valid);
  endtask

  task automatic clk_edge();
    bit reset_edge;
    bit smp_hs;
    bit bin_hs;
    bit eq_hs;
    if (coasting) begin
      coast_edge();
      return;
    end
    sample_ports();
    cyc++;
    last_clk_edge_ns = $realtime;
    reset_edge = !rst_q2;
    start_now = 1'b0;

    if (checks_armed)
      check_outputs();

    smp_hs = s_smp_valid && s_smp_ready;
    bin_hs = s_bin_valid && s_bin_ready;
    eq_hs = s_eq_valid && s_eq_ready;
    if (checks_armed) begin
      if (smp_hs)
        take_smp_beat();
      if (eq_hs)
        take_eq_beat();
    end

    if (reset_edge) begin
      if (!last_edge_reset)
        core_resets++;
      reset_edges++;
      if (smp_hs && checks_armed)
        smp_taken_in_reset++;
      model_reset();
      if (await_on_reset)
        await_begin(cyc, drift_reg_m, fe_counter);
      checks_armed = 1'b1;
    end else if (checks_armed) begin
      model_edge(bin_hs);
    end
    rst_q2 = rst_q1;
    rst_q1 = s_rst_n;
    previous_checked = checks_armed;
    last_edge_reset = reset_edge;

    engine_edge(smp_hs && checks_armed, bin_hs && checks_armed);
    eq_sink_edge(bin_hs && checks_armed);
    fe_edge();
    tc_edge(smp_hs && checks_armed);
    xbi_edge();

    prev_smp_valid = s_smp_valid;
    prev_smp_ready = s_smp_ready;
    prev_smp_data = s_smp_data;
    prev_smp_last = s_smp_last;
    prev_eq_valid = s_eq_valid;
    prev_eq_ready = s_eq_ready;
    prev_eq_data = s_eq_data;
    prev_eq_last = s_eq_last;
  endtask

  always @(posedge clk)
    clk_edge();

  // Inputs change 100 ps after the edge, away from every sampling point
  always @(posedge clk) begin
    #(0.1);
    fe_valid = fe_valid_n;
    fe_data = fe_data_n;
    tc_valid = tc_valid_n;
    tc_data = tc_data_n;
    te_smp_ready = eng_smp_ready_n;
    te_bin_valid = eng_bin_valid;
    te_bin_data = (eng_bin_valid || eng_junk || hold_idle_data) ? eng_bin_data : random_beat();
    te_bin_last = eng_bin_valid ? eng_bin_last : random32() & 1;
    eq_ready = eq_ready_n;
    xbi_valid = xbi_valid_n;
    xbi_data = xbi_data_n;
  end

  // AHB MASTER
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          foreign_waits;
    int          id;
  } ahb_request_t;

  localparam int AHB_SLOTS = 16384;
  localparam int RSP_PENDING = 1;
  localparam int RSP_DONE = 2;
  localparam int RSP_ABORTED = 3;

  ahb_request_t ahb_queue [$];
  int ahb_next_id = 1;
  int rsp_state [AHB_SLOTS];
  logic [31:0] rsp_data [AHB_SLOTS];
  bit rsp_error [AHB_SLOTS];
  int rsp_waits [AHB_SLOTS];
  logic hresetn_n = 1'b0;
  bit address_into_reset = 1'b0;        // offer one more address phase in the first reset cycle
  int reset_hedges = 0;                 // hclk edges with hresetn low
  real last_reset_hedge_ns = 0.0;
  bit ahb_reset_seen = 1'b0;
  bit aph_valid = 1'b0;
  ahb_request_t aph;
  bit dph_valid = 1'b0;
  ahb_request_t dph;
  int dph_waits = 0;
  bit dph_error_first = 1'b0;
  longint ahb_transfers = 0;
  longint ahb_errors_seen = 0;
  longint ahb_wait_states = 0;

  // 0 error, 1 plain register, 2 needs the core, 3 ignored write
  function automatic int access_class(input logic [11:0] addr, input logic [2:0] size, input bit write);
    if (size != 3'b010 || addr[1:0] != 2'b00)
      return 0;
    case (addr)
      REG_ID, REG_STATUS: return write ? 3 : 1;
      REG_CTRL, REG_DRIFT, REG_TABLE_ADDR: return 1;
      REG_TABLE_DATA: return 2;
      REG_SLIPS_INSERTED, REG_SLIPS_DELETED, REG_OVERFLOW_BEATS, REG_FRAMING_ERRORS: return write ? 3 : 2;
      default: return 0;
    endcase
  endfunction

  function automatic ahb_request_t idle_request();
    ahb_request_t request;
    request.sel = 1'b1;
    request.trans = HTRANS_IDLE;
    request.write = random32() & 1;
    request.addr = random32() & 12'hFFC;
    request.size = 3'b010;
    request.wdata = '0;
    request.foreign_waits = 0;
    request.id = 0;
    return request;
  endfunction

  task automatic ahb_complete(input logic s_hresp, input logic [31:0] s_hrdata);
    int slot;
    int kind;
    if (dph.sel && dph.trans[1]) begin
      ahb_transfers++;
      kind = access_class(dph.addr, dph.size, dph.write);
      if ((dph.write || s_hresp) && s_hrdata !== 32'h0)
        fail($sformatf("hrdata %h on a write or ERROR to %h", s_hrdata, dph.addr));
      if (s_hresp)
        ahb_errors_seen++;
      if (kind == 0 && (!s_hresp || dph_waits != 1))
        fail($sformatf("illegal access to %h size %0d: expected an immediate ERROR, got hresp %0b after %0d waits", dph.addr, dph.size, s_hresp, dph_waits));
      if (kind == 1 && (s_hresp || dph_waits != 0))
        fail($sformatf("access to %h: expected OKAY with no wait state, got hresp %0b after %0d waits", dph.addr, s_hresp, dph_waits));
      if (kind == 3 && s_hresp)
        fail($sformatf("write to the read-only register %h got ERROR", dph.addr));
      if (kind == 3 && (dph.addr == REG_ID || dph.addr == REG_STATUS) && dph_waits != 0)
        fail($sformatf("write to %h had wait states", dph.addr));
      if (dph.addr == REG_TABLE_DATA && kind == 2) begin
        table_commands--;
        table_done_ns = $realtime;
      end
    end else if (dph.sel) begin
      if (s_hresp || dph_waits != 0)
        fail("IDLE or BUSY transfer not answered with a ready OKAY");
    end
    if (dph.id != 0) begin
      slot = dph.id % AHB_SLOTS;
      rsp_state[slot] = RSP_DONE;
      rsp_data[slot] = dph.sel ? s_hrdata : 32'h0;
      rsp_error[slot] = dph.sel ? s_hresp : 1'b0;
      rsp_waits[slot] = dph_waits;
    end
  endtask

  task automatic ahb_edge();
    logic s_hresetn;
    logic s_hready;
    logic s_hreadyout;
    logic s_hresp;
    logic [31:0] s_hrdata;
    bit next;
    s_hresetn = hresetn;
    s_hready = ahb_hready;
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    hcyc++;
    next = 1'b0;

    if (!s_hresetn) begin
      reset_hedges++;
      last_reset_hedge_ns = $realtime;
      if (dph_valid && dph.id != 0)
        rsp_state[dph.id % AHB_SLOTS] = RSP_ABORTED;
      if (aph_valid && aph.id != 0)
        rsp_state[aph.id % AHB_SLOTS] = RSP_ABORTED;
      if (dph_valid && dph.sel && dph.addr == REG_TABLE_DATA && dph.trans[1])
        table_commands--;
      if (aph_valid && aph.sel && aph.addr == REG_TABLE_DATA && aph.trans[1])
        table_commands--;
      if (dph_valid || aph_valid)
        table_done_ns = $realtime;
      dph_valid = 1'b0;
      aph_valid = 1'b0;
      dph_error_first = 1'b0;
      ahb_reset_seen = 1'b1;
      next = 1'b1;
    end else if (ahb_reset_seen) begin
      if ($isunknown({s_hreadyout, s_hresp}) || (s_hreadyout && $isunknown(s_hrdata)))
        fail("AHB response unknown after reset");
      if (dph_valid && dph.sel) begin
        if (!s_hreadyout && s_hresp) begin
          if (dph_error_first)
            fail("ERROR response longer than two cycles");
          dph_error_first = 1'b1;
        end else if (s_hreadyout && s_hresp && !dph_error_first) begin
          fail("ERROR response without its first cycle");
        end else if (!s_hresp && dph_error_first) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (!s_hreadyout)
          ahb_wait_states++;
      end else if (!s_hreadyout || s_hresp) begin
        fail("slave not ready or giving ERROR with no transfer in its data phase");
      end
      if (s_hready) begin
        if (dph_valid)
          ahb_complete(s_hresp, s_hrdata);
        dph_valid = aph_valid;
        dph = aph;
        dph_waits = 0;
        dph_error_first = 1'b0;
        next = 1'b1;
      end else if (dph_valid) begin
        dph_waits++;
      end
    end

    if (next) begin
      if (!hresetn_n && address_into_reset && ahb_queue.size() > 0) begin
        aph = ahb_queue.pop_front();
        aph_valid = 1'b1;
        address_into_reset = 1'b0;
        if (aph.sel && aph.addr == REG_TABLE_DATA && aph.trans[1])
          table_commands++;
      end else if (!hresetn_n) begin
        aph_valid = 1'b0;
        aph = idle_request();
      end else if (ahb_queue.size() > 0) begin
        aph = ahb_queue.pop_front();
        aph_valid = 1'b1;
        if (aph.sel && aph.addr == REG_TABLE_DATA && aph.trans[1])
          table_commands++;
      end else begin
        aph = idle_request();
        aph_valid = 1'b1;
      end
    end
  endtask

  always @(posedge hclk)
    ahb_edge();

  always @(posedge hclk) begin
    #(0.2);
    hresetn = hresetn_n;
    ahb_hsel = aph_valid ? aph.sel : 1'b0;
    ahb_haddr = aph_valid ? aph.addr : 12'h000;
    ahb_htrans = aph_valid ? aph.trans : HTRANS_IDLE;
    ahb_hwrite = aph_valid ? aph.write : 1'b0;
    ahb_hsize = aph_valid ? aph.size : 3'b010;
    ahb_hwdata = (dph_valid && dph.write && dph.trans[1]) ? dph.wdata : random32();
    foreign_dphase = dph_valid && !dph.sel;
    foreign_ready = !(dph_valid && !dph.sel) || (dph_waits >= dph.foreign_waits);
  end

  // PROGRAM HELPERS
  task automatic cstep(input int count = 1);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

  task automatic hstep(input int count = 1);
    repeat (count) @(posedge hclk);
    #(0.3);
  endtask

  // rst_n is asynchronous, so its edges are kept clear of clk edges to make the model's reset count exact
  task automatic set_rst_n(input logic value);
    real since;
    since = $realtime - last_clk_edge_ns;
    if (since < 0.05 || since > clk_period_ns - 0.05)
      #(0.15);
    rst_n = value;
  endtask

  task automatic ahb_push(input bit sel, input logic [1:0] trans, input bit write, input logic [11:0] addr,
                          input logic [2:0] size, input logic [31:0] wdata, input int foreign_waits,
                          output int id);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.foreign_waits = foreign_waits;
    id = ahb_next_id;
    ahb_next_id++;
    request.id = id;
    rsp_state[id % AHB_SLOTS] = RSP_PENDING;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id);
    int guard;
    guard = 0;
    while (rsp_state[id % AHB_SLOTS] == RSP_PENDING) begin
      @(posedge hclk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("AHB transfer %0d timed out", id));
        finish_run();
      end
    end
    #(0.3);
  endtask

  function automatic bit rsp_ok(input int id);
    return rsp_state[id % AHB_SLOTS] == RSP_DONE && !rsp_error[id % AHB_SLOTS];
  endfunction

  function automatic logic [31:0] rsp_value(input int id);
    return rsp_data[id % AHB_SLOTS];
  endfunction

  function automatic void fabric_register_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      REG_CTRL: ctrl_reg_m = data & 32'h1;
      REG_DRIFT: drift_reg_m = data;
      REG_TABLE_ADDR: table_addr_m = data & 32'h0001_03FF;
      default: ;
    endcase
  endfunction

  function automatic void fabric_reset_model();
    ctrl_reg_m = '0;
    drift_reg_m = '0;
    table_addr_m = '0;
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, addr, 3'b010, data, 0, id);
    ahb_wait(id);
    if (!rsp_ok(id))
      fail($sformatf("write of %h to %h did not end OKAY", data, addr));
    else
      fabric_register_write(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit okay);
    int id;
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, addr, 3'b010, 32'h0, 0, id);
    ahb_wait(id);
    okay = rsp_ok(id);
    data = rsp_value(id);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit okay;
    reg_read(addr, data, okay);
    if (!okay)
      fail($sformatf("read of %s did not end OKAY", name));
    else if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    int id;
    ahb_push(1'b1, HTRANS_NONSEQ, write, addr, size, random32(), 0, id);
    ahb_wait(id);
    if (rsp_state[id % AHB_SLOTS] != RSP_DONE || !rsp_error[id % AHB_SLOTS])
      fail($sformatf("%s: expected ERROR", what));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit okay;
    reg_read(REG_STATUS, status, okay);
    if (!okay)
      fail("STATUS read did not end OKAY");
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [2:0] mask, input logic [2:0] value, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while ((status[2:0] & mask) != value) begin
      tries++;
      if (tries > 400) begin
        fail($sformatf("STATUS %h never reached %s", status, what));
        finish_run();
      end
      hstep(4);
      read_status(status);
    end
  endtask

  // Core enable with a new drift, with the input held until STATUS shows the core running
  task automatic core_enable(input logic [31:0] drift);
    if (fe_mode != 0)
      fail("bench: input running while the core is enabled");
    reg_write(REG_DRIFT, drift);
    reg_write(REG_CTRL, 32'h1);
    wait_status(3'b111, 3'b000, "core running, configuration sent");
    cstep();
    enable_m = 1'b1;
    drift_m = drift;
  endtask

  // After a core reset the fabric sends CTRL and DRIFT again, and the model follows once STATUS shows it
  task automatic core_resume();
    wait_status(3'b111, 3'b000, "core running after the configuration replay");
    reg_expect(REG_CTRL, ctrl_reg_m, "CTRL after the core reset");
    reg_expect(REG_DRIFT, drift_reg_m, "DRIFT after the core reset");
    cstep();
    enable_m = 1'b1;
    drift_m = drift_reg_m;
  endtask

  task automatic core_disable();
    if (!busy_m && (w_m - pn_m) >= START_SAMPLES && enable_m)
      fail("bench: core disabled while a block start is possible");
    reg_write(REG_CTRL, 32'h0);
    cstep();
    enable_m = 1'b0;
  endtask

  task automatic wait_blocks(input longint count, input int limit);
    longint target;
    int guard;
    target = blocks_started + count;
    guard = 0;
    while (blocks_started < target) begin
      cstep();
      guard++;
      if (guard > limit) begin
        fail($sformatf("only %0d of %0d block starts within %0d cycles", blocks_started - target + count, count, limit));
        finish_run();
      end
    end
  endtask

  // Stop the input and wait until every issued beat and accepted bin has left
  task automatic drain(input int limit = 30000);
    int guard;
    fe_mode = 0;
    tc_mode = 0;
    cstep(4);
    guard = 0;
    while (busy_m || (enable_m && (w_m - pn_m) >= START_SAMPLES) || exp_smp.size() > 0 || exp_eq.size() > 0 ||
           mu_fifo.size() > 0 || eng_pend_cyc.size() > 0 || eng_rx_beat != 0 || eng_bin_valid ||
           tc_queue.size() > 0) begin
      cstep();
      guard++;
      if (guard > limit) begin
        fail($sformatf("traffic did not drain: %0d te_smp beats, %0d eq beats, %0d delays, %0d engine blocks outstanding (busy %0b, w - p_next %0d, engine beat %0d, bin valid %0b, %0d tc beats queued)",
                       exp_smp.size(), exp_eq.size(), mu_fifo.size(), eng_pend_cyc.size(), busy_m, w_m - pn_m, eng_rx_beat,
                       eng_bin_valid, tc_queue.size()));
        finish_run();
      end
    end
    cstep(4);
  endtask

  task automatic check_counters(input string when);
    reg_expect(REG_SLIPS_INSERTED, inserted_m, {"SLIPS_INSERTED ", when});
    reg_expect(REG_SLIPS_DELETED, deleted_m, {"SLIPS_DELETED ", when});
    reg_expect(REG_OVERFLOW_BEATS, overflow_m, {"OVERFLOW_BEATS ", when});
    reg_expect(REG_FRAMING_ERRORS, framing_m, {"FRAMING_ERRORS ", when});
  endtask

  // Table load through TABLE_ADDR and 256 back-to-back TABLE_DATA writes
  logic [31:0] table_stage [256];

  task automatic table_load(input bit all, input int lane);
    int ids [$];
    int id;
    logic [31:0] address;
    address = {15'h0, all, 6'h0, 2'(lane), 8'h00};
    reg_write(REG_TABLE_ADDR, address);
    for (int index = 0; index < 256; index++) begin
      ahb_push(1'b1, (index == 0) ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, REG_TABLE_DATA, 3'b010, table_stage[index], 0, id);
      ids.push_back(id);
    end
    for (int index = 0; index < 256; index++) begin
      ahb_wait(ids[index]);
      if (!rsp_ok(ids[index])) begin
        fail($sformatf("TABLE_DATA write %0d did not end OKAY", index));
      end else begin
        for (int target = 0; target < 4; target++)
          if (all || target == lane)
            table_m[target][index] = table_stage[index];
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
      end
    end
  endtask

  task automatic load_standard_table();
    for (int index = 0; index < 256; index++)
      table_stage[index] = standard_table_word(index);
    table_load(1'b1, 0);
  endtask

  task automatic table_write_entry(input int lane, input int index, input logic [31:0] value);
    int id;
    reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, value, 0, id);
    ahb_wait(id);
    if (lane >= LANES) begin
      table_missing_lane_write(lane, index, id);
    end else if (!rsp_ok(id)) begin
      fail($sformatf("TABLE_DATA write to lane %0d index %0d did not end OKAY", lane, index));
    end else begin
      table_m[lane][index] = value;
      table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
    end
  endtask

  // A lane beyond LANES refuses the write and keeps INDEX, and the lane that shares its low bit keeps its word
  task automatic table_missing_lane_write(input int lane, input int index, input int id);
    logic [31:0] word;
    bit okay;
    if (rsp_state[id % AHB_SLOTS] != RSP_DONE || !rsp_error[id % AHB_SLOTS])
      fail($sformatf("TABLE_DATA write to lane %0d, absent at LANES = %0d, did not end in ERROR", lane, LANES));
    reg_expect(REG_TABLE_ADDR, table_addr_m, "TABLE_ADDR after a write to an absent lane");
    reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane % LANES), 8'(index)});
    reg_read(REG_TABLE_DATA, word, okay);
    if (!okay)
      fail($sformatf("TABLE_DATA read of lane %0d index %0d did not end OKAY", lane % LANES, index));
    else if (word !== table_m[lane % LANES][index])
      fail($sformatf("write to absent lane %0d changed lane %0d index %0d to %h, expected %h", lane, lane % LANES, index, word,
                     table_m[lane % LANES][index]));
    if (okay)
      table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
  endtask

  task automatic table_readback(input int lane, input int first, input int count);
    int ids [$];
    int id;
    int index;
    reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(first)});
    for (int n = 0; n < count; n++) begin
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id);
      ids.push_back(id);
    end
    for (int n = 0; n < count; n++) begin
      ahb_wait(ids[n]);
      index = (first + n) % 256;
      if (lane >= LANES) begin
        if (rsp_state[ids[n] % AHB_SLOTS] != RSP_DONE || !rsp_error[ids[n] % AHB_SLOTS])
          fail($sformatf("TABLE_DATA read of lane %0d, absent at LANES = %0d, did not end in ERROR", lane, LANES));
      end else if (!rsp_ok(ids[n]))
        fail($sformatf("TABLE_DATA read of lane %0d index %0d did not end OKAY", lane, index));
      else if (rsp_value(ids[n]) !== table_m[lane][index])
        fail($sformatf("table lane %0d index %0d reads %h, expected %h", lane, index, rsp_value(ids[n]), table_m[lane][index]));
      if (rsp_ok(ids[n]))
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
    end
    reg_expect(REG_TABLE_ADDR, table_addr_m, "TABLE_ADDR after reads");
  endtask

  // Power-up: both resets low, rst_n released first, hresetn released on an hclk edge
  task automatic power_up();
    rst_n = 1'b0;
    hresetn_n = 1'b0;
    cstep(6);
    set_rst_n(1'b1);
    hstep(2);
    hresetn_n = 1'b1;
    fabric_reset_model();
    hstep(2);
    wait (rst_q2 == 1'b1 && checks_armed);
    cstep(2);
  endtask

  task automatic traffic_defaults();
    eng_smp_mode = 0;
    eng_delay = 20;
    eng_depth = 0;
    eng_gap_pct = 0;
    eng_hold = 1'b0;
    eq_mode = 0;
    fe_permille = 600;
    tc_pct = 25;
  endtask

  // FINISH
  task automatic print_figures();
    real smp_mean;
    real eq_mean;
    if (smp_first_cyc.size() > 1) begin
      smp_mean = real'(smp_first_cyc[smp_first_cyc.size() - 1] - smp_first_cyc[0]) / real'(smp_first_cyc.size() - 1);
      $display("FIGURE reader_block_cycles %0.2f", smp_mean);
    end
    if (eq_first_cyc.size() > 1) begin
      eq_mean = real'(eq_first_cyc[eq_first_cyc.size() - 1] - eq_first_cyc[0]) / real'(eq_first_cyc.size() - 1);
      $display("FIGURE rotator_block_cycles %0.2f", eq_mean);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d clk edges, %0d blocks started, %0d te_smp beats, %0d bins, %0d eq beats, %0d crossing-bus beats",
             cyc, blocks_started, smp_taken, bins_taken, eq_taken, xbo_beats);
    $display("summary: %0d AHB transfers (%0d ERROR, %0d wait states) in %0d hclk edges, %0d core resets",
             ahb_transfers, ahb_errors_seen, ahb_wait_states, hcyc, core_resets);
    $display("summary: %0d tc beats (%0d saturating, %0d at a block start), %0d directed te_smp_ready drops, %0d directed eq_ready drops",
             tc_sent, corrections_saturated, tc_at_start, smp_drops_done, eq_drops_done);
    $display("summary: latency max %0d edges te_smp, %0d edges eq; ring occupancy max %0d samples; %0d stalled edges; %0d overflow beats",
             smp_latency_max, eq_latency_max, max_occupancy, stall_edges, overflow_m);
    $display("summary: %0d deferred enables resolved, %0d te_smp beats checked for sample order, %0d edges with a stale bin offered after a core reset, %0d te_smp beats taken as the core entered reset",
             await_resolved, seq_beats, eng_junk_edges, smp_taken_in_reset);
    if (await_active)
      fail("a deferred enable was never resolved by a te_smp beat");
    print_figures();
    $display("FIGURE cycles %0d", cyc);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (error_count >= 200 && !finished) begin
      fail("too many errors, stopping");
      finish_run();
    end

  // TESTS
  `include "fdr_tb_tests.sv"

  initial begin
    real clk_half;
    real hclk_half;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("clk_ns=%f", clk_period_ns));
    random_state = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 + seed * 32'h0001_0003};
    repeat (8)
      void'(random32());
    fe_salt = random32();
    clk_offset_ns = real'((seed * 131) % 400) / 1000.0;
    hclk_offset_ns = real'(((seed * 773 + 311) % 2500) | 1) / 1000.0;
    clk_half = clk_period_ns / 2.0;
    hclk_half = hclk_period_ns / 2.0;
    $display("note: test %s seed %0d, clk %0.3f ns, hclk %0.3f ns offset %0.3f ns", test_name, seed, clk_period_ns,
             hclk_period_ns, hclk_offset_ns);
    for (int n = 0; n < 64; n++) begin
      logic [31:0] value;
      value = 32'(n) * 32'h9E37_79B9 + 32'h0123_4567;
      if (unscramble(scramble(value)) !== value)
        fail($sformatf("bench: sample numbering does not invert at %h", value));
    end
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 256; index++)
        table_m[lane][index] = 32'h0;
    for (int slot = 0; slot < AHB_SLOTS; slot++)
      rsp_state[slot] = 0;
    for (int sample = 0; sample < RING_SAMPLES; sample++)
      ring_m[sample] = 32'h0;
    fork
      begin
        #(clk_offset_ns);
        forever begin
          #(clk_half);
          clk = ~clk;
        end
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_half);
          hclk = ~hclk;
        end
      end
      begin
        #(1.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
