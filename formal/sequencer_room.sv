// Room invariants of the bank sequencer, bound into it for the proof in sequencer_room.sby
module sequencer_room_checker (
  input logic       clk,
  input logic       reset,
  input logic       link_up,
  input logic       pop,
  input logic       request,
  input logic       present,
  input logic [3:0] free
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // A pop takes an operand that a read has put in the queue since the last flush, so it never
  // comes with every entry free. The operand queue and the link levels' low time give this.
  always_comb begin
    if (!started) assume (reset);
    if (pop) assume (free < 4'd14);
  end

  always_ff @(posedge clk) begin
    if (started && !reset && link_up) begin
      assert (free <= 4'd14);
      if (request) assert (free != 4'd0);
      assert (!(present && pop && free == 4'd0));
    end
  end

endmodule

bind bank_sequencer sequencer_room_checker u_room_checker (
  .clk     (clk),
  .reset   (reset),
  .link_up (link_up),
  .pop     (pop),
  .request (request),
  .present (present),
  .free    (free)
);
