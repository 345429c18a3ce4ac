// Two-stage synchronizer for the asynchronous reset pin.
module rdu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // plain flops: no scan flop of the kit has an asynchronous reset, so assertion is also taken through the two stages
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
