// Broadcast path from the parent downlink to the three downstream skid buffers.
// The parent's flit is registered at the north edge (R1) and again at the centre (R2). At the
// root the sum register takes the place of R2 as the source. Each skid buffer's output register
// is the third stage, at its own edge; a disabled child's buffer receives nothing.
module broadcast #(
  parameter int SKID_DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              root,
  input  logic                              enable_a,
  input  logic                              enable_b,
  input  logic                              parent_valid,
  input  logic [279:0]                      parent_flit,
  input  logic                              parent_ready,
  input  logic                              sum_valid,
  input  logic [279:0]                      sum_flit,
  output logic                              a_valid,
  output logic [279:0]                      a_flit,
  input  logic                              a_ready,
  output logic                              b_valid,
  output logic [279:0]                      b_flit,
  input  logic                              b_ready,
  output logic                              det_valid,
  output logic [279:0]                      det_flit,
  input  logic                              det_ready,
  output logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_a,
  output logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_b,
  output logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_det
);

  logic         parent_valid_seen;
  logic         parent_ready_seen;
  logic         edge_valid;
  logic [279:0] edge_flit;
  logic         edge_clk;
  logic         centre_valid;
  logic [279:0] centre_flit;
  logic         centre_clk;
  logic         source_valid;
  logic [279:0] source_flit;

  // north edge register (R1)
  always_ff @(posedge clk) begin
    if (reset) begin
      parent_valid_seen <= 1'b0;
      parent_ready_seen <= 1'b0;
    end else begin
      parent_valid_seen <= parent_valid;
      parent_ready_seen <= parent_ready;
    end
  end

  assign edge_valid = parent_valid_seen & parent_ready_seen;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (parent_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_flit <= parent_flit;
  end

  // centre register (R2)
  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= edge_valid;
    end
  end

  clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (edge_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_flit <= edge_flit;
  end

  // source select
  assign source_valid = root ? sum_valid : centre_valid;
  assign source_flit = root ? sum_flit : centre_flit;

  // skid buffers
  skid_buffer #(
    .DEPTH (SKID_DEPTH)
  ) u_skid_a (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (source_valid & enable_a),
    .in_flit   (source_flit),
    .out_ready (a_ready),
    .out_valid (a_valid),
    .out_flit  (a_flit),
    .occupancy (occupancy_a)
  );

  skid_buffer #(
    .DEPTH (SKID_DEPTH)
  ) u_skid_b (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (source_valid & enable_b),
    .in_flit   (source_flit),
    .out_ready (b_ready),
    .out_valid (b_valid),
    .out_flit  (b_flit),
    .occupancy (occupancy_b)
  );

  skid_buffer #(
    .DEPTH (SKID_DEPTH)
  ) u_skid_det (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (source_valid),
    .in_flit   (source_flit),
    .out_ready (det_ready),
    .out_valid (det_valid),
    .out_flit  (det_flit),
    .occupancy (occupancy_det)
  );

endmodule
