// Operand queue of one child, placed beside the reduction.
// An entry is allocated by the sequencer when its read is presented and is filled here in the next
// cycle, straight from the SRAM read data and the registered header. Filled entries are counted as
// spare until a local transfer claims one, and the head entry leaves when it is popped into R2.
module operand_queue #(
  parameter int QUEUE_DEPTH = 13
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         fill,
  input  logic         fill_bank,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata,
  input  logic [23:0]  fill_header,
  input  logic         claim,
  input  logic         pop,
  output logic [4:0]   spare,
  output logic [255:0] head_payload,
  output logic [23:0]  head_header
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(QUEUE_DEPTH - 1);

  logic [255:0]           payloads [QUEUE_DEPTH];
  logic [23:0]            headers [QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0] fill_index;
  logic [INDEX_WIDTH-1:0] head_index;
  logic [255:0]           fill_payload;

  // entry write, only the bank select ahead of it
  assign fill_payload = fill_bank ? bank1_rdata : bank0_rdata;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [255:0] payload;
    logic [23:0] header;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (fill_index == INDEX_WIDTH'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= fill_payload;
      header <= fill_header;
    end

    assign payloads[k] = payload;
    assign headers[k] = header;
  end

  assign head_payload = payloads[head_index];
  assign head_header = headers[head_index];

  // fill and head positions
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      fill_index <= '0;
      head_index <= '0;
    end else begin
      if (fill) begin
        fill_index <= (fill_index == LAST_INDEX) ? '0 : fill_index + 1'b1;
      end
      if (pop) begin
        head_index <= (head_index == LAST_INDEX) ? '0 : head_index + 1'b1;
      end
    end
  end

  // filled entries not yet claimed
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      spare <= 5'd0;
    end else begin
      spare <= spare + 5'(fill) - 5'(claim);
    end
  end

endmodule
