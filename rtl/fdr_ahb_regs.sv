// AHB-Lite slave and fabric register file.
module fdr_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // NONSEQ and SEQ are alike here, bit 0 is not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CONFIGURATION
  output logic        config_write,     // CTRL or DRIFT written at this edge
  output logic        ctrl_enable,
  output logic [31:0] drift,

  // CORE ACCESS
  output logic        access_request,   // held until access_done
  output logic [1:0]  access_op,
  output logic [7:0]  access_index,     // counter number in [1:0] for COUNTER_READ
  output logic [1:0]  access_lane,
  output logic        access_all,
  output logic [31:0] access_wdata,     // ahb_hwdata, held by the master in the data phase
  input  logic        access_done,      // one-cycle pulse
  input  logic        access_error,
  input  logic [31:0] access_rdata,

  // STATUS
  input  logic        status_core_reset,
  input  logic        status_core_idle,
  input  logic        status_busy
);

  localparam logic [1:0] OP_TABLE_WRITE  = 2'd1;
  localparam logic [1:0] OP_TABLE_READ   = 2'd2;
  localparam logic [1:0] OP_COUNTER_READ = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4644_5200 | 32'(LANES);

  // ADDRESS DECODE
  logic       taken;
  logic       size_ok;
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_drift;
  logic       hit_table_addr;
  logic       hit_table_data;
  logic       hit_counter;
  logic       mapped;
  logic       needs_core;
  logic       refuse;

  assign taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign word = ahb_haddr[11:2];

  assign hit_id = (word == 10'h000);
  assign hit_ctrl = (word == 10'h001);
  assign hit_status = (word == 10'h002);
  assign hit_drift = (word == 10'h003);
  assign hit_table_addr = (word == 10'h004);
  assign hit_table_data = (word == 10'h005);
  assign hit_counter = (word[9:2] == 8'h02);
  assign mapped = hit_id || hit_ctrl || hit_status || hit_drift || hit_table_addr || hit_table_data || hit_counter;

  assign needs_core = hit_table_data || (hit_counter && !ahb_hwrite);
  assign refuse = !size_ok || !mapped || (needs_core && status_core_reset);

  // DATA PHASE STATE
  logic       error_first;              // ERROR, hreadyout low
  logic       error_second;             // ERROR, hreadyout high
  logic       core_wait;                // waiting for the core
  logic       read_id;
  logic       read_ctrl;
  logic       read_status;
  logic       read_drift;
  logic       read_table_addr;
  logic       write_ctrl;
  logic       write_drift;
  logic       write_table_addr;
  logic       core_read;
  logic       core_table;
  logic [1:0] core_op;
  logic [1:0] counter_select;

  logic core_ok;
  logic core_error;

  assign core_ok = core_wait && access_done && !access_error;
  assign core_error = core_wait && access_done && access_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
      core_wait <= 1'b0;
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      read_status <= 1'b0;
      read_drift <= 1'b0;
      read_table_addr <= 1'b0;
      write_ctrl <= 1'b0;
      write_drift <= 1'b0;
      write_table_addr <= 1'b0;
    end else begin
      error_first <= taken && refuse;
      error_second <= error_first || core_error;

      if (taken && needs_core && !refuse) begin
        core_wait <= 1'b1;
      end else if (access_done) begin
        core_wait <= 1'b0;
      end

      read_id <= taken && !refuse && !ahb_hwrite && hit_id;
      read_ctrl <= taken && !refuse && !ahb_hwrite && hit_ctrl;
      read_status <= taken && !refuse && !ahb_hwrite && hit_status;
      read_drift <= taken && !refuse && !ahb_hwrite && hit_drift;
      read_table_addr <= taken && !refuse && !ahb_hwrite && hit_table_addr;
      write_ctrl <= taken && !refuse && ahb_hwrite && hit_ctrl;
      write_drift <= taken && !refuse && ahb_hwrite && hit_drift;
      write_table_addr <= taken && !refuse && ahb_hwrite && hit_table_addr;
    end
  end

  // Kind of the core access, loaded when it is taken
  always_ff @(posedge hclk) begin
    if (taken && needs_core) begin
      core_read <= !ahb_hwrite;
      core_table <= hit_table_data;
      counter_select <= word[1:0];
    end
  end

  always_comb begin
    if (!core_table) begin
      core_op = OP_COUNTER_READ;
    end else if (core_read) begin
      core_op = OP_TABLE_READ;
    end else begin
      core_op = OP_TABLE_WRITE;
    end
  end

  // REGISTERS
  logic [7:0] table_index;
  logic [1:0] table_lane;
  logic       table_all;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      drift <= 32'd0;
      table_index <= 8'd0;
      table_lane <= 2'd0;
      table_all <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end

      if (write_drift) begin
        drift <= ahb_hwdata;
      end

      if (write_table_addr) begin
        table_index <= ahb_hwdata[7:0];
        table_lane <= ahb_hwdata[9:8];
        table_all <= ahb_hwdata[16];
      end else if (core_ok && core_table) begin
        table_index <= table_index + 8'd1;
      end
    end
  end

  assign config_write = write_ctrl || write_drift;

  // CORE ACCESS
  assign access_request = core_wait;
  assign access_op = core_op;
  assign access_index = core_table ? table_index : {6'd0, counter_select};
  assign access_lane = table_lane;
  assign access_all = table_all;
  assign access_wdata = ahb_hwdata;

  // RESPONSE
  logic [31:0] status_word;
  logic [31:0] table_addr_word;

  assign status_word = {29'd0, status_busy, status_core_idle, status_core_reset};
  assign table_addr_word = {15'd0, table_all, 6'd0, table_lane, table_index};

  assign ahb_hreadyout = (!core_wait && !error_first) || core_ok;
  assign ahb_hresp = error_first || error_second || core_error;

  always_comb begin
    ahb_hrdata = 32'd0;
    if (read_id) begin
      ahb_hrdata = ID_VALUE;
    end
    if (read_ctrl) begin
      ahb_hrdata = {31'd0, ctrl_enable};
    end
    if (read_status) begin
      ahb_hrdata = status_word;
    end
    if (read_drift) begin
      ahb_hrdata = drift;
    end
    if (read_table_addr) begin
      ahb_hrdata = table_addr_word;
    end
    if (core_ok && core_read) begin
      ahb_hrdata = access_rdata;
    end
  end

endmodule
