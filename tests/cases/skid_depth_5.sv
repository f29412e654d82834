// Bench-only build with skid buffers of five entries, for the skid depth runs
module skid_depth_5;
  scrubbird_tb bench ();
  defparam bench.dut.u_broadcast.SKID_DEPTH = 5;
  defparam bench.dut.u_control.SKID_DEPTH = 5;
endmodule
