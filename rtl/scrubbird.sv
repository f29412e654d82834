// Scrubbird-ARE tree all-reduce engine, top level
module scrubbird (
  // north
  output logic         par_up_valid,
  output logic [279:0] par_up_flit,
  input  logic         par_up_credit,
  output logic         par_up_sender_up,
  input  logic         par_up_receiver_up,
  input  logic         par_dn_valid,
  input  logic [279:0] par_dn_flit,
  output logic         par_dn_ready,
  output logic         fh_out_valid,
  output logic [511:0] fh_out_data,

  // west
  input  logic         cha_up_valid,
  input  logic [279:0] cha_up_flit,
  output logic         cha_up_credit,
  input  logic         cha_up_sender_up,
  output logic         cha_up_receiver_up,
  output logic         cha_dn_valid,
  output logic [279:0] cha_dn_flit,
  input  logic         cha_dn_ready,

  // east
  input  logic         chb_up_valid,
  input  logic [279:0] chb_up_flit,
  output logic         chb_up_credit,
  input  logic         chb_up_sender_up,
  output logic         chb_up_receiver_up,
  output logic         chb_dn_valid,
  output logic [279:0] chb_dn_flit,
  input  logic         chb_dn_ready,

  // south
  input  logic         loc_in_valid,
  input  logic [279:0] loc_in_flit,
  output logic         loc_in_ready,
  output logic         det_out_valid,
  output logic [279:0] det_out_flit,
  input  logic         det_out_ready,
  input  logic         fh_in_valid,
  input  logic [511:0] fh_in_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement, so the inputs are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int SKID_DEPTH = 6;
  localparam int OCCUPANCY_WIDTH = $clog2(SKID_DEPTH + 1);

  logic                       core_reset;
  logic                       core_reset_synchronized;
  logic                       apb_reset;
  logic                       apb_reset_synchronized;
  logic                       core_reset_apb;

  logic                       local_ready;
  logic                       parent_ready;
  logic                       credit_a;
  logic                       credit_b;
  logic                       apb_ready;

  logic                       loaded;
  logic [1:0]                 role;
  logic                       child_a_enable;
  logic                       child_b_enable;
  logic                       scale;
  logic [6:0]                 batch_size;
  logic                       load_request;
  logic                       load_acknowledge;
  logic [11:0]                offer;
  logic                       snapshot_request;
  logic                       snapshot_acknowledge;
  logic [5:0]                 clear_offer;
  logic [53:0]                snapshot;
  logic                       clear_valid;
  logic [5:0]                 clear_mask;

  logic                       root;
  logic                       enable_a;
  logic                       enable_b;
  logic                       claim_a;
  logic                       claim_b;
  logic                       pop_a;
  logic                       pop_b;
  logic                       spend;
  logic [5:0]                 sticky;
  logic [15:0]                mismatch_count;
  logic [15:0]                drop_count_a;
  logic [15:0]                drop_count_b;

  logic [4:0]                 spare_a;
  logic [4:0]                 spare_b;
  logic [255:0]               payload_a;
  logic [255:0]               payload_b;
  logic [23:0]                header_a;
  logic [23:0]                header_b;
  logic                       link_a_up;
  logic                       link_b_up;
  logic                       drop_a;
  logic                       drop_b;
  logic                       lost_a;
  logic                       lost_b;

  logic                       local_valid;
  logic [279:0]               local_flit;
  logic                       sum_valid;
  logic [279:0]               sum_flit;
  logic                       mismatch_event;
  logic                       uplink_up;
  logic [1:0]                 credits;
  logic                       parent_lost;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_a;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_b;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_det;

  assign scan_out = 17'b0;

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .synchronized (core_reset_synchronized)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .reset_n_pin  (apb_presetn),
    .test_mode    (test_mode),
    .reset        (apb_reset),
    .synchronized (apb_reset_synchronized)
  );

  // The APB side's half of the status handshake is reset with the core. A synchronizer of its
  // own catches even a core reset shorter than an APB cycle.
  reset_sync u_core_reset_apb (
    .clk         (apb_pclk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset_apb),
    .synchronized ()
  );

  // port handshakes in reset
  // A reset asserts at once, but the registers behind these outputs clear only at the next
  // edge. Each output is closed by its domain's reset synchronizer, so that no transfer
  // completes and no credit is granted at an edge at which the logic behind the port is in reset.
  assign loc_in_ready = local_ready & ~core_reset_synchronized;
  assign par_dn_ready = parent_ready & ~core_reset_synchronized;
  assign cha_up_credit = credit_a & ~core_reset_synchronized;
  assign chb_up_credit = credit_b & ~core_reset_synchronized;
  assign apb_pready = apb_ready & ~apb_reset_synchronized;

  // fronthaul
  fronthaul_crossing u_fronthaul (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fh_in_valid),
    .in_data   (fh_in_data),
    .out_valid (fh_out_valid),
    .out_data  (fh_out_data)
  );

  // registers and crossings
  apb_regs u_apb (
    .clk                  (apb_pclk),
    .reset                (apb_reset),
    .core_reset           (core_reset_apb),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_ready),
    .pslverr              (apb_pslverr),
    .load_request         (load_request),
    .load_acknowledge     (load_acknowledge),
    .offer                (offer),
    .snapshot_request     (snapshot_request),
    .clear_offer          (clear_offer),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .core_loaded          (loaded),
    .link_a_up            (link_a_up),
    .link_b_up            (link_b_up),
    .parent_link_up       (uplink_up)
  );

  config_sync u_config (
    .clk              (clk),
    .reset            (core_reset),
    .load_acknowledge (load_acknowledge),
    .apb_reset        (apb_reset),
    .offer            (offer),
    .load_request     (load_request),
    .loaded           (loaded),
    .role             (role),
    .child_a_enable   (child_a_enable),
    .child_b_enable   (child_b_enable),
    .scale            (scale),
    .batch_size       (batch_size)
  );

  status_sync u_status (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .snapshot_request     (snapshot_request),
    .clear_offer          (clear_offer),
    .sticky               (sticky),
    .mismatch_count       (mismatch_count),
    .drop_count_a         (drop_count_a),
    .drop_count_b         (drop_count_b),
    .clear_valid          (clear_valid),
    .clear_mask           (clear_mask),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

  // sequencing
  core_control #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_control (
    .clk            (clk),
    .reset          (core_reset),
    .loaded         (loaded),
    .role           (role),
    .child_a_enable (child_a_enable),
    .child_b_enable (child_b_enable),
    .batch_size     (batch_size),
    .loc_in_valid   (loc_in_valid),
    .local_valid    (local_valid),
    .spare_a        (spare_a),
    .spare_b        (spare_b),
    .uplink_up      (uplink_up),
    .credits        (credits),
    .occupancy_a    (occupancy_a),
    .occupancy_b    (occupancy_b),
    .occupancy_det  (occupancy_det),
    .mismatch_event (mismatch_event),
    .drop_a         (drop_a),
    .drop_b         (drop_b),
    .lost_a         (lost_a),
    .lost_b         (lost_b),
    .parent_lost    (parent_lost),
    .clear_valid    (clear_valid),
    .clear_mask     (clear_mask),
    .root           (root),
    .enable_a       (enable_a),
    .enable_b       (enable_b),
    .loc_in_ready   (local_ready),
    .par_dn_ready   (parent_ready),
    .claim_a        (claim_a),
    .claim_b        (claim_b),
    .pop_a          (pop_a),
    .pop_b          (pop_b),
    .spend          (spend),
    .sticky         (sticky),
    .mismatch_count (mismatch_count),
    .drop_count_a   (drop_count_a),
    .drop_count_b   (drop_count_b)
  );

  // child paths
  child_port #(
    .QUEUE_DEPTH (13)
  ) u_child_a (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enable         (enable_a),
    .batch_size     (batch_size),
    .up_valid       (cha_up_valid),
    .up_flit        (cha_up_flit),
    .up_sender_up   (cha_up_sender_up),
    .up_credit      (credit_a),
    .up_receiver_up (cha_up_receiver_up),
    .spare          (spare_a),
    .claim          (claim_a),
    .pop            (pop_a),
    .head_payload   (payload_a),
    .head_header    (header_a),
    .link_up        (link_a_up),
    .drop_event     (drop_a),
    .lost_event     (lost_a)
  );

  child_port #(
    .QUEUE_DEPTH (13)
  ) u_child_b (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enable         (enable_b),
    .batch_size     (batch_size),
    .up_valid       (chb_up_valid),
    .up_flit        (chb_up_flit),
    .up_sender_up   (chb_up_sender_up),
    .up_credit      (credit_b),
    .up_receiver_up (chb_up_receiver_up),
    .spare          (spare_b),
    .claim          (claim_b),
    .pop            (pop_b),
    .head_payload   (payload_b),
    .head_header    (header_b),
    .link_up        (link_b_up),
    .drop_event     (drop_b),
    .lost_event     (lost_b)
  );

  // uplink
  local_ingress u_local (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .in_valid   (loc_in_valid),
    .in_flit    (loc_in_flit),
    .in_ready   (local_ready),
    .flit_valid (local_valid),
    .flit       (local_flit)
  );

  reduction u_reduction (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .scale          (scale),
    .enable_a       (enable_a),
    .enable_b       (enable_b),
    .local_valid    (local_valid),
    .local_flit     (local_flit),
    .payload_a      (payload_a),
    .header_a       (header_a),
    .payload_b      (payload_b),
    .header_b       (header_b),
    .sum_valid      (sum_valid),
    .sum_flit       (sum_flit),
    .mismatch_event (mismatch_event)
  );

  uplink_egress u_uplink (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .loaded         (loaded),
    .root           (root),
    .sum_valid      (sum_valid),
    .sum_flit       (sum_flit),
    .spend          (spend),
    .credit_in      (par_up_credit),
    .receiver_up_in (par_up_receiver_up),
    .out_valid      (par_up_valid),
    .out_flit       (par_up_flit),
    .sender_up      (par_up_sender_up),
    .link_up        (uplink_up),
    .credits        (credits),
    .lost_event     (parent_lost)
  );

  // broadcast
  broadcast #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_broadcast (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .root          (root),
    .enable_a      (enable_a),
    .enable_b      (enable_b),
    .parent_valid  (par_dn_valid),
    .parent_flit   (par_dn_flit),
    .parent_ready  (parent_ready),
    .sum_valid     (sum_valid),
    .sum_flit      (sum_flit),
    .a_valid       (cha_dn_valid),
    .a_flit        (cha_dn_flit),
    .a_ready       (cha_dn_ready),
    .b_valid       (chb_dn_valid),
    .b_flit        (chb_dn_flit),
    .b_ready       (chb_dn_ready),
    .det_valid     (det_out_valid),
    .det_flit      (det_out_flit),
    .det_ready     (det_out_ready),
    .occupancy_a   (occupancy_a),
    .occupancy_b   (occupancy_b),
    .occupancy_det (occupancy_det)
  );

endmodule
