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

  logic               correction_valid;
  logic signed [23:0] correction_data;
  logic               correction_gclk;
  logic signed [23:0] pending;              // C
  logic signed [24:0] pending_sum;
  logic signed [23:0] pending_next;
  logic signed [31:0] accumulator;          // A
  logic signed [33:0] sum;                  // S
  logic               sum_high;
  logic               sum_low;
  logic               step_gclk;
  logic [31:0]        entry [4];
  logic [2:0]         fifo_count;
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
  assign pending_sum = 25'(pending) + 25'(correction_data);

  assign pending_next = (pending_sum > 25'sd8388607) ? 24'sh7fffff :
                        (pending_sum < -25'sd8388608) ? -24'sh800000 : pending_sum[23:0];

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
  // The new A is S modulo 2^32 in every row of the slip table.
  assign sum = 34'(accumulator) + 34'(signed'(drift)) + {{2{pending[23]}}, pending, 8'd0};
  assign sum_high = !sum[33] && (sum[32] || sum[31]);
  assign sum_low = sum[33] && !(sum[32] && sum[31]);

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
  // is clocked only by its own push.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (step && !pop)
        fifo_count <= fifo_count + 3'd1;
      else if (pop && !step)
        fifo_count <= fifo_count - 3'd1;
      if (step)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
    end
  end

  assign fifo_empty = fifo_count == 3'd0;
  assign fifo_full = fifo_count == 3'd4;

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
