// Two-flop synchronizer of the core reset.
module fdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic rst_meta;

  always_ff @(posedge clk) begin
    rst_meta <= rst_n;
    core_rst_n <= rst_meta;
  end

endmodule
