// Block reader of the ring buffer with the lane rotator for the te_smp link.
module fdr_reader #(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int BEATS = 256 / LANES,              // beats per block
  localparam int BEAT_W = $clog2(BEATS),
  localparam int RING = 1024,
  localparam int PTR_W = $clog2(RING) + 1,
  localparam int INDEX_W = $clog2(RING / LANES),   // beat index within one lane
  localparam int ADDR_W = INDEX_W - 1
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 stall_q,

  // CONTROL AND FRAMER
  input  logic                 enable,
  input  logic [PTR_W-1:0]     write_ptr,          // w
  input  logic                 ring_wen,           // w advances at this edge
  output logic [PTR_W-1:0]     available,          // w - p_next
  output logic                 busy,

  // ACCUMULATOR
  input  logic                 fifo_full,
  output logic                 step,
  input  logic                 slip_inserted,      // hop of the step one edge back
  input  logic                 slip_deleted,

  // RING READ PORTS
  output logic [LANES-1:0]     ring_rclk,
  output logic                 ring_ren,
  output logic [ADDR_W*LANES-1:0] ring_raddr,
  input  logic [64*LANES-1:0]  ring_rdata,

  // TO THE TE_SMP LINK STAGE
  output logic                 smp_push_valid,
  output logic [32*LANES-1:0]  smp_push_data,
  output logic                 smp_push_last
);

  logic [PTR_W-1:0]     block_start;             // p
  logic [PTR_W-1:0]     next_start;              // p_next
  logic                 hold_start;
  logic [BEAT_W-1:0]    beat;                    // next beat to issue
  logic                 last_beat;
  logic                 data_ready;
  logic                 issue;
  logic                 step_done;
  logic [PTR_W-1:0]     hop;
  logic [INDEX_W-1:0]   lane_beat [LANES];       // ring beat index of each lane's next read
  logic [INDEX_W-1:0]   first_beat [LANES];
  logic [LANE_BITS-1:0] rotation;

  logic                 read_valid;              // data stands at the ring outputs
  logic [LANES-1:0]     read_half;
  logic [LANE_BITS-1:0] read_rotation;
  logic                 read_last;
  logic                 read_gclk;
  logic [31:0]          ring_sample [LANES];

  logic                 rotate_valid;
  logic [32*LANES-1:0]  rotate_data;
  logic                 rotate_last;
  logic                 rotate_gclk;

  // BLOCK START AND BEAT ISSUE
  // Every value here is taken before the edge, so a pop of the delay FIFO at
  // the same edge does not make room. The data count w - p_next is its own
  // register, so that the start decision is a few gates from the flops.
  // A block waits for one ring word beyond its last sample, so that a write
  // never addresses the word that its last beat reads.
  assign data_ready = available >= PTR_W'(264);
  assign step = !stall_q && !busy && enable && data_ready && !fifo_full;
  assign issue = step || (busy && !stall_q);
  assign last_beat = beat == BEAT_W'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      beat <= '0;
    end else if (issue) begin
      busy <= !last_beat;
      beat <= beat + 1'b1;
    end
  end

  // BLOCK POINTERS
  // The new start waits one edge for the registered hop, which is early
  // enough because the next start is at least BEATS edges away.
  assign hop = slip_inserted ? PTR_W'(191) : slip_deleted ? PTR_W'(193) : PTR_W'(192);

  // While stopped and idle, p and p_next follow w, which then stands still.
  assign hold_start = !enable && !busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_start <= '0;
      next_start <= '0;
      available <= '0;
      step_done <= 1'b0;
    end else begin
      step_done <= step;
      if (step)
        block_start <= next_start;
      else if (hold_start)
        block_start <= write_ptr;
      if (step_done)
        next_start <= block_start + hop;
      else if (hold_start)
        next_start <= write_ptr;
      if (hold_start)
        available <= '0;
      else
        available <= (step_done ? available - hop : available) + (ring_wen ? PTR_W'(LANES) : '0);
    end
  end

  // LANE READ ADDRESSES
  // Lane j of beat i holds sample p + LANES*i + j, so the ring lanes below
  // p mod LANES read one beat further on.
  assign rotation = busy ? block_start[LANE_BITS-1:0] : next_start[LANE_BITS-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    assign first_beat[lane] = next_start[PTR_W-2:LANE_BITS] + INDEX_W'(lane < int'(next_start[LANE_BITS-1:0]));

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        lane_beat[lane] <= '0;
      else if (issue && !last_beat)
        lane_beat[lane] <= lane_beat[lane] + 1'b1;
      else if (issue || !busy)
        lane_beat[lane] <= first_beat[lane];
    end

    assign ring_raddr[ADDR_W*lane +: ADDR_W] = lane_beat[lane][INDEX_W-1:1];

    fdr_clock_gate u_ring_gate (
      .clk     (clk),
      .enable  (issue),
      .scan_en (scan_en),
      .gclk    (ring_rclk[lane])
    );
  end

  assign ring_ren = issue;

  // STAGE VALIDS
  // Without a stall, a beat issued at edge t stands at the ring outputs after
  // t, in the rotate register after t + 1, and on te_smp from edge t + 2.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else if (!stall_q) begin
      read_valid <= issue;
      rotate_valid <= read_valid;
    end
  end

  // READ STAGE CONTROL
  fdr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (issue || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    for (int lane = 0; lane < LANES; lane++)
      read_half[lane] <= lane_beat[lane][0];
    read_rotation <= rotation;
    read_last <= last_beat;
  end

  // HALF SELECT AND LANE ROTATOR
  for (genvar lane = 0; lane < LANES; lane++) begin : g_half
    assign ring_sample[lane] = read_half[lane] ? ring_rdata[64*lane+32 +: 32] : ring_rdata[64*lane +: 32];
  end

  fdr_clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  ((!stall_q && read_valid) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (rotate_gclk)
  );

  always_ff @(posedge rotate_gclk) begin
    for (int lane = 0; lane < LANES; lane++)
      rotate_data[32*lane +: 32] <= ring_sample[read_rotation + LANE_BITS'(lane)];
    rotate_last <= read_last;
  end

  assign smp_push_valid = rotate_valid && !stall_q;
  assign smp_push_data = rotate_data;
  assign smp_push_last = rotate_last;

endmodule
