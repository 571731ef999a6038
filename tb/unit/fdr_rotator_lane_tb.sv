// Unit testbench of the rotator lane against a golden model of the rotation rules.

module fdr_rotator_lane_tb;

  localparam int LANES = 4;
  localparam int DEPTH = 9;

  // DUT SIGNALS
  logic        clk;
  logic        core_rst_n;
  logic        stall;
  logic        in_valid;
  logic [31:0] in_data [LANES];
  logic [7:0]  in_index;
  logic [31:0] in_mu;
  logic        table_valid [LANES];
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_rvalid [LANES];
  logic [31:0] table_rdata [LANES];
  logic        out_valid [LANES];
  logic [31:0] out_data [LANES];
  logic        busy [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdr_rotator_lane #(
      .LANE (lane)
    ) dut (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (1'b0),
      .stall        (stall),
      .in_valid     (in_valid),
      .in_data      (in_data[lane]),
      .in_index     (in_index),
      .in_mu        (in_mu),
      .table_valid  (table_valid[lane]),
      .table_write  (table_write),
      .table_addr   (table_addr),
      .table_wdata  (table_wdata),
      .table_rvalid (table_rvalid[lane]),
      .table_rdata  (table_rdata[lane]),
      .out_valid    (out_valid[lane]),
      .out_data     (out_data[lane]),
      .busy         (busy[lane])
    );
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // STIMULUS FOR THE NEXT EDGE
  logic        next_rst_n;
  logic        next_stall;
  logic        next_valid;
  logic [31:0] next_data [LANES];
  logic [7:0]  next_index;
  logic [31:0] next_mu;
  logic        next_table_valid [LANES];
  logic        next_table_write;
  logic [7:0]  next_table_addr;
  logic [31:0] next_table_wdata;

  // REFERENCE STATE
  logic [31:0] table_copy [LANES][256];
  logic        expected_valid [LANES][1:DEPTH];
  logic [31:0] expected_data [LANES][1:DEPTH];
  logic        read_pipe_valid [LANES][2];
  logic [31:0] read_pipe_data [LANES][2];

  int errors;
  int outputs_checked;
  int reads_checked;
  int phase_ties;
  int output_ties;
  int saturated_high;
  int saturated_low;
  int quadrant_count [4];
  int edges;
  bit reset_done;

  // GOLDEN ROTATION
  function automatic longint round_even(input longint value);
    longint quotient;
    longint remainder;
    quotient  = value >>> 15;
    remainder = value - (quotient <<< 15);
    if ((remainder > 16384) || ((remainder == 16384) && (quotient[0] == 1'b1))) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic logic [31:0] rotate(input int lane, input logic [31:0] data, input logic [7:0] index,
                                         input logic [31:0] mu, input bit count);
    longint bin_index;
    longint product;
    longint phase;
    int     quadrant;
    longint cos_value;
    longint sin_value;
    longint cos_folded;
    longint sin_folded;
    longint i_value;
    longint q_value;
    longint real_full;
    longint imag_full;
    longint real_value;
    longint imag_value;
    logic [31:0] word;

    bin_index = longint'($signed(index + 8'(lane)));
    product   = bin_index * longint'($signed(mu));
    phase     = ((product + (64'sd1 <<< 29)) >>> 30) & 64'sd1023;
    quadrant  = int'(phase >>> 8);
    word      = table_copy[lane][phase[7:0]];
    cos_value = longint'($signed(word[31:16]));
    sin_value = longint'($signed(word[15:0]));

    case (quadrant)
      0: begin
        cos_folded = cos_value;
        sin_folded = sin_value;
      end
      1: begin
        cos_folded = -sin_value;
        sin_folded = cos_value;
      end
      2: begin
        cos_folded = -cos_value;
        sin_folded = -sin_value;
      end
      default: begin
        cos_folded = sin_value;
        sin_folded = -cos_value;
      end
    endcase

    i_value    = longint'($signed(data[15:0]));
    q_value    = longint'($signed(data[31:16]));
    real_full  = i_value * cos_folded + q_value * sin_folded;
    imag_full  = q_value * cos_folded - i_value * sin_folded;
    real_value = saturate(round_even(real_full));
    imag_value = saturate(round_even(imag_full));

    if (count) begin
      quadrant_count[quadrant]++;
      if (((product + (64'sd1 <<< 29)) & ((64'sd1 <<< 30) - 1)) == 0) begin
        phase_ties++;
      end
      if ((real_full & 64'sd32767) == 64'sd16384) begin
        output_ties++;
      end
      if ((imag_full & 64'sd32767) == 64'sd16384) begin
        output_ties++;
      end
      if ((round_even(real_full) > 32767) || (round_even(imag_full) > 32767)) begin
        saturated_high++;
      end
      if ((round_even(real_full) < -32768) || (round_even(imag_full) < -32768)) begin
        saturated_low++;
      end
    end

    return {imag_value[15:0], real_value[15:0]};
  endfunction

  // CHECK, DRIVE AND MODEL ONE EDGE
  task automatic tick();
    logic any_valid;
    @(negedge clk);

    // Nothing is judged before the first reset edge.
    for (int lane = 0; lane < LANES && reset_done; lane++) begin
      any_valid = 1'b0;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        any_valid = any_valid | expected_valid[lane][stage];
      end
      if (out_valid[lane] !== expected_valid[lane][DEPTH]) begin
        errors++;
        $display("ERROR edge %0d lane %0d: out_valid %b, expected %b", edges, lane, out_valid[lane],
                 expected_valid[lane][DEPTH]);
      end else if (expected_valid[lane][DEPTH]) begin
        if (out_data[lane] !== expected_data[lane][DEPTH]) begin
          errors++;
          $display("ERROR edge %0d lane %0d: out_data %h, expected %h", edges, lane, out_data[lane],
                   expected_data[lane][DEPTH]);
        end
      end
      if (busy[lane] !== any_valid) begin
        errors++;
        $display("ERROR edge %0d lane %0d: busy %b, expected %b", edges, lane, busy[lane], any_valid);
      end
      if (table_rvalid[lane] !== read_pipe_valid[lane][1]) begin
        errors++;
        $display("ERROR edge %0d lane %0d: table_rvalid %b, expected %b", edges, lane, table_rvalid[lane],
                 read_pipe_valid[lane][1]);
      end else if (read_pipe_valid[lane][1]) begin
        reads_checked++;
        if (table_rdata[lane] !== read_pipe_data[lane][1]) begin
          errors++;
          $display("ERROR edge %0d lane %0d: table_rdata %h, expected %h", edges, lane, table_rdata[lane],
                   read_pipe_data[lane][1]);
        end
      end
    end

    core_rst_n  = next_rst_n;
    stall       = next_stall;
    in_valid    = next_valid;
    in_index    = next_index;
    in_mu       = next_mu;
    table_write = next_table_write;
    table_addr  = next_table_addr;
    table_wdata = next_table_wdata;
    for (int lane = 0; lane < LANES; lane++) begin
      in_data[lane]     = next_data[lane];
      table_valid[lane] = next_table_valid[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!next_rst_n) begin
        reset_done = 1'b1;
        for (int stage = 1; stage <= DEPTH; stage++) begin
          expected_valid[lane][stage] = 1'b0;
        end
        read_pipe_valid[lane][0] = 1'b0;
        read_pipe_valid[lane][1] = 1'b0;
      end else begin
        if (!next_stall) begin
          if (expected_valid[lane][DEPTH]) begin
            outputs_checked++;
          end
          for (int stage = DEPTH; stage > 1; stage--) begin
            expected_valid[lane][stage] = expected_valid[lane][stage-1];
            expected_data[lane][stage]  = expected_data[lane][stage-1];
          end
          expected_valid[lane][1] = next_valid;
          if (next_valid) begin
            expected_data[lane][1] = rotate(lane, next_data[lane], next_index, next_mu, 1'b1);
          end
        end
        read_pipe_valid[lane][1] = read_pipe_valid[lane][0];
        read_pipe_data[lane][1]  = read_pipe_data[lane][0];
        read_pipe_valid[lane][0] = next_table_valid[lane] && !next_table_write;
        read_pipe_data[lane][0]  = table_copy[lane][next_table_addr];
        if (next_table_valid[lane] && next_table_write) begin
          table_copy[lane][next_table_addr] = next_table_wdata;
        end
      end
    end

    next_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_table_valid[lane] = 1'b0;
    end
    edges++;
  endtask

  // RANDOM VALUES
  function automatic logic [15:0] sample_value();
    logic [15:0] corners [7];
    corners = '{16'h8000, 16'h7fff, 16'h0000, 16'hffff, 16'h0001, 16'h4000, 16'hc000};
    if ($urandom_range(3) == 0) begin
      return corners[$urandom_range(6)];
    end
    return 16'($urandom);
  endfunction

  function automatic logic [31:0] delay_value();
    logic [31:0] corners [12];
    int          shift;
    corners = '{32'h0000_0000, 32'h8000_0000, 32'h7fff_ffff, 32'h2000_0000, 32'he000_0000, 32'h0000_0001,
                32'hffff_ffff, 32'h4000_0000, 32'hc000_0000, 32'h1000_0000, 32'h0040_0000, 32'hffc0_0000};
    case ($urandom_range(3))
      0: return corners[$urandom_range(11)];
      1: begin
        // An odd multiple of 2^shift gives exact phase ties for some bins.
        shift = 22 + $urandom_range(7);
        return ({$urandom} | 32'h1) << shift;
      end
      default: return $urandom;
    endcase
  endfunction

  // TABLE ACCESS
  task automatic write_table(input int lane, input logic [7:0] addr, input logic [31:0] word);
    next_table_valid[lane] = 1'b1;
    next_table_write       = 1'b1;
    next_table_addr        = addr;
    next_table_wdata       = word;
    tick();
  endtask

  task automatic read_table(input int lane, input logic [7:0] addr);
    next_table_valid[lane] = 1'b1;
    next_table_write       = 1'b0;
    next_table_addr        = addr;
    next_table_wdata       = 32'($urandom);
    tick();
  endtask

  // kind 0: corner-heavy random, 1: quarter-wave cosine and sine, 2: plain random
  task automatic load_tables(input int kind, input int stall_percent);
    logic [31:0] word;
    real         angle;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int addr = 0; addr < 256; addr++) begin
        case (kind)
          0: word = {sample_value(), sample_value()};
          1: begin
            angle = 2.0 * 3.14159265358979 * addr / 1024.0;
            word  = {16'($rtoi(32767.0 * $cos(angle))), 16'($rtoi(32767.0 * $sin(angle)))};
          end
          default: word = $urandom;
        endcase
        next_stall = ($urandom_range(99) < stall_percent);
        write_table(lane, 8'(addr), word);
      end
    end
    for (int count = 0; count < 256; count++) begin
      next_stall = ($urandom_range(99) < stall_percent);
      read_table($urandom_range(LANES - 1), 8'($urandom));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      next_stall = 1'b0;
      read_table(lane, 8'(255 - lane));
    end
  endtask

  // BIN TRAFFIC
  task automatic run_block(input logic [31:0] mu, input int valid_percent, input int stall_percent,
                           input int burst_percent);
    int beat;
    int hold;
    hold    = 0;
    beat    = 0;
    next_mu = mu;
    while (beat < 64) begin
      if (hold > 0) begin
        hold--;
        next_stall = 1'b1;
      end else if ($urandom_range(99) < burst_percent) begin
        hold       = $urandom_range(11);
        next_stall = 1'b1;
      end else begin
        next_stall = ($urandom_range(99) < stall_percent);
      end
      if (!next_stall && ($urandom_range(99) < valid_percent)) begin
        next_valid = 1'b1;
        next_index = 8'(4 * beat);
        for (int lane = 0; lane < LANES; lane++) begin
          next_data[lane] = {sample_value(), sample_value()};
        end
        beat++;
      end else begin
        next_index = 8'($urandom);
        for (int lane = 0; lane < LANES; lane++) begin
          next_data[lane] = $urandom;
        end
      end
      tick();
    end
  endtask

  task automatic run_blocks(input int blocks, input int valid_percent, input int stall_percent,
                            input int burst_percent);
    for (int block = 0; block < blocks; block++) begin
      run_block(delay_value(), valid_percent, stall_percent, burst_percent);
    end
  endtask

  // Delay extremes, and exact phase ties for every odd, even and ks = -128 bin.
  task automatic corner_blocks();
    logic [31:0] delays [7];
    delays = '{32'h8000_0000, 32'h7fff_ffff, 32'h8040_0000, 32'h2000_0000, 32'he000_0000, 32'h1000_0000,
               32'h0040_0000};
    for (int index = 0; index < 7; index++) begin
      run_block(delays[index], 100, 20, 0);
    end
  endtask

  task automatic drain();
    next_stall = 1'b0;
    for (int count = 0; count < DEPTH + 2; count++) begin
      tick();
    end
  endtask

  // Single bins with a stall of one to three cycles at every offset after acceptance.
  task automatic stall_sweep();
    for (int offset = 0; offset <= 10; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        next_mu    = delay_value();
        next_stall = 1'b0;
        next_valid = 1'b1;
        next_index = 8'(4 * $urandom_range(63));
        for (int lane = 0; lane < LANES; lane++) begin
          next_data[lane] = {sample_value(), sample_value()};
        end
        tick();
        for (int count = 0; count < offset; count++) begin
          tick();
        end
        next_stall = 1'b1;
        for (int count = 0; count < length; count++) begin
          tick();
        end
        drain();
      end
    end
  endtask

  // Core reset while the stall holds a full pipeline. A table write during
  // reset must be ignored, which the read-back afterwards shows.
  task automatic reset_while_stalled();
    logic [7:0] addr;
    addr = 8'($urandom);
    run_blocks(1, 100, 0, 0);
    next_stall = 1'b1;
    tick();
    tick();
    next_rst_n = 1'b0;
    tick();
    next_table_write = 1'b1;
    next_table_addr  = addr;
    next_table_wdata = $urandom;
    for (int lane = 0; lane < LANES; lane++) begin
      next_table_valid[lane] = 1'b1;
    end
    tick();
    next_rst_n = 1'b1;
    tick();
    for (int lane = 0; lane < LANES; lane++) begin
      if (busy[lane] || out_valid[lane]) begin
        errors++;
        $display("ERROR lane %0d: pipeline not cleared by reset under stall", lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_table(lane, addr);
    end
    next_stall = 1'b0;
    drain();
  endtask

  // SEQUENCE
  int seed;
  int scale;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scale=%d", scale)) begin
      scale = 100;
    end
    void'($urandom(seed));

    errors          = 0;
    outputs_checked = 0;
    reads_checked   = 0;
    phase_ties      = 0;
    output_ties     = 0;
    saturated_high  = 0;
    saturated_low   = 0;
    edges           = 0;
    reset_done      = 1'b0;
    quadrant_count  = '{0, 0, 0, 0};

    next_rst_n       = 1'b0;
    next_stall       = 1'b0;
    next_valid       = 1'b0;
    next_index       = '0;
    next_mu          = '0;
    next_table_write = 1'b0;
    next_table_addr  = '0;
    next_table_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_data[lane]        = '0;
      next_table_valid[lane] = 1'b0;
      read_pipe_valid[lane][0] = 1'b0;
      read_pipe_valid[lane][1] = 1'b0;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        expected_valid[lane][stage] = 1'b0;
      end
    end

    // Reset held with the stall high, as after a stalled core reset.
    next_stall = 1'b1;
    for (int count = 0; count < 3; count++) begin
      tick();
    end
    next_rst_n = 1'b1;
    next_stall = 1'b0;
    tick();

    load_tables(0, 0);
    corner_blocks();
    run_blocks(4 * scale, 100, 0, 0);
    run_blocks(6 * scale, 80, 20, 0);
    run_blocks(4 * scale, 100, 0, 5);
    drain();

    load_tables(1, 30);
    run_blocks(6 * scale, 90, 50, 0);
    stall_sweep();
    reset_while_stalled();
    drain();

    load_tables(2, 10);
    run_blocks(8 * scale, 70, 30, 3);
    drain();

    load_tables(0, 50);
    run_blocks(8 * scale, 100, 10, 2);
    drain();

    $display("outputs checked %0d, table reads checked %0d, edges %0d", outputs_checked, reads_checked, edges);
    $display("phase ties %0d, output rounding ties %0d, saturated high %0d, low %0d", phase_ties, output_ties,
             saturated_high, saturated_low);
    $display("quadrants %0d %0d %0d %0d", quadrant_count[0], quadrant_count[1], quadrant_count[2], quadrant_count[3]);

    if ((phase_ties == 0) || (output_ties == 0) || (saturated_high == 0) || (saturated_low == 0)) begin
      errors++;
      $display("ERROR: a corner case was never reached");
    end
    // |ks * mu| is at most 2^38, so quadrant 2 cannot occur and quadrant 1
    // only at phi = 256 (ks = -128 with mu near -2^31).
    if ((quadrant_count[0] == 0) || (quadrant_count[1] == 0) || (quadrant_count[3] == 0)) begin
      errors++;
      $display("ERROR: a reachable quadrant was never reached");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
