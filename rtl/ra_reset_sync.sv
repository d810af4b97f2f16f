// Reset synchronizer: asynchronous assertion, release after two clock edges
module ra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the reset tree follows the pin, so shifted data can never reset the chains
  assign rst_n_sync = test_mode ? rst_n : stages[1];

endmodule
