// Reset synchronizer

module dpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  // Shift in the raw reset. The kit has no flop with an asynchronous reset,
  // so the clock must run while rst_n is low.
  always_ff @(posedge clk) begin
    stage[0] <= rst_n;
    stage[1] <= stage[0];
  end

  assign rst = !stage[1];

endmodule
