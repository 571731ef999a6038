// Bin input control, block framing of the rotator and the eq beat count.
module fdr_bin_ctrl #(
  parameter int LANES = 4,
  localparam int BEATS = 256 / LANES,
  localparam int BEAT_W = $clog2(BEATS)
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       stall_q,

  // TE_BIN LINK
  input  logic       te_bin_valid,
  input  logic       te_bin_last,
  output logic       te_bin_ready,

  // DELAY FIFO AND CONTROL
  input  logic       fifo_empty,
  input  logic       table_busy,
  input  logic       enable,
  output logic       pop,
  output logic       framing_error,      // one edge after the beat
  output logic       core_idle,

  // ROTATOR LANES
  output logic       bin_accept,
  output logic [7:0] bin_index,          // bin of lane 0 in this beat
  input  logic       lanes_busy,
  input  logic       lanes_out_valid,

  // EQ LINK STAGE
  input  logic       eq_empty,
  output logic       eq_push_valid,
  output logic       eq_push_last
);

  logic [BEAT_W-1:0] in_beat;            // m
  logic [BEAT_W-1:0] out_beat;
  logic              in_last;

  // ACCEPTANCE
  // Every term is a register, and no bin is taken without a delay to pair with.
  assign te_bin_ready = core_rst_n && !stall_q && !fifo_empty && !table_busy;
  assign bin_accept = te_bin_valid && te_bin_ready;
  assign in_last = in_beat == BEAT_W'(BEATS - 1);
  assign pop = bin_accept && in_last;
  assign bin_index = 8'(in_beat) * 8'(LANES);

  // BEAT COUNTS
  // The block's own count frames it, and te_bin_last is only compared.
  assign eq_push_valid = lanes_out_valid && !stall_q;
  assign eq_push_last = out_beat == BEAT_W'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_beat <= '0;
      out_beat <= '0;
      framing_error <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      if (bin_accept)
        in_beat <= in_beat + 1'b1;
      if (eq_push_valid)
        out_beat <= out_beat + 1'b1;
      framing_error <= bin_accept && (te_bin_last != in_last);
      core_idle <= !enable && fifo_empty && !lanes_busy && eq_empty;
    end
  end

endmodule
