// APB3 register block in the apb_pclk domain.
// CONFIG is offered to the core over a four-phase handshake after each core reset, and the
// offer register, held until the next handshake, is the running copy that RUNNING reads back.
// Sticky bits and counters arrive from the core by a snapshot handshake that runs all the time,
// and each new request carries the STATUS clears written since the last one. A core reset
// resets both halves of that handshake.
module apb_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // reserved bits of a write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        load_request,
  output logic        load_acknowledge,
  output logic [11:0] offer,
  output logic        snapshot_request,
  output logic [5:0]  clear_offer,
  input  logic        snapshot_acknowledge,
  input  logic [53:0] snapshot,
  input  logic        core_loaded,
  input  logic        link_a_up,
  input  logic        link_b_up,
  input  logic        parent_link_up
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_RUNNING = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_MISMATCH = 12'h010;
  localparam logic [11:0] ADDRESS_DROP = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5342_0001;

  logic        request_seen;
  logic        acknowledge_seen;
  logic        loaded_seen;
  logic        link_a_seen;
  logic        link_b_seen;
  logic        parent_seen;

  logic [1:0]  role;
  logic        child_a_enable;
  logic        child_b_enable;
  logic        scale;
  logic [6:0]  batch_size;
  logic [11:0] config_fields;

  logic [5:0]  clear_pending;
  logic [5:0]  write_clear;
  logic [53:0] snapshot_copy;
  logic        config_refused;

  logic        capture;
  logic        complete;
  logic        select_id;
  logic        select_config;
  logic        select_running;
  logic        select_status;
  logic        select_mismatch;
  logic        select_drop;
  logic        mapped;
  logic        read_only;
  logic        config_legal;
  logic        error;
  logic        pending;
  logic [31:0] config_value;
  logic [31:0] running_value;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        write_done;

  // crossings from the core
  sync_bit u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (load_request),
    .data_out (request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset | core_reset),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_loaded_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (core_loaded),
    .data_out (loaded_seen)
  );

  sync_bit u_link_a_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (link_a_up),
    .data_out (link_a_seen)
  );

  sync_bit u_link_b_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (link_b_up),
    .data_out (link_b_seen)
  );

  sync_bit u_parent_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (parent_link_up),
    .data_out (parent_seen)
  );

  // address decode, word aligned
  assign select_id = (paddr[11:2] == ADDRESS_ID[11:2]);
  assign select_config = (paddr[11:2] == ADDRESS_CONFIG[11:2]);
  assign select_running = (paddr[11:2] == ADDRESS_RUNNING[11:2]);
  assign select_status = (paddr[11:2] == ADDRESS_STATUS[11:2]);
  assign select_mismatch = (paddr[11:2] == ADDRESS_MISMATCH[11:2]);
  assign select_drop = (paddr[11:2] == ADDRESS_DROP[11:2]);
  assign mapped = select_id | select_config | select_running | select_status | select_mismatch | select_drop;
  assign read_only = select_id | select_running | select_mismatch | select_drop;
  assign config_legal = (pwdata[1:0] != 2'd3) && (pwdata[22:16] >= 7'd32) && (pwdata[22:16] <= 7'd64);
  assign error = ~mapped | (pwrite & read_only) | (pwrite & select_config & ~config_legal);

  // read values
  assign config_fields = {batch_size, scale, child_b_enable, child_a_enable, role};
  assign pending = ~loaded_seen | (config_fields != offer);
  assign config_value = {9'b0, batch_size, 7'b0, scale, 2'b0, child_b_enable, child_a_enable, 2'b0, role};
  assign running_value = loaded_seen ? {1'b1, 8'b0, offer[11:5], 7'b0, offer[4], 2'b0, offer[3], offer[2], 2'b0, offer[1:0]} : 32'b0;
  assign status_value = {20'b0, config_refused, snapshot_copy[5:3], parent_seen, link_b_seen, link_a_seen, snapshot_copy[2:0], loaded_seen, pending};

  always_comb begin
    read_value = 32'b0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_config) begin
      read_value = config_value;
    end
    if (select_running) begin
      read_value = running_value;
    end
    if (select_status) begin
      read_value = status_value;
    end
    if (select_mismatch) begin
      read_value = {16'b0, snapshot_copy[21:6]};
    end
    if (select_drop) begin
      read_value = snapshot_copy[53:22];
    end
  end

  // Read data and the error are registered in the setup cycle, or in any cycle in which a
  // transfer waits, so the access phase needs no wait state and the outputs come from flops.
  assign capture = psel & ~(penable & pready);
  assign complete = psel & penable & pready;
  assign write_done = complete & pwrite & ~pslverr;
  assign write_clear = (write_done && select_status) ? {pwdata[10:8], pwdata[4:2]} : 6'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'b0;
    end else begin
      pready <= 1'b1;
      if (capture) begin
        pslverr <= error;
      end else if (complete) begin
        pslverr <= 1'b0;
      end
      if (capture && !pwrite) begin
        prdata <= read_value;
      end
    end
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (reset) begin
      role <= 2'd0;
      child_a_enable <= 1'b0;
      child_b_enable <= 1'b0;
      scale <= 1'b0;
      batch_size <= 7'd64;
    end else if (write_done && select_config) begin
      role <= pwdata[1:0];
      child_a_enable <= pwdata[4];
      child_b_enable <= pwdata[5];
      scale <= pwdata[8];
      batch_size <= pwdata[22:16];
    end
  end

  // refused CONFIG writes
  // The mark is kept on the APB side for software behind a bridge that drops apb_pslverr. It is
  // built from spare cells in a metal-only change, and the spare flop has no reset pin, so its
  // reset is synchronous like that of every other APB register.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_refused <= 1'b0;
    end else if (complete && pwrite && select_config && pslverr) begin
      config_refused <= 1'b1;
    end else if (write_done && select_status && pwdata[11]) begin
      config_refused <= 1'b0;
    end
  end

  // configuration offer
  always_ff @(posedge clk) begin
    if (reset) begin
      load_acknowledge <= 1'b0;
    end else if (request_seen && !load_acknowledge) begin
      load_acknowledge <= 1'b1;
    end else if (!request_seen && load_acknowledge) begin
      load_acknowledge <= 1'b0;
    end
  end

  // The offer has no reset, so an APB reset alone leaves the running copy readable.
  always_ff @(posedge clk) begin
    if (request_seen && !load_acknowledge) begin
      offer <= config_fields;
    end
  end

  // status snapshot and clears
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
      clear_offer <= 6'b0;
      clear_pending <= 6'b0;
      snapshot_copy <= 54'b0;
    end else if (core_reset) begin
      // The core's half of the handshake resets with the core, so this half drops its request
      // and every clear offered or pending. The copy stays readable.
      snapshot_request <= 1'b0;
      clear_offer <= 6'b0;
      clear_pending <= 6'b0;
    end else begin
      if (!snapshot_request && !acknowledge_seen) begin
        snapshot_request <= 1'b1;
        clear_offer <= clear_pending | write_clear;
        clear_pending <= 6'b0;
      end else begin
        clear_pending <= clear_pending | write_clear;
      end
      if (snapshot_request && acknowledge_seen) begin
        snapshot_request <= 1'b0;
        snapshot_copy <= snapshot;
      end
    end
  end

endmodule
