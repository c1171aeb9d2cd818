module eci_flag_arb (
  input            clk,
  input            rst_n,

  // west end of the flag stream
  input            stream_valid,
  input            stream_release,
  input      [9:0] stream_dest,
  input      [2:0] stream_owner,

  // one request per cycle into the class table
  output reg       req_valid,
  output reg       req_release,
  output reg [9:0] req_dest,
  output reg [7:0] req_slice
);

  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= stream_valid;
    end
  end

  // owner decoded to the slice mask bit
  always @(posedge clk) begin
    req_release <= stream_release;
    req_dest <= stream_dest;
    for (i = 0; i < 8; i = i + 1) begin
      req_slice[i] <= stream_owner == i[2:0];
    end
  end

endmodule
