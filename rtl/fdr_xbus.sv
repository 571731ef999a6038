// Crossing bus of the other polarization, two register stages.
module fdr_xbus #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             west_valid;
  logic [WIDTH-1:0] west_data;
  logic             west_gclk;
  logic             east_gclk;

  // VALIDS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      west_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      out_valid <= west_valid;
    end
  end

  // WEST STAGE
  fdr_clock_gate u_west_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (west_gclk)
  );

  always_ff @(posedge west_gclk) begin
    west_data <= in_data;
  end

  // EAST STAGE
  fdr_clock_gate u_east_gate (
    .clk     (clk),
    .enable  (west_valid),
    .scan_en (scan_en),
    .gclk    (east_gclk)
  );

  always_ff @(posedge east_gclk) begin
    out_data <= west_data;
  end

endmodule
