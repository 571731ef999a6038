// Fractional resampler and timing interpolator around the transform engine.
module mukdahan_fdr #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  // FRONT END
  input  logic                 fe_valid,
  input  logic [32*LANES-1:0]  fe_data,

  // CROSSING BUS IN
  input  logic                 xbi_valid,
  input  logic [32*LANES-1:0]  xbi_data,

  // TRANSFORM ENGINE SAMPLES
  output logic                 te_smp_valid,
  output logic [32*LANES-1:0]  te_smp_data,
  output logic                 te_smp_last,
  input  logic                 te_smp_ready,

  // TRANSFORM ENGINE BINS
  input  logic                 te_bin_valid,
  input  logic [32*LANES-1:0]  te_bin_data,
  input  logic                 te_bin_last,
  output logic                 te_bin_ready,

  // EQUALIZER
  output logic                 eq_valid,
  output logic [32*LANES-1:0]  eq_data,
  output logic                 eq_last,
  input  logic                 eq_ready,

  // TIMING CORRECTION
  input  logic                 tc_valid,
  input  logic [23:0]          tc_data,

  // CROSSING BUS OUT
  output logic                 xbo_valid,
  output logic [32*LANES-1:0]  xbo_data,

  // AHB-LITE
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // SCAN
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int RING = 1024;
  localparam int PTR_W = $clog2(RING) + 1;
  localparam int ADDR_W = $clog2(RING / 2 / LANES);
  localparam int WIDTH = 32 * LANES;

  // RESET
  logic core_rst_n;

  fdr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // CONTROL
  logic                config_write;
  logic                fabric_enable;
  logic [31:0]         fabric_drift;
  logic                access_request;
  logic [1:0]          access_op;
  logic [7:0]          access_index;
  logic [1:0]          access_lane;
  logic                access_all;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic                access_error;
  logic [31:0]         access_rdata;
  logic                status_core_reset;
  logic                status_core_idle;
  logic                status_busy;
  logic                core_in_reset;
  logic                core_idle_flag;
  logic                core_restart;
  logic                command_request;
  logic [1:0]          command_op;
  logic                command_enable;
  logic [31:0]         command_data;
  logic [7:0]          command_index;
  logic [1:0]          command_lane;
  logic                command_all;
  logic                command_done;
  logic [31:0]         answer_data;
  logic                answer_error;
  logic                enable;
  logic [31:0]         drift;
  logic                table_busy;
  logic                table_valid;
  logic                table_write;
  logic [LANES-1:0]    table_lanes;
  logic [7:0]          table_index;
  logic [31:0]         table_wdata;
  logic [LANES-1:0]    table_rvalid;
  logic [WIDTH-1:0]    table_rdata;
  logic                core_idle;
  logic                slip_inserted;
  logic                slip_deleted;
  logic                overflow_pulse;
  logic                framing_error;

  fdr_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .config_write      (config_write),
    .ctrl_enable       (fabric_enable),
    .drift             (fabric_drift),
    .access_request    (access_request),
    .access_op         (access_op),
    .access_index      (access_index),
    .access_lane       (access_lane),
    .access_all        (access_all),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .status_core_reset (status_core_reset),
    .status_core_idle  (status_core_idle),
    .status_busy       (status_busy)
  );

  fdr_cdc u_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .config_write      (config_write),
    .ctrl_enable       (fabric_enable),
    .drift             (fabric_drift),
    .access_request    (access_request),
    .access_op         (access_op),
    .access_index      (access_index),
    .access_lane       (access_lane),
    .access_all        (access_all),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .status_core_reset (status_core_reset),
    .status_core_idle  (status_core_idle),
    .status_busy       (status_busy),
    .clk               (clk),
    .core_in_reset     (core_in_reset),
    .core_idle_flag    (core_idle_flag),
    .core_restart      (core_restart),
    .command_request   (command_request),
    .command_op        (command_op),
    .command_enable    (command_enable),
    .command_data      (command_data),
    .command_index     (command_index),
    .command_lane      (command_lane),
    .command_all       (command_all),
    .command_done      (command_done),
    .answer_data       (answer_data),
    .answer_error      (answer_error)
  );

  fdr_core_ctrl #(
    .LANES (LANES)
  ) u_core_ctrl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .command_request   (command_request),
    .command_op        (command_op),
    .command_enable    (command_enable),
    .command_data      (command_data),
    .command_index     (command_index),
    .command_lane      (command_lane),
    .command_all       (command_all),
    .command_done      (command_done),
    .answer_data       (answer_data),
    .answer_error      (answer_error),
    .core_in_reset     (core_in_reset),
    .core_idle_flag    (core_idle_flag),
    .restart           (core_restart),
    .enable            (enable),
    .drift             (drift),
    .core_idle         (core_idle),
    .inc_slip_inserted (slip_inserted),
    .inc_slip_deleted  (slip_deleted),
    .inc_overflow      (overflow_pulse),
    .inc_framing       (framing_error),
    .table_busy        (table_busy),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_lanes       (table_lanes),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_rvalid      (|table_rvalid),
    .table_rdata       (table_rdata)
  );

  // FRAMER AND RING
  logic                reader_busy;
  logic                step;
  logic [PTR_W-1:0]    available;
  logic [PTR_W-1:0]    write_ptr;
  logic [LANES-1:0]    ring_wclk;
  logic                ring_wen;
  logic [ADDR_W-1:0]   ring_waddr;
  logic                ring_whalf;
  logic [WIDTH-1:0]    ring_wdata;
  logic [LANES-1:0]    ring_rclk;
  logic                ring_ren;
  logic [ADDR_W*LANES-1:0] ring_raddr;
  logic [64*LANES-1:0] ring_rdata;

  fdr_framer #(
    .LANES (LANES)
  ) u_framer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .enable         (enable),
    .reader_busy    (reader_busy),
    .step           (step),
    .available      (available),
    .write_ptr      (write_ptr),
    .ring_wclk      (ring_wclk),
    .ring_wen       (ring_wen),
    .ring_waddr     (ring_waddr),
    .ring_whalf     (ring_whalf),
    .ring_wdata     (ring_wdata),
    .overflow_pulse (overflow_pulse)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring
    fdr_ring_ram #(
      .LANES (LANES)
    ) u_ring (
      .wclk       (ring_wclk[lane]),
      .write      (ring_wen),
      .write_addr (ring_waddr),
      .write_half (ring_whalf),
      .write_data (ring_wdata[32*lane +: 32]),
      .rclk       (ring_rclk[lane]),
      .read       (ring_ren),
      .read_addr  (ring_raddr[ADDR_W*lane +: ADDR_W]),
      .read_data  (ring_rdata[64*lane +: 64])
    );
  end

  // READER
  logic                stall_q;
  logic                fifo_full;
  logic                smp_push_valid;
  logic [WIDTH-1:0]    smp_push_data;
  logic                smp_push_last;

  fdr_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .stall_q        (stall_q),
    .enable         (enable),
    .write_ptr      (write_ptr),
    .ring_wen       (ring_wen),
    .available      (available),
    .busy           (reader_busy),
    .fifo_full      (fifo_full),
    .step           (step),
    .slip_inserted  (slip_inserted),
    .slip_deleted   (slip_deleted),
    .ring_rclk      (ring_rclk),
    .ring_ren       (ring_ren),
    .ring_raddr     (ring_raddr),
    .ring_rdata     (ring_rdata),
    .smp_push_valid (smp_push_valid),
    .smp_push_data  (smp_push_data),
    .smp_push_last  (smp_push_last)
  );

  // TIMING ACCUMULATOR
  logic                pop;
  logic [31:0]         mu;
  logic                fifo_empty;

  fdr_timing_acc u_timing_acc (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .drift         (drift),
    .tc_valid      (tc_valid),
    .tc_data       (tc_data),
    .step          (step),
    .slip_inserted (slip_inserted),
    .slip_deleted  (slip_deleted),
    .pop           (pop),
    .mu            (mu),
    .fifo_empty    (fifo_empty),
    .fifo_full     (fifo_full)
  );

  // TE_SMP LINK STAGE
  logic                unused_smp_empty;

  fdr_link_out #(
    .WIDTH (WIDTH)
  ) u_smp_link (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (smp_push_valid),
    .push_data  (smp_push_data),
    .push_last  (smp_push_last),
    .out_valid  (te_smp_valid),
    .out_data   (te_smp_data),
    .out_last   (te_smp_last),
    .out_ready  (te_smp_ready),
    .empty      (unused_smp_empty)
  );

  // STALL
  fdr_stall u_stall (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .smp_head_valid (te_smp_valid),
    .smp_ready      (te_smp_ready),
    .eq_head_valid  (eq_valid),
    .eq_ready       (eq_ready),
    .stall_q        (stall_q)
  );

  // BIN CONTROL
  logic                bin_accept;
  logic [7:0]          bin_index;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_out_valid;
  logic                eq_empty;
  logic                eq_push_valid;
  logic                eq_push_last;
  logic [WIDTH-1:0]    eq_push_data;

  fdr_bin_ctrl #(
    .LANES (LANES)
  ) u_bin_ctrl (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .stall_q         (stall_q),
    .te_bin_valid    (te_bin_valid),
    .te_bin_last     (te_bin_last),
    .te_bin_ready    (te_bin_ready),
    .fifo_empty      (fifo_empty),
    .table_busy      (table_busy),
    .enable          (enable),
    .pop             (pop),
    .framing_error   (framing_error),
    .core_idle       (core_idle),
    .bin_accept      (bin_accept),
    .bin_index       (bin_index),
    .lanes_busy      (|lane_busy),
    .lanes_out_valid (&lane_out_valid),
    .eq_empty        (eq_empty),
    .eq_push_valid   (eq_push_valid),
    .eq_push_last    (eq_push_last)
  );

  // ROTATOR LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdr_rotator_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .stall        (stall_q),
      .in_valid     (bin_accept),
      .in_data      (te_bin_data[32*lane +: 32]),
      .in_index     (bin_index),
      .in_mu        (mu),
      .table_valid  (table_valid && table_lanes[lane]),
      .table_write  (table_write),
      .table_addr   (table_index),
      .table_wdata  (table_wdata),
      .table_rvalid (table_rvalid[lane]),
      .table_rdata  (table_rdata[32*lane +: 32]),
      .out_valid    (lane_out_valid[lane]),
      .out_data     (eq_push_data[32*lane +: 32]),
      .busy         (lane_busy[lane])
    );
  end

  // EQ LINK STAGE
  // Without a stall, a bin accepted at edge t is in R1 after t and in R9
  // after t + 8, and eq_valid is high from edge t + 9.
  fdr_link_out #(
    .WIDTH (WIDTH)
  ) u_eq_link (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (eq_push_valid),
    .push_data  (eq_push_data),
    .push_last  (eq_push_last),
    .out_valid  (eq_valid),
    .out_data   (eq_data),
    .out_last   (eq_last),
    .out_ready  (eq_ready),
    .empty      (eq_empty)
  );

  // CROSSING BUS
  fdr_xbus #(
    .WIDTH (WIDTH)
  ) u_xbus (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (xbi_valid),
    .in_data    (xbi_data),
    .out_valid  (xbo_valid),
    .out_data   (xbo_data)
  );

  // SCAN
  // The chains are stitched in the netlist, so the ports stay open here.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
