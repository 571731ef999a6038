// Phase-ramp rotator of one bin lane, pipeline stages R1 to R9.
module fdr_rotator_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall,          // stall_q, holds every stage

  // BIN INPUT
  input  logic        in_valid,       // bin accepted at this edge
  input  logic [31:0] in_data,        // {Q, I}
  input  logic [7:0]  in_index,       // bin index of lane 0 in this beat
  input  logic [31:0] in_mu,          // block delay, units of 2^-32 sample

  // TABLE COMMAND
  input  logic        table_valid,    // one cycle, only while the lane is idle
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,    // {cos, sin}
  output logic        table_rvalid,
  output logic [31:0] table_rdata,

  // BIN OUTPUT
  output logic        out_valid,
  output logic [31:0] out_data,       // {im, re}
  output logic        busy
);

  // CARRY-SAVE TREE SIZES
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int PHASE_WIDTH    = 40;
  localparam int PHASE_ROWS     = 9;
  localparam int PHASE_LEVELS   = levels_to(PHASE_ROWS, 2);
  localparam int PRODUCT_WIDTH  = 33;
  localparam int PRODUCT_ROWS   = 19;
  localparam int PRODUCT_LEVELS = levels_to(PRODUCT_ROWS, 4);

  // Every partial product row is stored with its sign bit inverted, so that
  // no row needs sign extension. The -2^(n-1) of each row, the +1 of the
  // subtracted phase row and the rounding terms (2^29 for the phase, 2^14
  // for the output) are summed into one constant row.
  localparam longint PHASE_OFFSET   = -(64'sd255 <<< 31) + 64'sd128 + (64'sd1 <<< 29);
  localparam longint PRODUCT_OFFSET = -(64'sd21845 <<< 17) + (64'sd1 <<< 14);

  localparam logic [PHASE_WIDTH-1:0]   PHASE_CONSTANT   = PHASE_WIDTH'(PHASE_OFFSET);
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_CONSTANT = PRODUCT_WIDTH'(PRODUCT_OFFSET);

  // STAGE VALIDS AND CLOCKS
  logic [9:1] stage_valid;
  logic [9:1] stage_enable;
  logic [9:1] stage_clk;
  logic       valid_clk;
  logic       ram_clk;
  logic       ram_clock_enable;
  logic       table_read_pending;

  assign stage_enable[1] = (!stall && in_valid) || !core_rst_n;
  assign stage_enable[2] = (!stall && stage_valid[1]) || !core_rst_n;
  assign stage_enable[3] = (!stall && stage_valid[2]) || !core_rst_n;
  assign stage_enable[4] = (!stall && stage_valid[3]) || !core_rst_n;
  assign stage_enable[5] = (!stall && stage_valid[4]) || table_read_pending || !core_rst_n;  // R5 also takes table reads
  assign stage_enable[6] = (!stall && stage_valid[5]) || !core_rst_n;
  assign stage_enable[7] = (!stall && stage_valid[6]) || !core_rst_n;
  assign stage_enable[8] = (!stall && stage_valid[7]) || !core_rst_n;
  assign stage_enable[9] = (!stall && stage_valid[8]) || !core_rst_n;

  for (genvar stage = 1; stage <= 9; stage++) begin : g_stage_gate
    fdr_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[stage]),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  fdr_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (!stall || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  // The table macro gets no edge while stalled, so its read data holds
  // across the stall. It is not clocked in reset to keep the table intact.
  assign ram_clock_enable = core_rst_n && ((!stall && stage_valid[3]) || table_valid);

  fdr_clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (ram_clock_enable),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], in_valid};
    end
  end

  assign busy = |stage_valid;

  // R1 BIN REGISTER
  logic [31:0] r1_data;
  logic [7:0]  r1_index;
  logic [31:0] r1_mu;

  always_ff @(posedge stage_clk[1]) begin
    r1_data  <= in_data;
    r1_index <= in_index + 8'(LANE);
    r1_mu    <= in_mu;
  end

  // R2 PHASE PRODUCT
  for (genvar level = 0; level <= PHASE_LEVELS; level++) begin : g_phase_level
    localparam int COUNT = rows_after(PHASE_ROWS, level);
    logic [PHASE_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_rows
      for (genvar index = 0; index < 8; index++) begin : g_row
        logic [31:0] term;
        logic [31:0] vector;
        assign term   = r1_mu & {32{r1_index[index]}};
        assign vector = {!term[31], term[30:0]};
        // The top bit of the index weighs -128, so its row is subtracted.
        if (index == 7) begin : g_negative
          assign row[index] = {8'b0, ~vector} << index;
        end else begin : g_positive
          assign row[index] = {8'b0, vector} << index;
        end
      end
      assign row[8] = PHASE_CONSTANT;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(PHASE_ROWS, level - 1);
      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [PHASE_WIDTH-1:0] a;
        logic [PHASE_WIDTH-1:0] b;
        logic [PHASE_WIDTH-1:0] c;
        assign a = g_phase_level[level-1].row[3*group];
        assign b = g_phase_level[level-1].row[3*group+1];
        assign c = g_phase_level[level-1].row[3*group+2];
        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar index = 0; index < PREVIOUS % 3; index++) begin : g_pass
        assign row[2*(PREVIOUS/3)+index] = g_phase_level[level-1].row[3*(PREVIOUS/3)+index];
      end
    end
  end

  logic [31:0]            r2_data;
  logic [PHASE_WIDTH-1:0] r2_phase_sum;
  logic [PHASE_WIDTH-1:0] r2_phase_carry;

  always_ff @(posedge stage_clk[2]) begin
    r2_data        <= r1_data;
    r2_phase_sum   <= g_phase_level[PHASE_LEVELS].row[0];
    r2_phase_carry <= g_phase_level[PHASE_LEVELS].row[1];
  end

  // R3 PHASE ADD
  // Carry select: both possible phase indices are registered, and the carry
  // out of the low 30 bits picks one on the way to the macro. That carry is
  // registered in two halves of 15 bits, as the carry out of the lower half
  // and the generate and propagate of the upper half, and joined in R4.
  logic        phase_low_carry;
  logic        phase_middle_generate;
  logic        phase_middle_propagate;
  logic [9:0]  phase_plain;
  logic [9:0]  phase_plus;
  logic [31:0] r3_data;
  logic        r3_low_carry;
  logic        r3_middle_generate;
  logic        r3_middle_propagate;
  logic [9:0]  r3_phase_plain;
  logic [9:0]  r3_phase_plus;

  assign phase_low_carry        = 1'(({1'b0, r2_phase_sum[14:0]} + {1'b0, r2_phase_carry[14:0]}) >> 15);
  assign phase_middle_generate  = 1'(({1'b0, r2_phase_sum[29:15]} + {1'b0, r2_phase_carry[29:15]}) >> 15);
  assign phase_middle_propagate = &(r2_phase_sum[29:15] ^ r2_phase_carry[29:15]);
  assign phase_plain            = r2_phase_sum[39:30] + r2_phase_carry[39:30];
  assign phase_plus             = r2_phase_sum[39:30] + r2_phase_carry[39:30] + 10'd1;

  always_ff @(posedge stage_clk[3]) begin
    r3_data             <= r2_data;
    r3_low_carry        <= phase_low_carry;
    r3_middle_generate  <= phase_middle_generate;
    r3_middle_propagate <= phase_middle_propagate;
    r3_phase_plain      <= phase_plain;
    r3_phase_plus       <= phase_plus;
  end

  // R4 TABLE READ
  logic        phase_carry;
  logic [9:0]  phase_index;
  logic [31:0] ram_rdata;
  logic [31:0] r4_data;
  logic [1:0]  r4_quadrant;

  assign phase_carry = r3_middle_generate || (r3_middle_propagate && r3_low_carry);
  assign phase_index = phase_carry ? r3_phase_plus : r3_phase_plain;

  fdr_table_ram u_table (
    .clk    (ram_clk),
    .enable (stage_valid[3] || table_valid),
    .write  (table_valid && table_write),
    .addr   (table_valid ? table_addr : phase_index[7:0]),
    .wdata  (table_wdata),
    .rdata  (ram_rdata)
  );

  always_ff @(posedge stage_clk[4]) begin
    r4_data     <= r3_data;
    r4_quadrant <= phase_index[9:8];
  end

  // R5 TABLE WORD
  logic [31:0] r5_data;
  logic [31:0] r5_word;
  logic [1:0]  r5_quadrant;

  always_ff @(posedge stage_clk[5]) begin
    r5_data     <= r4_data;
    r5_word     <= ram_rdata;
    r5_quadrant <= r4_quadrant;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_read_pending <= 1'b0;
      table_rvalid       <= 1'b0;
    end else begin
      table_read_pending <= table_valid && !table_write;
      table_rvalid       <= table_read_pending;
    end
  end

  assign table_rdata = r5_word;

  // R6 QUADRANT FOLD AND BOOTH DIGITS
  // The fold picks cos or sin and negates it by flipping the sign of every
  // radix-4 digit, so -(-32768) needs no 17-bit value.
  logic [15:0] cos_select;
  logic [15:0] sin_select;
  logic        cos_flip;
  logic        sin_flip;
  logic [31:0] r6_data;
  logic [7:0]  r6_cos_one;
  logic [7:0]  r6_cos_two;
  logic [7:0]  r6_cos_negative;
  logic [7:0]  r6_sin_one;
  logic [7:0]  r6_sin_two;
  logic [7:0]  r6_sin_negative;

  assign cos_select = r5_quadrant[0] ? r5_word[15:0] : r5_word[31:16];
  assign sin_select = r5_quadrant[0] ? r5_word[31:16] : r5_word[15:0];
  assign cos_flip   = r5_quadrant[0] ^ r5_quadrant[1];
  assign sin_flip   = r5_quadrant[1];

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0] cos_bits;
    logic [2:0] sin_bits;

    if (digit == 0) begin : g_first
      assign cos_bits = {cos_select[1:0], 1'b0};
      assign sin_bits = {sin_select[1:0], 1'b0};
    end else begin : g_next
      assign cos_bits = cos_select[2*digit+1:2*digit-1];
      assign sin_bits = sin_select[2*digit+1:2*digit-1];
    end

    always_ff @(posedge stage_clk[6]) begin
      r6_cos_one[digit]      <= cos_bits[1] ^ cos_bits[0];
      r6_cos_two[digit]      <= (cos_bits == 3'b100) || (cos_bits == 3'b011);
      r6_cos_negative[digit] <= cos_bits[2] ^ cos_flip;
      r6_sin_one[digit]      <= sin_bits[1] ^ sin_bits[0];
      r6_sin_two[digit]      <= (sin_bits == 3'b100) || (sin_bits == 3'b011);
      r6_sin_negative[digit] <= sin_bits[2] ^ sin_flip;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    r6_data <= r5_data;
  end

  // R7 PARTIAL PRODUCTS
  // Part 0 forms I*cos + Q*sin, part 1 forms Q*cos - I*sin. Rows 0 to 7
  // carry the cos digits, rows 8 to 15 the sin digits, rows 16 and 17 the
  // +1 of each negative digit, row 18 the constant.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] cos_factor;
    logic [15:0] sin_factor;
    logic [7:0]  sin_negative;
    logic [15:0] cos_carry_in;
    logic [15:0] sin_carry_in;

    if (part == 0) begin : g_real
      assign cos_factor   = r6_data[15:0];
      assign sin_factor   = r6_data[31:16];
      assign sin_negative = r6_sin_negative;
    end else begin : g_imag
      assign cos_factor   = r6_data[31:16];
      assign sin_factor   = r6_data[15:0];
      assign sin_negative = ~r6_sin_negative;
    end

    for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(PRODUCT_ROWS, level);
      logic [PRODUCT_WIDTH-1:0] row [COUNT];

      if (level == 0) begin : g_rows
        for (genvar digit = 0; digit < 8; digit++) begin : g_row
          logic [16:0] cos_magnitude;
          logic [16:0] sin_magnitude;
          logic [16:0] cos_term;
          logic [16:0] sin_term;
          assign cos_magnitude = ({17{r6_cos_one[digit]}} & {cos_factor[15], cos_factor})
                               | ({17{r6_cos_two[digit]}} & {cos_factor, 1'b0});
          assign sin_magnitude = ({17{r6_sin_one[digit]}} & {sin_factor[15], sin_factor})
                               | ({17{r6_sin_two[digit]}} & {sin_factor, 1'b0});
          assign cos_term      = cos_magnitude ^ {17{r6_cos_negative[digit]}};
          assign sin_term      = sin_magnitude ^ {17{sin_negative[digit]}};
          assign row[digit]     = {16'b0, !cos_term[16], cos_term[15:0]} << (2 * digit);
          assign row[8 + digit] = {16'b0, !sin_term[16], sin_term[15:0]} << (2 * digit);
          assign cos_carry_in[2*digit]   = r6_cos_negative[digit];
          assign cos_carry_in[2*digit+1] = 1'b0;
          assign sin_carry_in[2*digit]   = sin_negative[digit];
          assign sin_carry_in[2*digit+1] = 1'b0;
        end
        assign row[16] = {17'b0, cos_carry_in};
        assign row[17] = {17'b0, sin_carry_in};
        assign row[18] = PRODUCT_CONSTANT;
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(PRODUCT_ROWS, level - 1);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [PRODUCT_WIDTH-1:0] a;
          logic [PRODUCT_WIDTH-1:0] b;
          logic [PRODUCT_WIDTH-1:0] c;
          assign a = g_level[level-1].row[3*group];
          assign b = g_level[level-1].row[3*group+1];
          assign c = g_level[level-1].row[3*group+2];
          assign row[2*group]   = a ^ b ^ c;
          assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (genvar index = 0; index < PREVIOUS % 3; index++) begin : g_pass
          assign row[2*(PREVIOUS/3)+index] = g_level[level-1].row[3*(PREVIOUS/3)+index];
        end
      end
    end
  end

  logic [PRODUCT_WIDTH-1:0] r7_real [4];
  logic [PRODUCT_WIDTH-1:0] r7_imag [4];

  always_ff @(posedge stage_clk[7]) begin
    for (int index = 0; index < 4; index++) begin
      r7_real[index] <= g_part[0].g_level[PRODUCT_LEVELS].row[index];
      r7_imag[index] <= g_part[1].g_level[PRODUCT_LEVELS].row[index];
    end
  end

  // R8 CARRY-SAVE SUM, LOW HALF AND BLOCK SUMS
  // The sum already holds +2^14, so bits [32:15] give the result rounded
  // half up, and a zero low half marks an exact tie. The tie needs no carries,
  // because the low half of a + b is zero exactly when each bit of a ^ b
  // equals the OR of the bits below it. The high half is added in blocks
  // of five bits (three bits at the top) for both carries in, and R9 picks
  // the blocks.
  localparam int BLOCKS      = 3;
  localparam int BLOCK_WIDTH = 5;
  localparam int TOP_WIDTH   = 18 - BLOCKS * BLOCK_WIDTH;

  logic [PRODUCT_WIDTH-1:0] real_partial_sum;
  logic [PRODUCT_WIDTH-1:0] real_partial_carry;
  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imag_partial_sum;
  logic [PRODUCT_WIDTH-1:0] imag_partial_carry;
  logic [PRODUCT_WIDTH-1:0] imag_sum;
  logic [PRODUCT_WIDTH-1:0] imag_carry;
  logic                     r8_real_low_carry;
  logic                     r8_real_tie;
  logic [BLOCK_WIDTH:0]     r8_real_block [BLOCKS][2];   // sum and carry out, for carry in 0 and 1
  logic [TOP_WIDTH-1:0]     r8_real_top [2];
  logic                     r8_imag_low_carry;
  logic                     r8_imag_tie;
  logic [BLOCK_WIDTH:0]     r8_imag_block [BLOCKS][2];
  logic [TOP_WIDTH-1:0]     r8_imag_top [2];

  assign real_partial_sum   = r7_real[0] ^ r7_real[1] ^ r7_real[2];
  assign real_partial_carry = ((r7_real[0] & r7_real[1]) | (r7_real[0] & r7_real[2]) | (r7_real[1] & r7_real[2])) << 1;
  assign real_sum           = real_partial_sum ^ real_partial_carry ^ r7_real[3];
  assign real_carry         = ((real_partial_sum & real_partial_carry) | (real_partial_sum & r7_real[3])
                            | (real_partial_carry & r7_real[3])) << 1;
  assign imag_partial_sum   = r7_imag[0] ^ r7_imag[1] ^ r7_imag[2];
  assign imag_partial_carry = ((r7_imag[0] & r7_imag[1]) | (r7_imag[0] & r7_imag[2]) | (r7_imag[1] & r7_imag[2])) << 1;
  assign imag_sum           = imag_partial_sum ^ imag_partial_carry ^ r7_imag[3];
  assign imag_carry         = ((imag_partial_sum & imag_partial_carry) | (imag_partial_sum & r7_imag[3])
                            | (imag_partial_carry & r7_imag[3])) << 1;

  always_ff @(posedge stage_clk[8]) begin
    r8_real_low_carry <= 1'(({1'b0, real_sum[14:0]} + {1'b0, real_carry[14:0]}) >> 15);
    r8_real_tie       <= (real_sum[14:0] ^ real_carry[14:0]) == {real_sum[13:0] | real_carry[13:0], 1'b0};
    r8_imag_low_carry <= 1'(({1'b0, imag_sum[14:0]} + {1'b0, imag_carry[14:0]}) >> 15);
    r8_imag_tie       <= (imag_sum[14:0] ^ imag_carry[14:0]) == {imag_sum[13:0] | imag_carry[13:0], 1'b0};
    for (int carry_in = 0; carry_in < 2; carry_in++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        r8_real_block[block][carry_in] <= {1'b0, real_sum[15 + BLOCK_WIDTH*block +: BLOCK_WIDTH]}
                                        + {1'b0, real_carry[15 + BLOCK_WIDTH*block +: BLOCK_WIDTH]}
                                        + (BLOCK_WIDTH+1)'(carry_in);
        r8_imag_block[block][carry_in] <= {1'b0, imag_sum[15 + BLOCK_WIDTH*block +: BLOCK_WIDTH]}
                                        + {1'b0, imag_carry[15 + BLOCK_WIDTH*block +: BLOCK_WIDTH]}
                                        + (BLOCK_WIDTH+1)'(carry_in);
      end
      r8_real_top[carry_in] <= real_sum[32 -: TOP_WIDTH] + real_carry[32 -: TOP_WIDTH] + TOP_WIDTH'(carry_in);
      r8_imag_top[carry_in] <= imag_sum[32 -: TOP_WIDTH] + imag_carry[32 -: TOP_WIDTH] + TOP_WIDTH'(carry_in);
    end
  end

  // R9 BLOCK SELECT, TIES TO EVEN AND SATURATION
  // On a tie the half-up result is the odd neighbour whenever it differs
  // from the even one, so clearing its lowest bit gives ties to even.
  logic [BLOCKS:0] real_block_carry;
  logic [BLOCKS:0] imag_block_carry;
  logic [17:0]     real_half_up;
  logic [17:0]     imag_half_up;
  logic [17:0]     real_rounded;
  logic [17:0]     imag_rounded;
  logic            real_high;
  logic            real_low_limit;
  logic            imag_high;
  logic            imag_low_limit;
  logic [15:0]     real_result;
  logic [15:0]     imag_result;
  logic [31:0]     r9_data;

  assign real_block_carry[0] = r8_real_low_carry;
  assign imag_block_carry[0] = r8_imag_low_carry;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    assign {real_block_carry[block+1], real_half_up[BLOCK_WIDTH*block +: BLOCK_WIDTH]}
      = r8_real_block[block][real_block_carry[block]];
    assign {imag_block_carry[block+1], imag_half_up[BLOCK_WIDTH*block +: BLOCK_WIDTH]}
      = r8_imag_block[block][imag_block_carry[block]];
  end

  assign real_half_up[17 -: TOP_WIDTH] = r8_real_top[real_block_carry[BLOCKS]];
  assign imag_half_up[17 -: TOP_WIDTH] = r8_imag_top[imag_block_carry[BLOCKS]];

  assign real_rounded   = {real_half_up[17:1], real_half_up[0] && !r8_real_tie};
  assign imag_rounded   = {imag_half_up[17:1], imag_half_up[0] && !r8_imag_tie};
  assign real_high      = !real_rounded[17] && (real_rounded[16:15] != 2'b00);
  assign real_low_limit = real_rounded[17] && (real_rounded[16:15] != 2'b11);
  assign imag_high      = !imag_rounded[17] && (imag_rounded[16:15] != 2'b00);
  assign imag_low_limit = imag_rounded[17] && (imag_rounded[16:15] != 2'b11);
  assign real_result    = real_high ? 16'h7fff : (real_low_limit ? 16'h8000 : real_rounded[15:0]);
  assign imag_result    = imag_high ? 16'h7fff : (imag_low_limit ? 16'h8000 : imag_rounded[15:0]);

  always_ff @(posedge stage_clk[9]) begin
    r9_data <= {imag_result, real_result};
  end

  assign out_valid = stage_valid[9];
  assign out_data  = r9_data;

endmodule
