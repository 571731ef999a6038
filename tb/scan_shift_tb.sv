`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         te_smp_valid;
  logic [127:0] te_smp_data;
  logic         te_smp_last;
  logic         te_bin_ready;
  logic         eq_valid;
  logic [127:0] eq_data;
  logic         eq_last;
  logic         xbo_valid;
  logic [127:0] xbo_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mukdahan_fdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fe_valid      (1'b0),
    .fe_data       (128'b0),
    .xbi_valid     (1'b0),
    .xbi_data      (128'b0),
    .te_smp_valid  (te_smp_valid),
    .te_smp_data   (te_smp_data),
    .te_smp_last   (te_smp_last),
    .te_smp_ready  (1'b0),
    .te_bin_valid  (1'b0),
    .te_bin_data   (128'b0),
    .te_bin_last   (1'b0),
    .te_bin_ready  (te_bin_ready),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_last       (eq_last),
    .eq_ready      (1'b0),
    .tc_valid      (1'b0),
    .tc_data       (24'b0),
    .xbo_valid     (xbo_valid),
    .xbo_data      (xbo_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 64;

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that a wrong length,
  // a swapped chain or a lost inversion shows as a mismatch.
  logic [31:0] state [CHAINS];
  logic        pattern [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // One shift phase on clk (chains 0 to 6) or hclk (chain 7), the other clock held low
  task automatic shift(bit fabric, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == CHAINS - 1) == fabric) begin
          state[chain] = next_state(state[chain]);
          pattern[chain][cycle] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end
      end
      #(PERIOD / 2);
      if (fabric)
        hclk = 1'b1;
      else
        clk = 1'b1;
      #(PERIOD / 2);
      if (fabric)
        hclk = 1'b0;
      else
        clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == CHAINS - 1) == fabric)
          observed[chain][cycle] = scan_out[chain];
    end
  endtask

  // After edge c the output shows the bit taken at edge c - length + 1.
  function automatic int mismatches(int chain, int cycles);
    int count;
    count = 0;
    for (int cycle = length[chain] - 1; cycle < cycles; cycle++)
      if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain]))
        count++;
    return count;
  endfunction

  initial begin : run
    int core_cycles;
    int fabric_cycles;
    int failures;
    int value;
    string key;

    core_cycles = 0;
    failures = 0;

    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      if (chain < CHAINS - 1 && length[chain] > core_cycles)
        core_cycles = length[chain];
    end
    core_cycles += extra;
    fabric_cycles = length[CHAINS - 1] + extra;
    if (core_cycles > MAX_CYCLES || fabric_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain is longer than the bench's %0d cycles", MAX_CYCLES);
      $finish;
    end

    #(PERIOD);
    shift(1'b0, core_cycles);
    shift(1'b1, fabric_cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int cycles;
      int wrong;
      cycles = chain == CHAINS - 1 ? fabric_cycles : core_cycles;
      wrong = mismatches(chain, cycles);
      $display("chain %0d: %0d flops, %0s, %0d bits out of %0d compared, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", cycles - length[chain] + 1, cycles, wrong);
      if (wrong)
        failures++;
    end
    if (failures)
      $display("SCAN FAIL: %0d of %0d chains did not shift their pattern through", failures, CHAINS);
    else
      $display("SCAN PASS: every chain shifted its pattern through");
    $finish;
  end

endmodule
