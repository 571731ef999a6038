// Core side of the control channel: command execution, configuration copies and counters.
module fdr_core_ctrl #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_rst_n,

  // COMMAND CHANNEL
  input  logic                command_request,   // synchronized req and no ack
  input  logic [1:0]          command_op,        // hclk-domain command registers
  input  logic                command_enable,
  input  logic [31:0]         command_data,
  input  logic [7:0]          command_index,
  input  logic [1:0]          command_lane,
  input  logic                command_all,
  output logic                command_done,
  output logic [31:0]         answer_data,
  output logic                answer_error,

  // STATUS TO THE FABRIC
  output logic                core_in_reset,
  output logic                core_idle_flag,
  output logic                restart,

  // CONFIGURATION
  output logic                enable,
  output logic [31:0]         drift,

  // DATAPATH
  input  logic                core_idle,         // delay FIFO, R1..R9 and eq link empty
  input  logic                inc_slip_inserted,
  input  logic                inc_slip_deleted,
  input  logic                inc_overflow,
  input  logic                inc_framing,
  output logic                table_busy,
  output logic                table_valid,       // one cycle per command
  output logic                table_write,
  output logic [LANES-1:0]    table_lanes,
  output logic [7:0]          table_index,
  output logic [31:0]         table_wdata,
  input  logic                table_rvalid,      // one cycle per read command
  input  logic [32*LANES-1:0] table_rdata
);

  localparam logic [1:0] OP_CONFIG       = 2'd0;
  localparam logic [1:0] OP_TABLE_WRITE  = 2'd1;
  localparam logic [1:0] OP_TABLE_READ   = 2'd2;
  localparam logic [1:0] OP_COUNTER_READ = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ISSUE,
    READ_WAIT
  } core_state_t;

  core_state_t state;
  logic [1:0]  op;
  logic [7:0]  index;
  logic [1:0]  lane;
  logic        all;

  // DECODE
  logic is_config;
  logic is_table;
  logic is_counter;
  logic lane_missing;
  logic table_go;
  logic decode;

  assign decode = (state == DECODE) && command_request;
  assign is_config = (op == OP_CONFIG);
  assign is_table = (op == OP_TABLE_WRITE) || (op == OP_TABLE_READ);
  assign is_counter = (op == OP_COUNTER_READ);
  assign lane_missing = (32'(lane) >= LANES) && !(all && (op == OP_TABLE_WRITE));
  assign table_go = decode && is_table && !restart && !enable && core_idle && !lane_missing;

  // COUNTERS
  // Each counter is four 8-bit parts, so that no carry runs through more than
  // eight bits in one cycle. A part counts with the increment when every part
  // below it is all ones, which registered flags tell one increment ahead.
  logic [3:0]  counter_increment;
  logic [31:0] counter_value [4];           // slips inserted, slips deleted, overflow beats, framing errors

  assign counter_increment = {inc_framing, inc_overflow, inc_slip_deleted, inc_slip_inserted};

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [7:0] part [4];
    logic [2:0] part_full;                  // part is all ones
    logic [3:0] part_count;

    assign part_count[0] = counter_increment[counter];
    assign part_count[1] = counter_increment[counter] && part_full[0];
    assign part_count[2] = counter_increment[counter] && (&part_full[1:0]);
    assign part_count[3] = counter_increment[counter] && (&part_full[2:0]);

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!core_rst_n)
          part[slot] <= 8'd0;
        else if (part_count[slot])
          part[slot] <= part[slot] + 8'd1;
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (!core_rst_n)
          part_full[slot] <= 1'b0;
        else if (part_count[slot])
          part_full[slot] <= part[slot] == 8'hfe;
      end
    end

    assign counter_value[counter] = {part[3], part[2], part[1], part[0]};
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      restart <= 1'b1;
      enable <= 1'b0;
      drift <= 32'd0;
      table_valid <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      table_valid <= table_go;

      case (state)
        IDLE: begin
          if (command_request) begin
            state <= DECODE;
          end
        end

        // A request withdrawn by a fabric reset is dropped here
        DECODE: begin
          if (table_go) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end

        ISSUE: begin
          if (table_write) begin
            state <= IDLE;
          end else begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (table_rvalid) begin
            state <= IDLE;
          end
        end
      endcase

      if (decode && is_config) begin
        restart <= 1'b0;
        enable <= command_enable;
        drift <= command_data;
      end

      if (table_go) begin
        table_busy <= 1'b1;
      end else if (command_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // Command copy, taken with the request
  always_ff @(posedge clk) begin
    if ((state == IDLE) && command_request) begin
      op <= command_op;
      index <= command_index;
      lane <= command_lane;
      all <= command_all;
    end
  end

  // Table command
  always_ff @(posedge clk) begin
    if (table_go) begin
      table_write <= (op == OP_TABLE_WRITE);
      table_index <= index;
      table_wdata <= command_data;
      for (int j = 0; j < LANES; j++) begin
        table_lanes[j] <= (32'(lane) == j) || (all && (op == OP_TABLE_WRITE));
      end
    end
  end

  // ANSWER
  logic [31:0] counter_word;
  logic [31:0] lane_word;

  assign counter_word = counter_value[index[1:0]];

  always_comb begin
    lane_word = 32'd0;
    for (int j = 0; j < LANES; j++) begin
      lane_word = lane_word | (table_lanes[j] ? table_rdata[32*j +: 32] : 32'd0);
    end
  end

  always_comb begin
    command_done = 1'b0;
    answer_data = 32'd0;
    answer_error = 1'b0;
    if (decode && !table_go) begin
      command_done = 1'b1;
      answer_error = !is_config && (restart || is_table);
      if (is_counter) begin
        answer_data = counter_word;
      end
    end
    if ((state == ISSUE) && table_write) begin
      command_done = 1'b1;
    end
    if ((state == READ_WAIT) && table_rvalid) begin
      command_done = 1'b1;
      answer_data = lane_word;
    end

    // No answer at an edge that resets the core. The ack has no reset and the
    // table is not clocked in reset, so an answer here would end a write OKAY
    // without storing it. The restart flag answers the request with ERROR.
    if (!core_rst_n) begin
      command_done = 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n;
    core_idle_flag <= !enable && core_idle;
  end

endmodule
