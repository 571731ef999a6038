// Unit testbench of the AHB slave, the handshake and the core control.
`timescale 1ns/1ps

module fdr_control_tb;

  localparam int LANES = 4;
  localparam int MAX_TRANSFERS = 16384;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_DRIFT      = 12'h00C;
  localparam logic [11:0] A_TABLE_ADDR = 12'h010;
  localparam logic [11:0] A_TABLE_DATA = 12'h014;
  localparam logic [11:0] A_SLIPS_INS  = 12'h020;
  localparam logic [11:0] A_SLIPS_DEL  = 12'h024;
  localparam logic [11:0] A_OVERFLOW   = 12'h028;
  localparam logic [11:0] A_FRAMING    = 12'h02C;

  localparam logic [2:0] WORD = 3'b010;

  // CLOCKS
  // Periods of 2.5 ns and 0.888 ns with a 0.123 ns start offset never put two edges at the same time,
  // and the phase of clk at an hclk edge steps by 0.724 ns each hclk cycle.
  logic hclk = 1'b0;
  logic clk = 1'b0;

  always #1.25 hclk = ~hclk;

  initial begin
    #0.123;
    forever #0.444 clk = ~clk;
  end

  longint clk_edges = 0;

  always @(posedge clk) clk_edges++;

  // RESETS
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic rst_meta;
  logic core_rst_n;

  // Stand-in for the core reset synchronizer
  always @(posedge clk) begin
    rst_meta <= rst_n;
    core_rst_n <= rst_meta;
  end

  // AHB SIGNALS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // DUT
  logic        config_write;
  logic        ctrl_enable;
  logic [31:0] drift;
  logic        access_request;
  logic [1:0]  access_op;
  logic [7:0]  access_index;
  logic [1:0]  access_lane;
  logic        access_all;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        status_core_reset;
  logic        status_core_idle;
  logic        status_busy;

  logic        core_in_reset;
  logic        core_idle_flag;
  logic        restart;
  logic        command_request;
  logic [1:0]  command_op;
  logic        command_enable;
  logic [31:0] command_data;
  logic [7:0]  command_index;
  logic [1:0]  command_lane;
  logic        command_all;
  logic        command_done;
  logic [31:0] answer_data;
  logic        answer_error;

  logic                enable;
  logic [31:0]         core_drift;
  logic                core_idle;
  logic                inc_slip_inserted = 1'b0;
  logic                inc_slip_deleted = 1'b0;
  logic                inc_overflow = 1'b0;
  logic                inc_framing = 1'b0;
  logic                table_busy;
  logic                table_valid;
  logic                table_write;
  logic [LANES-1:0]    table_lanes;
  logic [7:0]          table_index;
  logic [31:0]         table_wdata;
  logic                table_rvalid;
  logic [32*LANES-1:0] table_rdata;

  fdr_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .config_write      (config_write),
    .ctrl_enable       (ctrl_enable),
    .drift             (drift),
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
    .ctrl_enable       (ctrl_enable),
    .drift             (drift),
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
    .core_restart      (restart),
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
  ) u_core (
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
    .restart           (restart),
    .enable            (enable),
    .drift             (core_drift),
    .core_idle         (core_idle),
    .inc_slip_inserted (inc_slip_inserted),
    .inc_slip_deleted  (inc_slip_deleted),
    .inc_overflow      (inc_overflow),
    .inc_framing       (inc_framing),
    .table_busy        (table_busy),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_lanes       (table_lanes),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_rvalid      (table_rvalid),
    .table_rdata       (table_rdata)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  // DATAPATH STUB
  // Tables answer a read two clk cycles after the command, like a macro read plus a register.
  logic [31:0] table_mem [LANES][256];
  logic        datapath_busy = 1'b0;
  logic        read_stage;
  logic [32*LANES-1:0] read_word;
  int          table_writes = 0;
  int          table_reads = 0;

  assign core_idle = !datapath_busy;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      read_stage <= 1'b0;
      table_rvalid <= 1'b0;
    end else begin
      read_stage <= table_valid && !table_write;
      table_rvalid <= read_stage;
      table_rdata <= read_word;
      if ((table_valid || table_rvalid) && !table_busy) begin
        check(0, "table command without table_busy");
      end
      if (table_valid) begin
        if (enable || datapath_busy) begin
          check(0, "table command while the core is not idle");
        end
        if (table_write) begin
          table_writes++;
          for (int j = 0; j < LANES; j++) begin
            if (table_lanes[j]) begin
              table_mem[j][table_index] = table_wdata;
            end
          end
        end else begin
          table_reads++;
          check($countones(table_lanes) == 1, "table read with more than one lane");
          for (int j = 0; j < LANES; j++) begin
            read_word[32*j +: 32] <= table_mem[j][table_index];
          end
        end
      end
    end
  end

  function automatic logic [31:0] pattern(input int lane, input int index, input int salt);
    return 32'hA500_0000 ^ (32'(lane) << 20) ^ (32'(index) << 8) ^ 32'(salt);
  endfunction

  task automatic preload_tables(input int salt);
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < 256; i++) begin
        table_mem[j][i] = pattern(j, i, salt);
      end
    end
  endtask

  task automatic pulse_counter(input int which, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #0.05;
      case (which)
        0: inc_slip_inserted = 1'b1;
        1: inc_slip_deleted = 1'b1;
        2: inc_overflow = 1'b1;
        default: inc_framing = 1'b1;
      endcase
      @(posedge clk);
      #0.05;
      inc_slip_inserted = 1'b0;
      inc_slip_deleted = 1'b0;
      inc_overflow = 1'b0;
      inc_framing = 1'b0;
    end
  endtask

  // PROTOCOL MONITORS
  logic [31:0] answer_seen;
  logic        ack_seen;
  logic        req_seen;
  logic [45:0] command_seen;
  int          req_while_ack = 0;

  always @(posedge clk) begin
    #0.01;
    if (u_cdc.answer_word !== answer_seen && ack_seen === 1'b1) begin
      check(0, "answer register changed while ack was high");
    end
    answer_seen = u_cdc.answer_word;
    ack_seen = u_cdc.ack;
  end

  always @(posedge hclk) begin
    #0.01;
    if (req_seen === 1'b1 && u_cdc.req === 1'b1) begin
      if ({command_op, command_enable, command_data, command_index, command_lane, command_all} !== command_seen) begin
        check(0, "command registers changed while req was high");
      end
    end
    if (req_seen === 1'b0 && u_cdc.req === 1'b1 && u_cdc.ack_synced === 1'b1) begin
      req_while_ack++;
      check(0, "req raised while the synchronized ack was high");
    end
    req_seen = u_cdc.req;
    command_seen = {command_op, command_enable, command_data, command_index, command_lane, command_all};
  end

  // AHB MASTER
  // Drives just after each hclk edge and samples the slave at mid-cycle, which the slave's registered
  // outputs allow. The queue is emptied by a fabric reset.
  bit          q_write [MAX_TRANSFERS];
  logic [11:0] q_addr [MAX_TRANSFERS];
  logic [31:0] q_wdata [MAX_TRANSFERS];
  logic [2:0]  q_size [MAX_TRANSFERS];
  int          res_state [MAX_TRANSFERS];  // 0 queued, 1 done, 2 dropped by reset
  bit          res_error [MAX_TRANSFERS];
  logic [31:0] res_rdata [MAX_TRANSFERS];
  int          res_waits [MAX_TRANSFERS];
  bit          res_shape [MAX_TRANSFERS];  // ERROR takes two cycles, hresp low before it
  int          submitted = 0;
  int          presented = 0;

  logic        sample_ready;
  logic        sample_resp;
  logic [31:0] sample_rdata;

  always @(negedge hclk) begin
    sample_ready = ahb_hreadyout;
    sample_resp = ahb_hresp;
    sample_rdata = ahb_hrdata;
  end

  bit address_busy = 0;
  int address_id;
  bit data_busy = 0;
  int data_id;
  int data_cycles;
  bit last_resp;
  int resp_count;

  bit reset_at_edge;

  always @(posedge hclk) begin
    reset_at_edge = !hresetn;
    #0.1;
    if (reset_at_edge) begin
      if (address_busy) begin
        res_state[address_id] = 2;
      end
      if (data_busy) begin
        res_state[data_id] = 2;
      end
      address_busy = 0;
      data_busy = 0;
      ahb_hwdata = 32'hDEAD_BEEF;
    end else begin
      if (data_busy) begin
        if (sample_ready) begin
          if (sample_resp) begin
            res_shape[data_id] = (data_cycles >= 2) && last_resp && (resp_count == 1);
          end else begin
            res_shape[data_id] = (resp_count == 0);
          end
          res_error[data_id] = sample_resp;
          res_rdata[data_id] = sample_rdata;
          res_waits[data_id] = data_cycles - 1;
          res_state[data_id] = 1;
          data_busy = 0;
        end else begin
          last_resp = sample_resp;
          resp_count += int'(sample_resp);
          data_cycles++;
        end
      end

      if (address_busy && sample_ready) begin
        data_busy = 1;
        data_id = address_id;
        data_cycles = 1;
        last_resp = 0;
        resp_count = 0;
        ahb_hwdata = q_write[address_id] ? q_wdata[address_id] : 32'hDEAD_BEEF;
        address_busy = 0;
      end else if (!data_busy) begin
        ahb_hwdata = 32'hDEAD_BEEF;
      end
    end

    if (!hresetn) begin
      while (presented < submitted) begin
        res_state[presented] = 2;
        presented++;
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else if (!address_busy) begin
      if (presented < submitted) begin
        address_id = presented;
        presented++;
        address_busy = 1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = q_addr[address_id];
        ahb_hwrite = q_write[address_id];
        ahb_hsize = q_size[address_id];
      end else begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'hFFC;
        ahb_hwrite = 1'b0;
        ahb_hsize = WORD;
      end
    end
  end

  task automatic hcycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge hclk);
      #0.05;
    end
  endtask

  function automatic int submit(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size = WORD);
    int id;
    id = submitted;
    q_write[id] = write;
    q_addr[id] = addr;
    q_wdata[id] = wdata;
    q_size[id] = size;
    res_state[id] = 0;
    submitted++;
    return id;
  endfunction

  task automatic wait_done(input int id);
    int limit;
    limit = 0;
    while (res_state[id] == 0 && limit < 2000) begin
      hcycles(1);
      limit++;
    end
    if (res_state[id] == 0) begin
      check(0, $sformatf("transfer %0d to %03h never ended", id, q_addr[id]));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, output bit error);
    int id;
    id = submit(1, addr, data);
    wait_done(id);
    error = res_error[id];
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output bit error);
    int id;
    id = submit(0, addr, 32'd0);
    wait_done(id);
    data = res_rdata[id];
    error = res_error[id];
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit error;
    write_reg(addr, data, error);
    check(!error, $sformatf("%s: write %03h got ERROR", what, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    bit error;
    logic [31:0] data;
    read_reg(addr, data, error);
    check(!error && data === expected,
          $sformatf("%s: read %03h gave %08h error %0d, expected %08h", what, addr, data, error, expected));
  endtask

  task automatic wait_not_busy(input string what);
    bit error;
    logic [31:0] data;
    int limit;
    limit = 0;
    data = 32'd4;
    while (data[2] && limit < 200) begin
      read_reg(A_STATUS, data, error);
      limit++;
    end
    check(!data[2], $sformatf("%s: STATUS.BUSY never cleared", what));
  endtask

  task automatic wait_core_config(input bit expected_enable, input logic [31:0] expected_drift,
                                  input string what);
    int limit;
    limit = 0;
    while ((enable !== expected_enable || core_drift !== expected_drift || restart !== 1'b0) && limit < 400) begin
      hcycles(1);
      limit++;
    end
    check(enable === expected_enable && core_drift === expected_drift && restart === 1'b0,
          $sformatf("%s: core has enable %0d drift %08h restart %0d, expected %0d %08h", what,
                    enable, core_drift, restart, expected_enable, expected_drift));
  endtask

  // Fabric reset of a number of hclk cycles, released in the cycle that follows
  task automatic fabric_reset(input int cycles);
    hresetn = 1'b0;
    hcycles(cycles);
    hresetn = 1'b1;
  endtask

  // FIGURES
  int table_wait_min [2][2] = '{'{1000, 1000}, '{1000, 1000}};  // [write][queued]
  int table_wait_max [2][2] = '{'{0, 0}, '{0, 0}};
  int first_read_wait_max = 0;
  int counter_wait_min = 1000;
  int counter_wait_max = 0;
  int config_edges_min = 1000;
  int config_edges_max = 0;

  task automatic note_table_waits(input int id, input bit queued);
    int kind;
    kind = int'(q_write[id]);
    if (res_state[id] == 1 && !res_error[id]) begin
      if (res_waits[id] < table_wait_min[kind][queued]) begin
        table_wait_min[kind][queued] = res_waits[id];
      end
      if (res_waits[id] > table_wait_max[kind][queued]) begin
        table_wait_max[kind][queued] = res_waits[id];
      end
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    expect_read(A_ID, 32'h4644_5204, "reset");
    expect_read(A_CTRL, 32'd0, "reset");
    expect_read(A_DRIFT, 32'd0, "reset");
    expect_read(A_TABLE_ADDR, 32'd0, "reset");
    wait_not_busy("reset");
    expect_read(A_STATUS, 32'h0000_0002, "reset");
    expect_read(A_SLIPS_INS, 32'd0, "reset");
    expect_read(A_SLIPS_DEL, 32'd0, "reset");
    expect_read(A_OVERFLOW, 32'd0, "reset");
    expect_read(A_FRAMING, 32'd0, "reset");
    wait_core_config(1'b0, 32'd0, "reset");
  endtask

  task automatic test_back_to_back();
    int ids [12];
    ids[0] = submit(1, A_DRIFT, 32'h1234_5678);
    ids[1] = submit(0, A_DRIFT, 32'd0);
    ids[2] = submit(1, A_TABLE_ADDR, 32'hFFFF_FDA5);
    ids[3] = submit(0, A_TABLE_ADDR, 32'd0);
    ids[4] = submit(0, A_ID, 32'd0);
    ids[5] = submit(1, A_CTRL, 32'hFFFF_FFFE);
    ids[6] = submit(0, A_CTRL, 32'd0);
    ids[7] = submit(0, A_STATUS, 32'd0);
    ids[8] = submit(1, A_ID, 32'h0);
    ids[9] = submit(1, A_SLIPS_DEL, 32'h55);
    ids[10] = submit(0, A_ID, 32'd0);
    ids[11] = submit(1, A_TABLE_ADDR, 32'd0);
    wait_done(ids[11]);
    for (int n = 0; n < 12; n++) begin
      check(res_state[ids[n]] == 1 && !res_error[ids[n]] && res_waits[ids[n]] == 0,
            $sformatf("back to back: transfer %0d state %0d error %0d waits %0d", n, res_state[ids[n]],
                      res_error[ids[n]], res_waits[ids[n]]));
    end
    check(res_rdata[ids[1]] == 32'h1234_5678, "back to back: DRIFT read after write");
    check(res_rdata[ids[3]] == 32'h0001_01A5, "back to back: TABLE_ADDR read after write");
    check(res_rdata[ids[4]] == 32'h4644_5204, "back to back: ID");
    check(res_rdata[ids[6]] == 32'd0, "back to back: CTRL bit 0 only");
    check(res_rdata[ids[7]][2] == 1'b1, "back to back: STATUS.BUSY right after a CTRL write");
    check(res_rdata[ids[10]] == 32'h4644_5204, "back to back: ID after a write to it");
    for (int n = 0; n < 12; n++) begin
      if (q_write[ids[n]]) begin
        check(res_rdata[ids[n]] == 32'd0, "back to back: hrdata not 0 on a write");
      end
    end
    wait_not_busy("back to back");
    wait_core_config(1'b0, 32'h1234_5678, "back to back");
    expect_write(A_DRIFT, 32'd0, "back to back");
    wait_core_config(1'b0, 32'd0, "back to back");
  endtask

  task automatic test_tables();
    int ids [8];
    int writes_before;
    preload_tables(0);
    expect_write(A_TABLE_ADDR, 32'h0000_0105, "tables");
    writes_before = table_writes;
    ids[0] = submit(1, A_TABLE_DATA, 32'h1111_0001);
    ids[1] = submit(1, A_TABLE_DATA, 32'h1111_0002);
    ids[2] = submit(1, A_TABLE_DATA, 32'h1111_0003);
    ids[3] = submit(0, A_TABLE_ADDR, 32'd0);
    wait_done(ids[3]);
    for (int n = 0; n < 3; n++) begin
      check(res_state[ids[n]] == 1 && !res_error[ids[n]] && res_shape[ids[n]],
            $sformatf("tables: write %0d failed", n));
      note_table_waits(ids[n], n > 0);
    end
    check(res_rdata[ids[3]] == 32'h0000_0108, $sformatf("tables: INDEX after three writes is %08h",
                                                         res_rdata[ids[3]]));
    check(table_writes == writes_before + 3, "tables: three table writes");
    check(table_mem[1][5] == 32'h1111_0001 && table_mem[1][6] == 32'h1111_0002 && table_mem[1][7] == 32'h1111_0003,
          "tables: lane 1 contents");
    check(table_mem[0][5] == pattern(0, 5, 0) && table_mem[2][6] == pattern(2, 6, 0), "tables: other lanes untouched");

    // ALL writes, read back from every lane
    expect_write(A_TABLE_ADDR, 32'h0001_03F0, "tables");
    expect_write(A_TABLE_DATA, 32'h2222_0000, "tables");
    expect_write(A_TABLE_DATA, 32'h2222_0001, "tables");
    for (int j = 0; j < LANES; j++) begin
      check(table_mem[j][8'hF0] == 32'h2222_0000 && table_mem[j][8'hF1] == 32'h2222_0001,
            $sformatf("tables: ALL write missed lane %0d", j));
    end
    expect_write(A_TABLE_ADDR, 32'h0001_02F0, "tables");
    expect_read(A_TABLE_DATA, 32'h2222_0000, "tables: read with ALL set");
    for (int j = 0; j < LANES; j++) begin
      expect_write(A_TABLE_ADDR, 32'h0000_00F0 | (32'(j) << 8), "tables");
      ids[0] = submit(0, A_TABLE_DATA, 32'd0);
      ids[1] = submit(0, A_TABLE_DATA, 32'd0);
      ids[2] = submit(0, A_TABLE_DATA, 32'd0);
      ids[3] = submit(0, A_TABLE_ADDR, 32'd0);
      wait_done(ids[3]);
      check(!res_error[ids[0]] && res_rdata[ids[0]] == 32'h2222_0000, $sformatf("tables: read lane %0d F0", j));
      check(!res_error[ids[1]] && res_rdata[ids[1]] == 32'h2222_0001, $sformatf("tables: read lane %0d F1", j));
      check(!res_error[ids[2]] && res_rdata[ids[2]] == pattern(j, 'hF2, 0), $sformatf("tables: read lane %0d F2", j));
      check(res_rdata[ids[3]] == (32'h0000_00F3 | (32'(j) << 8)), "tables: INDEX after reads");
      for (int n = 0; n < 3; n++) begin
        note_table_waits(ids[n], n > 0);
      end
    end

    // INDEX wraps
    expect_write(A_TABLE_ADDR, 32'h0000_02FF, "tables");
    expect_read(A_TABLE_DATA, pattern(2, 255, 0), "tables wrap");
    expect_read(A_TABLE_DATA, pattern(2, 0, 0), "tables wrap");
    expect_read(A_TABLE_ADDR, 32'h0000_0201, "tables wrap");
  endtask

  task automatic test_counters();
    int ids [4];
    pulse_counter(0, 3);
    pulse_counter(1, 5);
    pulse_counter(2, 7);
    pulse_counter(3, 11);
    ids[0] = submit(0, A_SLIPS_INS, 32'd0);
    ids[1] = submit(0, A_SLIPS_DEL, 32'd0);
    ids[2] = submit(0, A_OVERFLOW, 32'd0);
    ids[3] = submit(0, A_FRAMING, 32'd0);
    wait_done(ids[3]);
    check(!res_error[ids[0]] && res_rdata[ids[0]] == 32'd3, "counters: SLIPS_INSERTED");
    check(!res_error[ids[1]] && res_rdata[ids[1]] == 32'd5, "counters: SLIPS_DELETED");
    check(!res_error[ids[2]] && res_rdata[ids[2]] == 32'd7, "counters: OVERFLOW_BEATS");
    check(!res_error[ids[3]] && res_rdata[ids[3]] == 32'd11, "counters: FRAMING_ERRORS");
    for (int n = 0; n < 4; n++) begin
      if (res_waits[ids[n]] < counter_wait_min) begin
        counter_wait_min = res_waits[ids[n]];
      end
      if (res_waits[ids[n]] > counter_wait_max) begin
        counter_wait_max = res_waits[ids[n]];
      end
    end

    // Read-only registers ignore writes
    ids[0] = submit(1, A_SLIPS_INS, 32'd99);
    ids[1] = submit(1, A_STATUS, 32'hFFFF_FFFF);
    wait_done(ids[1]);
    check(!res_error[ids[0]] && res_waits[ids[0]] == 0, "counters: write to a counter");
    check(!res_error[ids[1]] && res_waits[ids[1]] == 0, "counters: write to STATUS");
    expect_read(A_SLIPS_INS, 32'd3, "counters after a write");
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    int id;
    id = submit(write, addr, 32'h0BAD_0BAD, size);
    wait_done(id);
    check(res_state[id] == 1 && res_error[id] && res_shape[id] && res_rdata[id] == 32'd0,
          $sformatf("%s: %0s %03h size %0d gave error %0d shape %0d rdata %08h", what, write ? "write" : "read",
                    addr, size, res_error[id], res_shape[id], res_rdata[id]));
  endtask

  task automatic test_errors();
    int writes_before;
    int id;
    logic [31:0] data;
    bit error;

    expect_write(A_CTRL, 32'd0, "errors");
    expect_write(A_DRIFT, 32'h0000_0777, "errors");

    // Size, alignment, map
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1, A_DRIFT, 3'(size), "bad size");
        expect_error(0, A_ID, 3'(size), "bad size");
      end
    end
    expect_error(1, 12'h00D, WORD, "misaligned");
    expect_error(0, 12'h006, WORD, "misaligned");
    expect_error(0, 12'h017, WORD, "misaligned");
    expect_error(0, 12'h018, WORD, "unmapped");
    expect_error(1, 12'h01C, WORD, "unmapped");
    expect_error(0, 12'h030, WORD, "unmapped");
    expect_error(0, 12'h100, WORD, "unmapped");
    expect_error(1, 12'hFFC, WORD, "unmapped");
    expect_read(A_DRIFT, 32'h0000_0777, "errors leave DRIFT");

    // An error between good transfers, back to back
    id = submit(0, A_ID, 32'd0);
    id = submit(1, 12'h040, 32'd1);
    id = submit(0, A_DRIFT, 32'd0);
    wait_done(id);
    check(res_error[id - 1] && !res_error[id] && res_rdata[id] == 32'h0000_0777 && res_waits[id] == 0,
          "errors: transfer after an ERROR");

    // Table access while enabled or busy
    preload_tables(1);
    writes_before = table_writes;
    expect_write(A_TABLE_ADDR, 32'h0000_0010, "errors");
    expect_write(A_CTRL, 32'd1, "errors");
    expect_error(1, A_TABLE_DATA, WORD, "table while enabled");
    expect_error(0, A_TABLE_DATA, WORD, "table while enabled");
    expect_write(A_CTRL, 32'd0, "errors");
    datapath_busy = 1'b1;
    expect_error(1, A_TABLE_DATA, WORD, "table while busy");
    expect_error(0, A_TABLE_DATA, WORD, "table while busy");
    read_reg(A_STATUS, data, error);
    check(data[1] == 1'b0, "errors: STATUS.CORE_IDLE while busy");
    datapath_busy = 1'b0;
    check(table_writes == writes_before, "errors: a refused write reached the table");
    expect_read(A_TABLE_ADDR, 32'h0000_0010, "errors: INDEX after refused accesses");
    expect_read(A_TABLE_DATA, pattern(0, 16, 1), "errors: table after refused accesses");

    // Core in reset
    rst_n = 1'b0;
    hcycles(6);
    expect_read(A_STATUS, 32'h0000_0007, "core reset");
    expect_error(0, A_TABLE_DATA, WORD, "core in reset");
    expect_error(1, A_TABLE_DATA, WORD, "core in reset");
    expect_error(0, A_SLIPS_INS, WORD, "core in reset");
    expect_error(0, A_FRAMING, WORD, "core in reset");
    id = submit(0, A_TABLE_DATA, 32'd0);
    wait_done(id);
    check(res_waits[id] == 1, "core in reset: ERROR not at once");
    expect_write(A_DRIFT, 32'h0000_0888, "core reset");
    expect_read(A_DRIFT, 32'h0000_0888, "core reset");
    check(table_writes == writes_before, "core in reset: a refused write reached the table");
    rst_n = 1'b1;
    wait_not_busy("core reset");
    wait_core_config(1'b0, 32'h0000_0888, "core reset");
    expect_read(A_TABLE_DATA, pattern(0, 17, 1), "after core reset");
    expect_write(A_DRIFT, 32'd0, "errors");
  endtask

  task automatic test_first_cycle_after_fabric_reset();
    int ids [4];

    // Idle bus
    expect_write(A_CTRL, 32'd1, "DR-2");
    fabric_reset(3);
    ids[0] = submit(1, A_DRIFT, 32'hCAFE_F00D);
    ids[1] = submit(0, A_ID, 32'd0);
    ids[2] = submit(0, A_DRIFT, 32'd0);
    ids[3] = submit(0, A_CTRL, 32'd0);
    wait_done(ids[3]);
    check(!res_error[ids[0]] && res_waits[ids[0]] == 0, "DR-2: write in the first cycle");
    check(!res_error[ids[1]] && res_rdata[ids[1]] == 32'h4644_5204, "DR-2: read in the second cycle");
    check(!res_error[ids[2]] && res_rdata[ids[2]] == 32'hCAFE_F00D, "DR-2: DRIFT written in the first cycle");
    check(!res_error[ids[3]] && res_rdata[ids[3]] == 32'd0, "DR-2: CTRL reset");
    wait_core_config(1'b0, 32'hCAFE_F00D, "DR-2");

    // Mid-traffic
    for (int n = 0; n < 6; n++) begin
      ids[0] = submit(1, A_DRIFT, 32'h100 + 32'(n));
      ids[0] = submit(0, A_STATUS, 32'd0);
    end
    hcycles(5);
    fabric_reset(1);
    ids[0] = submit(0, A_DRIFT, 32'd0);
    ids[1] = submit(1, A_DRIFT, 32'h0BAD_CAFE);
    ids[2] = submit(0, A_DRIFT, 32'd0);
    ids[3] = submit(0, A_ID, 32'd0);
    wait_done(ids[3]);
    check(!res_error[ids[0]] && res_rdata[ids[0]] == 32'd0 && res_waits[ids[0]] == 0,
          "DR-2: read in the first cycle after a reset in mid-traffic");
    check(!res_error[ids[2]] && res_rdata[ids[2]] == 32'h0BAD_CAFE, "DR-2: write after a reset in mid-traffic");
    check(!res_error[ids[3]] && res_rdata[ids[3]] == 32'h4644_5204, "DR-2: ID after a reset in mid-traffic");
    wait_core_config(1'b0, 32'h0BAD_CAFE, "DR-2 mid-traffic");

    // Table read in the first cycle after reset
    preload_tables(2);
    fabric_reset(2);
    ids[0] = submit(0, A_TABLE_DATA, 32'd0);
    wait_done(ids[0]);
    check(!res_error[ids[0]] && res_rdata[ids[0]] == pattern(0, 0, 2), "DR-2: table read in the first cycle");
    wait_core_config(1'b0, 32'd0, "DR-2 table");
  endtask

  // A fabric reset of one or two cycles lands at a swept point of a table read, and a table read
  // follows in the first cycle after it.
  task automatic test_short_fabric_reset();
    int first;
    int ids [3];
    int cases;
    int dropped;
    bit phase_bins [8];
    cases = 0;
    dropped = 0;
    preload_tables(3);
    for (int phase = 0; phase < 5; phase++) begin
      for (int length = 1; length <= 2; length++) begin
        for (int offset = 0; offset < 16; offset++) begin
          expect_write(A_TABLE_ADDR, 32'h0000_0237, "DR-10");
          expect_write(A_DRIFT, 32'h0000_7700 + 32'(offset), "DR-10");
          wait_not_busy("DR-10");
          wait_core_config(1'b0, 32'h0000_7700 + 32'(offset), "DR-10 before");
          hcycles(phase);
          first = submit(0, A_TABLE_DATA, 32'd0);
          hcycles(offset);
          phase_bins[int'(($realtime - 0.123) / 0.111) % 8] = 1'b1;
          fabric_reset(length);
          ids[0] = submit(0, A_TABLE_DATA, 32'd0);
          ids[1] = submit(0, A_TABLE_DATA, 32'd0);
          ids[2] = submit(0, A_TABLE_ADDR, 32'd0);
          wait_done(ids[2]);
          check(res_state[ids[0]] == 1 && !res_error[ids[0]] && res_rdata[ids[0]] == pattern(0, 0, 3),
                $sformatf("DR-10 phase %0d length %0d offset %0d: first read gave %08h error %0d", phase, length,
                          offset, res_rdata[ids[0]], res_error[ids[0]]));
          check(res_state[ids[1]] == 1 && !res_error[ids[1]] && res_rdata[ids[1]] == pattern(0, 1, 3),
                $sformatf("DR-10 phase %0d length %0d offset %0d: second read gave %08h error %0d", phase, length,
                          offset, res_rdata[ids[1]], res_error[ids[1]]));
          check(res_rdata[ids[2]] == 32'h0000_0002, "DR-10: INDEX after two reads");
          wait_core_config(1'b0, 32'd0, "DR-10 reset values");
          note_table_waits(ids[1], 1);
          if (res_waits[ids[0]] > first_read_wait_max) begin
            first_read_wait_max = res_waits[ids[0]];
          end
          if (res_state[first] == 2) begin
            dropped++;
          end
          cases++;
        end
      end
    end
    $display("DR-10 short fabric resets: %0d cases, %0d with the first read cut by the reset, %0d of 8 clk phases",
             cases, dropped, phase_bins.sum() with (int'(item)));
  endtask

  // A fabric reset during a CONFIG, and both resets together during a table read
  task automatic test_resets_during_config();
    int ids [2];
    int refused;
    refused = 0;
    preload_tables(7);
    for (int offset = 0; offset < 10; offset++) begin
      expect_write(A_DRIFT, 32'h0000_4400 + 32'(offset), "reset in CONFIG");
      hcycles(offset);
      fabric_reset(1 + offset % 2);
      wait_core_config(1'b0, 32'd0, "reset in CONFIG");
    end
    for (int offset = 0; offset < 10; offset++) begin
      expect_write(A_TABLE_ADDR, 32'h0000_0311, "both resets");
      wait_not_busy("both resets");
      ids[0] = submit(0, A_TABLE_DATA, 32'd0);
      hcycles(offset);
      rst_n = 1'b0;
      fabric_reset(2 + offset % 3);
      ids[0] = submit(0, A_TABLE_DATA, 32'd0);
      #0.4;
      rst_n = 1'b1;
      wait_done(ids[0]);
      if (res_error[ids[0]]) begin
        refused++;
        check(res_shape[ids[0]], "both resets: ERROR shape");
      end else begin
        check(res_rdata[ids[0]] == pattern(0, 0, 7), $sformatf("both resets offset %0d: read gave %08h", offset,
                                                                res_rdata[ids[0]]));
      end
      wait_core_config(1'b0, 32'd0, "both resets");
      expect_read(A_TABLE_DATA, pattern(0, res_error[ids[0]] ? 0 : 1, 7), "both resets, next read");
    end
    $display("Both resets: 10 cases, %0d first reads with ERROR", refused);
  endtask

  // A core reset of two clk cycles that falls between two hclk edges, so that the fabric may never see
  // STATUS.CORE_RESET, must still bring back CTRL and DRIFT.
  task automatic test_short_core_reset();
    int unseen;
    int cases;
    bit seen;
    unseen = 0;
    cases = 0;
    for (int shift = 0; shift < 12; shift++) begin
      expect_write(A_DRIFT, 32'h0123_4560 + 32'(shift), "case 5");
      expect_write(A_CTRL, 32'd1, "case 5");
      wait_not_busy("case 5");
      wait_core_config(1'b1, 32'h0123_4560 + 32'(shift), "case 5 before");
      pulse_counter(0, 2);
      expect_read(A_SLIPS_INS, 32'd2, "case 5 before");

      @(posedge hclk);
      #(0.1 + 0.05 * shift);
      @(posedge clk);
      #0.05;
      rst_n = 1'b0;
      seen = 0;
      repeat (2) @(posedge clk);
      #0.05;
      rst_n = 1'b1;
      repeat (6) begin
        @(posedge hclk);
        #0.01;
        seen = seen || status_core_reset;
      end
      if (!seen) begin
        unseen++;
      end
      cases++;
      hcycles(1);
      wait_core_config(1'b1, 32'h0123_4560 + 32'(shift), "case 5 replay");
      wait_not_busy("case 5");
      expect_read(A_SLIPS_INS, 32'd0, "case 5 counters cleared");
      expect_read(A_CTRL, 32'd1, "case 5");
    end
    expect_write(A_CTRL, 32'd0, "case 5");
    expect_write(A_DRIFT, 32'd0, "case 5");
    wait_core_config(1'b0, 32'd0, "case 5 end");
    $display("Case 5 short core resets: %0d cases, %0d not seen as STATUS.CORE_RESET", cases, unseen);
  endtask

  // Core reset asserted with the table read's address phase, before the core can answer it
  task automatic test_core_reset_pending_read();
    int id;
    int lengths [5] = '{2, 3, 5, 10, 40};
    preload_tables(4);
    expect_write(A_DRIFT, 32'h0000_5555, "pending read");
    for (int phase = 0; phase < 4; phase++) begin
      foreach (lengths[k]) begin
        expect_write(A_TABLE_ADDR, 32'h0000_0344, "pending read");
        wait_not_busy("pending read");
        hcycles(phase);
        id = submit(0, A_TABLE_DATA, 32'd0);
        #0.2;
        rst_n = 1'b0;
        repeat (lengths[k]) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        wait_done(id);
        check(res_state[id] == 1 && res_error[id] && res_shape[id],
              $sformatf("pending read phase %0d reset %0d: gave %08h error %0d", phase, lengths[k], res_rdata[id],
                        res_error[id]));
        wait_core_config(1'b0, 32'h0000_5555, "pending read replay");
        expect_read(A_TABLE_DATA, pattern(3, 'h44, 4), "pending read, next read");
      end
    end

    // A held core reset ends the pending read before the core leaves reset
    for (int phase = 0; phase < 4; phase++) begin
      expect_write(A_TABLE_ADDR, 32'h0000_0344, "held reset");
      wait_not_busy("held reset");
      hcycles(phase);
      id = submit(0, A_TABLE_DATA, 32'd0);
      #(0.2 + 0.6 * phase);
      rst_n = 1'b0;
      wait_done(id);
      check(res_state[id] == 1 && res_error[id] && res_shape[id] && rst_n == 1'b0,
            $sformatf("held reset phase %0d: gave %08h error %0d", phase, res_rdata[id], res_error[id]));
      expect_error(0, A_TABLE_DATA, WORD, "held reset");
      hcycles(20);
      rst_n = 1'b1;
      wait_core_config(1'b0, 32'h0000_5555, "held reset replay");
      expect_read(A_TABLE_DATA, pattern(3, 'h44, 4), "held reset, next read");
    end
    expect_write(A_DRIFT, 32'd0, "pending read");
  endtask

  // rst_n falls 0 to 8 ns after req rises, then after ack rises, on a table read-back
  task automatic test_core_reset_after_ack();
    int id;
    int right [2];
    int refused [2];
    real delay;
    right = '{0, 0};
    refused = '{0, 0};
    preload_tables(5);
    expect_write(A_DRIFT, 32'h0000_6666, "DR-3");
    for (int trigger = 0; trigger < 2; trigger++) begin
      for (int length = 2; length <= 5; length += 3) begin
        for (int step = 0; step <= 32; step++) begin
          delay = 0.25 * step;
          expect_write(A_TABLE_ADDR, 32'h0000_0100 | 32'(step), "DR-3");
          wait_not_busy("DR-3");
          id = submit(0, A_TABLE_DATA, 32'd0);
          if (trigger == 0) begin
            @(posedge u_cdc.req);
          end else begin
            @(posedge u_cdc.ack);
          end
          #(delay);
          rst_n = 1'b0;
          repeat (length) @(posedge clk);
          #0.05;
          rst_n = 1'b1;
          wait_done(id);
          repeat (4) @(posedge clk);
          hcycles(1);
          if (res_error[id]) begin
            refused[trigger]++;
          end else begin
            check(res_rdata[id] == pattern(1, step, 5), $sformatf("DR-3 delay %.2f ns: wrong word %08h", delay,
                                                                   res_rdata[id]));
            right[trigger]++;
          end
          check(res_shape[id], "DR-3: response shape");
          wait_core_config(1'b0, 32'h0000_6666, "DR-3 replay");
          expect_read(A_TABLE_DATA, pattern(1, step + (res_error[id] ? 0 : 1), 5), "DR-3 next read");
        end
      end
    end
    expect_write(A_DRIFT, 32'd0, "DR-3");
    $display("DR-3 core reset after req: %0d right words, %0d ERROR", right[0], refused[0]);
    $display("DR-3 core reset after ack: %0d right words, %0d ERROR", right[1], refused[1]);
  endtask

  // Dirty configuration goes before a queued table access
  task automatic test_priority_and_latency();
    int ids [2];
    int writes_before;
    longint edge_at_write;
    int edges;
    preload_tables(6);
    expect_write(A_TABLE_ADDR, 32'h0000_0020, "priority");
    expect_write(A_CTRL, 32'd1, "priority");
    wait_core_config(1'b1, 32'd0, "priority");
    writes_before = table_writes;
    ids[0] = submit(1, A_CTRL, 32'd0);
    ids[1] = submit(1, A_TABLE_DATA, 32'h3333_0000);
    wait_done(ids[1]);
    check(!res_error[ids[1]] && table_writes == writes_before + 1 && table_mem[0][32] == 32'h3333_0000,
          "priority: table write right after clearing CTRL.ENABLE");
    ids[0] = submit(1, A_CTRL, 32'd1);
    ids[1] = submit(1, A_TABLE_DATA, 32'h3333_0001);
    wait_done(ids[1]);
    check(res_error[ids[1]] && table_writes == writes_before + 1, "priority: table write right after setting CTRL.ENABLE");
    expect_write(A_CTRL, 32'd0, "priority");
    wait_not_busy("priority");

    // CONFIG latency, from the hclk edge that ends the CTRL write to the clk edge that loads the core copy
    for (int n = 0; n < 40; n++) begin
      hcycles(n % 7);
      ids[0] = submit(1, A_CTRL, 32'(n % 2 == 0));
      while (res_state[ids[0]] == 0) begin
        @(posedge hclk);
        edge_at_write = clk_edges;
        #0.2;
      end
      while (enable !== 1'(n % 2 == 0)) begin
        @(posedge clk);
        #0.01;
      end
      edges = int'(clk_edges - edge_at_write);
      if (edges < config_edges_min) begin
        config_edges_min = edges;
      end
      if (edges > config_edges_max) begin
        config_edges_max = edges;
      end
      wait_not_busy("latency");
    end
    expect_write(A_CTRL, 32'd0, "latency");
    wait_not_busy("latency");

    // Wait states of single table accesses on an idle channel
    for (int n = 0; n < 24; n++) begin
      wait_not_busy("wait states");
      hcycles(n % 5);
      ids[0] = submit(n % 2 == 1, A_TABLE_DATA, 32'h4444_0000 + 32'(n));
      wait_done(ids[0]);
      check(res_state[ids[0]] == 1 && !res_error[ids[0]], "wait states: table access failed");
      note_table_waits(ids[0], 0);
    end
  endtask

  // MAIN
  initial begin
    preload_tables(0);
    hcycles(4);
    rst_n = 1'b1;
    hcycles(3);
    hresetn = 1'b1;

    test_reset_values();
    test_back_to_back();
    test_tables();
    test_counters();
    test_errors();
    test_first_cycle_after_fabric_reset();
    test_short_fabric_reset();
    test_resets_during_config();
    test_short_core_reset();
    test_core_reset_pending_read();
    test_core_reset_after_ack();
    test_priority_and_latency();

    check(req_while_ack == 0, "req raised while ack was seen");
    check(table_busy == 1'b0 && table_valid == 1'b0, "table_busy left high");
    $display("FIGURE table_read_wait_states %0d to %0d alone, %0d to %0d right after another", table_wait_min[0][0],
             table_wait_max[0][0], table_wait_min[0][1], table_wait_max[0][1]);
    $display("FIGURE table_write_wait_states %0d to %0d alone, %0d to %0d right after another", table_wait_min[1][0],
             table_wait_max[1][0], table_wait_min[1][1], table_wait_max[1][1]);
    $display("FIGURE table_wait_states_after_fabric_reset_max %0d", first_read_wait_max);
    $display("FIGURE counter_wait_states %0d to %0d", counter_wait_min, counter_wait_max);
    $display("FIGURE config_clk_edges %0d to %0d", config_edges_min, config_edges_max);
    $display("transfers %0d, simulated %.1f us", submitted, $realtime / 1000.0);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "control unit testbench failed");
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("UNIT FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
