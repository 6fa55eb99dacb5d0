// Register file macros reduced to what their pins show, for mutant equivalence proofs.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Read data is cut loose and becomes an input shared by both designs, so
  // the proof holds for any content and any read-during-write outcome.
  (* keep *) logic [63:0] free_read_data;
  (* keep *) logic [1:0]   observed_clocks;
  (* keep *) logic [6:0]   observed_read;
  (* keep *) logic [134:0] observed_write;

  assign rdata_out = free_read_data;
  assign observed_clocks = {rclk, wclk};
  assign observed_read = ren_in ? {1'b1, raddr_in} : '0;
  assign observed_write = wen_in ? {1'b1, waddr_in, wdata_in & wmask_in, wmask_in} : '0;

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  (* keep *) logic [63:0] free_read_data;
  (* keep *) logic [1:0]   observed_clocks;
  (* keep *) logic [7:0]   observed_read;
  (* keep *) logic [135:0] observed_write;

  assign rdata_out = free_read_data;
  assign observed_clocks = {rclk, wclk};
  assign observed_read = ren_in ? {1'b1, raddr_in} : '0;
  assign observed_write = wen_in ? {1'b1, waddr_in, wdata_in & wmask_in, wmask_in} : '0;

endmodule
