// Bench-only build with operand queues of 12 entries, for the workload run
module queue_depth_12;
  scrubbird_tb bench ();
  defparam bench.dut.u_child_a.QUEUE_DEPTH = 12;
  defparam bench.dut.u_child_b.QUEUE_DEPTH = 12;
endmodule
