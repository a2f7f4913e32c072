module fakeregfile_128x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 128,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                  wclk,
  input  logic [ADDR_WIDTH-1:0] waddr_in,
  input  logic                  wen_in,
  input  logic [BITS-1:0]       wdata_in,
  input  logic [BITS-1:0]       wmask_in,
  input  logic                  rclk,
  input  logic [ADDR_WIDTH-1:0] raddr_in,
  input  logic                  ren_in,
  output logic [BITS-1:0]       rdata_out
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // masked write on the write clock
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < WORD_DEPTH; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read data registered on the read clock, unknown without a read
  always_ff @(posedge rclk) begin
    if (ren_in && !$isunknown(raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
