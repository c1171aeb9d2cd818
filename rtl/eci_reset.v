module eci_reset (
  input  clk,
  input  egr_clk,
  input  rst_n,
  input  egr_rst_n,
  output core_rst_clk_n,
  output band_core_rst_clk_n,
  output band_core_rst_egr_n,
  output band_egr_rst_clk_n,
  output band_egr_rst_egr_n
);

  wire core_sync_clk;
  wire core_sync_egr;
  wire egr_sync_clk;
  wire egr_sync_egr;

  reg [2:0] core_pipe_clk;
  reg [2:0] core_pipe_egr;
  reg [2:0] egr_pipe_clk;
  reg [2:0] egr_pipe_egr;
  reg       core_local_clk;

  // synchronizers, the raw reset is their data
  eci_sync #(.WIDTH(1)) u_sync_core_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_clk)
  );

  eci_sync #(.WIDTH(1)) u_sync_core_egr (
    .clk   (egr_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_egr)
  );

  eci_sync #(.WIDTH(1)) u_sync_egr_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (egr_rst_n),
    .q     (egr_sync_clk)
  );

  eci_sync #(.WIDTH(1)) u_sync_egr_egr (
    .clk   (egr_clk),
    .rst_n (1'b1),
    .d     (egr_rst_n),
    .q     (egr_sync_egr)
  );

  // first three pipeline flops, the fourth sits in each band stage
  always @(posedge clk) begin
    core_pipe_clk <= {core_pipe_clk[1:0], core_sync_clk};
    egr_pipe_clk <= {egr_pipe_clk[1:0], egr_sync_clk};
  end

  always @(posedge egr_clk) begin
    core_pipe_egr <= {core_pipe_egr[1:0], core_sync_egr};
    egr_pipe_egr <= {egr_pipe_egr[1:0], egr_sync_egr};
  end

  // fourth flop for the west block, so it leaves reset with the slices
  always @(posedge clk) begin
    core_local_clk <= core_pipe_clk[2];
  end

  assign core_rst_clk_n = core_local_clk;
  assign band_core_rst_clk_n = core_pipe_clk[2];
  assign band_core_rst_egr_n = core_pipe_egr[2];
  assign band_egr_rst_clk_n = egr_pipe_clk[2];
  assign band_egr_rst_egr_n = egr_pipe_egr[2];

endmodule
