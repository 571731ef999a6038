// Ring buffer store of one sample lane, two samples a word.
module fdr_ring_ram #(
  parameter int LANES = 4
) (
  // WRITE PORT
  input  logic                           wclk,        // gated by the caller
  input  logic                           write,
  input  logic [$clog2(512/LANES)-1:0]   write_addr,  // word address
  input  logic                           write_half,  // 1 selects bits [63:32]
  input  logic [31:0]                    write_data,

  // READ PORT
  input  logic                           rclk,        // gated by the caller, no edge while stalled
  input  logic                           read,
  input  logic [$clog2(512/LANES)-1:0]   read_addr,
  output logic [63:0]                    read_data
);

  localparam int ADDR_BITS = $clog2(512 / LANES);

  logic [63:0] word_data;
  logic [63:0] word_mask;

  assign word_data = {write_data, write_data};
  assign word_mask = {{32{write_half}}, {32{!write_half}}};

  if (LANES == 4) begin : g_one_macro

    fakeregfile_128x64 u_ram (
      .wclk      (wclk),
      .wen_in    (write),
      .waddr_in  (write_addr),
      .wdata_in  (word_data),
      .wmask_in  (word_mask),
      .rclk      (rclk),
      .ren_in    (read),
      .raddr_in  (read_addr),
      .rdata_out (read_data)
    );

  end else if (LANES == 2) begin : g_two_macros

    logic [63:0] bank_data [2];
    logic        read_bank;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic bank_write;
      logic bank_read;

      assign bank_write = write && (write_addr[ADDR_BITS-1] == 1'(bank));
      assign bank_read  = read && (read_addr[ADDR_BITS-1] == 1'(bank));

      fakeregfile_128x64 u_ram (
        .wclk      (wclk),
        .wen_in    (bank_write),
        .waddr_in  (write_addr[ADDR_BITS-2:0]),
        .wdata_in  (word_data),
        .wmask_in  (word_mask),
        .rclk      (rclk),
        .ren_in    (bank_read),
        .raddr_in  (read_addr[ADDR_BITS-2:0]),
        .rdata_out (bank_data[bank])
      );
    end

    // Bank select follows the read clock, so it holds with the macro output.
    always_ff @(posedge rclk) begin
      read_bank <= read_addr[ADDR_BITS-1];
    end

    assign read_data = read_bank ? bank_data[1] : bank_data[0];

  end

endmodule
