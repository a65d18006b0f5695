// One domain's copy of one reset pin: two stages without an asynchronous
// clear, so the reset goes down, as it comes up, at one edge of clk for every
// flop that reads rst_n_out. The block's flops reset synchronously with their
// clocks running (integration notes, Resets), so an asynchronous clear would
// only let the fall land anywhere in the receiving clock's cycle.
module srch_reset_edge (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // bypass in test so the reset pin is directly controllable
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
