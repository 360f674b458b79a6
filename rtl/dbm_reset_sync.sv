// Reset synchronizer with synchronous assertion and release
module dbm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] meta;
  logic [1:0] settle;

  // first two stages clear asynchronously
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  // Two plain stages make the assertion synchronous too, so logic outside this reset
  // that samples it never sees it change in the middle of a cycle.
  always_ff @(posedge clk) begin
    settle <= {settle[0], meta[1]};
  end

  // scan shift holds reset released
  assign rst_n = settle[1] | test_mode;

endmodule
