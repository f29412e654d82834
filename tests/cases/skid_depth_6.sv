// Bench-only build with skid buffers of six entries, for the skid_phases run
module skid_depth_6;
  scrubbird_tb bench ();
  defparam bench.dut.u_broadcast.SKID_DEPTH = 6;
  defparam bench.dut.u_control.SKID_DEPTH = 6;
endmodule
