module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // same word written on the read edge: written bits read as unknown
  wire collide = wen_in & (waddr_in == raddr_in);
  wire [63:0] unknown_bits = collide ? wmask_in : 64'b0;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~unknown_bits) | (unknown_bits & 64'bx);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
