// Reset synchronizer: asserts with the pin, releases two clocks after it
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset,
  output logic synchronized
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In test mode the reset follows the pin, so scan controls it directly.
  assign reset = test_mode ? ~reset_n_pin : stage2;

  // The pin sets the synchronizer at once in either mode, so its output covers the domain's
  // reset in both and closes the port handshakes without the test bypass on their paths.
  assign synchronized = stage2;

endmodule
