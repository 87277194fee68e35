// Packet slot scheduler of one TS port: picks the channel of the next packet.
module dsf_port_sched
  import dsf_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0   // kept for the instance name
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                                     clk_core,
  input  logic                                     rst_core_n,

  input  logic [PORT_CHANNELS-1:0][CREDIT_BITS-1:0] credit_count,
  input  logic                                     pkt_start_toggle,
  input  logic [2:0]                               pkt_start_channel,
  input  logic                                     port_in_reset,

  input  logic [PORT_CHANNELS-1:0]                 sync_due,
  input  logic [PORT_CHANNELS-1:0]                 map_pending,
  input  logic [PORT_CHANNELS-1:0]                 data_pending,
  input  logic [PORT_CHANNELS-1:0]                 chan_enable,
  input  logic [PORT_CHANNELS-1:0]                 map_open,       // channel is inside a MAP
  input  logic [PORT_CHANNELS-1:0]                 map_owed,       // MAP deferred for the token
  output logic                                     owed_ready,     // an owed channel can be picked
  input  logic                                     map_start_ok,   // thread may open a new MAP
  input  logic                                     map_resume_ok,  // thread may continue a MAP

  output logic                                     pick_valid,
  output logic [2:0]                               pick_channel,
  input  logic                                     pick_ready
);

  // PACKET STARTS
  // credit_count and pkt_start_toggle change on the same clk_quarter edge, so
  // credit minus pending never rises for one cycle when a packet starts.
  logic       toggle_seen;
  logic       started;
  logic       picked;

  assign started = pkt_start_toggle != toggle_seen;
  assign picked = pick_valid && pick_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= pkt_start_toggle;
    end
  end

  // PENDING PICKS
  logic [PORT_CHANNELS-1:0][CREDIT_BITS-1:0] pending;

  for (genvar c = 0; c < PORT_CHANNELS; c++) begin : g_pending
    logic up;
    logic down;

    assign up = picked && pick_channel == 3'(c);
    assign down = started && pkt_start_channel == 3'(c) && pending[c] != '0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pending[c] <= '0;
      end else if (port_in_reset) begin
        pending[c] <= '0;
      end else if (up && !down) begin
        pending[c] <= pending[c] + 1'b1;
      end else if (down && !up) begin
        pending[c] <= pending[c] - 1'b1;
      end
    end
  end

  // ELIGIBILITY
  // Without the MAP token a channel inside a MAP cannot be served, and a MAP
  // waiting elsewhere is deferred, so data goes first and a channel with only
  // a MAP to send comes last.
  logic [PORT_CHANNELS-1:0] eligible;
  logic [PORT_CHANNELS-1:0] class_sync;
  logic [PORT_CHANNELS-1:0] class_owed;
  logic [PORT_CHANNELS-1:0] class_map;
  logic [PORT_CHANNELS-1:0] class_data;
  logic [PORT_CHANNELS-1:0] class_rest;
  logic [PORT_CHANNELS-1:0] candidates;

  always_comb begin
    for (int c = 0; c < PORT_CHANNELS; c++) begin
      eligible[c] = chan_enable[c] && credit_count[c] > pending[c] && (map_resume_ok || !map_open[c]);
    end
  end

  assign class_sync = eligible & sync_due;
  assign class_owed = eligible & map_owed & map_pending;
  assign class_map = eligible & (map_start_ok ? map_pending : map_open);
  assign class_data = eligible & data_pending;
  assign class_rest = eligible & map_pending;

  always_comb begin
    if (class_sync != '0) begin
      candidates = class_sync;
    end else if (class_map != '0) begin
      candidates = class_map;
    end else if (class_data != '0) begin
      candidates = class_data;
    end else begin
      candidates = class_rest;
    end
  end

  // ROUND ROBIN
  logic [2:0] last;
  logic [2:0] choice;
  logic       found;

  always_comb begin
    logic [2:0] index;
    choice = last;
    found = 1'b0;
    for (int offset = PORT_CHANNELS; offset >= 1; offset--) begin
      index = last + 3'(offset);
      if (candidates[index]) begin
        choice = index;
        found = 1'b1;
      end
    end
  end

  // A pick is withdrawn for one cycle after each accept, so the next choice
  // sees the updated pending count.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_valid <= 1'b0;
      pick_channel <= '0;
      last <= 3'(PORT_CHANNELS - 1);
    end else begin
      pick_valid <= found && !picked && !port_in_reset;
      if (!picked) begin
        pick_channel <= choice;
      end
      if (picked) begin
        last <= pick_channel;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      owed_ready <= 1'b0;
    end else begin
      owed_ready <= class_owed != '0;
    end
  end

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !picked || credit_count[pick_channel] > pending[pick_channel] || port_in_reset);

endmodule
