// Settings ring node 5.
// Every flit is registered and passed on a cycle later. A write or read to
// this node leaves in the same two slots as a response: the header with
// operation 3, and a data flit with the register value or the write's
// outcome. The pass settings are shadow registers handed to the core by a
// commit toggle; while the commit is pending, writes to them are refused.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [31:0] shadow_frame_a_base,
  output logic [31:0] shadow_frame_b_base,
  output logic [31:0] shadow_luma_a_base,
  output logic [31:0] shadow_luma_b_base,
  output logic [31:0] shadow_vec_in_base,
  output logic [31:0] shadow_vec_out_base,
  output logic [31:0] shadow_out_set0_base,
  output logic [31:0] shadow_out_set1_base,
  output logic [7:0]  shadow_width_blocks,
  output logic [7:0]  shadow_height_blocks,
  output logic [7:0]  shadow_t0,
  output logic [7:0]  shadow_t1,
  output logic [3:0]  shadow_tsim,
  output logic [5:0]  shadow_tlow,
  output logic        shadow_temporal_on,
  output logic        commit_toggle,

  output logic [15:0] h_active,
  output logic [15:0] h_total,
  output logic [15:0] v_active,
  output logic [15:0] v_total,

  input  logic        core_alive,
  input  logic        core_ready,
  input  logic        pass_busy,
  input  logic        error_flag,
  input  logic        abandoned_flag,
  input  logic        underrun_flag,
  input  logic        ack_toggle,
  input  logic        done_toggle
);

  localparam logic [5:0]  NODE = 6'd5;
  localparam logic [15:0] IDENTITY = 16'h5346;

  logic        data_next;
  logic        header_ours;
  logic        message_ours;
  logic        message_write;
  logic [7:0]  message_addr;
  logic        data_ours;
  logic        setting_addr;
  logic        panel_addr;
  logic        write_taken;
  logic        commit_write;
  logic [15:0] read_value;
  logic [15:0] status;
  logic        pending;
  logic [7:0]  passes;
  logic        out_valid;

  logic [15:0][15:0] base_halves;

  logic alive_sync;
  logic ready_sync;
  logic busy_sync;
  logic error_sync;
  logic abandoned_sync;
  logic underrun_sync;
  logic ack_sync;
  logic done_sync;
  logic ack_seen;
  logic done_seen;
  logic [1:0] alive_delay;
  logic core_settled;
  logic error_sticky;
  logic abandoned_sticky;
  logic underrun_sticky;

  // Status from the core
  sync_bit u_alive_sync (.clk(clk), .d(core_alive), .q(alive_sync));
  sync_bit u_ready_sync (.clk(clk), .d(core_ready), .q(ready_sync));
  sync_bit u_busy_sync (.clk(clk), .d(pass_busy), .q(busy_sync));
  sync_bit u_error_sync (.clk(clk), .d(error_flag), .q(error_sync));
  sync_bit u_abandoned_sync (.clk(clk), .d(abandoned_flag), .q(abandoned_sync));
  sync_bit u_underrun_sync (.clk(clk), .d(underrun_flag), .q(underrun_sync));
  sync_bit u_ack_sync (.clk(clk), .d(ack_toggle), .q(ack_sync));
  sync_bit u_done_sync (.clk(clk), .d(done_toggle), .q(done_sync));

  // Toggle receivers
  // Both reload while the core is not alive and for the synchronizer's depth
  // after, so a core reset never counts as an acknowledge or a pass.
  always_ff @(posedge clk) begin
    if (!rst_n || !alive_sync) begin
      alive_delay <= 2'd0;
    end else begin
      alive_delay <= {alive_delay[0], 1'b1};
    end
  end

  assign core_settled = alive_delay[1];

  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
    done_seen <= done_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes <= 8'd0;
    end else if (core_settled && done_sync != done_seen) begin
      passes <= passes + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
      abandoned_sticky <= 1'b0;
      underrun_sticky <= 1'b0;
    end else begin
      if (error_sync) begin
        error_sticky <= 1'b1;
      end
      if (abandoned_sync) begin
        abandoned_sticky <= 1'b1;
      end
      if (underrun_sync) begin
        underrun_sticky <= 1'b1;
      end
    end
  end

  assign status = {passes, 2'b00, abandoned_sticky, underrun_sticky, error_sticky, busy_sync, ready_sync, pending};

  // Message framing
  // Flits come in pairs, so the node tracks which one is next.
  assign header_ours = ~data_next
                       & (ring_in_data[15:14] == 2'd1 || ring_in_data[15:14] == 2'd2)
                       & (ring_in_data[13:8] == NODE);
  assign data_ours = data_next & message_ours;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_next <= 1'b0;
      message_ours <= 1'b0;
    end else if (ring_in_valid) begin
      data_next <= ~data_next;
      message_ours <= header_ours;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && !data_next) begin
      message_write <= ring_in_data[15:14] == 2'd1;
      message_addr <= ring_in_data[7:0];
    end
  end

  // Register access
  assign setting_addr = (message_addr >= 8'h10) & (message_addr <= 8'h25);
  assign panel_addr = (message_addr >= 8'h30) & (message_addr <= 8'h33);
  assign commit_write = message_addr == 8'h01;

  always_comb begin
    if (commit_write) begin
      write_taken = ~pending & (alive_sync | ~ring_in_data[0]);
    end else if (setting_addr) begin
      write_taken = ~pending;
    end else begin
      write_taken = panel_addr;
    end
  end

  always_comb begin
    case (message_addr)
      8'h00: read_value = IDENTITY;
      8'h01: read_value = {15'd0, pending};
      8'h02: read_value = status;
      8'h20: read_value = {8'd0, shadow_width_blocks};
      8'h21: read_value = {8'd0, shadow_height_blocks};
      8'h22: read_value = {8'd0, shadow_t0};
      8'h23: read_value = {8'd0, shadow_t1};
      8'h24: read_value = {2'd0, shadow_tlow, 4'd0, shadow_tsim};
      8'h25: read_value = {15'd0, shadow_temporal_on};
      8'h30: read_value = h_active;
      8'h31: read_value = h_total;
      8'h32: read_value = v_active;
      8'h33: read_value = v_total;
      default: read_value = (message_addr[7:4] == 4'h1) ? base_halves[message_addr[3:0]] : 16'd0;
    endcase
  end

  // Outgoing flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  assign ring_out_valid = out_valid;

  always_ff @(posedge clk) begin
    if (header_ours) begin
      ring_out_data <= {2'd3, ring_in_data[13:0]};
    end else if (data_ours && message_write) begin
      ring_out_data <= {15'd0, write_taken};
    end else if (data_ours) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Register writes
  logic write_now;

  assign write_now = ring_in_valid & data_ours & message_write & write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_halves <= '0;
      shadow_width_blocks <= 8'd240;
      shadow_height_blocks <= 8'd135;
      shadow_t0 <= 8'd64;
      shadow_t1 <= 8'd192;
      shadow_tsim <= 4'd1;
      shadow_tlow <= 6'd20;
      shadow_temporal_on <= 1'b0;
      h_active <= 16'd480;
      h_total <= 16'd550;
      v_active <= 16'd1080;
      v_total <= 16'd1125;
    end else if (write_now) begin
      case (message_addr)
        8'h20: shadow_width_blocks <= ring_in_data[7:0];
        8'h21: shadow_height_blocks <= ring_in_data[7:0];
        8'h22: shadow_t0 <= ring_in_data[7:0];
        8'h23: shadow_t1 <= ring_in_data[7:0];
        8'h24: begin
          shadow_tsim <= ring_in_data[3:0];
          shadow_tlow <= ring_in_data[13:8];
        end
        8'h25: shadow_temporal_on <= ring_in_data[0];
        8'h30: h_active <= ring_in_data;
        8'h31: h_total <= ring_in_data;
        8'h32: v_active <= ring_in_data;
        8'h33: v_total <= ring_in_data;
        default: begin
          if (message_addr[7:4] == 4'h1) begin
            base_halves[message_addr[3:0]] <= ring_in_data;
          end
        end
      endcase
    end
  end

  assign shadow_frame_a_base = {base_halves[1], base_halves[0]};
  assign shadow_frame_b_base = {base_halves[3], base_halves[2]};
  assign shadow_luma_a_base = {base_halves[5], base_halves[4]};
  assign shadow_luma_b_base = {base_halves[7], base_halves[6]};
  assign shadow_vec_in_base = {base_halves[9], base_halves[8]};
  assign shadow_vec_out_base = {base_halves[11], base_halves[10]};
  assign shadow_out_set0_base = {base_halves[13], base_halves[12]};
  assign shadow_out_set1_base = {base_halves[15], base_halves[14]};

  // Commit
  // The toggle changes only on a taken commit; its reset comes a ring cycle
  // after the core has seen this domain go into reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_toggle <= 1'b0;
    end else if (write_now && commit_write && ring_in_data[0]) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (write_now && commit_write && ring_in_data[0]) begin
      pending <= 1'b1;
    end else if (!alive_sync || (core_settled && ack_sync != ack_seen)) begin
      pending <= 1'b0;
    end
  end

endmodule
