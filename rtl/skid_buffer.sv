// Skid buffer of one broadcast output port.
// The output register drives the port and is the last of DEPTH entries; the other DEPTH - 1
// form a circular store behind it. Every arriving flit is written at the write pointer, and a
// flit that finds the store empty is also taken straight into the output register, which then
// steps the read pointer past it. The downstream ready selects each next state through one mux.
module skid_buffer #(
  parameter int DEPTH = 6
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [279:0]                 in_flit,
  input  logic                         out_ready,
  output logic                         out_valid,
  output logic [279:0]                 out_flit,
  output logic [$clog2(DEPTH+1)-1:0]   occupancy
);

  localparam int STORE = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [279:0]             entry [STORE];
  logic [STORE-1:0]         write_pointer;
  logic [STORE-1:0]         read_pointer;
  logic [STORE-1:0]         write_pointer_next;
  logic [STORE-1:0]         read_pointer_next;
  logic [279:0]             head_flit;
  logic                     store_empty;
  logic                     available;
  logic [279:0]             source_flit;
  logic [279:0]             flit_if_ready;
  logic [279:0]             flit_if_stalled;
  logic                     valid_if_ready;
  logic                     valid_if_stalled;
  logic [COUNT_WIDTH-1:0]   occupancy_if_ready;
  logic [COUNT_WIDTH-1:0]   occupancy_if_stalled;
  logic                     load_if_ready;
  logic                     load_if_stalled;
  logic [STORE-1:0]         read_pointer_if_ready;
  logic [STORE-1:0]         read_pointer_if_stalled;

  // store entries, with one-hot pointers
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic entry_clk;
    logic [279:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_flit;
    end

    assign entry[k] = stored;
  end

  // The output register is never empty while the store holds a flit, so an occupancy of
  // one or less means the store is empty.
  assign store_empty = (occupancy < COUNT_WIDTH'(2));
  assign available = in_valid | ~store_empty;
  assign source_flit = store_empty ? in_flit : head_flit;

  always_comb begin
    head_flit = 280'b0;
    for (int k = 0; k < STORE; k++) begin
      head_flit = head_flit | (entry[k] & {280{read_pointer[k]}});
    end
  end

  assign write_pointer_next = {write_pointer[STORE-2:0], write_pointer[STORE-1]};
  assign read_pointer_next = {read_pointer[STORE-2:0], read_pointer[STORE-1]};

  // candidates for a ready downstream
  assign load_if_ready = available;
  assign valid_if_ready = available;
  assign flit_if_ready = load_if_ready ? source_flit : out_flit;
  assign read_pointer_if_ready = load_if_ready ? read_pointer_next : read_pointer;
  assign occupancy_if_ready = occupancy + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(out_valid);

  // candidates for a stalled downstream
  assign load_if_stalled = ~out_valid & available;
  assign valid_if_stalled = out_valid | available;
  assign flit_if_stalled = load_if_stalled ? source_flit : out_flit;
  assign read_pointer_if_stalled = load_if_stalled ? read_pointer_next : read_pointer;
  assign occupancy_if_stalled = occupancy + COUNT_WIDTH'(in_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      occupancy <= '0;
      write_pointer <= STORE'(1);
      read_pointer <= STORE'(1);
    end else begin
      out_valid <= out_ready ? valid_if_ready : valid_if_stalled;
      occupancy <= out_ready ? occupancy_if_ready : occupancy_if_stalled;
      write_pointer <= in_valid ? write_pointer_next : write_pointer;
      read_pointer <= out_ready ? read_pointer_if_ready : read_pointer_if_stalled;
    end
  end

  // output register, held while its valid is low
  always_ff @(posedge clk) begin
    out_flit <= out_ready ? flit_if_ready : flit_if_stalled;
  end

endmodule
