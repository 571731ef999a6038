// Timing accumulator, slip decision and delay FIFO.
module fdr_timing_acc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic [31:0] drift,                // D, 2^-32 sample per block
  input  logic        tc_valid,
  input  logic [23:0] tc_data,

  // READER
  input  logic        step,
  output logic        slip_inserted,        // one edge after the step
  output logic        slip_deleted,

  // DELAY FIFO
  input  logic        pop,
  output logic [31:0] mu,                   // head
  output logic        fifo_empty,
  output logic        fifo_full
);

  // ADDER TREES
  // Both adders are Kogge-Stone trees. Every second level is kept as a net of
  // its own, because synthesis otherwise folds the tree back into a ripple
  // of carries that spends the whole cycle.
  localparam int SUM_LEVELS  = 5;           // carries into bits 23:1
  localparam int STEP_LEVELS = 5;           // carries into bits 31:1

  logic               correction_valid;
  logic signed [23:0] correction_data;
  logic               correction_gclk;
  logic signed [23:0] pending;              // C
  logic [23:0]        pending_sum;
  logic               pending_overflow;
  logic signed [23:0] pending_next;
  logic signed [31:0] accumulator;          // A
  logic [33:0]        step_row [3];
  logic [33:0]        step_sum_row;
  logic [33:0]        step_carry_row;
  logic [31:0]        sum;                  // S[31:0], the new A
  logic               sum_high;
  logic               sum_low;
  (* keep *) logic [1:0] slip_high_choice;  // for a carry of 0 and 1 into bit 31
  (* keep *) logic [1:0] slip_low_choice;
  logic               step_gclk;
  logic [31:0]        entry [4];
  logic [3:0]         fifo_fill;            // thermometer of the delays held and the pending pop
  logic [1:0]         write_index;
  logic [1:0]         read_index;

  // TIMING CORRECTION INPUT
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      correction_valid <= 1'b0;
    else
      correction_valid <= tc_valid;
  end

  fdr_clock_gate u_correction_gate (
    .clk     (clk),
    .enable  (tc_valid),
    .scan_en (scan_en),
    .gclk    (correction_gclk)
  );

  always_ff @(posedge correction_gclk) begin
    correction_data <= tc_data;
  end

  // PENDING CORRECTION
  // The raw sum and its overflow come from the same carries, and the
  // overflow only picks the limit, so no compare follows the adder.
  for (genvar level = 0; level < SUM_LEVELS; level++) begin : g_pending_level
    logic [22:0] generate_bits;
    logic [22:0] propagate_bits;

    if (level == 0) begin : g_input
      assign generate_bits  = pending[22:0] & correction_data[22:0];
      assign propagate_bits = pending[22:0] ^ correction_data[22:0];
    end else begin : g_prefix
      localparam int SPAN = 1 << (level - 1);
      logic [22:0] generate_in;
      logic [22:0] propagate_in;

      if (level % 2 == 0) begin : g_kept
        (* keep *) logic [22:0] generate_kept;
        (* keep *) logic [22:0] propagate_kept;
        assign generate_kept  = g_pending_level[level-1].generate_bits;
        assign propagate_kept = g_pending_level[level-1].propagate_bits;
        assign generate_in    = generate_kept;
        assign propagate_in   = propagate_kept;
      end else begin : g_plain
        assign generate_in  = g_pending_level[level-1].generate_bits;
        assign propagate_in = g_pending_level[level-1].propagate_bits;
      end

      assign generate_bits  = generate_in | (propagate_in & {generate_in[22-SPAN:0], SPAN'(0)});
      assign propagate_bits = propagate_in & {propagate_in[22-SPAN:0], {SPAN{1'b1}}};
    end
  end

  // Carries into bits 23:1
  localparam int SUM_SPAN = 1 << (SUM_LEVELS - 1);
  logic [22:0] pending_carry;
  logic [22:0] pending_last_generate;
  logic [22:0] pending_last_propagate;

  assign pending_last_generate  = g_pending_level[SUM_LEVELS-1].generate_bits;
  assign pending_last_propagate = g_pending_level[SUM_LEVELS-1].propagate_bits;
  assign pending_carry          = pending_last_generate
                                | (pending_last_propagate & {pending_last_generate[22-SUM_SPAN:0], SUM_SPAN'(0)});

  assign pending_sum      = pending ^ correction_data ^ {pending_carry, 1'b0};
  assign pending_overflow = (pending[23] == correction_data[23]) && (pending_sum[23] != pending[23]);
  assign pending_next     = pending_overflow ? {pending[23], {23{!pending[23]}}} : pending_sum;

  // A correction registered at the step edge joins the next step.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pending <= '0;
    else if (step)
      pending <= correction_valid ? correction_data : 24'sd0;
    else if (correction_valid)
      pending <= pending_next;
  end

  // ACCUMULATOR STEP
  // The new A is S modulo 2^32 in every row of the slip table. The three
  // terms are reduced to two rows, which a prefix tree adds.
  assign step_row[0]    = 34'(accumulator);
  assign step_row[1]    = 34'(signed'(drift));
  assign step_row[2]    = {{2{pending[23]}}, pending, 8'd0};
  assign step_sum_row   = step_row[0] ^ step_row[1] ^ step_row[2];
  assign step_carry_row = ((step_row[0] & step_row[1]) | (step_row[0] & step_row[2]) | (step_row[1] & step_row[2])) << 1;

  for (genvar level = 0; level < STEP_LEVELS; level++) begin : g_step_level
    logic [30:0] generate_bits;
    logic [30:0] propagate_bits;

    if (level == 0) begin : g_input
      assign generate_bits  = step_sum_row[30:0] & step_carry_row[30:0];
      assign propagate_bits = step_sum_row[30:0] ^ step_carry_row[30:0];
    end else begin : g_prefix
      localparam int SPAN = 1 << (level - 1);
      logic [30:0] generate_in;
      logic [30:0] propagate_in;

      if (level % 2 == 0) begin : g_kept
        (* keep *) logic [30:0] generate_kept;
        (* keep *) logic [30:0] propagate_kept;
        assign generate_kept  = g_step_level[level-1].generate_bits;
        assign propagate_kept = g_step_level[level-1].propagate_bits;
        assign generate_in    = generate_kept;
        assign propagate_in   = propagate_kept;
      end else begin : g_plain
        assign generate_in  = g_step_level[level-1].generate_bits;
        assign propagate_in = g_step_level[level-1].propagate_bits;
      end

      assign generate_bits  = generate_in | (propagate_in & {generate_in[30-SPAN:0], SPAN'(0)});
      assign propagate_bits = propagate_in & {propagate_in[30-SPAN:0], {SPAN{1'b1}}};
    end
  end

  // Carries into bits 31:1
  localparam int STEP_SPAN = 1 << (STEP_LEVELS - 1);
  logic [30:0] step_carry;
  logic [30:0] step_last_generate;
  logic [30:0] step_last_propagate;

  assign step_last_generate  = g_step_level[STEP_LEVELS-1].generate_bits;
  assign step_last_propagate = g_step_level[STEP_LEVELS-1].propagate_bits;
  assign step_carry          = step_last_generate
                             | (step_last_propagate & {step_last_generate[30-STEP_SPAN:0], STEP_SPAN'(0)});

  assign sum = step_sum_row[31:0] ^ step_carry_row[31:0] ^ {step_carry, 1'b0};

  // The slip decision needs only S[33:31]. It is formed for both values of
  // the carry into bit 31 and kept, so that this carry picks it last.
  for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_slip
    logic [2:0] top;

    assign top = step_sum_row[33:31] + step_carry_row[33:31] + 3'(carry_in);
    assign slip_high_choice[carry_in] = !top[2] && (top[1] || top[0]);
    assign slip_low_choice[carry_in]  = top[2] && !(top[1] && top[0]);
  end

  assign sum_high = slip_high_choice[step_carry[30]];
  assign sum_low  = slip_low_choice[step_carry[30]];

  fdr_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (step_gclk)
  );

  always_ff @(posedge step_gclk) begin
    if (!core_rst_n)
      accumulator <= '0;
    else
      accumulator <= sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slip_inserted <= 1'b0;
      slip_deleted <= 1'b0;
    end else begin
      slip_inserted <= step && sum_high;
      slip_deleted <= step && sum_low;
    end
  end

  // DELAY FIFO
  // Pointers keep the late pop away from the entry registers, and each entry
  // is clocked only by its own push. The pop follows te_bin_valid, which
  // arrives late, so the fill takes it one edge later from a register, and
  // empty and full subtract the pending pop to stay exact at every edge. The
  // fill is a thermometer code that never exceeds four, because a full FIFO
  // starts no block.
  logic pop_pending;                        // pop of the last edge, not yet in the fill

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pop_pending <= 1'b0;
      fifo_fill <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      pop_pending <= pop;
      if (step && !pop_pending)
        fifo_fill <= {fifo_fill[2:0], 1'b1};
      else if (pop_pending && !step)
        fifo_fill <= {1'b0, fifo_fill[3:1]};
      if (step)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
    end
  end

  assign fifo_empty = !fifo_fill[0] || (pop_pending && !fifo_fill[1]);
  assign fifo_full = fifo_fill[3] && !pop_pending;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_gclk;
    logic [31:0] value;

    fdr_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (step && write_index == 2'(index)),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= accumulator;
    end

    assign entry[index] = value;
  end

  assign mu = entry[read_index];

endmodule
