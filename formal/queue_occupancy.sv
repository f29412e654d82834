// Both child receive paths without their SRAMs and header tables, driven by the core's own control
module queue_occupancy #(
  parameter int QUEUE_DEPTH = 13,
  parameter int LEVEL_LOW_MIN = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         load_acknowledge,
  input  logic [11:0]  offer,
  input  logic         loc_in_valid,
  input  logic [279:0] loc_in_flit,
  input  logic [1:0]   up_valid,
  input  logic [279:0] up_flit [2],
  input  logic [1:0]   up_sender_up,
  input  logic [255:0] bank0_rdata [2],
  input  logic [255:0] bank1_rdata [2],
  input  logic [23:0]  read_header [2],
  input  logic         uplink_up,
  input  logic [1:0]   credits,
  input  logic [2:0]   occupancy_a,
  input  logic [2:0]   occupancy_b,
  input  logic [2:0]   occupancy_det
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] ALL_FREE = COUNT_WIDTH'(QUEUE_DEPTH);

  logic         load_request;
  logic         loaded;
  logic [1:0]   role;
  logic         child_a_enable;
  logic         child_b_enable;
  logic         scale;
  logic [6:0]   batch_size;
  logic         root;
  logic         loc_in_ready;
  logic         par_dn_ready;
  logic         spend;
  logic [5:0]   sticky;
  logic [15:0]  mismatch_count;
  logic [15:0]  drop_count_a;
  logic [15:0]  drop_count_b;
  logic         local_valid;
  logic [279:0] local_flit;
  logic [1:0]   enable;
  logic [1:0]   claim;
  logic [1:0]   pop;
  logic [4:0]   spare [2];
  logic [1:0]   link_up;
  logic [1:0]   fill;

  // core side, as in the top level
  config_sync u_config (
    .clk              (clk),
    .reset            (reset),
    .load_acknowledge (load_acknowledge),
    .offer            (offer),
    .load_request     (load_request),
    .loaded           (loaded),
    .role             (role),
    .child_a_enable   (child_a_enable),
    .child_b_enable   (child_b_enable),
    .scale            (scale),
    .batch_size       (batch_size)
  );

  // The event and clear inputs drive only the sticky bits and counters.
  core_control u_control (
    .clk            (clk),
    .reset          (reset),
    .loaded         (loaded),
    .role           (role),
    .child_a_enable (child_a_enable),
    .child_b_enable (child_b_enable),
    .batch_size     (batch_size),
    .loc_in_valid   (loc_in_valid),
    .local_valid    (local_valid),
    .spare_a        (spare[0]),
    .spare_b        (spare[1]),
    .uplink_up      (uplink_up),
    .credits        (credits),
    .occupancy_a    (occupancy_a),
    .occupancy_b    (occupancy_b),
    .occupancy_det  (occupancy_det),
    .mismatch_event (1'b0),
    .drop_a         (1'b0),
    .drop_b         (1'b0),
    .lost_a         (1'b0),
    .lost_b         (1'b0),
    .parent_lost    (1'b0),
    .clear_valid    (1'b0),
    .clear_mask     (6'b0),
    .root           (root),
    .enable_a       (enable[0]),
    .enable_b       (enable[1]),
    .loc_in_ready   (loc_in_ready),
    .par_dn_ready   (par_dn_ready),
    .claim_a        (claim[0]),
    .claim_b        (claim[1]),
    .pop_a          (pop[0]),
    .pop_b          (pop[1]),
    .spend          (spend),
    .sticky         (sticky),
    .mismatch_count (mismatch_count),
    .drop_count_a   (drop_count_a),
    .drop_count_b   (drop_count_b)
  );

  local_ingress u_local (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .in_valid   (loc_in_valid),
    .in_flit    (loc_in_flit),
    .in_ready   (loc_in_ready),
    .flit_valid (local_valid),
    .flit       (local_flit)
  );

  // configuration loaded at most once after each core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  always_ff @(posedge clk) begin
    if (started && !reset) begin
      assert (!(loaded && load_request));
    end
  end

  for (genvar child = 0; child < 2; child++) begin : g_child
    logic         up_credit;
    logic         up_receiver_up;
    logic         drop_event;
    logic         lost_event;
    logic [5:0]   last_addr;
    logic         write;
    logic [1:0]   write_batch;
    logic         write_bank;
    logic [5:0]   write_addr;
    logic [1:0]   next_batch;
    logic [5:0]   next_addr;
    logic [255:0] write_payload;
    logic [23:0]  write_header;
    logic [1:0]   complete_batch;
    logic [5:0]   complete_addr;
    logic [1:0]   final_batch;
    logic [5:0]   final_addr;
    logic         bank0_ce;
    logic         bank0_we;
    logic [5:0]   bank0_addr;
    logic         bank1_ce;
    logic         bank1_we;
    logic [5:0]   bank1_addr;
    logic         read_bank;
    logic [5:0]   read_addr;
    logic         fill_bank;
    logic [255:0] head_payload;
    logic [23:0]  head_header;

    // receive path, as in child_port
    child_ingress u_ingress (
      .clk            (clk),
      .reset          (reset),
      .enable         (enable[child]),
      .batch_size     (batch_size),
      .up_valid       (up_valid[child]),
      .up_flit        (up_flit[child]),
      .up_sender_up   (up_sender_up[child]),
      .grant          (up_credit),
      .up_receiver_up (up_receiver_up),
      .link_up        (link_up[child]),
      .drop_event     (drop_event),
      .lost_event     (lost_event),
      .last_addr      (last_addr),
      .write          (write),
      .write_batch    (write_batch),
      .write_bank     (write_bank),
      .write_addr     (write_addr),
      .next_batch     (next_batch),
      .next_addr      (next_addr),
      .write_payload  (write_payload),
      .write_header   (write_header)
    );

    arrival_tracker u_tracker (
      .clk            (clk),
      .reset          (reset),
      .link_up        (link_up[child]),
      .write          (write),
      .write_type     (write_header[23]),
      .write_batch    (write_batch),
      .write_addr     (write_addr),
      .next_batch     (next_batch),
      .next_addr      (next_addr),
      .complete_batch (complete_batch),
      .complete_addr  (complete_addr),
      .final_batch    (final_batch),
      .final_addr     (final_addr)
    );

    bank_sequencer #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_sequencer (
      .clk            (clk),
      .reset          (reset),
      .link_up        (link_up[child]),
      .last_addr      (last_addr),
      .write          (write),
      .write_bank     (write_bank),
      .write_addr     (write_addr),
      .complete_batch (complete_batch),
      .complete_addr  (complete_addr),
      .final_batch    (final_batch),
      .final_addr     (final_addr),
      .pop            (pop[child]),
      .bank0_ce       (bank0_ce),
      .bank0_we       (bank0_we),
      .bank0_addr     (bank0_addr),
      .bank1_ce       (bank1_ce),
      .bank1_we       (bank1_we),
      .bank1_addr     (bank1_addr),
      .read_bank      (read_bank),
      .read_addr      (read_addr),
      .fill           (fill[child]),
      .fill_bank      (fill_bank),
      .up_credit      (up_credit)
    );

    operand_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .reset        (reset),
      .link_up      (link_up[child]),
      .fill         (fill[child]),
      .fill_bank    (fill_bank),
      .bank0_rdata  (bank0_rdata[child]),
      .bank1_rdata  (bank1_rdata[child]),
      .fill_header  (read_header[child]),
      .claim        (claim[child]),
      .pop          (pop[child]),
      .spare        (spare[child]),
      .head_payload (head_payload),
      .head_header  (head_header)
    );

    // The child's sender level, once it has been high, rises again only after LEVEL_LOW_MIN
    // cycles low. This is the link rule that every bench run checks at the pins.
    logic       level_was_high = 1'b0;
    logic [4:0] level_low_cycles = 5'd0;

    always_ff @(posedge clk) begin
      if (up_sender_up[child]) begin
        level_was_high <= 1'b1;
        level_low_cycles <= 5'd0;
      end else if (level_was_high && level_low_cycles != 5'(LEVEL_LOW_MIN)) begin
        level_low_cycles <= level_low_cycles + 5'd1;
      end
    end

    always_comb begin
      if (up_sender_up[child] && level_was_high && level_low_cycles != 5'd0) begin
        assume (level_low_cycles >= 5'(LEVEL_LOW_MIN));
      end
    end

    // Each entry is free, in flight to the queue, spare, or claimed and due for its pop.
    logic [6:0] accounted;

    assign accounted = 7'(u_sequencer.free) + 7'(fill[child]) + 7'(spare[child]) + 7'(pop[child]);

    always_ff @(posedge clk) begin
      if (started && !reset && link_up[child]) begin
        assert (accounted == 7'(QUEUE_DEPTH));
        if (pop[child]) assert (u_sequencer.free != ALL_FREE);
        if (claim[child]) assert (spare[child] != 5'd0);
      end
    end
  end

endmodule
