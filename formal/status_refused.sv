// Two mutants of the config_refused set term beside the bit itself, bound into apb_regs for the
// proof in status_refused.sby
module status_refused_checker (
  input logic        clk,
  input logic        reset,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,
  input logic        pready,
  input logic        pslverr,
  input logic        complete,
  input logic        select_config,
  input logic        select_status,
  input logic        write_done,
  input logic        config_refused
);

  logic        started = 1'b0;
  logic        access_due = 1'b0;
  logic [11:0] paddr_before;
  logic        pwrite_before;
  logic [31:0] pwdata_before;
  logic        refused_without_complete;
  logic        refused_without_write;

  // bus one cycle back
  always_ff @(posedge clk) begin
    started <= 1'b1;
    access_due <= psel & ~(penable & pready);
    paddr_before <= paddr;
    pwrite_before <= pwrite;
    pwdata_before <= pwdata;
  end

  // APB master rules
  // penable is left free while psel is low, since a bridge may share it among its slaves. A setup
  // phase or wait state may go without its access phase in a cycle of reset, because a master
  // reset with the block may abandon its transfer.
  always_comb begin
    if (!started) assume (reset);
    if (psel && penable) assume (access_due);
    if (access_due && !reset) assume (psel && penable);
    if (psel && penable) assume (paddr == paddr_before && pwrite == pwrite_before && pwdata == pwdata_before);
  end

  // mutants
  always_ff @(posedge clk) begin
    if (reset) begin
      refused_without_complete <= 1'b0;
    end else if (pwrite && select_config && pslverr) begin
      refused_without_complete <= 1'b1;
    end else if (write_done && select_status && pwdata[11]) begin
      refused_without_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refused_without_write <= 1'b0;
    end else if (complete && select_config && pslverr) begin
      refused_without_write <= 1'b1;
    end else if (write_done && select_status && pwdata[11]) begin
      refused_without_write <= 1'b0;
    end
  end

  // Cover a refused CONFIG write, so that rules which exclude one fail the cover run instead of
  // passing the proof vacuously.
  always_comb begin
    if (started && !reset) cover (complete && pwrite && select_config && pslverr && !config_refused);
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (refused_without_complete == config_refused);
      assert (refused_without_write == config_refused);
    end
  end

endmodule

bind apb_regs status_refused_checker u_refused_checker (
  .clk            (clk),
  .reset          (reset),
  .paddr          (paddr),
  .psel           (psel),
  .penable        (penable),
  .pwrite         (pwrite),
  .pwdata         (pwdata),
  .pready         (pready),
  .pslverr        (pslverr),
  .complete       (complete),
  .select_config  (select_config),
  .select_status  (select_status),
  .write_done     (write_done),
  .config_refused (config_refused)
);
