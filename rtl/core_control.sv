// Sequencing of the local port and broadcast source, and the core's status.
// The local port is offered a slot when the configuration is loaded, every enabled child holds
// an operand not yet claimed, and either the uplink holds a credit for a new batch or, at the
// root, every enabled skid buffer has room. A transfer claims one operand per enabled child,
// which is popped into the operand stage a cycle later. Sticky bits and saturating counters
// live here, and an event in the cycle of a clear wins.
module core_control #(
  parameter int SKID_DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              loaded,
  input  logic [1:0]                        role,
  input  logic                              child_a_enable,
  input  logic                              child_b_enable,
  input  logic [6:0]                        batch_size,
  input  logic                              loc_in_valid,
  input  logic                              local_valid,
  input  logic [4:0]                        spare_a,
  input  logic [4:0]                        spare_b,
  input  logic                              uplink_up,
  input  logic [1:0]                        credits,
  input  logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_a,
  input  logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_b,
  input  logic [$clog2(SKID_DEPTH+1)-1:0]   occupancy_det,
  input  logic                              mismatch_event,
  input  logic                              drop_a,
  input  logic                              drop_b,
  input  logic                              lost_a,
  input  logic                              lost_b,
  input  logic                              parent_lost,
  input  logic                              clear_valid,
  input  logic [5:0]                        clear_mask,
  output logic                              root,
  output logic                              enable_a,
  output logic                              enable_b,
  output logic                              loc_in_ready,
  output logic                              par_dn_ready,
  output logic                              claim_a,
  output logic                              claim_b,
  output logic                              pop_a,
  output logic                              pop_b,
  output logic                              spend,
  output logic [5:0]                        sticky,
  output logic [15:0]                       mismatch_count,
  output logic [15:0]                       drop_count_a,
  output logic [15:0]                       drop_count_b
);

  localparam logic [1:0] ROLE_LEAF = 2'd0;
  localparam logic [1:0] ROLE_ROOT = 2'd2;
  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH + 1);
  // A decision leaves room for P + 2 flits: the P stage flits (3 at the root, 2 from the
  // downlink), the flit at the port and the admitted flit. Its occupancy counts all others.
  localparam logic [COUNT_WIDTH-1:0] ROOT_LIMIT = COUNT_WIDTH'(SKID_DEPTH - 5);
  localparam logic [COUNT_WIDTH-1:0] PARENT_LIMIT = COUNT_WIDTH'(SKID_DEPTH - 4);

  logic        has_children;
  logic        transfer;
  logic [5:0]  slot;
  logic        batch_start;
  logic        batch_end;
  logic        next_starts_batch;
  logic        operand_a_ok;
  logic        operand_b_ok;
  logic        credit_ok;
  logic        root_room;
  logic        parent_room;
  logic [5:0]  events;
  logic [5:0]  clears;
  logic [2:0]  count_events;
  logic [2:0]  count_clears;
  logic [15:0] counts [3];

  // roles
  assign root = loaded & (role == ROLE_ROOT);
  assign has_children = loaded & (role != ROLE_LEAF);
  assign enable_a = has_children & child_a_enable;
  assign enable_b = has_children & child_b_enable;

  // claims and pops
  assign transfer = loc_in_valid & loc_in_ready;
  assign claim_a = transfer & enable_a;
  assign claim_b = transfer & enable_b;
  assign pop_a = local_valid & enable_a;
  assign pop_b = local_valid & enable_b;

  // local slot counter
  assign batch_start = (slot == 6'd0);
  assign batch_end = ({1'b0, slot} == (batch_size - 7'd1));
  assign next_starts_batch = transfer ? batch_end : batch_start;
  assign spend = transfer & batch_start & ~root;

  // A parent link that drops in mid-batch must not let the rest of that batch out without a
  // credit, so the batch position restarts while the link is down.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 6'd0;
    end else if (~root & ~uplink_up) begin
      slot <= 6'd0;
    end else if (transfer) begin
      slot <= batch_end ? 6'd0 : slot + 6'd1;
    end
  end

  // ready conditions, each counting a transfer in this cycle
  assign operand_a_ok = ~enable_a | (spare_a >= 5'd2) | ((spare_a == 5'd1) & ~transfer);
  assign operand_b_ok = ~enable_b | (spare_b >= 5'd2) | ((spare_b == 5'd1) & ~transfer);
  assign credit_ok = uplink_up & (~next_starts_batch | (credits >= 2'd2) | ((credits == 2'd1) & ~spend));
  assign root_room = (occupancy_det <= ROOT_LIMIT) & (~enable_a | (occupancy_a <= ROOT_LIMIT)) & (~enable_b | (occupancy_b <= ROOT_LIMIT));
  assign parent_room = (occupancy_det <= PARENT_LIMIT) & (~enable_a | (occupancy_a <= PARENT_LIMIT)) & (~enable_b | (occupancy_b <= PARENT_LIMIT));

  always_ff @(posedge clk) begin
    if (reset) begin
      loc_in_ready <= 1'b0;
      par_dn_ready <= 1'b0;
    end else begin
      loc_in_ready <= loaded & operand_a_ok & operand_b_ok & (root ? root_room : credit_ok);
      par_dn_ready <= loaded & ~root & parent_room;
    end
  end

  // sticky bits
  assign events = {parent_lost, lost_b, lost_a, drop_b, drop_a, mismatch_event};
  assign clears = clear_valid ? clear_mask : 6'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 6'b0;
    end else begin
      sticky <= (sticky & ~clears) | events;
    end
  end

  // saturating counters
  assign count_events = {drop_b, drop_a, mismatch_event};
  assign count_clears = clears[2:0];

  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counts[i] <= 16'd0;
      end else if (count_events[i]) begin
        if (count_clears[i]) begin
          counts[i] <= 16'd1;
        end else if (counts[i] != 16'hffff) begin
          counts[i] <= counts[i] + 16'd1;
        end
      end else if (count_clears[i]) begin
        counts[i] <= 16'd0;
      end
    end
  end

  assign mismatch_count = counts[0];
  assign drop_count_a = counts[1];
  assign drop_count_b = counts[2];

endmodule
