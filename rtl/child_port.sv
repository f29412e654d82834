// Receive path of one child link: ingress, SRAM pair, header table, sequencer and operand queue.
// Batch k of the child goes to bank k mod 2 while the other bank is read in slot order into the
// operand queue. Credits are granted two at link-up and then one per batch as each bank is
// released, so the child never holds more than two batches granted and unread.
module child_port #(
  parameter int QUEUE_DEPTH = 13
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [6:0]   batch_size,
  input  logic         up_valid,
  input  logic [279:0] up_flit,
  input  logic         up_sender_up,
  output logic         up_credit,
  output logic         up_receiver_up,
  output logic [4:0]   spare,
  input  logic         claim,
  input  logic         pop,
  output logic [255:0] head_payload,
  output logic [23:0]  head_header,
  output logic         link_up,
  output logic         drop_event,
  output logic         lost_event
);

  logic [5:0]   last_addr;
  logic         write;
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
  logic [1:0]   write_batch;
  logic         bank0_ce;
  logic         bank0_we;
  logic [5:0]   bank0_addr;
  logic [255:0] bank0_rdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [5:0]   bank1_addr;
  logic [255:0] bank1_rdata;
  logic         read_bank;
  logic [5:0]   read_addr;
  logic [23:0]  read_header;
  logic         fill;
  logic         fill_bank;

  child_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .batch_size     (batch_size),
    .up_valid       (up_valid),
    .up_flit        (up_flit),
    .up_sender_up   (up_sender_up),
    .grant          (up_credit),
    .up_receiver_up (up_receiver_up),
    .link_up        (link_up),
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
    .link_up        (link_up),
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
    .link_up        (link_up),
    .last_addr      (last_addr),
    .write          (write),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .complete_batch (complete_batch),
    .complete_addr  (complete_addr),
    .final_batch    (final_batch),
    .final_addr     (final_addr),
    .pop            (pop),
    .bank0_ce       (bank0_ce),
    .bank0_we       (bank0_we),
    .bank0_addr     (bank0_addr),
    .bank1_ce       (bank1_ce),
    .bank1_we       (bank1_we),
    .bank1_addr     (bank1_addr),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .fill           (fill),
    .fill_bank      (fill_bank),
    .up_credit      (up_credit)
  );

  header_table u_headers (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (write),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_header (write_header),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_header  (read_header)
  );

  sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (write_payload),
    .rdata (bank0_rdata)
  );

  sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (write_payload),
    .rdata (bank1_rdata)
  );

  operand_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .link_up      (link_up),
    .fill         (fill),
    .fill_bank    (fill_bank),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata),
    .fill_header  (read_header),
    .claim        (claim),
    .pop          (pop),
    .spare        (spare),
    .head_payload (head_payload),
    .head_header  (head_header)
  );

endmodule
