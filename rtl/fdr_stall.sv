// Single registered stall of the datapath from both outgoing links.
module fdr_stall (
  input  logic clk,
  input  logic core_rst_n,
  input  logic smp_head_valid,
  input  logic smp_ready,
  input  logic eq_head_valid,
  input  logic eq_ready,
  output logic stall_q
);

  // An empty link stage never stalls, so a sink may wait for valid before ready.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      stall_q <= 1'b0;
    else
      stall_q <= (!smp_ready && smp_head_valid) || (!eq_ready && eq_head_valid);
  end

endmodule
