// Flit headers of one child, two banks of 64, kept in flops beside the SRAM pair
module header_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_bank,
  input  logic [5:0]  write_addr,
  input  logic [23:0] write_header,
  input  logic        read_bank,
  input  logic [5:0]  read_addr,
  output logic [23:0] read_header
);

  logic [23:0] entries [128];
  logic        write_q;
  logic [6:0]  write_index_q;
  logic [23:0] write_header_q;

  // The write lands a cycle after the payload's, to keep the entry decode off the accept logic.
  // A slot is read no earlier than three cycles after its write (pointer register, read request
  // register, and at least one flit of its record read before it), so the late write is in place.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      write_index_q <= 7'd0;
    end else begin
      write_q <= write;
      write_index_q <= {write_bank, write_addr};
    end
  end

  always_ff @(posedge clk) begin
    write_header_q <= write_header;
  end

  // entries, each behind its own clock gate
  for (genvar k = 0; k < 128; k++) begin : g_entry
    logic entry_clk;
    logic [23:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q & (write_index_q == 7'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_header_q;
    end

    assign entries[k] = stored;
  end

  always_ff @(posedge clk) begin
    read_header <= entries[{read_bank, read_addr}];
  end

endmodule
