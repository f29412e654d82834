// Fronthaul sample bus crossing: two stages, south band then north band.
// The data registers load only with their incoming valid, through clock gates, and the valid
// registers load every cycle. Nothing here is reset, because samples keep flowing through a
// core reset. Each half of the bus has its own gates to suit its own routing corridor.
module fronthaul_crossing (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         first_valid;
  logic [511:0] first_data;
  logic [511:0] second_data_n;

  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid <= first_valid;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic first_clk;
    logic second_clk;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data[256*half +: 256] <= in_data[256*half +: 256];
    end

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    // The kit's flops have an inverted output only, so the second stage holds the complement.
    // Each stage then takes the other's output, and the pins, without an inverter.
    always_ff @(posedge second_clk) begin
      second_data_n[256*half +: 256] <= ~first_data[256*half +: 256];
    end
  end

  assign out_data = ~second_data_n;

endmodule
