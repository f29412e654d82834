// The bench with child A's link level low for two cycles in mid-run, which the link protocol forbids
module level_glitch;
  scrubbird_tb bench ();

  initial begin
    #1500;
    bench.child_a_up = 1'b0;
    #(2.0 * bench.period_ns);
    bench.child_a_up = 1'b1;
  end
endmodule
