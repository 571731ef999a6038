// Four-phase command handshake between the fabric and the core.
module fdr_cdc (
  // FABRIC
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        config_write,
  input  logic        ctrl_enable,
  input  logic [31:0] drift,
  input  logic        access_request,
  input  logic [1:0]  access_op,
  input  logic [7:0]  access_index,
  input  logic [1:0]  access_lane,
  input  logic        access_all,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        status_core_reset,
  output logic        status_core_idle,
  output logic        status_busy,

  // CORE
  input  logic        clk,
  input  logic        core_in_reset,    // core flops, synchronized here
  input  logic        core_idle_flag,
  input  logic        core_restart,
  output logic        command_request,
  output logic [1:0]  command_op,       // command registers, hclk domain, stable while command_request
  output logic        command_enable,
  output logic [31:0] command_data,
  output logic [7:0]  command_index,
  output logic [1:0]  command_lane,
  output logic        command_all,
  input  logic        command_done,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  localparam logic [1:0] OP_CONFIG = 2'd0;

  logic        req;
  logic        req_synced;
  logic        ack;
  logic        ack_synced;
  logic [31:0] answer_word;
  logic        answer_refused;
  logic        restart_synced;
  logic        reset_synced;
  logic        idle_synced;

  // FABRIC SYNCHRONIZERS
  // These have no reset, so that after a fabric reset the ack still shows the core's real level.

  fdr_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_synced)
  );

  fdr_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (hclk),
    .d   ({core_restart, core_in_reset, core_idle_flag}),
    .q   ({restart_synced, reset_synced, idle_synced})
  );

  // FABRIC STATE MACHINE
  typedef enum logic [1:0] {
    HOLD,
    IDLE,
    BUSY
  } fabric_state_t;

  fabric_state_t state;
  logic [3:0]    hold_count;
  logic          dirty;
  logic          sending_access;
  logic          done;
  logic          error;
  logic [31:0]   rdata;

  logic can_send;
  logic send_config;
  logic send_access;
  logic refuse_access;
  logic answer_taken;
  logic abort;

  assign can_send = hresetn && (state == IDLE) && !done && !ack_synced && !reset_synced;
  assign send_config = can_send && (dirty || restart_synced);
  assign send_access = can_send && !(dirty || restart_synced) && access_request;
  assign refuse_access = (state == IDLE) && !done && reset_synced && access_request;
  assign answer_taken = (state == BUSY) && ack_synced;
  assign abort = (state == BUSY) && !ack_synced && reset_synced;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= HOLD;
      hold_count <= 4'd0;
      req <= 1'b0;
      dirty <= 1'b1;
      sending_access <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      hold_count <= 4'd0;

      case (state)
        HOLD: begin
          hold_count <= hold_count + 4'd1;
          if (hold_count == 4'd15) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (send_config || send_access) begin
            state <= BUSY;
            req <= 1'b1;
            sending_access <= send_access;
          end
          if (refuse_access) begin
            done <= 1'b1;
            error <= 1'b1;
          end
        end

        BUSY: begin
          if (answer_taken) begin
            state <= IDLE;
            req <= 1'b0;
            done <= sending_access;
            error <= answer_refused;
          end else if (abort) begin
            state <= HOLD;
            req <= 1'b0;
            done <= sending_access;
            error <= 1'b1;
          end
        end

        default: begin
          state <= HOLD;
          req <= 1'b0;
        end
      endcase

      if (config_write) begin
        dirty <= 1'b1;
      end else if (send_config) begin
        dirty <= 1'b0;
      end
    end
  end

  // Command registers, loaded only while req is low
  always_ff @(posedge hclk) begin
    if (send_config) begin
      command_op <= OP_CONFIG;
      command_enable <= ctrl_enable;
      command_data <= drift;
    end else if (send_access) begin
      command_op <= access_op;
      command_data <= access_wdata;
      command_index <= access_index;
      command_lane <= access_lane;
      command_all <= access_all;
    end
  end

  // Answer, taken only with the synchronized ack
  always_ff @(posedge hclk) begin
    if (answer_taken) begin
      rdata <= answer_word;
    end
  end

  assign access_done = done;
  assign access_error = error;
  assign access_rdata = rdata;

  assign status_core_reset = reset_synced;
  assign status_core_idle = idle_synced;
  assign status_busy = (state != IDLE) || ack_synced || dirty || restart_synced;

  // CORE SIDE
  fdr_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // The ack has no reset, so that a core reset after ack rose cannot make the core answer the same request
  // again and rewrite the answer while the fabric takes it. It falls once the core sees req low.
  always_ff @(posedge clk) begin
    if (command_done) begin
      ack <= 1'b1;
    end else if (!req_synced) begin
      ack <= 1'b0;
    end
  end

  // Answer, written as ack rises
  always_ff @(posedge clk) begin
    if (command_done) begin
      answer_word <= answer_data;
      answer_refused <= answer_error;
    end
  end

  assign command_request = req_synced && !ack;

endmodule
