// Room invariants of the bank sequencer, bound into it for the proof in sequencer_room.sby
module sequencer_room_checker #(
  parameter int QUEUE_DEPTH = 13
) (
  input logic                                 clk,
  input logic                                 reset,
  input logic                                 link_up,
  input logic                                 pop,
  input logic                                 request,
  input logic                                 present,
  input logic [$clog2(QUEUE_DEPTH + 1) - 1:0] free
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] ALL_FREE = COUNT_WIDTH'(QUEUE_DEPTH);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // While the link is up, a pop takes an operand that a read has put in the queue since the last
  // flush, so it never comes with every entry free. The proof in queue_occupancy.sby shows this
  // from the core's claims and pops, given the link levels' low time.
  always_comb begin
    if (!started) assume (reset);
    if (pop && link_up && !reset) assume (free != ALL_FREE);
  end

  always_ff @(posedge clk) begin
    if (started && !reset && link_up) begin
      assert (free <= ALL_FREE);
      if (request) assert (free != '0);
      assert (!(present && pop && free == '0));
    end
  end

endmodule

bind bank_sequencer sequencer_room_checker #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) u_room_checker (
  .clk     (clk),
  .reset   (reset),
  .link_up (link_up),
  .pop     (pop),
  .request (request),
  .present (present),
  .free    (free)
);
