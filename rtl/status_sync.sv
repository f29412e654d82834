// Core side of the status snapshot handshake.
// On each new request we take the clear mask offered with it, apply it for one cycle, and in
// the next cycle capture the sticky bits and counters into a holding register and raise the
// acknowledge. The holding register stays unchanged until the request has fallen and risen again.
// After a core reset a request counts only once it has been seen low, so one raised before the
// reset is never served.
module status_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        snapshot_request,
  input  logic [5:0]  clear_offer,
  input  logic [5:0]  sticky,
  input  logic [15:0] mismatch_count,
  input  logic [15:0] drop_count_a,
  input  logic [15:0] drop_count_b,
  output logic        clear_valid,
  output logic [5:0]  clear_mask,
  output logic        snapshot_acknowledge,
  output logic [53:0] snapshot
);

  logic request_seen;
  logic armed;
  logic start;
  logic capture;
  logic snapshot_clk;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (snapshot_request),
    .data_out (request_seen)
  );

  assign start = request_seen & armed & ~snapshot_acknowledge & ~clear_valid & ~capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
      clear_mask <= 6'b0;
      capture <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      clear_valid <= start;
      capture <= clear_valid;
      if (start) begin
        clear_mask <= clear_offer;
      end
      if (capture) begin
        snapshot_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        snapshot_acknowledge <= 1'b0;
      end
    end
  end

  // holding register
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {drop_count_b, drop_count_a, mismatch_count, sticky};
  end

endmodule
