// Input register, write pointer and ring write of the front-end samples.
module fdr_framer #(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int RING = 1024,                      // ring depth in samples
  localparam int PTR_W = $clog2(RING) + 1,
  localparam int ADDR_W = $clog2(RING / 2 / LANES) // ring word address
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // FRONT END
  input  logic                 fe_valid,
  input  logic [32*LANES-1:0]  fe_data,

  // READER AND CONTROL
  input  logic                 enable,
  input  logic                 reader_busy,
  input  logic                 step,               // block start, p takes p_next
  input  logic [PTR_W-1:0]     available,          // w - p_next
  output logic [PTR_W-1:0]     write_ptr,          // w

  // RING WRITE PORT, SHARED BY EVERY LANE
  output logic [LANES-1:0]     ring_wclk,
  output logic                 ring_wen,
  output logic [ADDR_W-1:0]    ring_waddr,
  output logic                 ring_whalf,
  output logic [32*LANES-1:0]  ring_wdata,

  output logic                 overflow_pulse
);

  logic                 beat_valid;
  logic                 fe_gclk;
  logic                 enable_run;
  logic [PTR_W-1:0]     fill;                    // w - p
  logic                 room;
  logic                 drop;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= fe_valid;
  end

  fdr_clock_gate u_fe_gate (
    .clk     (clk),
    .enable  (fe_valid),
    .scan_en (scan_en),
    .gclk    (fe_gclk)
  );

  always_ff @(posedge fe_gclk) begin
    ring_wdata <= fe_data;
  end

  // WRITE LIMIT
  // One word of margin keeps every write away from the word that the reader
  // may read at the same edge, including the first beat of a held block.
  // The fill w - p is kept as its own register, so that the limit is a
  // compare of a register and not a subtraction in front of it.
  assign enable_run = enable || reader_busy;
  assign room = fill <= PTR_W'(RING - 2 * LANES);
  assign ring_wen = beat_valid && enable_run && room;
  assign drop = beat_valid && enable_run && !room;

  // WRITE POINTER AND FILL
  // While stopped and idle the reader keeps p at w, so the fill is zero.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      fill <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      if (ring_wen)
        write_ptr <= write_ptr + PTR_W'(LANES);
      if (!enable_run)
        fill <= '0;
      else
        fill <= (step ? available : fill) + (ring_wen ? PTR_W'(LANES) : '0);
      overflow_pulse <= drop;
    end
  end

  // RING ADDRESS AND CLOCK
  assign ring_waddr = write_ptr[PTR_W-2:LANE_BITS+1];
  assign ring_whalf = write_ptr[LANE_BITS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_gate
    fdr_clock_gate u_ring_gate (
      .clk     (clk),
      .enable  (ring_wen),
      .scan_en (scan_en),
      .gclk    (ring_wclk[lane])
    );
  end

endmodule
