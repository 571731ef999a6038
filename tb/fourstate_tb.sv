`timescale 1ns/1ps

module fourstate_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         fe_valid = 1'b0;
  logic [127:0] fe_data = '0;
  logic         xbi_valid = 1'b0;
  logic [127:0] xbi_data = '0;
  logic         te_smp_valid;
  logic [127:0] te_smp_data;
  logic         te_smp_last;
  logic         te_smp_ready = 1'b1;
  logic         te_bin_valid = 1'b0;
  logic [127:0] te_bin_data = '0;
  logic         te_bin_last = 1'b0;
  logic         te_bin_ready;
  logic         eq_valid;
  logic [127:0] eq_data;
  logic         eq_last;
  logic         eq_ready = 1'b1;
  logic         tc_valid = 1'b0;
  logic [23:0]  tc_data = '0;
  logic         xbo_valid;
  logic [127:0] xbo_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mukdahan_fdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fe_valid      (fe_valid),
    .fe_data       (fe_data),
    .xbi_valid     (xbi_valid),
    .xbi_data      (xbi_data),
    .te_smp_valid  (te_smp_valid),
    .te_smp_data   (te_smp_data),
    .te_smp_last   (te_smp_last),
    .te_smp_ready  (te_smp_ready),
    .te_bin_valid  (te_bin_valid),
    .te_bin_data   (te_bin_data),
    .te_bin_last   (te_bin_last),
    .te_bin_ready  (te_bin_ready),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_last       (eq_last),
    .eq_ready      (eq_ready),
    .tc_valid      (tc_valid),
    .tc_data       (tc_data),
    .xbo_valid     (xbo_valid),
    .xbo_data      (xbo_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.444 clk = !clk;
  always #1.25 hclk = !hclk;

  // CONTROL OUTPUTS
  logic [15:0] control;
  assign control = {te_smp_valid, te_smp_last, te_bin_ready, eq_valid, eq_last, xbo_valid,
                    ahb_hreadyout, ahb_hresp, scan_out};
  string names [16];
  initial
    names = '{"te_smp_valid", "te_smp_last", "te_bin_ready", "eq_valid", "eq_last", "xbo_valid",
              "ahb_hreadyout", "ahb_hresp", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
              "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit   checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  logic [15:0] seen_unknown = '0;

  task automatic sample(string clock_name);
    samples++;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (control[15 - bit_index] !== 1'b0 && control[15 - bit_index] !== 1'b1) begin
        unknown++;
        if (!seen_unknown[bit_index])
          $display("UNKNOWN %s = %b at %0.3f ns (%s falling edge)", names[bit_index],
                   control[15 - bit_index], $realtime, clock_name);
        seen_unknown[bit_index] = 1'b1;
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge hclk)
    if (checking)
      sample("hclk");

  // AHB READ OF ID
  task automatic read_id();
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  // SEQUENCE
  // Checks start once both resets have been low for several edges of their
  // clock, which the synchronous resets and the two-flop synchronizer need.
  initial begin
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    read_id();
    repeat (200) @(posedge clk);
    checking = 1'b0;
    if (samples == 0)
      $display("FOURSTATE FAIL: no sample was taken");
    else if (unknown)
      $display("FOURSTATE FAIL: %0d unknown control output values in %0d samples", unknown, samples);
    else
      $display("FOURSTATE PASS: %0d samples of 16 control outputs, none unknown", samples);
    $finish;
  end

endmodule
