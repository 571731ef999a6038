// Two-entry output stage of an outgoing valid/ready link.
module fdr_link_out #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // PIPELINE SIDE
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_last,

  // LINK SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  input  logic             out_ready,

  output logic             empty
);

  logic             spare_valid;   // second entry
  logic [WIDTH-1:0] spare_data;
  logic             spare_last;
  logic             head_free;
  logic             load_head;
  logic             load_spare;
  logic             head_gclk;
  logic             spare_gclk;

  // ENTRY CONTROL
  // The spare entry only takes the beat pushed in the cycle before the stall
  // reaches the pipeline, so two entries never overflow.
  assign head_free = !out_valid || out_ready;
  assign load_head = head_free && (spare_valid || push_valid);
  assign load_spare = push_valid && (spare_valid || !head_free);
  assign empty = !out_valid && !spare_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (head_free)
        out_valid <= spare_valid || push_valid;
      if (push_valid)
        spare_valid <= spare_valid || !head_free;
      else if (head_free)
        spare_valid <= 1'b0;
      if (load_head)
        out_last <= spare_valid ? spare_last : push_last;
    end
  end

  // HEAD DATA
  fdr_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load_head),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  // SPARE DATA
  fdr_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (load_spare),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_data <= push_data;
    spare_last <= push_last;
  end

endmodule
