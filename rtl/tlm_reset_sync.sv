// Reset synchronizer with asynchronous assertion and synchronous release.
module tlm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // Scan shift takes the reset straight from the port
  assign rst_out_n = test_mode ? rst_in_n : stage[2];

endmodule
