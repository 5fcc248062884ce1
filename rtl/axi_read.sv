// AXI read port shared by the panel reader and the three fetch planners.
// The core side grants one request a fabric cycle into a slot that the
// fabric side takes, and turns each registered beat into a one-cycle pulse.
// The counts of open reads live in the fabric domain, so after a core reset
// the fabric side drops the beats of every older read before reporting ready.
module axi_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,
  input  logic             test_mode,

  input  logic             pass_start,
  input  logic             pass_abort,

  input  logic [3:0]       rd_req_valid,
  output logic [3:0]       rd_req_ready,
  input  logic [3:0][31:0] rd_req_addr,
  input  logic [3:0][3:0]  rd_req_len,
  output logic [3:0]       rd_beat_valid,
  output logic [255:0]     rd_beat_data,
  output logic             rd_port_ready,
  output logic             rd_error,
  output logic             fabric_mid,

  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [1:0]       axi_arid,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [3:0]       axi_arqos,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [1:0]       axi_rid,
  input  logic [255:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast
);

  // Non-panel grants stop while this many beats are open, so a 16-beat
  // request never takes the count past 240.
  localparam logic [7:0] NONPANEL_LIMIT = 8'd224;

  // fabric phase
  logic fabric_toggle;
  logic fabric_toggle_copy;

  // core side
  logic       core_hold;
  logic       active;
  logic       slot_valid;
  logic [1:0] slot_id;
  logic [26:0] slot_addr;
  logic [3:0] slot_len;
  logic       slot_free;
  logic [1:0] last_client;
  logic [3:1] eligible;
  logic       grant_any;
  logic [1:0] grant_id;

  // fabric side
  logic        fabric_alive;
  logic        took;
  logic        take;
  logic        ar_valid;
  logic        ar_free;
  logic [1:0]  ar_id;
  logic [26:0] ar_addr;
  logic [3:0]  ar_len;
  logic        draining;
  logic [7:0]  nonpanel_beats;
  logic [7:0]  nonpanel_next;
  logic        nonpanel_room;
  logic [8:0]  open_bursts;
  logic        rready;
  logic        beat_in;
  logic        beat_valid;
  logic [1:0]  beat_id;
  logic [255:0] beat_data;
  logic        error_seen;
  logic        data_clk;

  // Phase detection
  // The fabric register toggles every fabric cycle. Where it differs from
  // its core copy, the next core edge falls in the middle of a fabric cycle.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_toggle <= 1'b0;
    end else begin
      fabric_toggle <= ~fabric_toggle;
    end
  end

  always_ff @(posedge clk) begin
    fabric_toggle_copy <= fabric_toggle;
  end

  assign fabric_mid = fabric_toggle ^ fabric_toggle_copy;

  // Core reset seen by the fabric
  // Held from the reset until a fabric edge has sampled it, so a reset of a
  // single core cycle still starts a drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_hold <= 1'b1;
    end else if (!fabric_mid) begin
      core_hold <= 1'b0;
    end
  end

  assign rd_port_ready = fabric_alive & ~draining & ~core_hold;

  // Pass window for the engine clients
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pass_abort) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end
  end

  // Arbitration
  // The engine clients are arbitrated without the panel request, which
  // arrives last and then only overrides their choice.
  logic        other_any;
  logic [1:0]  other_id;
  logic [26:0] other_addr;
  logic [3:0]  other_len;
  logic        slot_open;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      eligible[k] = rd_req_valid[k] & active & nonpanel_room;
    end
  end

  always_comb begin
    other_any = |eligible;
    case (last_client)
      2'd1: begin
        if (eligible[2]) other_id = 2'd2;
        else if (eligible[3]) other_id = 2'd3;
        else other_id = 2'd1;
      end
      2'd2: begin
        if (eligible[3]) other_id = 2'd3;
        else if (eligible[1]) other_id = 2'd1;
        else other_id = 2'd2;
      end
      default: begin
        if (eligible[1]) other_id = 2'd1;
        else if (eligible[2]) other_id = 2'd2;
        else other_id = 2'd3;
      end
    endcase
    other_addr = rd_req_addr[other_id][31:5];
    other_len = rd_req_len[other_id];
  end

  assign grant_any = rd_port_ready & (rd_req_valid[0] | other_any);
  assign grant_id = rd_req_valid[0] ? 2'd0 : other_id;
  assign slot_free = ~slot_valid | took;
  assign slot_open = fabric_mid & slot_free & rd_port_ready;

  always_comb begin
    rd_req_ready[0] = slot_open & rd_req_valid[0];
    for (int k = 1; k < 4; k++) begin
      rd_req_ready[k] = slot_open & ~rd_req_valid[0] & other_any & (other_id == k[1:0]);
    end
  end

  // Request slot
  // Loaded only on mid-cycle edges, so it is stable at every fabric edge.
  // A slot taken at a fabric edge is free at the next mid-cycle edge.
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_alive) begin
      slot_valid <= 1'b0;
      last_client <= 2'd3;
    end else if (fabric_mid && slot_free) begin
      slot_valid <= grant_any;
      if (!rd_req_valid[0] && rd_port_ready && other_any) begin
        last_client <= other_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_mid && slot_free && grant_any) begin
      slot_id <= grant_id;
      slot_addr <= rd_req_valid[0] ? rd_req_addr[0][31:5] : other_addr;
      slot_len <= rd_req_valid[0] ? rd_req_len[0] : other_len;
    end
  end

  // Beat pulses
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rd_beat_valid[k] = beat_valid & fabric_mid & (beat_id == k[1:0]) & (k == 0 || active);
    end
  end

  assign rd_beat_data = beat_data;
  assign rd_error = error_seen;

  // Fabric side: address channel
  assign ar_free = ~ar_valid | axi_arready;
  assign take = slot_valid & ar_free;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_alive <= 1'b0;
      took <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      fabric_alive <= 1'b1;
      took <= take;
      if (take) begin
        ar_valid <= 1'b1;
      end else if (axi_arready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take) begin
      ar_id <= slot_id;
      ar_addr <= slot_addr;
      ar_len <= slot_len;
    end
  end

  // Handshakes are low from the first cycle of a fabric reset.
  assign axi_arvalid = ar_valid & rst_fabric_n;
  assign axi_arid = ar_id;
  assign axi_araddr = {ar_addr, 5'd0};
  assign axi_arlen = {4'd0, ar_len};
  assign axi_arqos = (ar_id == 2'd0) ? 4'd15 : 4'd0;

  // Fabric side: open reads
  assign beat_in = axi_rvalid & rready;

  // The limit is compared on the fabric side, so the core side reads a
  // register instead of a compare across the crossing.
  assign nonpanel_next = nonpanel_beats
                         + ((take && slot_id != 2'd0) ? {4'd0, slot_len} + 8'd1 : 8'd0)
                         - ((beat_in && axi_rid != 2'd0) ? 8'd1 : 8'd0);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      nonpanel_beats <= 8'd0;
      nonpanel_room <= 1'b1;
      open_bursts <= 9'd0;
    end else begin
      nonpanel_beats <= nonpanel_next;
      nonpanel_room <= nonpanel_next <= NONPANEL_LIMIT;
      open_bursts <= open_bursts
                     + (take ? 9'd1 : 9'd0)
                     - ((beat_in && axi_rlast) ? 9'd1 : 9'd0);
    end
  end

  // Drain after a core reset
  // Every read open at the reset is stale. No new read is granted until the
  // count of open bursts has come back to zero.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      draining <= 1'b0;
    end else if (core_hold) begin
      draining <= 1'b1;
    end else if (open_bursts == 9'd0) begin
      draining <= 1'b0;
    end
  end

  // Fabric side: read data
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      rready <= 1'b0;
      beat_valid <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      rready <= 1'b1;
      beat_valid <= beat_in & ~draining & ~core_hold;
      if (beat_in && axi_rresp != 2'b00) begin
        error_seen <= 1'b1;
      end
    end
  end

  assign axi_rready = rready & rst_fabric_n;

  always_ff @(posedge clk_fabric) begin
    if (beat_in) begin
      beat_id <= axi_rid;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk_fabric),
    .enable    (beat_in),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= axi_rdata;
  end

endmodule
