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
  input  logic [PORT_CHANNELS-1:0]                 frame_open,     // next packet continues a frame or MAP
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
  logic       pick_overdue;    // the pick came from the overdue class
  logic       pick_sync;       // the pick came from the SYNC class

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
  // a MAP to send comes last, unless it is overdue.
  logic [PORT_CHANNELS-1:0] ready;        // enabled with a credit, the token aside
  logic [PORT_CHANNELS-1:0] eligible;
  logic [PORT_CHANNELS-1:0] class_sync;
  logic [PORT_CHANNELS-1:0] class_owed;
  logic [PORT_CHANNELS-1:0] class_map;
  logic [PORT_CHANNELS-1:0] class_data;
  logic [PORT_CHANNELS-1:0] class_rest;
  logic [PORT_CHANNELS-1:0] candidates;

  always_comb begin
    for (int c = 0; c < PORT_CHANNELS; c++) begin
      ready[c] = chan_enable[c] && credit_count[c] > pending[c];
      eligible[c] = ready[c] && (map_resume_ok || !map_open[c]);
    end
  end

  // WAIT COUNTS
  // A channel with work counts the picks outside the SYNC class that go to
  // other channels while it is eligible. At WAIT_LIMIT it is overdue and goes
  // ahead of every class but SYNC, so no MAP or data load on the other
  // channels can hold it back for more than a bounded number of packet slots.
  // SYNC picks each send a SYNC and age nobody: counted, they made every data
  // channel overdue ahead of the MAP class at short SYNC intervals. A channel
  // inside a MAP that the token keeps out is aged by every pick, and once
  // overdue it is offered whatever the token until its thread can accept
  // it, because the other port's MAP reads can fall on every pick of this
  // port.
  localparam int WAIT_LIMIT = 16;

  logic [PORT_CHANNELS-1:0]      has_work;
  logic [PORT_CHANNELS-1:0][4:0] wait_count;
  logic [PORT_CHANNELS-1:0]      class_overdue;

  for (genvar c = 0; c < PORT_CHANNELS; c++) begin : g_wait
    assign has_work[c] = sync_due[c] || map_pending[c] || data_pending[c];
    assign class_overdue[c] = ready[c] && has_work[c] && wait_count[c] == 5'(WAIT_LIMIT);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        wait_count[c] <= '0;
      end else if (port_in_reset || !chan_enable[c] || !has_work[c] || (picked && pick_channel == 3'(c))) begin
        wait_count[c] <= '0;
      end else if (picked && (!pick_sync || !eligible[c]) && ready[c] && wait_count[c] != 5'(WAIT_LIMIT)) begin
        wait_count[c] <= wait_count[c] + 1'b1;
      end
    end
  end

  // A SYNC can only start a payload, so a channel with a frame or MAP open
  // continues it in its own class and joins the SYNC class once it ends. Every
  // SYNC pick then sends a SYNC and clears its due bit, and the picks that age
  // nobody are bounded by the expiries of the SYNC timer.
  assign class_sync = eligible & sync_due & ~frame_open;
  assign class_owed = eligible & map_owed & map_pending;
  assign class_map = eligible & (map_start_ok ? map_pending : map_open);
  assign class_data = eligible & data_pending;
  assign class_rest = eligible & map_pending;

  // The overdue class is chosen apart from the others and selected last, so
  // the release's priority and rotation stay as they were on the long path
  // from the credit counts.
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
  logic [2:0] choice_plain;
  logic       found;

  always_comb begin
    logic [2:0] index;
    choice_plain = last;
    found = 1'b0;
    for (int offset = PORT_CHANNELS; offset >= 1; offset--) begin
      index = last + 3'(offset);
      if (candidates[index]) begin
        choice_plain = index;
        found = 1'b1;
      end
    end
  end

  // Overdue channels take turns behind a pointer of their own, which SYNC
  // picks do not move, so each waits for at most one turn of the others. An
  // overdue channel has work and no SYNC is due, so some class of the others
  // is not empty, unless the overdue channel is inside a MAP and the token
  // is away, so an overdue turn is a pick of its own.
  logic [2:0] last_overdue;
  logic [2:0] choice_overdue;
  logic       overdue_turn;

  assign overdue_turn = class_sync == '0 && class_overdue != '0;

  always_comb begin
    logic [2:0] index;
    choice_overdue = last_overdue;
    for (int offset = PORT_CHANNELS; offset >= 1; offset--) begin
      index = last_overdue + 3'(offset);
      if (class_overdue[index]) begin
        choice_overdue = index;
      end
    end
  end

  assign choice = overdue_turn ? choice_overdue : choice_plain;

  // A pick is withdrawn for one cycle after each accept, so the next choice
  // sees the updated pending count.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_valid <= 1'b0;
      pick_channel <= '0;
      pick_overdue <= 1'b0;
      pick_sync <= 1'b0;
      last <= 3'(PORT_CHANNELS - 1);
      last_overdue <= 3'(PORT_CHANNELS - 1);
    end else begin
      pick_valid <= (found || overdue_turn) && !picked && !port_in_reset;
      if (!picked) begin
        pick_channel <= choice;
        pick_overdue <= overdue_turn;
        pick_sync <= class_sync != '0;
      end
      if (picked) begin
        last <= pick_channel;
      end
      if (picked && pick_overdue) begin
        last_overdue <= pick_channel;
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
