--- /dev/null
+++ b/saturation_common.svh
@@ -0,0 +1,521 @@
+  // PORTS
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         hclk = 1'b0;
+  logic         hresetn = 1'b0;
+  logic         fe_valid = 1'b0;
+  logic [127:0] fe_data = '0;
+  logic         xbi_valid = 1'b0;
+  logic [127:0] xbi_data = '0;
+  logic         te_smp_valid;
+  logic [127:0] te_smp_data;
+  logic         te_smp_last;
+  logic         te_smp_ready = 1'b1;
+  logic         te_bin_valid = 1'b0;
+  logic [127:0] te_bin_data = '0;
+  logic         te_bin_last = 1'b0;
+  logic         te_bin_ready;
+  logic         eq_valid;
+  logic [127:0] eq_data;
+  logic         eq_last;
+  logic         eq_ready = 1'b1;
+  logic         tc_valid = 1'b0;
+  logic [23:0]  tc_data = '0;
+  logic         xbo_valid;
+  logic [127:0] xbo_data;
+  logic         ahb_hsel = 1'b0;
+  logic [11:0]  ahb_haddr = '0;
+  logic [1:0]   ahb_htrans = 2'b00;
+  logic         ahb_hwrite = 1'b0;
+  logic [2:0]   ahb_hsize = 3'b010;
+  logic [31:0]  ahb_hwdata = '0;
+  logic         ahb_hready;
+  logic         ahb_hreadyout;
+  logic         ahb_hresp;
+  logic [31:0]  ahb_hrdata;
+  logic         scan_en = 1'b0;
+  logic [7:0]   scan_in = '0;
+  logic [7:0]   scan_out;
+
+  // The block is the only slave, so the bus ready is its own
+  assign ahb_hready = ahb_hreadyout;
+
+  mukdahan_fdr dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .fe_valid      (fe_valid),
+    .fe_data       (fe_data),
+    .xbi_valid     (xbi_valid),
+    .xbi_data      (xbi_data),
+    .te_smp_valid  (te_smp_valid),
+    .te_smp_data   (te_smp_data),
+    .te_smp_last   (te_smp_last),
+    .te_smp_ready  (te_smp_ready),
+    .te_bin_valid  (te_bin_valid),
+    .te_bin_data   (te_bin_data),
+    .te_bin_last   (te_bin_last),
+    .te_bin_ready  (te_bin_ready),
+    .eq_valid      (eq_valid),
+    .eq_data       (eq_data),
+    .eq_last       (eq_last),
+    .eq_ready      (eq_ready),
+    .tc_valid      (tc_valid),
+    .tc_data       (tc_data),
+    .xbo_valid     (xbo_valid),
+    .xbo_data      (xbo_data),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
+    .ahb_hwrite    (ahb_hwrite),
+    .ahb_hsize     (ahb_hsize),
+    .ahb_hwdata    (ahb_hwdata),
+    .ahb_hready    (ahb_hready),
+    .ahb_hreadyout (ahb_hreadyout),
+    .ahb_hresp     (ahb_hresp),
+    .ahb_hrdata    (ahb_hrdata),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  // CLOCKS
+  // hclk starts an odd number of ps after clk, and every clk edge falls on a
+  // multiple of 4 ps, so the edges of the two clocks never coincide. The
+  // offset is repeated in the delays below.
+  localparam longint HCLK_OFFSET_PS = 317;
+  localparam longint HCLK_PERIOD_PS = 2500;
+  real    clk_period_ns = 0.888;
+  longint clk_period_ps = 888;
+  real    watchdog_ns = 40000.0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", clk_period_ns));
+    clk_period_ps = longint'(clk_period_ns * 1000.0);
+    fork
+      forever begin
+        #(clk_period_ns / 2.0);
+        clk = !clk;
+      end
+      begin
+        #0.317;
+        forever begin
+          #1.25;
+          hclk = !hclk;
+        end
+      end
+    join_none
+  end
+
+  // Edges are numbered from 1, and after edge n the count reads n
+  longint cyc = 0;
+  longint hcyc = 0;
+
+  always @(posedge clk)
+    cyc <= cyc + 1;
+
+  always @(posedge hclk)
+    hcyc <= hcyc + 1;
+
+  function automatic longint clk_edge_ps(input longint edge_number);
+    return clk_period_ps / 2 + clk_period_ps * (edge_number - 1);
+  endfunction
+
+  function automatic longint hclk_edge_ps(input longint edge_number);
+    return HCLK_OFFSET_PS + HCLK_PERIOD_PS / 2 + HCLK_PERIOD_PS * (edge_number - 1);
+  endfunction
+
+  // First hclk edge after a clk edge
+  function automatic longint hclk_after(input longint clk_edge);
+    longint edge_number;
+    edge_number = (clk_edge_ps(clk_edge) - HCLK_OFFSET_PS - HCLK_PERIOD_PS / 2) / HCLK_PERIOD_PS + 1;
+    while (hclk_edge_ps(edge_number) <= clk_edge_ps(clk_edge))
+      edge_number++;
+    return edge_number;
+  endfunction
+
+  // Distance of a clk edge to the nearest hclk edge
+  function automatic longint hclk_distance_ps(input longint clk_edge);
+    longint next_gap;
+    longint last_gap;
+    next_gap = hclk_edge_ps(hclk_after(clk_edge)) - clk_edge_ps(clk_edge);
+    last_gap = clk_edge_ps(clk_edge) - hclk_edge_ps(hclk_after(clk_edge) - 1);
+    return (next_gap < last_gap) ? next_gap : last_gap;
+  endfunction
+
+  task automatic cstep(input int count = 1);
+    repeat (count) @(posedge clk);
+    #0.1;
+  endtask
+
+  task automatic hstep(input int count = 1);
+    repeat (count) @(posedge hclk);
+    #0.2;
+  endtask
+
+  task automatic wait_clk_edge(input longint edge_number);
+    while (cyc < edge_number)
+      cstep();
+  endtask
+
+  // ERRORS
+  int error_count = 0;
+
+  function automatic void fail(input string message);
+    error_count++;
+    if (error_count <= 30)
+      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, cyc, message);
+  endfunction
+
+  function automatic void note(input string message);
+    $display("note: %s", message);
+  endfunction
+
+  // CONTROL OUTPUTS AFTER RESET
+  // Sampled on falling edges once both resets have been low for four hclk
+  // edges. Each output is reported once.
+  bit          checking = 1'b0;
+  logic [15:0] control;
+  logic [15:0] seen_unknown = '0;
+
+  assign control = {te_smp_valid, te_smp_last, te_bin_ready, eq_valid, eq_last, xbo_valid, ahb_hreadyout, ahb_hresp,
+                    scan_out};
+
+  function automatic string control_name(input int index);
+    case (index)
+      15: return "te_smp_valid";
+      14: return "te_smp_last";
+      13: return "te_bin_ready";
+      12: return "eq_valid";
+      11: return "eq_last";
+      10: return "xbo_valid";
+      9: return "ahb_hreadyout";
+      8: return "ahb_hresp";
+      default: return $sformatf("scan_out[%0d]", index);
+    endcase
+  endfunction
+
+  task automatic check_control();
+    for (int index = 0; index < 16; index++) begin
+      if ($isunknown(control[index]) && !seen_unknown[index]) begin
+        seen_unknown[index] = 1'b1;
+        fail($sformatf("control output %s unknown after reset", control_name(index)));
+      end
+    end
+  endtask
+
+  always @(negedge clk)
+    if (checking)
+      check_control();
+
+  always @(negedge hclk)
+    if (checking)
+      check_control();
+
+  // EVENT SOURCES
+  // The transform engine takes every te_smp beat and offers bins whenever
+  // bins_mode says, with te_bin_last right or wrong by the bench's own count
+  // of accepted beats. The front end sends a beat in every cycle while fe_on.
+  localparam int BINS_OFF = 0;
+  localparam int BINS_RIGHT = 1;
+  localparam int BINS_WRONG = 2;
+  localparam int BINS_ONE_WRONG = 3;
+
+  int          bins_mode = BINS_OFF;
+  bit          fe_on = 1'b0;
+  int          bin_beat = 0;
+  longint      framing_sent = 0;
+  longint      last_error_edge = -1;
+  longint      last_refused_edge = -1;
+  bit          error_at_edge = 1'b0;
+  longint      smp_blocks = 0;
+  logic [31:0] framing_model = '0;      // FRAMING_ERRORS as it must read once settled
+  bit          reset_q1 = 1'b0;         // the core's reset synchronizer, followed
+  bit          reset_q2 = 1'b0;
+
+  function automatic logic [31:0] saturating_add(input logic [31:0] value, input int amount);
+    longint sum;
+    sum = longint'(value) + amount;
+    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  always @(posedge clk) begin
+    error_at_edge = 1'b0;
+    if (!reset_q2) begin
+      bin_beat = 0;
+      framing_model = '0;
+    end else if (te_bin_valid && te_bin_ready) begin
+      if (te_bin_last != (bin_beat == 63)) begin
+        framing_sent++;
+        framing_model = saturating_add(framing_model, 1);
+        last_error_edge = cyc + 1;
+        error_at_edge = 1'b1;
+        if (bins_mode == BINS_ONE_WRONG)
+          bins_mode = BINS_OFF;
+      end
+      bin_beat = (bin_beat + 1) % 64;
+    end else if (te_bin_valid) begin
+      last_refused_edge = cyc + 1;
+    end
+    if (te_smp_valid && te_smp_ready && te_smp_last)
+      smp_blocks++;
+    reset_q2 = reset_q1;
+    reset_q1 = rst_n;
+
+    #0.2;
+    fe_valid = fe_on;
+    te_bin_valid = (bins_mode != BINS_OFF);
+    te_bin_last = (bins_mode == BINS_RIGHT) ? (bin_beat == 63) : (bin_beat != 63);
+  end
+
+  task automatic wait_blocks(input longint count, input int limit);
+    longint target;
+    int guard;
+    target = smp_blocks + count;
+    guard = 0;
+    while (smp_blocks < target) begin
+      cstep();
+      guard++;
+      if (guard > limit) begin
+        fail($sformatf("only %0d of %0d blocks on te_smp within %0d cycles", smp_blocks - target + count, count, limit));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Up to four blocks start and hold their delays while no bin is offered,
+  // which leaves te_bin_ready high for 256 beats
+  task automatic fill_delays();
+    bins_mode = BINS_OFF;
+    fe_on = 1'b1;
+    wait_blocks(4, 2000);
+    fe_on = 1'b0;
+    cstep(8);
+    if (te_bin_ready !== 1'b1)
+      fail("bench: te_bin_ready low with four blocks started");
+  endtask
+
+  // One bin with a wrong te_bin_last, taken at the next edge
+  task automatic one_framing_error();
+    longint earlier;
+    earlier = framing_sent;
+    bins_mode = BINS_ONE_WRONG;
+    cstep(2);
+    if (framing_sent != earlier + 1)
+      fail("bench: the framing error was not taken at the next edge");
+  endtask
+
+  // VERDICT
+  task automatic finish_run();
+    $display("summary: %0d clk edges, %0d hclk edges, %0d framing errors sent, %0d blocks on te_smp", cyc, hcyc,
+             framing_sent, smp_blocks);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", error_count);
+    $finish;
+  endtask
+
+  initial begin
+    #1;
+    while ($realtime < watchdog_ns)
+      #1000;
+    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
+    finish_run();
+  end
+
+  // AHB-LITE MASTER
+  // One transfer at a time, or a stream of STATUS reads in back-to-back
+  // cycles. Signals change 0.2 ns after an hclk edge.
+  localparam logic [11:0] STATUS = 12'h008;
+  localparam logic [11:0] CTRL = 12'h004;
+  localparam logic [11:0] DRIFT = 12'h00C;
+
+  function automatic logic [11:0] counter_address(input int counter);
+    return 12'h020 + 12'(4 * counter);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      0: return "SLIPS_INSERTED";
+      1: return "SLIPS_DELETED";
+      2: return "OVERFLOW_BEATS";
+      default: return "FRAMING_ERRORS";
+    endcase
+  endfunction
+
+  bit     check_bit4 = 1'b0;
+  longint data_edge = 0;                // hclk edge that ended the last data phase
+
+  task automatic check_status_word(input logic [31:0] value, input string when);
+    if ($isunknown(value[4:0]))
+      fail($sformatf("STATUS reads %b in bits 4 to 0 %s", value[4:0], when));
+    else if (check_bit4 && value[4] !== 1'b1)
+      fail($sformatf("STATUS bit 4 (COUNTERS_SATURATE) reads 0 %s", when));
+  endtask
+
+  task automatic address_phase(input bit write, input logic [11:0] address);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = address;
+    ahb_hwrite = write;
+    ahb_hsize = 3'b010;
+  endtask
+
+  task automatic idle_phase();
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+  endtask
+
+  // Starts with the address phase at hclk edge first_edge, or at the next one
+  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                              output logic [31:0] rdata, output bit okay, input longint first_edge = 0);
+    int guard;
+    if (first_edge == 0)
+      first_edge = hcyc + 1;
+    while (hcyc < first_edge - 1)
+      hstep();
+    address_phase(write, address);
+    @(posedge hclk);
+    if (ahb_hreadyout !== 1'b1)
+      fail("bench: address phase offered while the slave was not ready");
+    #0.2;
+    idle_phase();
+    ahb_hwdata = write ? wdata : 32'h0;
+    guard = 0;
+    do begin
+      @(posedge hclk);
+      guard++;
+      if (guard > 200) begin
+        fail($sformatf("AHB transfer to %h never ended", address));
+        finish_run();
+      end
+    end while (ahb_hreadyout !== 1'b1);
+    rdata = ahb_hrdata;
+    okay = (ahb_hresp === 1'b0);
+    data_edge = hcyc + 1;
+    #0.2;
+    ahb_hwdata = 32'h0;
+  endtask
+
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] rdata;
+    bit okay;
+    ahb_transfer(1'b1, address, data, rdata, okay);
+    if (!okay)
+      fail($sformatf("write of %h to %h did not end OKAY", data, address));
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
+    bit okay;
+    ahb_transfer(1'b0, address, 32'h0, data, okay);
+    if (!okay)
+      fail($sformatf("read of %h did not end OKAY", address));
+    if (address == STATUS)
+      check_status_word(data, $sformatf("in the read ending at hclk edge %0d", data_edge));
+  endtask
+
+  task automatic counter_read(input int counter, output logic [31:0] data);
+    reg_read(counter_address(counter), data);
+  endtask
+
+  task automatic counter_expect(input int counter, input logic [31:0] expected, input string when);
+    logic [31:0] data;
+    counter_read(counter, data);
+    if (data !== expected)
+      fail($sformatf("%s reads %h %s, expected %h", counter_name(counter), data, when, expected));
+  endtask
+
+  task automatic wait_status(input logic [2:0] mask, input logic [2:0] value, input string what);
+    logic [31:0] status;
+    int tries;
+    tries = 0;
+    reg_read(STATUS, status);
+    while ((status[2:0] & mask) !== value) begin
+      tries++;
+      if (tries > 400) begin
+        fail($sformatf("STATUS %h never reached %s", status, what));
+        finish_run();
+      end
+      hstep(4);
+      reg_read(STATUS, status);
+    end
+  endtask
+
+  // STATUS reads in back-to-back cycles, each sample named by the hclk edge
+  // that ends its data phase
+  longint      stream_edge [$];
+  logic        stream_bit3 [$];
+  bit          streaming = 1'b0;
+
+  task automatic status_stream(input int count);
+    streaming = 1'b1;
+    stream_edge.delete();
+    stream_bit3.delete();
+    hstep();
+    address_phase(1'b0, STATUS);
+    @(posedge hclk);
+    for (int read = 0; read < count; read++) begin
+      #0.2;
+      if (read == count - 1)
+        idle_phase();
+      @(posedge hclk);
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        fail("STATUS read in a stream did not end OKAY with no wait state");
+      stream_edge.push_back(hcyc + 1);
+      stream_bit3.push_back(ahb_hrdata[3]);
+      check_status_word(ahb_hrdata, $sformatf("in the read ending at hclk edge %0d", hcyc + 1));
+    end
+    #0.2;
+    streaming = 1'b0;
+  endtask
+
+  task automatic wait_stream();
+    while (streaming)
+      hstep();
+  endtask
+
+  // RESETS
+  // Power-up holds both resets for eight hclk edges, releases hresetn and
+  // reads STATUS in the first cycle after it, then releases rst_n.
+  task automatic power_up();
+    logic [31:0] status;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    hstep(4);
+    checking = 1'b1;
+    hstep(4);
+    hresetn = 1'b1;
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 in the first read after power-up");
+    cstep(8);
+    rst_n = 1'b1;
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 in the first read after the core reset ends");
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+  endtask
+
+  // rst_n is driven 0.2 ns after clk edge after_edge, so that the core is in
+  // reset at edges after_edge + 3 to after_edge + cycles + 2
+  task automatic core_reset(input int cycles, input longint after_edge = 0);
+    if (after_edge == 0)
+      after_edge = cyc + 1;
+    wait_clk_edge(after_edge);
+    #0.1;
+    rst_n = 1'b0;
+    cstep(cycles);
+    #0.1;
+    rst_n = 1'b1;
+  endtask
+
+  task automatic fabric_reset(output logic [31:0] status);
+    hstep();
+    hresetn = 1'b0;
+    hstep(2);
+    hresetn = 1'b1;
+    reg_read(STATUS, status);
+  endtask
--- /dev/null
+++ b/saturation_tb.sv
@@ -0,0 +1,472 @@
+`timescale 1ns/1ps
+
+module saturation_tb;
+
+  `include "saturation_common.svh"
+
+  string test_name = "counters";
+
+  // DEPOSITS
+  // A count is deposited with the part_full flags that go with it, since a
+  // counter reaches no other state, and the detect reads the flags. In a
+  // netlist the flops' next state is forced across one clk edge. The ASAP7
+  // flops store the inverse of D and drive it on QN, so the forced net
+  // int_fwire_d takes the inverse of the bit.
+  logic [31:0] deposit_word;
+
+`ifdef SATURATION_NETLIST
+`define FLOP(counter, n) \
+    if (select == counter) begin \
+      if (!forcing) \
+        release dut.\u_core_ctrl.counter_value[``n``]$_SDFFCE_PN0P_ .int_fwire_d; \
+      else if (deposit_word[n - 32 * (3 - counter)]) \
+        force dut.\u_core_ctrl.counter_value[``n``]$_SDFFCE_PN0P_ .int_fwire_d = 1'b0; \
+      else \
+        force dut.\u_core_ctrl.counter_value[``n``]$_SDFFCE_PN0P_ .int_fwire_d = 1'b1; \
+    end
+`define FLAG(counter, slot) \
+    if (select == counter) begin \
+      if (!forcing) \
+        release dut.\u_core_ctrl.g_counter[``counter``].part_full[``slot``]$_SDFFE_PN0P_ .int_fwire_d; \
+      else if (deposit_word[8 * slot +: 8] == 8'hFF) \
+        force dut.\u_core_ctrl.g_counter[``counter``].part_full[``slot``]$_SDFFE_PN0P_ .int_fwire_d = 1'b0; \
+      else \
+        force dut.\u_core_ctrl.g_counter[``counter``].part_full[``slot``]$_SDFFE_PN0P_ .int_fwire_d = 1'b1; \
+    end
+`define PART(counter, n0, n1, n2, n3, n4, n5, n6, n7) \
+    `FLOP(counter, n0) `FLOP(counter, n1) `FLOP(counter, n2) `FLOP(counter, n3) \
+    `FLOP(counter, n4) `FLOP(counter, n5) `FLOP(counter, n6) `FLOP(counter, n7)
+`define FLAGS(counter) \
+    `FLAG(counter, 0) `FLAG(counter, 1) `FLAG(counter, 2)
+
+  // Counter c, part p, bit b is the flop counter_value[(3 - c) * 32 + p * 8 + b]
+  task automatic netlist_flops(input int select, input bit forcing);
+    `PART(0, 96, 97, 98, 99, 100, 101, 102, 103)
+    `PART(0, 104, 105, 106, 107, 108, 109, 110, 111)
+    `PART(0, 112, 113, 114, 115, 116, 117, 118, 119)
+    `PART(0, 120, 121, 122, 123, 124, 125, 126, 127)
+    `FLAGS(0)
+    `PART(1, 64, 65, 66, 67, 68, 69, 70, 71)
+    `PART(1, 72, 73, 74, 75, 76, 77, 78, 79)
+    `PART(1, 80, 81, 82, 83, 84, 85, 86, 87)
+    `PART(1, 88, 89, 90, 91, 92, 93, 94, 95)
+    `FLAGS(1)
+    `PART(2, 32, 33, 34, 35, 36, 37, 38, 39)
+    `PART(2, 40, 41, 42, 43, 44, 45, 46, 47)
+    `PART(2, 48, 49, 50, 51, 52, 53, 54, 55)
+    `PART(2, 56, 57, 58, 59, 60, 61, 62, 63)
+    `FLAGS(2)
+    `PART(3, 0, 1, 2, 3, 4, 5, 6, 7)
+    `PART(3, 8, 9, 10, 11, 12, 13, 14, 15)
+    `PART(3, 16, 17, 18, 19, 20, 21, 22, 23)
+    `PART(3, 24, 25, 26, 27, 28, 29, 30, 31)
+    `FLAGS(3)
+  endtask
+`else
+`define DEPOSIT_RTL(counter) \
+    begin \
+      for (int slot = 0; slot < 4; slot++) \
+        dut.u_core_ctrl.g_counter[counter].part[slot] = deposit_word[8 * slot +: 8]; \
+      for (int slot = 0; slot < 3; slot++) \
+        dut.u_core_ctrl.g_counter[counter].part_full[slot] = (deposit_word[8 * slot +: 8] == 8'hFF); \
+    end
+`endif
+
+  // The counter reads value after clk edge edge_number
+  task automatic deposit(input int counter, input logic [31:0] value, input longint edge_number = 0);
+    if (edge_number == 0)
+      edge_number = cyc + 2;
+    wait_clk_edge(edge_number - 1);
+    deposit_word = value;
+`ifdef SATURATION_NETLIST
+    netlist_flops(counter, 1'b1);
+    cstep();
+    netlist_flops(counter, 1'b0);
+`else
+    cstep();
+    case (counter)
+      0: `DEPOSIT_RTL(0)
+      1: `DEPOSIT_RTL(1)
+      2: `DEPOSIT_RTL(2)
+      default: `DEPOSIT_RTL(3)
+    endcase
+`endif
+    if (cyc != edge_number)
+      fail($sformatf("bench: deposit at clk edge %0d landed at %0d", edge_number, cyc));
+    if (counter == 3)
+      framing_model = saturating_add(value, int'(error_at_edge));
+  endtask
+
+  // In a gate netlist a counter bit can stay unknown through the reset,
+  // where the flop's next state is a mux of its own unknown output between
+  // two equal inputs. Hardware has no such state, so the counters of a
+  // netlist are set to 0 once after power-up.
+  task automatic power_up_counters();
+    power_up();
+`ifdef SATURATION_NETLIST
+    for (int counter = 0; counter < 4; counter++)
+      deposit(counter, 32'h0);
+`endif
+  endtask
+
+  // COUNTER CHECKS
+  task automatic check_deposit(input int counter, input logic [31:0] value);
+    logic [31:0] data;
+    counter_read(counter, data);
+    if (data !== value)
+      fail($sformatf("%s reads %h after the deposit of %h", counter_name(counter), data, value));
+  endtask
+
+  task automatic check_saturated(input int counter, input logic [31:0] deposited, input string when);
+    logic [31:0] data;
+    counter_read(counter, data);
+    if (data === 32'hFFFF_FFFF)
+      return;
+    if (data < deposited)
+      fail($sformatf("%s wrapped past ffffffff %s: reads %h after the deposit of %h", counter_name(counter), when, data,
+                     deposited));
+    else
+      fail($sformatf("%s reads %h %s, expected ffffffff", counter_name(counter), data, when));
+  endtask
+
+  task automatic check_counting(input int counter, input logic [31:0] earlier, input logic [31:0] later, input string what);
+    if (later === earlier)
+      fail($sformatf("%s stayed at %h while %s was saturated", counter_name(counter), earlier, what));
+  endtask
+
+  task automatic expect_bit3(input logic value, input string when);
+    logic [31:0] status;
+    reg_read(STATUS, status);
+    if (status[3] !== value)
+      fail($sformatf("STATUS bit 3 reads %b %s", status[3], when));
+  endtask
+
+  // A core reset clears the counters, so STATUS bit 3 falls whatever the
+  // run before left saturated
+  task automatic restart_core(input logic [31:0] drift);
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    reg_write(DRIFT, drift);
+    reg_write(CTRL, 32'h1);
+    core_reset(4);
+    cstep(4);
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    expect_bit3(1'b0, "after a core reset");
+  endtask
+
+  // SLIPS
+  // With DRIFT at just under or exactly half a sample, every second block
+  // from the reset on is a slip. The slip of block 2 carries from 00ffffff
+  // into the top part. The count is then set one below all ones before
+  // block 4 starts, and blocks 4, 6 and 8 slip.
+  longint slip_base = 0;
+
+  task automatic slip_phase(input int counter, input logic [31:0] drift);
+    logic [31:0] framing_before;
+    logic [31:0] framing_after;
+    restart_core(drift);
+    deposit(counter, 32'h00FF_FFFF);
+    check_deposit(counter, 32'h00FF_FFFF);
+    fe_on = 1'b1;
+    bins_mode = BINS_WRONG;
+    wait_blocks(2, 1500);
+    counter_expect(counter, 32'h0100_0000, "after a slip from 00ffffff");
+    deposit(counter, 32'hFFFF_FFFE);
+    wait_blocks(3, 1500);
+    check_saturated(counter, 32'hFFFF_FFFE, "after five blocks");
+    counter_read(3, framing_before);
+    wait_blocks(4, 1500);
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    cstep(150);
+    note($sformatf("%0d blocks since the reset of the %s run", smp_blocks - slip_base, counter_name(counter)));
+    check_saturated(counter, 32'hFFFF_FFFE, "after nine blocks");
+    expect_bit3(1'b1, {"with ", counter_name(counter), " saturated"});
+    counter_read(3, framing_after);
+    check_counting(3, framing_before, framing_after, counter_name(counter));
+    counter_expect(3, framing_model, "after the slips");
+    counter_expect(1 - counter, 32'h0, "with slips the other way only");
+  endtask
+
+  // OVERFLOW
+  // With no bin taken, four blocks hold their delays and the reader waits,
+  // so the ring fills and every input beat after that is dropped. A carry
+  // into the top part is checked first, from three beats. Bins then let the
+  // blocks go on, which counts slips and framing errors while beats are
+  // still dropped.
+  task automatic overflow_phase();
+    logic [31:0] inserted_before;
+    logic [31:0] inserted_after;
+    restart_core(32'h7FFF_FFFF);
+    fe_on = 1'b1;
+    wait_blocks(4, 2000);
+    cstep(400);
+    fe_on = 1'b0;
+    cstep(8);
+    deposit(2, 32'h00FF_FFFE);
+    check_deposit(2, 32'h00FF_FFFE);
+    cstep();
+    fe_on = 1'b1;
+    cstep(3);
+    fe_on = 1'b0;
+    cstep(8);
+    counter_expect(2, 32'h0100_0001, "after three beats dropped from 00fffffe");
+    deposit(2, 32'hFFFF_FFF8);
+    check_deposit(2, 32'hFFFF_FFF8);
+    fe_on = 1'b1;
+    cstep(100);
+    check_saturated(2, 32'hFFFF_FFF8, "with the ring full");
+    counter_read(0, inserted_before);
+    bins_mode = BINS_WRONG;
+    wait_blocks(6, 2000);
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    cstep(150);
+    check_saturated(2, 32'hFFFF_FFF8, "after the blocks went on");
+    expect_bit3(1'b1, "with OVERFLOW_BEATS saturated");
+    counter_read(0, inserted_after);
+    check_counting(0, inserted_before, inserted_after, "OVERFLOW_BEATS");
+    if (framing_model == 0)
+      fail("bench: no framing error in the overflow run");
+    counter_expect(3, framing_model, "while OVERFLOW_BEATS was saturated");
+  endtask
+
+  // FRAMING ERRORS AND THE READ SNAPSHOT
+  // A read of FRAMING_ERRORS is answered at a core edge that the bench
+  // cannot see, so it is found with one read from a known count while an
+  // error is taken at every edge. The same read, at the same phase of the
+  // two clocks 555 ns later (222 hclk and 625 clk periods), then meets the
+  // edge at which the counter reaches all ones, and must return the value
+  // before that edge.
+  localparam int GRID_HCLK = 222;
+
+  task automatic snapshot_read(input logic [31:0] start, output logic [31:0] value, output longint answer_edge);
+    longint read_edge;
+    longint first_edge;
+    longint window;
+    bit okay;
+    read_edge = ((hcyc + 40) / GRID_HCLK + 1) * GRID_HCLK;
+    first_edge = (hclk_edge_ps(read_edge) - 20000 - clk_period_ps / 2) / clk_period_ps + 1;
+    while (clk_edge_ps(first_edge) >= hclk_edge_ps(read_edge) - 20000)
+      first_edge--;
+    wait_clk_edge(first_edge - 4);
+    window = first_edge - 3;
+    bins_mode = BINS_WRONG;
+    deposit(3, start, first_edge);
+    ahb_transfer(1'b0, counter_address(3), 32'h0, value, okay, read_edge);
+    if (!okay)
+      fail("FRAMING_ERRORS read did not end OKAY");
+    cstep(8);
+    bins_mode = BINS_OFF;
+    if (last_refused_edge >= window)
+      fail("bench: a bin was refused while errors had to be taken at every edge");
+    answer_edge = first_edge + longint'(value - start) + 1;
+  endtask
+
+  task automatic framing_phase();
+    logic [31:0] value;
+    logic [31:0] start;
+    logic [31:0] overflow_before;
+    logic [31:0] overflow_after;
+    longint answer_edge;
+    restart_core(32'h7FFF_FFFF);
+    fill_delays();
+    deposit(3, 32'h00FF_FFFF);
+    one_framing_error();
+    cstep(2);
+    counter_expect(3, 32'h0100_0000, "after an error from 00ffffff");
+    fe_on = 1'b1;
+    snapshot_read(32'h8000_0000, value, answer_edge);
+    if (value < 32'h8000_0010 || value > 32'h8000_0080) begin
+      fail($sformatf("bench: the timing read returned %h, far from the %h deposited", value, 32'h8000_0000));
+      finish_run();
+    end
+    start = 32'hFFFF_FFFE - (value - 32'h8000_0000);
+    note($sformatf("FRAMING_ERRORS read answered at clk edge %0d, %0d edges after the deposit", answer_edge,
+                   value - 32'h8000_0000 + 1));
+    snapshot_read(start, value, answer_edge);
+    if (value !== 32'hFFFF_FFFE)
+      fail($sformatf("FRAMING_ERRORS read answered at the edge that saturates it reads %h, expected fffffffe", value));
+    else
+      note($sformatf("FRAMING_ERRORS read answered at clk edge %0d, where it reached all ones, reads fffffffe",
+                     answer_edge));
+    check_saturated(3, start, "after errors at every edge");
+    counter_read(2, overflow_before);
+    bins_mode = BINS_WRONG;
+    cstep(100);
+    bins_mode = BINS_OFF;
+    cstep(20);
+    check_saturated(3, start, "after 100 more errors");
+    expect_bit3(1'b1, "with FRAMING_ERRORS saturated");
+    counter_read(2, overflow_after);
+    check_counting(2, overflow_before, overflow_after, "FRAMING_ERRORS");
+  endtask
+
+  task automatic test_counters();
+    power_up_counters();
+    slip_base = smp_blocks;
+    slip_phase(0, 32'h7FFF_FFFF);
+    slip_base = smp_blocks;
+    slip_phase(1, 32'h8000_0000);
+    overflow_phase();
+    framing_phase();
+  endtask
+
+  // STATUS BITS
+  // Samples of a stream must read before_value up to hclk edge change_edge
+  // and after_value from it on.
+  task automatic check_stream(input longint change_edge, input bit before_value, input bit after_value, input string what);
+    if (stream_edge.size() == 0 || stream_edge[0] >= change_edge || stream_edge[stream_edge.size() - 1] < change_edge + 2)
+      fail($sformatf("bench: the STATUS reads do not cover hclk edge %0d", change_edge));
+    for (int index = 0; index < stream_edge.size(); index++) begin
+      if (stream_bit3[index] !== ((stream_edge[index] < change_edge) ? before_value : after_value))
+        fail($sformatf("STATUS bit 3 reads %b at hclk edge %0d, %s at edge %0d", stream_bit3[index], stream_edge[index],
+                       what, change_edge));
+    end
+  endtask
+
+  // A clk edge at least 150 ps from every hclk edge, so that the cell
+  // models' 10 ps from clock to output cannot move a synchronizer's capture
+  function automatic longint clear_edge(input longint from, input int ahead);
+    longint edge_number;
+    edge_number = from;
+    while (hclk_distance_ps(edge_number + ahead) < 150)
+      edge_number++;
+    return edge_number;
+  endfunction
+
+  task automatic test_status();
+    logic [31:0] status;
+    longint error_edge;
+    longint reset_edge;
+    longint change_edge;
+    int shown;
+    check_bit4 = 1'b1;
+    power_up_counters();
+    reg_write(DRIFT, 32'h0);
+    reg_write(CTRL, 32'h1);
+    wait_status(3'b111, 3'b000, "core running");
+    fill_delays();
+    counter_expect(3, 32'h0, "before any framing error");
+    deposit(3, 32'hFFFF_FFFE);
+    check_deposit(3, 32'hFFFF_FFFE);
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 with every counter below all ones");
+
+    // Rise: the error is taken at edge t, the counter reads all ones after
+    // t + 1 and the source register after t + 2, then two hclk edges pass it
+    // through the synchronizer and a third ends the read.
+    fork
+      status_stream(20);
+    join_none
+    hstep(4);
+    error_edge = clear_edge(cyc + 3, 2);
+    wait_clk_edge(error_edge - 1);
+    bins_mode = BINS_ONE_WRONG;
+    wait_stream();
+    if (last_error_edge != error_edge)
+      fail($sformatf("bench: the framing error was taken at clk edge %0d, not %0d", last_error_edge, error_edge));
+    change_edge = hclk_after(error_edge + 2) + 2;
+    check_stream(change_edge, 1'b0, 1'b1, "rising");
+    for (int index = 0; index < stream_edge.size(); index++)
+      if (stream_bit3[index] === 1'b1 && (index == 0 || stream_bit3[index - 1] !== 1'b1))
+        note($sformatf("STATUS bit 3 first reads 1 in the read ending at hclk edge %0d, which is hclk edge %0d after the source register rose at clk edge %0d (error taken at clk edge %0d)",
+                       stream_edge[index], stream_edge[index] - hclk_after(error_edge + 2) + 1, error_edge + 2, error_edge));
+    check_saturated(3, 32'hFFFF_FFFE, "after one error");
+
+    // More events
+    fork
+      status_stream(30);
+    join_none
+    hstep(2);
+    bins_mode = BINS_WRONG;
+    cstep(20);
+    bins_mode = BINS_OFF;
+    wait_stream();
+    for (int index = 0; index < stream_edge.size(); index++)
+      if (stream_bit3[index] !== 1'b1)
+        fail($sformatf("STATUS bit 3 reads %b at hclk edge %0d, with more errors at the saturated counter",
+                       stream_bit3[index], stream_edge[index]));
+    check_saturated(3, 32'hFFFF_FFFE, "after 20 more errors");
+
+    // Fabric reset
+    fabric_reset(status);
+    if (status[3] !== 1'b1)
+      fail("STATUS bit 3 reads 0 in the first read after a fabric reset, with FRAMING_ERRORS saturated");
+    reg_write(CTRL, 32'h1);
+    wait_status(3'b110, 3'b000, "enable sent after the fabric reset");
+
+    // Core reset while set: the core is in reset at edge k + 3, which
+    // clears the counters, and the source register falls at k + 4
+    fork
+      status_stream(40);
+    join_none
+    hstep(4);
+    reset_edge = clear_edge(cyc + 2, 4);
+    core_reset(4, reset_edge);
+    wait_stream();
+    change_edge = hclk_after(reset_edge + 4) + 2;
+    check_stream(change_edge, 1'b1, 1'b0, "falling");
+    note($sformatf("STATUS bit 3 falls at hclk edge %0d: rst_n fell after clk edge %0d, the counters cleared at %0d and the source register fell at %0d",
+                   change_edge, reset_edge, reset_edge + 3, reset_edge + 4));
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    counter_expect(3, 32'h0, "after the core reset");
+
+    // A core reset of two cycles while the source register is set and the
+    // synchronizer has not yet shown it. Bit 3 may show the pulse, but must
+    // read 0 once the fall has passed the synchronizer.
+    fill_delays();
+    deposit(3, 32'hFFFF_FFFE);
+    check_deposit(3, 32'hFFFF_FFFE);
+    fork
+      status_stream(40);
+    join_none
+    hstep(4);
+    error_edge = clear_edge(cyc + 3, 4);
+    wait_clk_edge(error_edge - 1);
+    bins_mode = BINS_ONE_WRONG;
+    core_reset(2, error_edge);
+    wait_stream();
+    change_edge = hclk_after(error_edge + 4) + 2;
+    shown = 0;
+    for (int index = 0; index < stream_edge.size(); index++) begin
+      if (stream_edge[index] >= change_edge && stream_bit3[index] !== 1'b0)
+        fail($sformatf("STATUS bit 3 reads %b at hclk edge %0d, after a core reset that cleared the counters", stream_bit3[index],
+                       stream_edge[index]));
+      if (stream_bit3[index] === 1'b1)
+        shown++;
+    end
+    if (stream_edge.size() == 0 || stream_edge[stream_edge.size() - 1] < change_edge + 2)
+      fail($sformatf("bench: the STATUS reads do not cover hclk edge %0d", change_edge));
+    note($sformatf("a two-cycle core reset two edges after the saturating error showed in %0d STATUS reads", shown));
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    counter_expect(3, 32'h0, "after the short core reset");
+
+    // Small counts
+    fill_delays();
+    repeat (3)
+      one_framing_error();
+    cstep(4);
+    counter_expect(3, 32'd3, "after three errors");
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 with FRAMING_ERRORS at 3");
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    watchdog_ns = 12000.0;
+    if (test_name == "counters")
+      test_counters();
+    else if (test_name == "status")
+      test_status();
+    else
+      fail($sformatf("unknown test %s", test_name));
+    finish_run();
+  end
+
+endmodule
--- /dev/null
+++ b/saturation_ports_tb.sv
@@ -0,0 +1,118 @@
+`timescale 1ns/1ps
+
+module saturation_ports_tb;
+
+  `include "saturation_common.svh"
+
+  string test_name = "ports";
+
+  // With DRIFT at just under half a sample every second block from a core
+  // reset inserts a sample, and at exactly minus half a sample every second
+  // block deletes one, so the slip counters follow from the blocks seen.
+  task automatic slip_run(input logic [31:0] drift, input int counter);
+    longint first_block;
+    logic [31:0] other;
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    reg_write(DRIFT, drift);
+    core_reset(4);
+    cstep(4);
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    counter_expect(counter, 32'h0, "after the core reset");
+    first_block = smp_blocks;
+    fork
+      status_stream(60);
+    join_none
+    fe_on = 1'b1;
+    bins_mode = BINS_WRONG;
+    wait_stream();
+    wait_blocks(5, 1500);
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    cstep(150);
+    for (int index = 0; index < stream_edge.size(); index++)
+      if (stream_bit3[index] !== 1'b0)
+        fail($sformatf("STATUS bit 3 reads %b at hclk edge %0d with small counts", stream_bit3[index], stream_edge[index]));
+    counter_expect(counter, 32'((smp_blocks - first_block) / 2), "after the blocks");
+    counter_expect(1 - counter, 32'h0, "with slips the other way only");
+    counter_expect(2, 32'h0, "with the ring below its limit");
+    counter_expect(3, framing_model, "after the blocks");
+    counter_read(3, other);
+    if (other == 0)
+      fail("bench: no framing error sent");
+  endtask
+
+  // With no bin taken, four blocks hold their delays and the reader waits,
+  // so once the ring is full every input beat is dropped. 300 such beats
+  // carry at least once into the counter's second part.
+  task automatic overflow_run();
+    logic [31:0] earlier;
+    reg_write(DRIFT, 32'h0);
+    core_reset(4);
+    cstep(4);
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    fe_on = 1'b1;
+    wait_blocks(4, 2000);
+    cstep(400);
+    fe_on = 1'b0;
+    cstep(8);
+    counter_read(2, earlier);
+    if (earlier == 0)
+      fail("bench: no beat dropped with the ring full");
+    cstep();
+    fe_on = 1'b1;
+    cstep(300);
+    fe_on = 1'b0;
+    cstep(8);
+    counter_expect(2, earlier + 32'd300, "after 300 beats dropped");
+  endtask
+
+  task automatic test_ports();
+    logic [31:0] status;
+    check_bit4 = 1'b1;
+    power_up();
+    reg_write(CTRL, 32'h1);
+    slip_run(32'h7FFF_FFFF, 0);
+    slip_run(32'h8000_0000, 1);
+    overflow_run();
+
+    // Resets in traffic, each followed by a STATUS read in its first cycle
+    fe_on = 1'b1;
+    bins_mode = BINS_WRONG;
+    wait_blocks(2, 1000);
+    fabric_reset(status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 after a fabric reset with small counts");
+    reg_write(CTRL, 32'h1);
+    wait_status(3'b110, 3'b000, "enable sent after the fabric reset");
+    core_reset(3);
+    reg_read(STATUS, status);
+    fe_on = 1'b0;
+    bins_mode = BINS_OFF;
+    hstep(4);
+    wait_status(3'b101, 3'b000, "core out of reset and configured");
+    for (int counter = 0; counter < 4; counter++)
+      counter_expect(counter, 32'h0, "after a core reset in traffic");
+    fill_delays();
+    repeat (5)
+      one_framing_error();
+    cstep(4);
+    counter_expect(3, 32'd5, "after five errors");
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b0)
+      fail("STATUS bit 3 reads 1 with FRAMING_ERRORS at 5");
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    watchdog_ns = 20000.0;
+    if (test_name == "ports")
+      test_ports();
+    else
+      fail($sformatf("unknown test %s", test_name));
+    finish_run();
+  end
+
+endmodule
