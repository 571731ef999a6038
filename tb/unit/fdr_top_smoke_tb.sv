// Integration smoke bench of the top at full input rate.
module fdr_top_smoke_tb #(
  parameter int LANES = 4
);

  localparam int WIDTH = 32 * LANES;
  localparam int BEATS = 256 / LANES;
  localparam int BLOCKS = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;
  logic             fe_valid = 1'b0;
  logic [WIDTH-1:0] fe_data = '0;
  logic             xbi_valid = 1'b0;
  logic [WIDTH-1:0] xbi_data = '0;
  logic             te_smp_valid;
  logic [WIDTH-1:0] te_smp_data;
  logic             te_smp_last;
  logic             te_smp_ready = 1'b1;
  logic             te_bin_valid = 1'b0;
  logic [WIDTH-1:0] te_bin_data = '0;
  logic             te_bin_last = 1'b0;
  logic             te_bin_ready;
  logic             eq_valid;
  logic [WIDTH-1:0] eq_data;
  logic             eq_last;
  logic             eq_ready = 1'b1;
  logic             tc_valid = 1'b0;
  logic [23:0]      tc_data = '0;
  logic             xbo_valid;
  logic [WIDTH-1:0] xbo_data;
  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = '0;
  logic             ahb_hwrite = 1'b0;
  logic [2:0]       ahb_hsize = 3'b010;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             scan_en = 1'b0;
  logic [7:0]       scan_in = '0;
  logic [7:0]       scan_out;

  mukdahan_fdr #(
    .LANES (LANES)
  ) dut (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.444 clk = !clk;
  always #1.25 hclk = !hclk;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // AHB MASTER
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    ahb_access(1'b1, addr, wdata, rdata, resp);
    if (resp) begin
      $display("ERROR write 0x%03x got an ERROR response", addr);
      errors++;
    end
  endtask

  // SAMPLE AND BIN WORDS
  function automatic logic [31:0] sample_word(input int n);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(n % 8192);
    q_part = 16'((5 * n + 1) % 8192);
    return {q_part, i_part};
  endfunction

  // FRONT END, VALID THREE CYCLES IN FOUR
  // With random stalls the input runs at half rate, inside the ring's bound.
  logic fe_run = 1'b0;
  int   fe_beat = 0;
  int   fe_phase = 0;
  int   stalls = 0;
  logic fe_slot;

  always @(negedge clk) begin
    if (fe_run) begin
      fe_slot = (stalls != 0) ? (fe_phase % 2 == 0) : (fe_phase != 3);
      fe_valid = fe_slot;
      if (fe_slot) begin
        for (int lane = 0; lane < LANES; lane++)
          fe_data[32*lane +: 32] = sample_word(LANES * fe_beat + lane);
        fe_beat++;
      end
      fe_phase = (fe_phase + 1) % 4;
    end
  end

  // TRANSFORM ENGINE MODEL
  // Bins of a block are its samples, returned after a short delay.
  logic [WIDTH-1:0] smp_store [$];
  logic [WIDTH-1:0] bin_queue [$];
  logic [WIDTH-1:0] expected_eq [$];
  int               smp_block = 0;
  int               smp_beat = 0;
  longint           smp_block_cycle [BLOCKS + 8];
  longint           issue_cycle [$];
  longint           first_latency = -1;
  longint           bin_accept_cycle [$];
  longint           eq_latency = -1;
  longint           release_cycle [$];
  int               block_start [$];
  int               drift = 0;
  int               overflow = 0;
  int               dropped = 0;
  int               model_inserted = 0;
  int               model_deleted = 0;
  int               bins_driven = 0;
  logic             bin_taken = 1'b0;
  int               bin_release = 0;
  int               eq_beats = 0;
  int               eq_blocks = 0;

  // Beat 0 issues, for the latency figure only
  always @(posedge clk) begin
    if (dut.u_reader.step)
      issue_cycle.push_back(cycle);
  end

  always @(posedge clk) begin
    if (te_smp_valid && te_smp_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] expect_word;
        expect_word = sample_word(block_start[smp_block] + LANES * smp_beat + lane);
        if (dropped == 0 && te_smp_data[32*lane +: 32] !== expect_word) begin
          if (errors < 10)
            $display("ERROR te_smp block %0d beat %0d lane %0d: 0x%08x, expected 0x%08x",
                     smp_block, smp_beat, lane, te_smp_data[32*lane +: 32], expect_word);
          errors++;
        end
      end
      if (te_smp_last !== (smp_beat == BEATS - 1)) begin
        $display("ERROR te_smp_last %b at block %0d beat %0d", te_smp_last, smp_block, smp_beat);
        errors++;
      end
      if (smp_beat == 0) begin
        smp_block_cycle[smp_block] = cycle;
        if (smp_block == 0)
          first_latency = cycle - issue_cycle[0];
      end
      smp_store.push_back(te_smp_data);
      if (smp_beat == BEATS - 1) begin
        smp_beat = 0;
        smp_block++;
        release_cycle.push_back(cycle + 20);
      end else begin
        smp_beat++;
      end
    end
  end

  always @(posedge clk) begin
    if (te_bin_valid && te_bin_ready) begin
      bin_accept_cycle.push_back(cycle);
      expected_eq.push_back(te_bin_data);
      bin_taken = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
      void'(release_cycle.pop_front());
      bin_release += BEATS;
    end
    if (!te_bin_valid || bin_taken) begin
      bin_taken = 1'b0;
      if (bin_release > 0) begin
        te_bin_valid = 1'b1;
        te_bin_data = smp_store.pop_front();
        te_bin_last = (bins_driven % BEATS == BEATS - 1);
        bins_driven++;
        bin_release--;
      end else begin
        te_bin_valid = 1'b0;
      end
    end
  end

  // RANDOM READY DROPS, OR ONE LONG HOLD THAT OVERFLOWS THE RING
  always @(negedge clk) begin
    if (overflow != 0) begin
      te_smp_ready = !(cycle >= 400 && cycle < 900);
    end else if (stalls != 0) begin
      te_smp_ready = ($urandom % 10) != 0;
      eq_ready = ($urandom % 10) != 0;
    end
  end

  // CROSSING BUS, EXACTLY TWO EDGES
  logic             xb_valid_sent [2];
  logic [WIDTH-1:0] xb_data_sent [2];
  logic [WIDTH-1:0] xb_last_data;
  int               xb_beats = 0;

  always @(negedge clk) begin
    xbi_valid = fe_run && ($urandom % 3 != 0);
    for (int word = 0; word < LANES; word++)
      xbi_data[32*word +: 32] = $urandom;
  end

  always @(posedge clk) begin
    if (fe_run && dut.core_rst_n === 1'b1) begin
      if (xb_valid_sent[1] === 1'b1 || xb_valid_sent[1] === 1'b0) begin
        if (xbo_valid !== xb_valid_sent[1] || (xb_valid_sent[1] && xbo_data !== xb_data_sent[1]) ||
            (!xb_valid_sent[1] && xbo_data !== xb_last_data)) begin
          if (errors < 10)
            $display("ERROR crossing bus at cycle %0d", cycle);
          errors++;
        end
        if (xb_valid_sent[1]) begin
          xb_last_data = xb_data_sent[1];
          xb_beats++;
        end
      end
    end
    xb_valid_sent[1] <= xb_valid_sent[0];
    xb_data_sent[1] <= xb_data_sent[0];
    xb_valid_sent[0] <= xbi_valid;
    xb_data_sent[0] <= xbi_data;
  end

  // KNOWN CONTROL OUTPUTS AFTER RESET
  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n === 1'b1 &&
        (^{te_smp_valid, te_smp_last, te_bin_ready, eq_valid, eq_last, xbo_valid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      if (errors < 10)
        $display("ERROR unknown control output at cycle %0d: %b", cycle,
                 {te_smp_valid, te_smp_last, te_bin_ready, eq_valid, eq_last, xbo_valid, ahb_hreadyout, ahb_hresp});
      errors++;
    end
  end

  // POINTER INVARIANTS
  // The fill and data count registers must match the pointers they stand for.
  always @(posedge clk) begin
    if (dut.core_rst_n) begin
      if (dut.u_framer.fill !== 11'(dut.u_framer.write_ptr - dut.u_reader.block_start)) begin
        if (errors < 10)
          $display("ERROR fill %0d, w - p %0d", dut.u_framer.fill, 11'(dut.u_framer.write_ptr - dut.u_reader.block_start));
        errors++;
      end
      if (!dut.u_reader.step_done && dut.u_reader.available !== 11'(dut.u_framer.write_ptr - dut.u_reader.next_start)) begin
        if (errors < 10)
          $display("ERROR available %0d, w - p_next %0d", dut.u_reader.available,
                   11'(dut.u_framer.write_ptr - dut.u_reader.next_start));
        errors++;
      end
      if (dut.u_framer.fill > 11'd1024) begin
        $display("ERROR fill %0d above the ring", dut.u_framer.fill);
        errors++;
      end
      if (dut.u_framer.overflow_pulse)
        dropped++;
    end
  end

  // EQUALIZER SINK
  always @(posedge clk) begin
    if (eq_valid && eq_ready) begin
      logic [WIDTH-1:0] expect_bins;
      if (eq_latency < 0)
        eq_latency = cycle - bin_accept_cycle[0];
      expect_bins = expected_eq.pop_front();
      if (drift == 0 && dropped == 0 && eq_data !== expect_bins) begin
        if (errors < 10)
          $display("ERROR eq beat %0d: 0x%032x, expected 0x%032x", eq_beats, eq_data, expect_bins);
        errors++;
      end
      if (eq_last !== (eq_beats % BEATS == BEATS - 1)) begin
        $display("ERROR eq_last %b at beat %0d", eq_last, eq_beats);
        errors++;
      end
      if (eq_last)
        eq_blocks++;
      eq_beats++;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic        resp;

    if (!$value$plusargs("drift=%d", drift))
      drift = 0;
    if (!$value$plusargs("stalls=%d", stalls))
      stalls = 0;
    if (!$value$plusargs("overflow=%d", overflow))
      overflow = 0;
    begin
      longint accumulator;
      longint sum;
      int     start;
      accumulator = 0;
      start = 0;
      for (int block = 0; block < BLOCKS + 64; block++) begin
        block_start.push_back(start);
        sum = accumulator + longint'(drift);
        if (sum >= 64'sd2147483648) begin
          accumulator = sum - 64'sd4294967296;
          start += 191;
        end else if (sum < -64'sd2147483648) begin
          accumulator = sum + 64'sd4294967296;
          start += 193;
        end else begin
          accumulator = sum;
          start += 192;
        end
      end
    end
    $display("drift %0d, random stalls %0d, overflow hold %0d", drift, stalls, overflow);

    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Unit table entry, then enable
    ahb_write(12'h010, 32'h0001_0000);
    ahb_write(12'h014, 32'h7fff_0000);
    ahb_write(12'h00c, drift);
    ahb_write(12'h004, 32'h0000_0001);
    do begin
      ahb_access(1'b0, 12'h008, 32'd0, rdata, resp);
    end while (rdata[2]);
    $display("control: STATUS 0x%08x after enable, core enable %b", rdata, dut.enable);

    repeat (8) @(posedge clk);
    fe_run = 1'b1;

    fork
      begin
        wait (eq_blocks >= BLOCKS - 4);
      end
      begin
        repeat (60000) @(posedge clk);
        $display("ERROR watchdog: %0d te_smp blocks, %0d eq blocks", smp_block, eq_blocks);
        errors++;
      end
    join_any

    // Deletions make the reader wait for data, so only D >= 0 runs back to back.
    for (int block = 1; block < (overflow != 0 ? 0 : smp_block); block++) begin
      if (smp_block_cycle[block] - smp_block_cycle[block - 1] < BEATS ||
          (drift >= 0 && stalls == 0 && smp_block_cycle[block] - smp_block_cycle[block - 1] != BEATS)) begin
        $display("ERROR te_smp block %0d started %0d cycles after the previous one", block,
                 smp_block_cycle[block] - smp_block_cycle[block - 1]);
        errors++;
      end
    end

    // A beat taken at edge t was valid from edge t - 1 on.
    $display("te_smp blocks %0d, first taken at cycle %0d, te_smp_valid of beat 0 from %0d edges after its issue edge",
             smp_block, smp_block_cycle[0], first_latency - 1);
    $display("eq blocks %0d, beats %0d, eq_valid of the first beat from %0d edges after its accepting edge",
             eq_blocks, eq_beats, eq_latency - 1);
    $display("crossing bus beats %0d", xb_beats);
    if (xb_beats == 0) begin
      $display("ERROR no crossing bus beat checked");
      errors++;
    end
    // Counters over AHB once block starts have stopped
    ahb_write(12'h004, 32'h0000_0000);
    repeat (1000) @(posedge clk);
    model_inserted = 0;
    model_deleted = 0;
    for (int block = 0; block < issue_cycle.size(); block++) begin
      if (block_start[block + 1] - block_start[block] == 191 && dropped == 0)
        model_inserted++;
      if (block_start[block + 1] - block_start[block] == 193)
        model_deleted++;
    end
    begin
      logic [31:0] counter [4];
      for (int index = 0; index < 4; index++) begin
        ahb_access(1'b0, 12'h020 + 12'(4 * index), 32'd0, counter[index], resp);
        if (resp) begin
          $display("ERROR counter %0d read got an ERROR response", index);
          errors++;
        end
      end
      $display("counters: slips inserted %0d (model %0d), deleted %0d (model %0d), overflow %0d (dropped %0d), framing %0d",
               counter[0], model_inserted, counter[1], model_deleted, counter[2], dropped, counter[3]);
      if (counter[0] != model_inserted || counter[1] != model_deleted || counter[2] != dropped || counter[3] != 0 ||
          (overflow != 0) != (dropped != 0)) begin
        $display("ERROR counters differ from the model");
        errors++;
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
