module eci_stamp (
  input clk,
  input clear,
  output reg [15:0] stamp
);

  always @(posedge clk) begin
    if (clear) begin
      stamp <= 16'd0;
    end else begin
      stamp <= stamp + 16'd1;
    end
  end

endmodule
