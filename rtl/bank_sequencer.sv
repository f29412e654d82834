// Read issue, bank arbitration and credit return for one child's SRAM pair.
// Slots are read in slot order, one a cycle, once they lie below the complete-record pointer and a
// queue entry is free. The read is prepared a cycle ahead and waits while a write holds its bank.
// A batch's bank is released early, with a credit, when its remaining reads fit in the nine cycles
// before the earliest write of the batch that the credit grants.
module bank_sequencer #(
  parameter int QUEUE_DEPTH = 13
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       link_up,
  input  logic [5:0] last_addr,
  input  logic       write,
  input  logic       write_bank,
  input  logic [5:0] write_addr,
  input  logic [1:0] complete_batch,
  input  logic [5:0] complete_addr,
  input  logic [1:0] final_batch,
  input  logic [5:0] final_addr,
  input  logic       pop,
  output logic       bank0_ce,
  output logic       bank0_we,
  output logic [5:0] bank0_addr,
  output logic       bank1_ce,
  output logic       bank1_we,
  output logic [5:0] bank1_addr,
  output logic       read_bank,
  output logic [5:0] read_addr,
  output logic       fill,
  output logic       fill_bank,
  output logic       up_credit
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // A credit at the pins in cycle d+1 brings the batch's first write no earlier than d+9, so the
  // reads presented in d to d+8 are the most that may remain when the bank is released.
  localparam logic [5:0] READ_WINDOW = 6'd9;

  logic [1:0]             read_batch;
  logic                   request;
  logic [COUNT_WIDTH-1:0] free;
  logic [COUNT_WIDTH-1:0] free_next;
  logic [COUNT_WIDTH-1:0] free_more;
  logic [COUNT_WIDTH-1:0] free_less;
  logic                   room_hold;
  logic                   room_take;
  logic                   write0;
  logic                   write1;
  logic                   write_hit;
  logic                   present;
  logic                   read_last;
  logic [1:0]             inc_batch;
  logic [5:0]             inc_addr;
  logic                   below_now;
  logic                   below_inc;
  logic                   request_next;
  logic [1:0]             release_batch;
  logic [1:0]             init_step;
  logic                   init_done;
  logic                   same_batch;
  logic                   behind;
  logic [5:0]             tail_addr;
  logic [3:0]             end_low;
  logic                   in_tail;
  logic [3:0]             remaining;
  logic                   release_bank;

  // bank ports, write first
  assign write0 = write & ~write_bank;
  assign write1 = write & write_bank;
  assign read_bank = read_batch[0];
  assign write_hit = read_bank ? write1 : write0;
  assign present = request & ~write_hit;

  assign bank0_ce = write0 | (present & ~read_bank);
  assign bank0_we = write0;
  assign bank0_addr = write0 ? write_addr : read_addr;
  assign bank1_ce = write1 | (present & read_bank);
  assign bank1_we = write1;
  assign bank1_addr = write1 ? write_addr : read_addr;

  // next read position
  assign read_last = read_addr == last_addr;
  assign inc_addr = read_last ? 6'd0 : read_addr + 6'd1;
  assign inc_batch = read_last ? read_batch + 2'd1 : read_batch;

  // The read position never passes the complete-record pointer, so inequality means below it. The
  // slot after a presented read is below the pointer unless the read took the last complete slot,
  // which keeps the incrementer out of this compare.
  assign below_now = {read_batch, read_addr} != {complete_batch, complete_addr};
  assign below_inc = {read_batch, read_addr} != {final_batch, final_addr};

  // free queue entries after this cycle, both outcomes of the read prepared so that it only selects
  assign free_more = free + 1'b1;
  assign free_less = free - 1'b1;
  assign room_hold = pop | (free != '0);
  assign room_take = pop ? (free != '0) : (free > COUNT_WIDTH'(1));

  always_comb begin
    free_next = free;
    if (present && !pop) begin
      free_next = free_less;
    end else if (!present && pop) begin
      free_next = free_more;
    end
  end

  assign request_next = link_up & (present ? (below_inc & room_take) : (below_now & room_hold));

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      read_batch <= 2'd0;
      read_addr <= 6'd0;
      request <= 1'b0;
      free <= COUNT_WIDTH'(QUEUE_DEPTH);
      fill <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      request <= request_next;
      free <= free_next;
      fill <= present;
      fill_bank <= read_bank;
      if (present) begin
        read_batch <= inc_batch;
        read_addr <= inc_addr;
      end
    end
  end

  // two credits when the link comes up, one cycle apart
  assign init_done = init_step == 2'd3;

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      init_step <= 2'd0;
    end else if (!init_done) begin
      init_step <= init_step + 2'd1;
    end
  end

  // Batch size is static while the link is up, so the tail bounds are registered. Within the tail
  // the remaining reads number at most nine, and the low four bits of the difference give them.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_addr <= 6'd0;
      end_low <= 4'd0;
    end else begin
      tail_addr <= last_addr + 6'd1 - 6'(READ_WINDOW);
      end_low <= last_addr[3:0] + 4'd1;
    end
  end

  // early release of the batch being read
  assign same_batch = read_batch == release_batch;
  assign behind = read_batch == release_batch - 2'd1;
  assign in_tail = read_addr >= tail_addr;
  assign remaining = end_low - read_addr[3:0];

  assign release_bank = init_done
                      & (complete_batch != release_batch)
                      & ~behind
                      & (~same_batch | (in_tail & (5'(remaining) <= 5'(free)) & request));

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      release_batch <= 2'd0;
      up_credit <= 1'b0;
    end else begin
      up_credit <= (init_step == 2'd0) | (init_step == 2'd2) | release_bank;
      if (release_bank) begin
        release_batch <= release_batch + 2'd1;
      end
    end
  end

endmodule
