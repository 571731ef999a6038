  // COMMON STEPS
  task automatic wait_cycles_for_smp_drop(input int limit);
    int guard;
    guard = 0;
    while (smp_drop_armed) begin
      cstep();
      guard++;
      if (guard > limit) begin
        fail($sformatf("te_smp_ready drop at beat %0d never applied", smp_drop_pos));
        finish_run();
      end
    end
  endtask

  task automatic wait_no_start_possible(input int limit);
    int guard;
    guard = 0;
    while (enable_m && (w_m - pn_m) >= START_SAMPLES) begin
      cstep();
      guard++;
      if (guard > limit) begin
        fail("block starts did not stop after the input was held");
        finish_run();
      end
    end
  endtask

  // Enable with the input running. The edge at which the core takes ENABLE is not known here, so the model
  // defers it to the first te_smp beat, which must begin with a beat written between the write and the
  // STATUS read that shows the configuration taken.
  task automatic core_enable_streaming();
    await_begin(cyc, drift_reg_m, fe_counter);
    reg_write(REG_CTRL, 32'h1);
    await_low_cyc = cyc;
    wait_status(3'b100, 3'b000, "configuration with ENABLE taken");
    await_high_cyc = cyc;
    seq_active = 1'b1;
  endtask

  task automatic wait_eq_drop(input int length, input int limit);
    int guard;
    eq_drop_offset = 0;
    eq_drop_len = length;
    eq_drop_armed = 1'b1;
    guard = 0;
    while (eq_drop_armed || cyc < eq_drop_to + 4) begin
      cstep();
      guard++;
      if (guard > limit) begin
        fail($sformatf("eq_ready drop of %0d cycles never applied", length));
        finish_run();
      end
    end
  endtask

  // Clock edges in ps, as the clock generators place them
  function automatic longint clk_first_ps();
    return longint'($floor(clk_offset_ns * 1000.0 + 0.5)) + longint'($floor(clk_period_ns * 500.0 + 0.5));
  endfunction

  function automatic longint clk_period_ps();
    return 2 * longint'($floor(clk_period_ns * 500.0 + 0.5));
  endfunction

  function automatic longint hclk_first_ps();
    return longint'($floor(hclk_offset_ns * 1000.0 + 0.5)) + longint'($floor(hclk_period_ns * 500.0 + 0.5));
  endfunction

  function automatic longint hclk_period_ps();
    return 2 * longint'($floor(hclk_period_ns * 500.0 + 0.5));
  endfunction

  // Index of the last hclk edge, called 0.3 ns after it
  function automatic longint hclk_index_now();
    longint since;
    real now;
    now = $realtime;
    since = longint'($floor(now * 1000.0 + 0.5)) - 300 - hclk_first_ps();
    if (since < 0 || since % hclk_period_ps() != 0)
      fail($sformatf("bench: %0.3f ns is not 0.3 ns after an hclk edge", $realtime));
    return since / hclk_period_ps();
  endfunction

  task automatic wait_hclk_index(input longint index);
    if (hclk_index_now() > index)
      fail($sformatf("bench: hclk edge %0d already passed", index));
    while (hclk_index_now() < index)
      hstep();
  endtask

  // First hclk edge from index on with a clk edge exactly lag_ps after it
  function automatic longint hclk_edge_with_clk_lag(input longint index, input longint lag_ps);
    longint edge_ps;
    for (longint k = index; k < index + 4000; k++) begin
      edge_ps = hclk_first_ps() + k * hclk_period_ps() + lag_ps;
      if (edge_ps >= clk_first_ps() && (edge_ps - clk_first_ps()) % clk_period_ps() == 0)
        return k;
    end
    fail($sformatf("bench: no hclk edge is followed by a clk edge %0d ps later at these clock offsets", lag_ps));
    return -1;
  endfunction

  task automatic random_traffic_settings();
    eng_smp_mode = 1;
    eng_smp_pct = 70 + random_below(25);
    eq_mode = 1;
    eq_pct = 70 + random_below(25);
    eng_delay = 10 + random_below(140);
    eng_depth = random_below(4);
    eng_gap_pct = random_below(30);
    tc_pct = 30;
    eng_bin_style = 1;
    set_input_rate();
  endtask

  // Table words of coarse fractions and full-scale values, which put products on rounding ties and limits
  function automatic logic [31:0] coarse_table_word();
    logic [15:0] values [8] = '{16'h4000, 16'h2000, 16'h6000, 16'hC000, 16'h1000, 16'hE000, 16'h8000, 16'h7FFF};
    int pick;
    pick = random_below(10);
    if (pick < 4)
      return random32();
    return {values[random_below(8)], values[random_below(8)]};
  endfunction

  // The input rate falls with the engine's depth, because an engine that keeps blocks holds the reader back
  // through the delay FIFO
  task automatic set_input_rate();
    case (eng_depth)
      3: fe_permille = 180;
      2: fe_permille = 280;
      default: fe_permille = 330;
    endcase
  endtask

  // WORKLOAD: full input rate, no stall, zero drift
  task automatic test_workload();
    watchdog_ns = 40000.0 * BLOCK_BEATS / 64;
    xbi_pct = 75;
    hold_idle_data = 1'b1;
    power_up();
    load_standard_table();
    traffic_defaults();
    eng_delay = 96;
    eng_depth = 1;
    core_enable(32'h0);
    fe_mode = 1;
    wait_blocks(8, 4000);
    measuring = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_blocks(160, 160 * BLOCK_BEATS + 2000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    measuring = 1'b0;
    drain();
    for (int n = 1; n < smp_first_cyc.size(); n++)
      if (smp_first_cyc[n] - smp_first_cyc[n - 1] != BLOCK_BEATS)
        fail($sformatf("te_smp blocks %0d cycles apart at full rate", smp_first_cyc[n] - smp_first_cyc[n - 1]));
    if (smp_first_cyc.size() < 150 || eq_first_cyc.size() < 150)
      fail("workload measured too few blocks");
    check_counters("after the workload");
    if (overflow_m != 0 || inserted_m != 0 || deleted_m != 0)
      fail("workload: slips or overflow at zero drift");
  endtask

  // RANDOM STALLS, DRIFT BOTH WAYS, CORRECTIONS
  // A stall holds the reader whenever either sink is not ready, so the input rate is scaled down with the
  // product of the two ready rates to keep it inside the ring's bound
  task automatic set_stall_input_rate();
    set_input_rate();
    if (eng_smp_pct * eq_pct < 6400)
      fe_permille = fe_permille * eng_smp_pct * eq_pct / 6400;
  endtask

  task automatic test_stalls();
    watchdog_ns = 100000.0;
    power_up();
    load_standard_table();
    random_traffic_settings();
    eng_smp_pct = 55 + random_below(35);
    eq_pct = 55 + random_below(35);
    ready_persistence = 60;
    set_stall_input_rate();
    note($sformatf("te_smp_ready %0d%%, eq_ready %0d%%, engine delay %0d depth %0d gaps %0d%%, input %0d per mille",
                   eng_smp_pct, eq_pct, eng_delay, eng_depth, eng_gap_pct, fe_permille));
    core_enable(32'h5EB8_51EC);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(40, 40000);
    drain();
    check_counters("after the positive drift");
    if (overflow_m != 0)
      fail($sformatf("bench: the input rate left the ring's bound with the positive drift (%0d beats dropped)", overflow_m));
    core_disable();
    eng_depth = random_below(4);
    eng_delay = 10 + random_below(140);
    set_stall_input_rate();
    note($sformatf("engine delay %0d depth %0d, input %0d per mille", eng_delay, eng_depth, fe_permille));
    core_enable(32'h970A_3D71);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(40, 40000);
    drain();
    check_counters("after the negative drift");
    if (inserted_m == 0 || deleted_m == 0)
      fail($sformatf("slips in one direction only: %0d inserted, %0d deleted", inserted_m, deleted_m));
    if (overflow_m != 0)
      fail($sformatf("bench: the input rate left the ring's bound with the negative drift (%0d beats dropped)", overflow_m));
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    int id_write;
    int id_counter;
    int id_drift;
    int id_ctrl;
    int id_table;
    int lane;
    int index;
    int okays;
    int errors;
    int guard;
    longint resets_before;
    longint edges_before;
    longint first_block;
    real hclk_edge;
    real first_clk;
    real fall_ns;
    real phases [4] = '{0.1, 0.3, 0.55, 0.8};
    int pulses [4] = '{2, 4, 3, 2};
    int cut_writes;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] read_word;
    bit read_okay;
    watchdog_ns = 120000.0;
    power_up();
    load_standard_table();
    random_traffic_settings();
    eq_pct = 90;
    core_enable(32'h4CCC_CCCD);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(25, 20000);

    // eq_ready low across the reset and a bin offered throughout
    guard = 0;
    while (!(eng_bin_valid && eng_tx_beat < 40)) begin
      cstep();
      guard++;
      if (guard > 4000) begin
        fail("scenario: the engine offered no bins before the core reset");
        finish_run();
      end
    end
    eq_mode = 3;
    guard = 0;
    while (!(eng_bin_valid && stall_m)) begin
      cstep();
      guard++;
      if (guard > 4000) begin
        fail("scenario: no stalled bin offer before the core reset");
        finish_run();
      end
    end
    fe_mode = 0;
    tc_mode = 0;
    eng_junk = 1'b1;
    cstep(3);
    if (!(te_bin_valid && stall_m))
      fail("scenario: te_bin_valid or the stall fell before the core reset");
    set_rst_n(1'b0);
    cstep(6);
    set_rst_n(1'b1);
    wait (rst_q2 == 1'b1);
    cstep(12);
    eq_mode = 1;
    core_resume();
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(30, 20000);
    if (eng_junk)
      fail("the stale bin offer never ended");
    drain();
    check_counters("after the first core reset");
    if (inserted_m == 0)
      fail("no slip after the core reset at the programmed drift");

    // accesses in the first fabric cycle after the core leaves reset
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(8, 8000);
    fe_mode = 0;
    tc_mode = 0;
    set_rst_n(1'b0);
    cstep(4);
    set_rst_n(1'b1);
    wait (rst_q2 == 1'b1);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_DRIFT, 3'b010, 32'hB333_3333, 0, id_write);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_SLIPS_DELETED, 3'b010, 32'h0, 0, id_counter);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id_drift);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, 3'b010, 32'h0, 0, id_ctrl);
    ahb_wait(id_ctrl);
    if (!rsp_ok(id_write))
      fail("DRIFT write just after the core reset did not end OKAY");
    else
      fabric_register_write(REG_DRIFT, 32'hB333_3333);
    if (rsp_ok(id_counter) && rsp_value(id_counter) != 32'h0)
      fail($sformatf("SLIPS_DELETED reads %h just after the core reset", rsp_value(id_counter)));
    if (!rsp_ok(id_drift) || rsp_value(id_drift) != 32'hB333_3333)
      fail("DRIFT read just after the core reset is wrong");
    if (!rsp_ok(id_ctrl) || rsp_value(id_ctrl) != 32'h1)
      fail("CTRL read just after the core reset is wrong");
    core_resume();
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(25, 20000);
    drain();
    check_counters("after the second core reset");
    if (deleted_m == 0)
      fail("no deletion after the core reset with a negative drift");

    // accesses in the first fabric cycle after rst_n rises
    fe_mode = 2;
    wait_blocks(5, 6000);
    fe_mode = 0;
    set_rst_n(1'b0);
    cstep(5);
    set_rst_n(1'b1);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, 3'b010, 32'h1, 0, id_write);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_OVERFLOW_BEATS, 3'b010, 32'h0, 0, id_counter);
    ahb_wait(id_counter);
    if (!rsp_ok(id_write))
      fail("CTRL write just after rst_n rose did not end OKAY");
    if (rsp_ok(id_counter) && rsp_value(id_counter) != 32'h0)
      fail($sformatf("OVERFLOW_BEATS reads %h just after the core reset", rsp_value(id_counter)));
    core_resume();
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(10, 10000);
    drain();
    check_counters("after the third core reset");

    // core-side accesses during a core reset end in ERROR at once
    set_rst_n(1'b0);
    wait_status(3'b001, 3'b001, "core in reset");
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_table);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, 32'h1234_5678, 0, id_write);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_SLIPS_INSERTED, 3'b010, 32'h0, 0, id_counter);
    ahb_wait(id_counter);
    if (!rsp_error[id_table % AHB_SLOTS] || rsp_waits[id_table % AHB_SLOTS] != 1)
      fail("TABLE_DATA read in core reset: expected an immediate ERROR");
    if (!rsp_error[id_write % AHB_SLOTS] || rsp_waits[id_write % AHB_SLOTS] != 1)
      fail("TABLE_DATA write in core reset: expected an immediate ERROR");
    if (!rsp_error[id_counter % AHB_SLOTS] || rsp_waits[id_counter % AHB_SLOTS] != 1)
      fail("SLIPS_INSERTED read in core reset: expected an immediate ERROR");
    reg_expect(REG_CTRL, 32'h1, "CTRL in core reset");
    reg_expect(REG_TABLE_ADDR, table_addr_m, "TABLE_ADDR after refused table accesses");
    set_rst_n(1'b1);
    core_resume();

    // both resets at once: a core access in the first fabric cycle finds the core in reset
    fe_mode = 2;
    wait_blocks(3, 4000);
    fe_mode = 0;
    wait_no_start_possible(3000);
    set_rst_n(1'b0);
    hstep();
    hresetn_n = 1'b0;
    hstep(2);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_SLIPS_INSERTED, 3'b010, 32'h0, 0, id_counter);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, 3'b010, 32'h0, 0, id_ctrl);
    hresetn_n = 1'b1;
    fabric_reset_model();
    ahb_wait(id_ctrl);
    if (rsp_ok(id_counter))
      fail("counter read with the core in reset ended OKAY");
    if (!rsp_ok(id_ctrl) || rsp_value(id_ctrl) !== 32'h0)
      fail("CTRL does not read 0 after both resets");
    cstep(10);
    set_rst_n(1'b1);
    wait (rst_q2 == 1'b1);
    wait_status(3'b111, 3'b010, "idle after both resets");
    check_counters("after both resets");

    // core reset swept across a table read-back
    wait_status(3'b111, 3'b010, "core idle");
    okays = 0;
    errors = 0;
    for (int step = 0; step < 24; step++) begin
      lane = step % LANES;
      index = random_below(256);
      reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
      hstep();
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_table);
      #(1.5 + 1.1 * step);
      set_rst_n(1'b0);
      cstep(3);
      set_rst_n(1'b1);
      ahb_wait(id_table);
      if (rsp_ok(id_table)) begin
        okays++;
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
        if (rsp_value(id_table) !== table_m[lane][index])
          fail($sformatf("table read across a core reset returned %h, expected %h or ERROR", rsp_value(id_table), table_m[lane][index]));
      end else begin
        errors++;
      end
      wait_status(3'b111, 3'b010, "core idle after the reset");
    end
    note($sformatf("table reads across a core reset: %0d OKAY, %0d ERROR", okays, errors));

    // core reset swept across a table write, from the address phase on at four phases of the clk cycle
    okays = 0;
    errors = 0;
    cut_writes = 0;
    for (int offset = 0; offset <= 22; offset++) begin
      for (int phase = 0; phase < 4; phase++) begin
        lane = (offset + phase) % LANES;
        index = random_below(256);
        old_word = table_m[lane][index];
        new_word = random32();
        if (new_word == old_word)
          new_word = ~old_word;
        reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
        ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, new_word, 0, id_write);
        guard = 0;
        while (!(aph_valid && aph.id == id_write)) begin
          hstep();
          guard++;
          if (guard > 20) begin
            fail("bench: the TABLE_DATA write never reached its address phase");
            finish_run();
          end
        end

        // rst_n falls offset clk edges after the first clk edge of the address phase
        first_clk = last_clk_edge_ns;
        while (first_clk < $realtime)
          first_clk = first_clk + clk_period_ns;
        fall_ns = first_clk + offset * clk_period_ns + phases[phase];
        #(fall_ns - $realtime);
        set_rst_n(1'b0);
        cstep(pulses[phase]);
        set_rst_n(1'b1);
        ahb_wait(id_write);
        wait (rst_q2 == 1'b1);
        hstep(3);
        wait_status(3'b111, 3'b010, "core idle with the configuration replayed after the reset");

        // read back
        if (rsp_ok(id_write))
          table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
        reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
        reg_read(REG_TABLE_DATA, read_word, read_okay);
        if (!read_okay) begin
          fail($sformatf("table read-back after the write at offset %0d phase %0.2f ns did not end OKAY", offset, phases[phase]));
          continue;
        end
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
        if (rsp_ok(id_write)) begin
          okays++;
          if (read_word !== new_word) begin
            cut_writes++;
            fail($sformatf("TABLE_DATA write with rst_n falling %0d clk edges and %0.2f ns into the access ended OKAY, but lane %0d index %0d reads %h, not the written %h",
                           offset, phases[phase], lane, index, read_word, new_word));
          end
        end else begin
          errors++;
          if (read_word !== old_word && read_word !== new_word)
            fail($sformatf("TABLE_DATA write cut by a core reset at offset %0d phase %0.2f ns left %h at lane %0d index %0d, neither the old %h nor the new %h",
                           offset, phases[phase], read_word, lane, index, old_word, new_word));
        end
        table_m[lane][index] = read_word;
      end
    end
    note($sformatf("table writes across a core reset: %0d OKAY, %0d ERROR, %0d OKAY but not written", okays, errors, cut_writes));
    for (int target = 0; target < 4; target++)
      table_readback(target, random_below(256), 8);
    core_enable(32'h0800_0000);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(10, 10000);
    drain();
    check_counters("after the reset sweep");

    // rst_n low at exactly two clk edges between two hclk edges, input running, no CTRL write after it
    core_disable();
    core_enable(32'h4000_0000);
    tc_mode = 0;
    fe_mode = 2;
    wait_blocks(10, 10000);
    resets_before = core_resets;
    edges_before = reset_edges;
    await_on_reset = 1'b1;
    hstep();
    hclk_edge = $realtime - 0.3;
    first_clk = last_clk_edge_ns;
    while (first_clk < hclk_edge + 0.4)
      first_clk = first_clk + clk_period_ns;
    if (first_clk + clk_period_ns + 0.1 > hclk_edge + hclk_period_ns - 0.05)
      fail("bench: two clk edges do not fit between the hclk edges");
    #(first_clk - 0.1 - $realtime);
    rst_n = 1'b0;
    #(clk_period_ns + 0.2);
    rst_n = 1'b1;
    note($sformatf("rst_n low from %0.3f to %0.3f ns, hclk edges at %0.3f and %0.3f ns", first_clk - 0.1,
                   first_clk + clk_period_ns + 0.1, hclk_edge, hclk_edge + hclk_period_ns));
    cstep(4);
    await_on_reset = 1'b0;
    if (core_resets != resets_before + 1 || reset_edges != edges_before + 2)
      fail($sformatf("scenario: the rst_n pulse gave %0d core reset edges", reset_edges - edges_before));
    first_block = blocks_started;
    hstep(10);
    wait_status(3'b100, 3'b000, "configuration replayed after the short core reset");
    await_high_cyc = cyc;
    seq_active = 1'b1;
    reg_expect(REG_CTRL, 32'h1, "CTRL after the short core reset");
    reg_expect(REG_DRIFT, 32'h4000_0000, "DRIFT after the short core reset");
    guard = 0;
    while (blocks_started < first_block + 14) begin
      cstep();
      guard++;
      if (guard > 12000) begin
        fail($sformatf("%0d blocks started in %0d cycles after the short core reset, with CTRL not rewritten",
                       blocks_started - first_block, guard));
        finish_run();
      end
    end
    fe_mode = 0;
    drain();
    seq_active = 1'b0;
    check_counters("after the short core reset");
    for (longint block = first_block; block < blocks_started; block++)
      if (blk_hop[block] != (((block - first_block) % 4 == 1) ? 191 : 192))
        fail($sformatf("block %0d after the short core reset has a hop of %0d; at a drift of +0.25 from A = 0 every fourth block from the second inserts",
                       block - first_block, blk_hop[block]));
    reg_expect(REG_SLIPS_INSERTED, 32'((blocks_started - first_block + 2) / 4), "SLIPS_INSERTED after the short core reset");
    reg_expect(REG_CTRL, 32'h1, "CTRL at the end");
    note($sformatf("stale bin offered for %0d edges after the first core reset, never taken", eng_junk_edges));
  endtask

  // FABRIC RESET ALONE
  task automatic test_fabric_reset();
    int id_first;
    int id_second;
    int id_third;
    int id_fourth;
    int id_table;
    int lane;
    int index;
    int waits;
    int unused;
    int trials;
    watchdog_ns = 150000.0;

    // write and read in the first two cycles after hresetn rises at power-up
    rst_n = 1'b0;
    hresetn_n = 1'b0;
    cstep(6);
    set_rst_n(1'b1);
    hstep(3);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_DRIFT, 3'b010, 32'h1111_2222, 0, id_first);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 3'b010, 32'h0, 0, id_second);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id_third);
    hresetn_n = 1'b1;
    fabric_reset_model();
    ahb_wait(id_third);
    if (!rsp_ok(id_first))
      fail("DRIFT write in the first cycle after hresetn did not end OKAY");
    else
      fabric_register_write(REG_DRIFT, 32'h1111_2222);
    if (!rsp_ok(id_second) || rsp_value(id_second) !== ID_VALUE)
      fail("ID read in the second cycle after hresetn is wrong");
    if (!rsp_ok(id_third) || rsp_value(id_third) !== 32'h1111_2222)
      fail($sformatf("DRIFT reads %h after the write in the first cycle", rsp_value(id_third)));
    wait (rst_q2 == 1'b1 && checks_armed);
    cstep(2);
    load_standard_table();

    // fabric reset in mid-traffic
    random_traffic_settings();
    core_enable(32'h3000_0000);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(20, 20000);
    fe_mode = 0;
    tc_mode = 0;
    cstep(3);
    wait_no_start_possible(3000);
    if (!(busy_m || exp_smp.size() > 0 || exp_eq.size() > 0 || mu_fifo.size() > 0))
      fail("scenario: no traffic in flight at the fabric reset");
    hstep();
    hresetn_n = 1'b0;
    enable_m = 1'b0;
    hstep(3);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id_table);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_DRIFT, 3'b010, 32'hD000_0000, 0, id_first);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, 3'b010, 32'h0, 0, id_second);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id_third);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_ADDR, 3'b010, 32'h0, 0, id_fourth);
    hresetn_n = 1'b1;
    fabric_reset_model();
    ahb_wait(id_fourth);
    if (!rsp_ok(id_table) || rsp_value(id_table) !== 32'h0)
      fail($sformatf("DRIFT reads %h in the first cycle after the fabric reset, expected 0", rsp_value(id_table)));
    if (!rsp_ok(id_first))
      fail("DRIFT write in the first cycle after a fabric reset did not end OKAY");
    else
      fabric_register_write(REG_DRIFT, 32'hD000_0000);
    if (!rsp_ok(id_second) || rsp_value(id_second) !== 32'h0)
      fail("CTRL does not read 0 after the fabric reset");
    if (!rsp_ok(id_third) || rsp_value(id_third) !== 32'hD000_0000)
      fail("DRIFT write after the fabric reset not read back");
    if (!rsp_ok(id_fourth) || rsp_value(id_fourth) !== 32'h0)
      fail("TABLE_ADDR does not read 0 after the fabric reset");
    drain();
    wait_status(3'b111, 3'b010, "core stopped with enable 0 after the fabric reset");
    core_enable(32'hD000_0000);
    fe_mode = 2;
    tc_mode = 2;
    wait_blocks(20, 20000);
    drain();
    check_counters("after the fabric reset");
    if (deleted_m == 0)
      fail("no deletion at the drift written after the fabric reset");

    // short fabric resets during a table read, then a table read in the first cycle
    core_disable();
    wait_status(3'b111, 3'b010, "core idle");
    for (int length = 1; length <= 2; length++) begin
      for (int offset = 0; offset < 8; offset++) begin
        lane = (offset + length) % LANES;
        index = random_below(256);
        reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
        hstep();
        ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_table);
        hstep(1 + offset);
        hresetn_n = 1'b0;
        hstep(length);
        ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_first);
        ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_second);
        hresetn_n = 1'b1;
        fabric_reset_model();
        ahb_wait(id_second);
        if (rsp_state[id_table % AHB_SLOTS] == RSP_DONE && rsp_ok(id_table) && rsp_value(id_table) !== table_m[lane][index])
          fail($sformatf("table read cut by a fabric reset returned %h, expected %h", rsp_value(id_table), table_m[lane][index]));
        if (!rsp_ok(id_first) || rsp_value(id_first) !== table_m[0][0])
          fail($sformatf("table read after a %0d-cycle fabric reset (offset %0d): OKAY %0b data %h, expected %h",
                         length, offset, rsp_ok(id_first), rsp_value(id_first), table_m[0][0]));
        if (!rsp_ok(id_second) || rsp_value(id_second) !== table_m[0][1])
          fail($sformatf("second table read after a %0d-cycle fabric reset (offset %0d): OKAY %0b data %h, expected %h",
                         length, offset, rsp_ok(id_second), rsp_value(id_second), table_m[0][1]));
        table_addr_m = 32'h2;
      end
    end
    reg_expect(REG_TABLE_ADDR, 32'h2, "TABLE_ADDR after the reset sweep");
    wait_status(3'b111, 3'b010, "core idle after the reset sweep");

    // a fabric reset at the address or data phase of a register write leaves the reset value
    for (int target = 0; target < 6; target++) begin
      logic [11:0] address;
      address = (target % 3 == 0) ? REG_DRIFT : (target % 3 == 1) ? REG_CTRL : REG_TABLE_ADDR;
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, address, 3'b010, 32'hFFFF_FFFF, 0, id_first);
      if (target < 3) begin
        hstep(1);
        hresetn_n = 1'b0;
      end else begin
        hresetn_n = 1'b0;
        address_into_reset = 1'b1;
      end
      hstep(1);
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'b010, 32'h0, 0, id_second);
      hresetn_n = 1'b1;
      fabric_reset_model();
      ahb_wait(id_second);
      if (rsp_state[id_first % AHB_SLOTS] == RSP_DONE || address_into_reset)
        fail($sformatf("bench: write to %h not cut by the fabric reset", address));
      if (!rsp_ok(id_second) || rsp_value(id_second) !== 32'h0)
        fail($sformatf("register %h reads %h after a fabric reset cut its write (%s phase), expected 0",
                       address, rsp_value(id_second), (target < 3) ? "data" : "address"));
    end
    wait_status(3'b111, 3'b010, "core idle after the cut writes");

    // a core reset while a table read waits out the hold after a fabric reset
    for (int offset = 0; offset < 4; offset++) begin
      hresetn_n = 1'b0;
      hstep(1);
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 3'b010, 32'h0, 0, id_table);
      hresetn_n = 1'b1;
      fabric_reset_model();
      hstep(1 + 3 * offset);
      set_rst_n(1'b0);
      cstep(30);
      set_rst_n(1'b1);
      ahb_wait(id_table);
      if (rsp_ok(id_table)) begin
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
        if (rsp_value(id_table) !== table_m[0][0])
          fail($sformatf("table read across both resets returned %h, expected %h or ERROR", rsp_value(id_table), table_m[0][0]));
      end
      wait (rst_q2 == 1'b1);
      wait_status(3'b111, 3'b010, "core idle after both resets");
      check_counters("after a core reset during the fabric hold");
    end
    core_enable(32'h2000_0000);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(12, 12000);
    drain();
    check_counters("after the fabric reset sweep");

    // counters with distinct values, then a distinct table word at every index
    eng_bad_last = 1;
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(8, 10000);
    fe_mode = 1;
    eng_smp_mode = 3;
    cstep(300 * BLOCK_SCALE);
    eng_smp_mode = 1;
    fe_mode = 2;
    wait_blocks(4, 8000);
    eng_bad_last = 0;
    drain();
    check_counters("before the phase sweep");
    if (framing_m == 0 || overflow_m == 0 || framing_m == overflow_m || inserted_m == framing_m || inserted_m == overflow_m)
      fail($sformatf("scenario: counters not distinct (%0d inserted, %0d overflow, %0d framing)", inserted_m, overflow_m, framing_m));
    core_disable();
    wait_status(3'b111, 3'b010, "core idle before the phase sweep");
    for (int entry = 0; entry < 256; entry++)
      table_stage[entry] = {8'hA5, 8'(entry), 16'(random32())};
    table_load(1'b1, 0);

    // one-edge fabric resets around the acknowledge of a read whose request edge has a clk edge 0.3 ns after it
    cut_okays = 0;
    trials = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int lead = 0; lead < 4; lead++) begin
        phase_reset_trial(kind, lead, -1, waits);
        note($sformatf("read %0d (0 table, 1 counter) at this phase: %0d wait states without reset", kind, waits));
        for (int pulse = 1 - lead; pulse <= waits + 2 - lead; pulse++) begin
          phase_reset_trial(kind, lead, pulse, unused);
          trials++;
        end
      end
    end
    note($sformatf("phase sweep: %0d of %0d cut reads completed before the reset", cut_okays, trials));
    wait_status(3'b111, 3'b010, "core idle after the phase sweep");
    check_counters("after the phase sweep");
  endtask

  // A read is taken at hclk edge aligned - lead, so that its request rises at the aligned edge if the slave
  // raises it lead edges after the address phase. hresetn is low at edge aligned + pulse only (no reset for a
  // negative pulse), and the first accesses after it are table and counter reads.
  int cut_okays = 0;

  task automatic phase_reset_trial(input int kind, input int lead, input int pulse, output int cut_waits);
    int id_cut;
    int ids [5];
    logic [11:0] post_addr [5] = '{REG_TABLE_DATA, REG_FRAMING_ERRORS, REG_TABLE_DATA, REG_OVERFLOW_BEATS, REG_SLIPS_INSERTED};
    logic [31:0] post_expected [5];
    logic [31:0] cut_expected;
    int lane;
    int index;
    longint aligned;
    string what;
    lane = 1 + random_below(LANES - 1);
    index = 2 + random_below(254);
    cut_expected = (kind == 0) ? table_m[lane][index] : framing_m;
    post_expected = '{table_m[0][0], framing_m, table_m[0][1], overflow_m, inserted_m};
    what = (kind == 0) ? "table" : "FRAMING_ERRORS";
    what = $sformatf("%s read taken %0d edges before the aligned edge, hresetn low %0d edges after it", what, lead, pulse);
    reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
    aligned = hclk_edge_with_clk_lag(hclk_index_now() + lead + 3, 300);
    wait_hclk_index(aligned - lead - 2);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, (kind == 0) ? REG_TABLE_DATA : REG_FRAMING_ERRORS, 3'b010, 32'h0, 0, id_cut);
    if (pulse < 0) begin
      ahb_wait(id_cut);
      cut_waits = rsp_waits[id_cut % AHB_SLOTS];
      if (!rsp_ok(id_cut) || rsp_value(id_cut) !== cut_expected)
        fail($sformatf("%s: OKAY %0b data %h, expected OKAY %h", what, rsp_ok(id_cut), rsp_value(id_cut), cut_expected));
      else if (kind == 0)
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
      return;
    end
    wait_hclk_index(aligned + pulse - 2);
    reset_hedges = 0;
    hresetn_n = 1'b0;
    address_into_reset = ahb_queue.size() > 0;
    hstep();
    for (int n = 0; n < 5; n++)
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, post_addr[n], 3'b010, 32'h0, 0, ids[n]);
    hresetn_n = 1'b1;
    fabric_reset_model();
    ahb_wait(ids[4]);
    if (reset_hedges != 1 || longint'($floor(last_reset_hedge_ns * 1000.0 + 0.5)) != hclk_first_ps() + (aligned + pulse) * hclk_period_ps())
      fail($sformatf("bench: hresetn low at %0d edges, last at %0.3f ns, for the %s", reset_hedges, last_reset_hedge_ns, what));

    if (rsp_state[id_cut % AHB_SLOTS] == RSP_DONE) begin
      if (!rsp_ok(id_cut) || rsp_value(id_cut) !== cut_expected)
        fail($sformatf("%s: the cut read completed before the reset with OKAY %0b data %h, expected OKAY %h", what, rsp_ok(id_cut),
                       rsp_value(id_cut), cut_expected));
      cut_okays++;
    end
    for (int n = 0; n < 5; n++) begin
      if (!rsp_ok(ids[n]))
        fail($sformatf("%s: access %0d after the reset (%h) did not end OKAY", what, n, post_addr[n]));
      else if (rsp_value(ids[n]) !== post_expected[n])
        fail($sformatf("%s: access %0d after the reset (%h) returned %h, expected %h%s", what, n, post_addr[n], rsp_value(ids[n]),
                       post_expected[n], (rsp_value(ids[n]) === cut_expected) ? ", the cut read's answer" : ""));
    end
    if (rsp_waits[ids[0] % AHB_SLOTS] < 15)
      fail($sformatf("%s: the first access after the reset ended after %0d wait states, inside the request hold", what,
                     rsp_waits[ids[0] % AHB_SLOTS]));
    table_addr_m = 32'h2;
    reg_expect(REG_TABLE_ADDR, 32'h2, "TABLE_ADDR after two table reads following the reset");
  endtask

  // TABLE LOAD WITH BLOCKS OUTSTANDING
  task automatic test_table_load();
    longint first_block;
    longint first_rx;
    logic [31:0] status;
    logic [31:0] poison;
    logic [7:0] index;
    int id;
    int refused;
    int guard;
    longint stalled;
    longint streamed_from;
    longint occupancy_before;
    bit done;
    watchdog_ns = 80000.0 * BLOCK_SCALE;
    power_up();
    load_standard_table();
    traffic_defaults();
    eng_hold = 1'b1;
    core_enable(32'h1234_5600);
    first_block = blocks_started;
    first_rx = eng_rx_blocks;
    fe_beats_left = 2 * BLOCK_BEATS;
    fe_mode = 1;
    guard = 0;
    while (!(blocks_started == first_block + 2 && !busy_m && eng_rx_blocks == first_rx + 2 && fe_beats_left == 0)) begin
      cstep();
      guard++;
      if (guard > 4000) begin
        fail("scenario: two blocks not taken by the engine");
        finish_run();
      end
    end
    cstep(4);
    fe_mode = 0;
    fe_beats_left = -1;
    if (w_m - pn_m >= START_SAMPLES)
      fail("bench: a third block could start");
    core_disable();
    read_status(status);
    if (status[STATUS_CORE_IDLE])
      fail("STATUS shows the core idle with two blocks outstanding");

    // refused while the blocks are outstanding
    index = phase_index(252, blk_mu[first_block + 1]);
    poison = ~table_m[0][index];
    reg_write(REG_TABLE_ADDR, {15'h0, 1'b1, 8'h0, index});
    expect_error(1'b1, REG_TABLE_DATA, 3'b010, "TABLE_DATA write with two blocks outstanding");
    expect_error(1'b0, REG_TABLE_DATA, 3'b010, "TABLE_DATA read with two blocks outstanding");
    reg_expect(REG_TABLE_ADDR, table_addr_m, "TABLE_ADDR after refused accesses");

    // release the bins slowly and keep trying
    eq_mode = 1;
    eq_pct = 30;
    eng_hold = 1'b0;
    refused = 2;
    done = 1'b0;
    for (int attempt = 0; attempt < 2000 && !done; attempt++) begin
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, poison, 0, id);
      ahb_wait(id);
      if (rsp_ok(id)) begin
        if (exp_eq.size() != 0 || mu_fifo.size() != 0 || bin_block_m < first_block + 2)
          fail($sformatf("table write accepted with %0d eq beats and %0d delays outstanding", exp_eq.size(), mu_fifo.size()));
        for (int lane = 0; lane < 4; lane++)
          table_m[lane][index] = poison;
        table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
        done = 1'b1;
      end else begin
        refused++;
        hstep(random_below(4));
      end
    end
    if (!done)
      fail("table write never accepted after the blocks drained");
    note($sformatf("%0d table accesses refused while blocks were outstanding", refused));
    if (eq_taken < 2 * BLOCK_BEATS)
      fail("scenario: outstanding blocks not delivered");
    wait_status(3'b111, 3'b010, "core idle after the drain");

    // new table, lanes differ, then traffic on it
    for (int entry = 0; entry < 256; entry++)
      table_stage[entry] = coarse_table_word();
    table_load(1'b1, 0);
    for (int lane = 0; lane < 4; lane++)
      for (int change = 0; change < 12; change++)
        table_write_entry(lane, random_below(256), coarse_table_word());
    for (int lane = 0; lane < 4; lane++)
      table_readback(lane, random_below(256), 16);
    random_traffic_settings();
    core_enable(32'h8000_0300);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(30, 30000);
    drain();
    check_counters("after the table load");

    // full-rate input through a table load with ENABLE at 0, then ENABLE and two equalizer stalls
    core_disable();
    wait_status(3'b111, 3'b010, "core idle before the streaming table load");
    if (overflow_m != 0)
      fail("scenario: beats dropped before the streaming table load");
    traffic_defaults();
    tc_mode = 0;
    reg_write(REG_DRIFT, 32'h0);
    wait_status(3'b100, 3'b000, "DRIFT taken");
    streamed_from = cyc;
    fe_mode = 1;
    cstep(450);
    load_standard_table();
    cstep(50);
    note($sformatf("input streamed for %0d cycles with ENABLE at 0", cyc - streamed_from));
    occupancy_before = max_occupancy;
    max_occupancy = 0;
    stalled = stall_edges;
    first_block = blocks_started;
    core_enable_streaming();
    wait_blocks(6, 3000);
    wait_eq_drop(20 * BLOCK_SCALE, 3000);
    wait_blocks(4, 2000);
    wait_eq_drop(150 * BLOCK_SCALE, 3000);
    wait_blocks(6, 2000);
    drain();
    seq_active = 1'b0;
    note($sformatf("after the enable: %0d blocks, %0d stalled edges, ring fill up to %0d samples", blocks_started - first_block,
                   stall_edges - stalled, max_occupancy));
    if (occupancy_before > max_occupancy)
      max_occupancy = occupancy_before;
    if (stall_edges - stalled < 165 * BLOCK_SCALE)
      fail($sformatf("scenario: only %0d stalled edges after the enable", stall_edges - stalled));
    if (overflow_m != 0)
      fail($sformatf("bench model drops %0d beats in the stalls after the enable", overflow_m));
    reg_expect(REG_OVERFLOW_BEATS, 32'h0, "OVERFLOW_BEATS after stalls of 20 and 150 cycles that followed the enable");
    check_counters("after the enable with the input running");
  endtask

  // FULL-RATE INSERTIONS AND OVERFLOW
  task automatic test_overflow();
    longint base_block;
    int guard;
    int earlier;
    watchdog_ns = 80000.0 * BLOCK_SCALE;
    $readmemh((LANES == 4) ? "tests/cases/fullrate_info.hex" : "tests/cases/lanes2_fullrate_info.hex", fr_info);
    $readmemh((LANES == 4) ? "tests/cases/fullrate_blocks.hex" : "tests/cases/lanes2_fullrate_blocks.hex", fr_blocks);
    if (fr_info[2] !== 32'h4000_0000)
      fail("full-rate vectors have an unexpected drift");
    power_up();
    load_standard_table();
    traffic_defaults();
    eng_delay = 40;
    core_enable(32'h4000_0000);

    // first blocks against the model's full-rate case
    fr_check_blocks = 60;
    fr_block_base = blocks_started;
    fr_w_base = w_m;
    fr_cycle = 0;
    fr_cycles = 64'd1_000_000;
    fr_sent = 0;
    fr_edge0 = -1;
    fr_checked = 0;
    fr_active = 1'b1;
    fe_mode = 4;
    guard = 0;
    while (fr_checked < fr_check_blocks) begin
      cstep();
      guard++;
      if (guard > 6000 * BLOCK_SCALE) begin
        fail("full-rate blocks not delivered");
        finish_run();
      end
    end
    fr_active = 1'b0;
    base_block = fr_block_base;
    for (int block = 0; block < fr_check_blocks; block++) begin
      if (blk_p[base_block + block] - fr_w_base != longint'(fr_blocks[4 * block]))
        fail($sformatf("full-rate block %0d starts at sample %0d, file has %0d", block, blk_p[base_block + block] - fr_w_base, fr_blocks[4 * block]));
      if (blk_cyc[base_block + block] - fr_edge0 != longint'(fr_blocks[4 * block + 1]))
        fail($sformatf("bench model starts full-rate block %0d at edge %0d, file has %0d", block, blk_cyc[base_block + block] - fr_edge0, fr_blocks[4 * block + 1]));
    end

    // stall te_smp until the ring overflows, then keep the full rate with insertions
    earlier = overflow_m;
    eng_smp_mode = 3;
    cstep(300 * BLOCK_SCALE);
    eng_smp_mode = 0;
    if (overflow_m == earlier)
      fail("scenario: the ring did not reach its limit");
    cstep(7000 * BLOCK_SCALE);
    drain();
    check_counters("after full-rate insertions");
    note($sformatf("%0d input beats dropped, %0d insertions", overflow_m, inserted_m));
    if (overflow_m <= earlier + 1)
      fail("scenario: no drops from insertions after the stall");
    overflow_carries();
  endtask

  // Long te_smp stalls at full rate, each stopped near a byte carry of OVERFLOW_BEATS and drained before the read
  task automatic overflow_carries();
    int lows [4] = '{254, 256, 510, 512};
    int highs [4] = '{255, 258, 511, 514};
    int guard;
    foreach (lows[n]) begin
      if (overflow_m >= lows[n])
        fail($sformatf("scenario: OVERFLOW_BEATS already %0d before the stall towards %0d", overflow_m, lows[n]));
      fe_mode = 1;
      eng_smp_mode = 3;
      guard = 0;
      while (overflow_m < lows[n]) begin
        cstep();
        guard++;
        if (guard > 4000 * BLOCK_SCALE) begin
          fail($sformatf("only %0d input beats dropped in the stall towards %0d", overflow_m, lows[n]));
          finish_run();
        end
      end
      fe_mode = 0;
      cstep(8);
      eng_smp_mode = 0;
      drain();
      note($sformatf("OVERFLOW_BEATS stall stopped at %0d, drained at %0d", lows[n], overflow_m));
      if (overflow_m > highs[n])
        fail($sformatf("scenario: %0d input beats dropped, more than %0d", overflow_m, highs[n]));
      reg_expect(REG_OVERFLOW_BEATS, overflow_m, $sformatf("OVERFLOW_BEATS near %0d", highs[n]));
    end
    check_counters("after the OVERFLOW_BEATS carries");
  endtask

  // STALL DROPS AND SINKS THAT WAIT FOR VALID
  task automatic test_stall_drops();
    int lengths_eq [4] = '{1, 2, 3, 6};
    int residues [8] = '{4, 5, 6, 7, 0, 1, 2, 3};
    int guard;
    int earlier;
    watchdog_ns = 90000.0 * BLOCK_SCALE;

    // both sinks raise ready only after valid, from reset
    eng_smp_mode = 2;
    eq_mode = 2;
    power_up();
    load_standard_table();
    eng_delay = 30;
    fe_permille = 600;
    tc_pct = 25;
    core_enable(32'h3333_3333);
    fe_mode = 2;
    tc_mode = 2;
    wait_blocks(20, 20000);
    if (tc_at_start == 0)
      fail("scenario: no tc beat met a block start");
    tc_mode = 1;

    // eq_ready drops at every offset after an accepted bin
    eng_smp_mode = 0;
    eq_mode = 0;
    for (int pattern = 0; pattern < 2; pattern++) begin
      eng_gap_pct = (pattern == 0) ? 0 : 50;
      for (int offset = 0; offset <= 10; offset++) begin
        for (int length = 0; length < 4; length++) begin
          eq_drop_offset = offset;
          eq_drop_len = lengths_eq[length];
          eq_drop_armed = 1'b1;
          guard = 0;
          while (eq_drop_armed || cyc < eq_drop_to + 4) begin
            cstep();
            guard++;
            if (guard > 4000) begin
              fail("eq_ready drop never applied");
              finish_run();
            end
          end
        end
      end
    end

    // te_smp_ready drops at every beat position
    eng_gap_pct = 0;
    for (int length = 1; length <= 3; length += 2) begin
      for (int n = 0; n < BLOCK_BEATS; n++) begin
        smp_drop_pos = (n % 2 == 0) ? n / 2 : BLOCK_BEATS / 2 + n / 2;
        smp_drop_len = length;
        smp_drop_residue = -1;
        smp_drop_armed = 1'b1;
        wait_cycles_for_smp_drop(4000);
      end
    end
    drain();
    check_counters("after the drops");

    // ring filled to its limit while the reader is held at beat 0, p mod 8 of 4 to 7
    core_disable();
    core_enable(32'h7FFF_FFFF);
    fe_mode = 1;
    tc_mode = 0;
    for (int residue = 0; residue < 8; residue++) begin
      earlier = overflow_m;
      smp_drop_pos = 0;
      smp_drop_len = 280 * BLOCK_SCALE;
      smp_drop_residue = residues[residue];
      smp_drop_armed = 1'b1;
      wait_cycles_for_smp_drop(6000 * BLOCK_SCALE);
      if (overflow_m == earlier)
        fail($sformatf("scenario: ring not filled to its limit with p mod 8 = %0d", residues[residue]));
      fe_mode = 2;
      fe_permille = 300;
      wait_blocks(4, 6000);
      fe_mode = 1;
    end
    drain();
    check_counters("after the ring-limit holds");
  endtask

  // The counter is read with the traffic drained, so the model and the fixed target must both match it
  task automatic framing_carries();
    int targets [6] = '{255, 256, 511, 512, 65535, 65536};
    int guard;
    int limit;
    if (framing_m >= targets[0])
      fail($sformatf("scenario: FRAMING_ERRORS already %0d before the carry checks", framing_m));
    foreach (targets[n]) begin
      eng_bad_budget = targets[n] - framing_m;
      eng_bad_last = 2;
      fe_mode = 1;
      guard = 0;
      limit = 2 * eng_bad_budget + 2000;
      while (eng_bad_budget > 0) begin
        cstep();
        guard++;
        if (guard > limit) begin
          fail($sformatf("only %0d te_bin_last mismatches of %0d sent", framing_m, targets[n]));
          finish_run();
        end
      end
      drain();
      eng_bad_last = 0;
      if (framing_m != targets[n])
        fail($sformatf("bench model counts %0d framing errors, expected %0d", framing_m, targets[n]));
      reg_expect(REG_FRAMING_ERRORS, targets[n], $sformatf("FRAMING_ERRORS at %0d", targets[n]));
    end
    check_counters("after the FRAMING_ERRORS carries");
  endtask

  // AHB-LITE: WAIT STATES, ERRORS, BACK-TO-BACK, FRAMING ERRORS
  task automatic test_ahb();
    int ids [$];
    int id;
    int earlier;
    int later;
    logic [31:0] value;
    logic [31:0] saved;
    logic [2:0] sizes [5] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101};
    logic [11:0] misaligned [4] = '{12'h00D, 12'h00E, 12'h00F, 12'h006};
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC};
    watchdog_ns = 160000.0;
    power_up();

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_DRIFT, 32'h0, "DRIFT");
    reg_expect(REG_TABLE_ADDR, 32'h0, "TABLE_ADDR");
    check_counters("after power-up");
    wait_status(3'b111, 3'b010, "idle after power-up");

    // writable bits
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
    reg_write(REG_DRIFT, 32'hA5A5_A5A5);
    reg_expect(REG_DRIFT, 32'hA5A5_A5A5, "DRIFT");
    reg_write(REG_DRIFT, 32'h5A5A_5A5A);
    reg_expect(REG_DRIFT, 32'h5A5A_5A5A, "DRIFT");
    reg_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_ADDR, 32'h0001_03FF, "TABLE_ADDR after writing 0xFFFFFFFF");
    reg_write(REG_TABLE_ADDR, 32'h0);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_SLIPS_INSERTED, 32'h5);
    reg_write(REG_FRAMING_ERRORS, 32'h7);
    check_counters("after writes to counters");

    // ERROR responses
    foreach (sizes[n]) begin
      expect_error(1'b1, REG_DRIFT, sizes[n], $sformatf("DRIFT write of size %0d", sizes[n]));
      expect_error(1'b0, REG_DRIFT, sizes[n], $sformatf("DRIFT read of size %0d", sizes[n]));
      expect_error(1'b0, REG_TABLE_DATA, sizes[n], $sformatf("TABLE_DATA read of size %0d", sizes[n]));
    end
    foreach (misaligned[n]) begin
      expect_error(1'b1, misaligned[n], 3'b010, $sformatf("misaligned write to %h", misaligned[n]));
      expect_error(1'b0, misaligned[n], 3'b010, $sformatf("misaligned read of %h", misaligned[n]));
    end
    foreach (unmapped[n]) begin
      expect_error(1'b1, unmapped[n], 3'b010, $sformatf("write to unmapped %h", unmapped[n]));
      expect_error(1'b0, unmapped[n], 3'b010, $sformatf("read of unmapped %h", unmapped[n]));
    end
    reg_expect(REG_DRIFT, 32'h5A5A_5A5A, "DRIFT after refused writes");
    reg_expect(REG_CTRL, 32'h0, "CTRL after refused writes");

    // back-to-back transfers, an ERROR among them, IDLE and BUSY in between
    ids.delete();
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_DRIFT, 3'b010, 32'h0BAD_F00D, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_SEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_ADDR, 3'b010, 32'h0000_0123, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_ADDR, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_BUSY, 1'b1, REG_DRIFT, 3'b010, 32'hFFFF_FFFF, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_IDLE, 1'b1, REG_CTRL, 3'b010, 32'hFFFF_FFFF, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_SEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_wait(ids[9]);
    if (!rsp_ok(ids[0]))
      fail("back-to-back DRIFT write not OKAY");
    if (!rsp_ok(ids[1]) || rsp_value(ids[1]) !== 32'h0BAD_F00D)
      fail($sformatf("DRIFT read right after its write returned %h", rsp_value(ids[1])));
    if (!rsp_ok(ids[3]) || rsp_value(ids[3]) !== 32'h0000_0123)
      fail($sformatf("TABLE_ADDR read right after its write returned %h", rsp_value(ids[3])));
    if (rsp_ok(ids[4]))
      fail("unmapped read among back-to-back transfers not refused");
    if (!rsp_ok(ids[5]) || rsp_value(ids[5]) !== ID_VALUE)
      fail("ID read after an ERROR is wrong");
    if (!rsp_ok(ids[8]) || rsp_value(ids[8]) !== 32'h0BAD_F00D)
      fail("a BUSY transfer changed DRIFT");
    if (!rsp_ok(ids[9]) || rsp_value(ids[9]) !== 32'h0)
      fail("an IDLE transfer changed CTRL");
    fabric_register_write(REG_DRIFT, 32'h0BAD_F00D);
    fabric_register_write(REG_TABLE_ADDR, 32'h0000_0123);

    // wait states from another slave in front of transfers to this one
    ids.delete();
    ahb_push(1'b0, HTRANS_NONSEQ, 1'b1, 12'h400, 3'b010, 32'h0, 3, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_ADDR, 3'b010, 32'h0000_0255, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_ADDR, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_push(1'b0, HTRANS_NONSEQ, 1'b0, 12'h404, 3'b010, 32'h0, 4, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_DRIFT, 3'b010, 32'h1357_9BDF, 0, id);
    ids.push_back(id);
    ahb_push(1'b0, HTRANS_NONSEQ, 1'b0, 12'h408, 3'b010, 32'h0, 1, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_DRIFT, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_wait(ids[6]);
    if (!rsp_ok(ids[2]) || rsp_value(ids[2]) !== 32'h0000_0255)
      fail("TABLE_ADDR write behind foreign wait states not read back");
    if (!rsp_ok(ids[6]) || rsp_value(ids[6]) !== 32'h1357_9BDF)
      fail("DRIFT write behind foreign wait states not read back");
    fabric_register_write(REG_TABLE_ADDR, 32'h0000_0255);
    fabric_register_write(REG_DRIFT, 32'h1357_9BDF);

    // tables, read-back and the index increment
    load_standard_table();
    for (int lane = 0; lane < 4; lane++)
      table_readback(lane, random_below(256), 16);

    // a TABLE_DATA write offered during foreign wait states is taken once
    reg_write(REG_TABLE_ADDR, 32'h0000_0140);
    saved = table_m[1][8'h40];
    value = random32();
    ids.delete();
    ahb_push(1'b0, HTRANS_NONSEQ, 1'b0, 12'h400, 3'b010, 32'h0, 3, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, value, 0, id);
    ids.push_back(id);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_TABLE_ADDR, 3'b010, 32'h0, 0, id);
    ids.push_back(id);
    ahb_wait(ids[2]);
    if (!rsp_ok(ids[1]))
      fail("TABLE_DATA write behind foreign wait states not OKAY");
    if (!rsp_ok(ids[2]) || rsp_value(ids[2]) !== 32'h0000_0141)
      fail($sformatf("TABLE_ADDR reads %h after one TABLE_DATA write behind wait states, expected 00000141", rsp_value(ids[2])));
    table_m[1][8'h40] = value;
    table_addr_m = 32'h0000_0141;
    table_readback(1, 8'h40, 1);
    reg_write(REG_TABLE_ADDR, 32'h0000_0140);
    ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, saved, 0, id);
    ahb_wait(id);
    if (!rsp_ok(id))
      fail("TABLE_DATA write did not end OKAY");
    table_m[1][8'h40] = saved;
    table_addr_m = 32'h0000_0141;

    // traffic with bad te_bin_last, refused table accesses and counter snapshots
    random_traffic_settings();
    eng_bad_last = 1;
    core_enable(32'hCCCC_CCCD);
    fe_mode = 2;
    tc_mode = 1;
    wait_blocks(10, 10000);
    saved = table_addr_m;
    expect_error(1'b1, REG_TABLE_DATA, 3'b010, "TABLE_DATA write while enabled");
    expect_error(1'b0, REG_TABLE_DATA, 3'b010, "TABLE_DATA read while enabled");
    reg_expect(REG_TABLE_ADDR, saved, "TABLE_ADDR after refused accesses");
    for (int n = 0; n < 6; n++) begin
      earlier = deleted_m;
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_SLIPS_DELETED, 3'b010, 32'h0, 0, id);
      ahb_wait(id);
      later = deleted_m;
      if (!rsp_ok(id) || rsp_value(id) < earlier || rsp_value(id) > later)
        fail($sformatf("SLIPS_DELETED reads %0d during traffic, expected %0d to %0d", rsp_value(id), earlier, later));
      earlier = framing_m;
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b0, REG_FRAMING_ERRORS, 3'b010, 32'h0, 0, id);
      ahb_wait(id);
      later = framing_m;
      if (!rsp_ok(id) || rsp_value(id) < earlier || rsp_value(id) > later)
        fail($sformatf("FRAMING_ERRORS reads %0d during traffic, expected %0d to %0d", rsp_value(id), earlier, later));
      cstep(200);
    end
    wait_blocks(15, 15000);
    drain();
    check_counters("after bad te_bin_last");
    if (framing_m == 0 || bad_last_sent == 0)
      fail("scenario: no te_bin_last mismatch sent");
    eng_bad_last = 0;
    core_disable();
    wait_status(3'b111, 3'b010, "idle after bad te_bin_last");

    // FRAMING_ERRORS across the byte carries, at full rate with every beat mismatched
    traffic_defaults();
    core_enable(32'h0);
    framing_carries();
    core_disable();
    wait_status(3'b111, 3'b010, "idle at the end");
  endtask

  // MODEL VECTORS
  // Vectors of LANES = 2 carry the prefix that model/gen_vectors.py --lanes 2 gives them
  localparam string CASE_PATH = (LANES == 4) ? "tests/cases/" : "tests/cases/lanes2_";

  task automatic load_case(input string name);
    $readmemh({CASE_PATH, name, "_info.hex"}, vec_info);
    $readmemh({CASE_PATH, name, "_segments.hex"}, vec_seg);
    $readmemh({CASE_PATH, name, "_blocks.hex"}, vec_blk);
    $readmemh({CASE_PATH, name, "_tables.hex"}, vec_tab);
    $readmemh({CASE_PATH, name, "_input.hex"}, vec_in);
    $readmemh({CASE_PATH, name, "_smp.hex"}, vec_smp);
    $readmemh({CASE_PATH, name, "_bins.hex"}, vec_bin);
    $readmemh({CASE_PATH, name, "_eq.hex"}, vec_eq);
  endtask

  // The bench's own accumulator and rotator against the model's case, without the design
  task automatic check_case_arithmetic(input string name);
    logic signed [31:0] acc;
    int corr;
    int hop;
    int block;
    longint w;
    longint p_next;
    logic signed [31:0] mu;
    logic [9:0] phi;
    logic [31:0] word;
    logic [31:0] got;
    longint sample;
    int mismatches;
    acc = '0;
    corr = 0;
    block = 0;
    w = 0;
    mismatches = 0;
    for (int segment = 0; segment < int'(vec_info[0]); segment++) begin
      for (int slot = 0; slot < int'(vec_seg[8 * segment + 3]); slot++)
        corr = saturate24(longint'(corr) + longint'(int'(vec_seg[8 * segment + 4 + slot])));
      p_next = w;
      for (int n = 0; n < int'(vec_seg[8 * segment + 2]); n++) begin
        mu = acc;
        hop = accumulator_step(acc, vec_seg[8 * segment], corr);
        corr = 0;
        if (mu !== vec_blk[8 * block] || p_next != longint'(vec_blk[8 * block + 1]) || hop != int'(vec_blk[8 * block + 2])) begin
          fail($sformatf("%s block %0d: bench gives mu %h p %0d hop %0d, file has %h %0d %0d", name, block, mu, p_next, hop,
                         vec_blk[8 * block], vec_blk[8 * block + 1], vec_blk[8 * block + 2]));
          mismatches++;
        end
        for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            phi = phase_index(LANES * beat + lane, mu);
            word = vec_tab[256 * lane + phi[7:0]];
            got = rotate_word(vec_bin[BLOCK_BEATS * block + beat][32*lane +: 32], phi, word);
            if (got !== vec_eq[BLOCK_BEATS * block + beat][32*lane +: 32] && mismatches < 20) begin
              fail($sformatf("%s block %0d beat %0d lane %0d: bench rotates to %h, file has %h", name, block, beat, lane, got,
                             vec_eq[BLOCK_BEATS * block + beat][32*lane +: 32]));
              mismatches++;
            end
            sample = p_next + LANES * beat + lane;
            if (vec_in[sample / LANES][32 * (sample % LANES) +: 32] !== vec_smp[BLOCK_BEATS * block + beat][32*lane +: 32] && mismatches < 20) begin
              fail($sformatf("%s block %0d beat %0d lane %0d: input sample differs from the te_smp file", name, block, beat, lane));
              mismatches++;
            end
          end
        end
        for (int slot = 0; slot < int'(vec_blk[8 * block + 3]); slot++)
          corr = saturate24(longint'(corr) + longint'(int'(vec_blk[8 * block + 4 + slot])));
        p_next = p_next + hop;
        block++;
      end
      w = w + LANES * longint'(vec_seg[8 * segment + 1]);
    end
    if (block != int'(vec_info[1]))
      fail($sformatf("%s: %0d blocks in the segments, info has %0d", name, block, vec_info[1]));
  endtask

  task automatic run_case(input string name);
    bit same_tables;
    int input_position;
    longint segment_blocks;
    int guard;
    load_case(name);
    check_case_arithmetic(name);

    // the case begins from a core just out of reset
    fe_mode = 0;
    tc_mode = 0;
    reg_write(REG_CTRL, 32'h0);
    cstep();
    enable_m = 1'b0;
    set_rst_n(1'b0);
    cstep(4);
    set_rst_n(1'b1);
    wait (rst_q2 == 1'b1);
    wait_status(3'b111, 3'b010, "idle after the reset before a vector case");

    same_tables = 1'b1;
    for (int index = 0; index < 256; index++)
      for (int lane = 1; lane < LANES; lane++)
        if (vec_tab[256 * lane + index] !== vec_tab[index])
          same_tables = 1'b0;
    for (int lane = 0; lane < (same_tables ? 1 : LANES); lane++) begin
      for (int index = 0; index < 256; index++)
        table_stage[index] = vec_tab[256 * lane + index];
      table_load(same_tables, lane);
    end

    vec_blocks = int'(vec_info[1]);
    vec_block_base = blocks_started;
    vec_w_base = w_m;
    vec_smp_pos = 0;
    vec_eq_pos = 0;
    eng_vector_base = eng_rx_blocks;
    eng_vector_bins = 1'b1;
    vec_tc_active = 1'b1;
    vec_active = 1'b1;
    input_position = 0;
    segment_blocks = 0;
    for (int segment = 0; segment < int'(vec_info[0]); segment++) begin
      if (segment > 0)
        drain();
      reg_write(REG_CTRL, 32'h0);
      cstep();
      enable_m = 1'b0;
      core_enable(vec_seg[8 * segment]);
      for (int slot = 0; slot < int'(vec_seg[8 * segment + 3]); slot++)
        tc_queue.push_back(int'(vec_seg[8 * segment + 4 + slot]));
      guard = 0;
      while (tc_queue.size() > 0 && guard < 100) begin
        cstep();
        guard++;
      end
      cstep(3);
      fe_vec_pos = input_position;
      fe_vec_end = input_position + int'(vec_seg[8 * segment + 1]);
      fe_mode = 3;
      guard = 0;
      while (fe_vec_pos < fe_vec_end) begin
        cstep();
        guard++;
        if (guard > 30000) begin
          fail("vector input not sent");
          finish_run();
        end
      end
      input_position = fe_vec_end;
      segment_blocks += longint'(vec_seg[8 * segment + 2]);
      guard = 0;
      while (blocks_started - vec_block_base < segment_blocks) begin
        cstep();
        guard++;
        if (guard > 30000) begin
          fail($sformatf("%s segment %0d: %0d of %0d blocks started", name, segment, blocks_started - vec_block_base, segment_blocks));
          finish_run();
        end
      end
      fe_mode = 0;
      cstep(4);
      if (enable_m && w_m - pn_m >= START_SAMPLES)
        fail($sformatf("%s segment %0d: input would start an extra block", name, segment));
    end
    drain();
    vec_active = 1'b0;
    vec_tc_active = 1'b0;
    eng_vector_bins = 1'b0;
    if (blocks_started - vec_block_base != vec_blocks)
      fail($sformatf("%s: %0d blocks started, file has %0d", name, blocks_started - vec_block_base, vec_blocks));
    if (vec_smp_pos != BLOCK_BEATS * vec_blocks || vec_eq_pos != BLOCK_BEATS * vec_blocks)
      fail($sformatf("%s: %0d te_smp and %0d eq beats checked, expected %0d", name, vec_smp_pos, vec_eq_pos, BLOCK_BEATS * vec_blocks));
    for (int block = 0; block < vec_blocks; block++) begin
      if (blk_mu[vec_block_base + block] !== vec_blk[8 * block] ||
          blk_p[vec_block_base + block] - vec_w_base != longint'(vec_blk[8 * block + 1]) ||
          blk_hop[vec_block_base + block] != int'(vec_blk[8 * block + 2]))
        fail($sformatf("%s block %0d: run gave mu %h p %0d hop %0d, file has %h %0d %0d", name, block, blk_mu[vec_block_base + block],
                       blk_p[vec_block_base + block] - vec_w_base, blk_hop[vec_block_base + block],
                       vec_blk[8 * block], vec_blk[8 * block + 1], vec_blk[8 * block + 2]));
    end
    reg_expect(REG_SLIPS_INSERTED, vec_info[3], {name, " SLIPS_INSERTED"});
    reg_expect(REG_SLIPS_DELETED, vec_info[4], {name, " SLIPS_DELETED"});
    reg_expect(REG_OVERFLOW_BEATS, vec_info[5], {name, " OVERFLOW_BEATS"});
    reg_expect(REG_FRAMING_ERRORS, vec_info[6], {name, " FRAMING_ERRORS"});
    check_counters({"after the ", name, " case"});
  endtask

  task automatic test_vectors();
    int count;
    watchdog_ns = 120000.0;
    $readmemh("tests/cases/table_q15.hex", vec_q15);
    for (int index = 0; index < 256; index++)
      if (standard_table_word(index) !== vec_q15[index])
        fail($sformatf("standard table word %0d: bench %h, file %h", index, standard_table_word(index), vec_q15[index]));
    $readmemh({CASE_PATH, "regs_reset.hex"}, vec_regs);
    power_up();
    count = int'(vec_regs[0]);
    if (count < 1 || count > 15)
      fail("regs_reset.hex has no entries");
    for (int n = 0; n < count && n < 15; n++)
      reg_expect(12'(vec_regs[1 + 2 * n]), vec_regs[2 + 2 * n], $sformatf("register %h after reset", vec_regs[1 + 2 * n]));
    random_traffic_settings();
    run_case("rot");
    random_traffic_settings();
    run_case("drift");
  endtask

  // FABRIC RESET WITH A SLOW CORE CLOCK
  // With clk slower than hclk, the core can still see a withdrawn request one hclk cycle after the fabric's
  // registers were reset. A write that the core decodes then must still go to the lane that was sent, so
  // after each cut write every other lane must read its old word.
  task automatic read_table_word(input int lane, input int index, output logic [31:0] word, output bit okay);
    reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
    reg_read(REG_TABLE_DATA, word, okay);
    if (okay)
      table_addr_m[7:0] = table_addr_m[7:0] + 8'd1;
  endtask

  task automatic test_slow_core();
    int id_write;
    int lane;
    int index;
    int stored;
    logic [31:0] value;
    logic [31:0] word;
    bit okay;
    watchdog_ns = 400000.0;
    if (clk_period_ns <= hclk_period_ns)
      fail($sformatf("slow_core needs clk slower than hclk, got %0.3f ns", clk_period_ns));
    power_up();
    load_standard_table();
    stored = 0;
    for (int trial = 0; trial < 60; trial++) begin
      lane = 1 + trial % (LANES - 1);
      index = random_below(256);
      value = random32();
      reg_write(REG_TABLE_ADDR, {22'h0, 2'(lane), 8'(index)});
      hstep(1 + random_below(2));
      ahb_push(1'b1, HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 3'b010, value, 0, id_write);
      hstep(2 + (trial / 3) % 5);
      hresetn_n = 1'b0;
      hstep();
      hresetn_n = 1'b1;
      fabric_reset_model();
      if (rsp_state[id_write % AHB_SLOTS] == RSP_DONE)
        fail("bench: table write not cut by the fabric reset");
      wait_status(3'b111, 3'b010, "core idle after the fabric reset");
      for (int target = 0; target < LANES; target++) begin
        read_table_word(target, index, word, okay);
        if (!okay) begin
          fail($sformatf("table read of lane %0d index %0d after a cut write did not end OKAY", target, index));
        end else if (target == lane && word === value && word !== table_m[target][index]) begin
          table_m[target][index] = word;
          stored++;
        end else if (word !== table_m[target][index]) begin
          fail($sformatf("write of %h to lane %0d index %0d cut by a fabric reset left %h in lane %0d, expected %h",
                         value, lane, index, word, target, table_m[target][index]));
          table_m[target][index] = word;
        end
      end
    end
    note($sformatf("table writes cut by a fabric reset: %0d of 60 stored", stored));
    if (stored == 0)
      fail("scenario: no cut table write reached the core");
  endtask

  // COUNTERS ACROSS THEIR HIGH CARRIES
  // SLIPS_INSERTED passes 65,536 at one insertion a block (drift just under half a sample and every
  // correction at its positive limit). With +drops, OVERFLOW_BEATS then passes 2^24 at one dropped beat a
  // cycle with te_smp held and the ring full, which takes about 16.8 million cycles and so stays out of the
  // sign-off runs (make bench-carries). Each count is read with the input stopped. The run is given a
  // 0.3 ns clk (+clk_ns) because hclk, idle while coasting, costs simulation time at every edge and the
  // RTL has no delays.
  task automatic test_counter_carries();
    logic [31:0] first;
    logic [31:0] filled;
    bit okay;
    longint beats;
    watchdog_ns = 24.0e6;
    power_up();
    load_standard_table();
    traffic_defaults();
    core_enable(32'h7FFF_FFFF);
    coast_start();
    coast_tc = 1'b1;
    coast_fe = 1'b1;
    wait (coast_blocks >= 65600);
    coast_fe = 1'b0;
    coast_settle();
    coast_tc = 1'b0;
    note($sformatf("%0d blocks at one insertion each", coast_blocks));
    reg_expect(REG_SLIPS_INSERTED, 32'(coast_blocks), "SLIPS_INSERTED past 65,536");
    reg_expect(REG_SLIPS_DELETED, 32'h0, "SLIPS_DELETED after the insertions");
    reg_expect(REG_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS after the insertions");
    if (!$test$plusargs("drops"))
      return;

    reg_read(REG_OVERFLOW_BEATS, first, okay);
    if (!okay)
      fail("OVERFLOW_BEATS read did not end OKAY");
    coast_smp_ready = 1'b0;
    coast_fe = 1'b1;
    #(2000.0 * clk_period_ns);
    coast_fe = 1'b0;
    cstep(8);
    reg_read(REG_OVERFLOW_BEATS, filled, okay);
    if (!okay || filled - first < 32'd1000)
      fail($sformatf("scenario: OVERFLOW_BEATS went from %0d to %0d with te_smp held", first, filled));
    if (filled >= 32'h0100_0000)
      fail($sformatf("scenario: OVERFLOW_BEATS already %0d before the long drop phase", filled));
    beats = (longint'(1) << 24) - longint'(filled) + 4096;
    coast_fe_budget = beats;
    coast_fe = 1'b1;
    #(real'(beats) * clk_period_ns);
    wait (coast_fe_budget == 0);
    cstep(8);
    reg_expect(REG_OVERFLOW_BEATS, filled + 32'(beats), "OVERFLOW_BEATS past 2^24");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "table_load": test_table_load();
      "overflow": test_overflow();
      "stall_drops": test_stall_drops();
      "ahb": test_ahb();
      "vectors": test_vectors();
      "slow_core": test_slow_core();
      "counter_carries": test_counter_carries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cstep(20);
  endtask
