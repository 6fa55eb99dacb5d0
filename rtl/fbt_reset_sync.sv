// Reset synchronizer with asynchronous assertion and synchronous release.
module fbt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // Asserted asynchronously so that the domain resets without a running clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Scan bypass
  assign rst = test_mode ? !reset_n : stages[1];

endmodule
