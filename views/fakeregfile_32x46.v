// Behavioural model of the kit's fakeregfile_32x46: one write port on wclk and
// one read port on rclk. A write replaces the bits that wmask_in selects; the
// kit's own model ORs the data in and has ports that do not match its LEF.
// A read of the word being written in the same edge returns the old word, and
// rdata_out holds its value while ren_in is low.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
