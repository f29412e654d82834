// Core side of the configuration handshake.
// After each core reset we wait for the APB side's acknowledge to be low, raise the request,
// and load the running copy from the held offer once the acknowledge comes back. The copy and
// the loaded flag then stay until the next core reset.
module config_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        load_acknowledge,
  input  logic        apb_reset,
  input  logic [11:0] offer,
  output logic        load_request,
  output logic        loaded,
  output logic [1:0]  role,
  output logic        child_a_enable,
  output logic        child_b_enable,
  output logic        scale,
  output logic [6:0]  batch_size
);

  logic acknowledge_seen;
  logic apb_reset_seen;

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (load_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The APB registers reset synchronously, so until their reset is seen to end here their
  // acknowledge and offer may still hold power-up values. Nothing is requested or loaded until then.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (apb_reset),
    .data_out (apb_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      load_request <= 1'b0;
      loaded <= 1'b0;
      role <= 2'd0;
      child_a_enable <= 1'b0;
      child_b_enable <= 1'b0;
      scale <= 1'b0;
      batch_size <= 7'd64;
    end else if (load_request && acknowledge_seen && !apb_reset_seen) begin
      load_request <= 1'b0;
      loaded <= 1'b1;
      role <= offer[1:0];
      child_a_enable <= offer[2];
      child_b_enable <= offer[3];
      scale <= offer[4];
      batch_size <= offer[11:5];
    end else if (!loaded && !load_request && !acknowledge_seen && !apb_reset_seen) begin
      load_request <= 1'b1;
    end
  end

endmodule
