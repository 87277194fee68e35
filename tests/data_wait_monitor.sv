// Longest waits of a data channel and of a MAP channel, in packet slots of the port, against the wait bound.
package data_wait_pkg;

  // per port, filled by data_wait_port
  int      longest [2];
  int      longest_channel [2];
  longint  longest_from [2];
  longint  longest_to [2];
  int      longest_by [2][4];       // overtaking picks by class: SYNC, MAP, data, rest
  int      longest_map_bytes [2];   // MAP frame bytes that arrived for the port during that wait
  int      waits [2];
  int      waits_over_round [2];    // waits longer than one round of the port's channels
  int      cut_longest [2];         // waits that ended without a pick of the channel
  int      open_longest [2];        // waits still open when the run ended
  int      picks [2];
  int      map_longest [2];         // waits of a channel with a MAP pending
  int      map_longest_channel [2];
  int      over_bound [2];          // waits past the bound of the specification
  int      unbounded [2];           // waits with SYNC picks at an interval that has no bound
  int      unbounded_longest [2];

  // per port, filled by data_wait_maps
  int      maps [2];
  longint  map_bytes [2];
  int      map_channels [16];

  // SYNC_INTERVAL of the DUT, filled by data_wait_maps
  int      sync_interval_now;

endpackage

module data_wait_port
  import data_wait_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       port_in_reset,
  input logic [7:0] class_sync,
  input logic [7:0] class_map,
  input logic [7:0] class_data,
  input logic [7:0] class_rest,
  input logic       picked,
  input logic [2:0] pick_channel
);

  // The specification (Credits and scheduling, Wait bound) gives D = 24 + 7E
  // slots, the channel's own pick included, where E counts the SYNC expiries whose
  // SYNCs can be sent during the wait. The SYNC picks of other channels are the 7E
  // part, so a wait without them is bounded by 24. With them, D follows from the
  // smallest SYNC_INTERVAL T in force during the wait: 31 at T = 0 (SYNCs of an
  // earlier expiry only), 38 at 600 ticks or more, ceil(38 T / (T - 109.7)) at 110
  // to 599 ticks, and no bound at 109 ticks or less.
  function automatic int wait_bound(int syncs, int interval);
    if (syncs == 0) return 24;
    if (interval == 0) return 31;
    if (interval >= 600) return 38;
    if (interval <= 109) return 0;
    return (380 * interval + 10 * interval - 1097 - 1) / (10 * interval - 1097);
  endfunction

  function automatic int smaller_interval(int a, int b);
    if (a == 0) return b;
    if (b == 0 || a < b) return a;
    return b;
  endfunction

  bit     waiting [8];
  bit     map_waiting [8];
  int     map_slots [8];
  int     map_syncs [8];
  int     map_interval [8];
  int     slots [8];
  int     interval [8];           // smallest SYNC_INTERVAL during the wait, 0 for none
  longint since [8];
  int     by [8][4];
  longint bytes_at_start [8];
  longint cycle;

  int unsigned pick_class;

  always_comb begin
    if (class_sync[pick_channel]) pick_class = 0;
    else if (class_map[pick_channel]) pick_class = 1;
    else if (class_data[pick_channel]) pick_class = 2;
    else pick_class = 3;
  end

  function automatic void check_bound(string kind, int c, int passed, int syncs, int ticks);
    int bound;
    bound = wait_bound(syncs, ticks);
    if (bound == 0) begin
      unbounded[PORT]++;
      if (passed + 1 > unbounded_longest[PORT]) unbounded_longest[PORT] = passed + 1;
    end else if (passed + 1 > bound) begin
      over_bound[PORT]++;
      // +no_wait_limits, for a run of release 1.0's RTL, which has no wait bound
      if (!$test$plusargs("no_wait_limits")) $error("DATA WAIT %s channel %0d picked after %0d picks of other channels (%0d of them SYNC), over the bound of %0d slots at SYNC_INTERVAL %0d",
             kind, 8 * PORT + c, passed, syncs, bound, ticks);
    end
  endfunction

  function automatic void record(int c);
    check_bound("data", c, slots[c], by[c][0], interval[c]);
    if (slots[c] > longest[PORT]) begin
      longest[PORT] = slots[c];
      longest_channel[PORT] = 8 * PORT + c;
      longest_from[PORT] = since[c];
      longest_to[PORT] = cycle;
      for (int k = 0; k < 4; k++) longest_by[PORT][k] = by[c][k];
      longest_map_bytes[PORT] = int'(map_bytes[PORT] - bytes_at_start[c]);
    end
    waits[PORT]++;
    if (slots[c] > 7) waits_over_round[PORT]++;
  endfunction

  // A wait starts when the channel enters the data class and ends at its own
  // pick. It is cut when the channel leaves the class first (credit spent,
  // frame gone, MAP held back for the token, channel disabled or a reset).
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n || port_in_reset) begin
      for (int c = 0; c < 8; c++) begin
        waiting[c] = 1'b0;
        map_waiting[c] = 1'b0;
      end
    end else begin
      if (picked) picks[PORT]++;
      for (int c = 0; c < 8; c++) begin
        if (waiting[c] && picked && pick_channel == 3'(c)) begin
          record(c);
          waiting[c] = 1'b0;
        end else if (waiting[c] && !class_data[c]) begin
          if (slots[c] > cut_longest[PORT]) cut_longest[PORT] = slots[c];
          waiting[c] = 1'b0;
        end else if (waiting[c] && picked) begin
          slots[c]++;
          by[c][pick_class]++;
        end else if (!waiting[c] && class_data[c] && !(picked && pick_channel == 3'(c))) begin
          waiting[c] = 1'b1;
          slots[c] = 0;
          since[c] = cycle;
          interval[c] = 0;
          bytes_at_start[c] = map_bytes[PORT];
          for (int k = 0; k < 4; k++) by[c][k] = 0;
        end
        if (waiting[c]) interval[c] = smaller_interval(interval[c], sync_interval_now);
      end
      // MAP waits: eligible with a MAP pending, until the channel is picked
      for (int c = 0; c < 8; c++) begin
        if (map_waiting[c] && picked && pick_channel == 3'(c)) begin
          check_bound("MAP", c, map_slots[c], map_syncs[c], map_interval[c]);
          if (map_slots[c] > map_longest[PORT]) begin
            map_longest[PORT] = map_slots[c];
            map_longest_channel[PORT] = 8 * PORT + c;
          end
          map_waiting[c] = 1'b0;
        end else if (map_waiting[c] && !class_rest[c]) begin
          map_waiting[c] = 1'b0;
        end else if (map_waiting[c] && picked) begin
          map_slots[c]++;
          if (pick_class == 0) map_syncs[c]++;
        end else if (!map_waiting[c] && class_rest[c] && !(picked && pick_channel == 3'(c))) begin
          map_waiting[c] = 1'b1;
          map_slots[c] = 0;
          map_syncs[c] = 0;
          map_interval[c] = 0;
        end
        if (map_waiting[c]) map_interval[c] = smaller_interval(map_interval[c], sync_interval_now);
      end
      open_longest[PORT] = 0;
      for (int c = 0; c < 8; c++)
        if (waiting[c] && slots[c] > open_longest[PORT]) open_longest[PORT] = slots[c];
    end
  end

endmodule

module data_wait_maps
  import data_wait_pkg::*;
(
  input logic        clk_core,
  input logic        clk_half,
  input logic        map_valid,
  input logic        map_ready,
  input logic [31:0] map_data,
  input logic        map_last,
  input logic [23:0] sync_interval
);

  bit in_message;
  longint cycles;

  always @(posedge clk_core) begin
    cycles <= cycles + 1;
    sync_interval_now = int'(sync_interval);
  end

  // MAP load by header, frame bytes L + 10 for every channel of the mask
  always @(posedge clk_half) begin
    if (map_valid && map_ready) begin
      if (!in_message) begin
        for (int c = 0; c < 16; c++)
          if (map_data[c]) begin
            map_bytes[c / 8] += longint'(map_data[26:16]) + 10;
            map_channels[c]++;
          end
        for (int p = 0; p < 2; p++) if (map_data[8 * p +: 8] != '0) maps[p]++;
      end
      in_message = !map_last;
    end
  end

  // SUMMARY
  final begin
    string test;
    int unsigned seed;
    int port;
    int per_channel_low;
    int per_channel_high;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    port = longest[1] > longest[0] ? 1 : 0;
    per_channel_low = map_channels[0];
    per_channel_high = map_channels[0];
    for (int c = 1; c < 16; c++) begin
      if (map_channels[c] < per_channel_low) per_channel_low = map_channels[c];
      if (map_channels[c] > per_channel_high) per_channel_high = map_channels[c];
    end
    $display("DATA WAIT test=%s seed=%0d after %0d cycles, %.1f us", test, seed, cycles, $realtime / 1000.0);
    $display("DATA WAIT test=%s seed=%0d longest %0d slots channel %0d cycles %0d to %0d, overtaken by %0d SYNC %0d MAP %0d data %0d other, %0d MAP bytes arrived | waits %0d+%0d, over 7 slots %0d+%0d, cut %0d/%0d, open %0d/%0d | MAPs %0d/%0d, per channel %0d to %0d, MAP bytes per slot %.1f/%.1f",
             test, seed, longest[port], longest_channel[port], longest_from[port], longest_to[port],
             longest_by[port][0], longest_by[port][1], longest_by[port][2], longest_by[port][3],
             longest_map_bytes[port], waits[0], waits[1], waits_over_round[0], waits_over_round[1],
             cut_longest[0], cut_longest[1], open_longest[0], open_longest[1], maps[0], maps[1],
             per_channel_low, per_channel_high,
             picks[0] == 0 ? 0.0 : real'(map_bytes[0]) / picks[0],
             picks[1] == 0 ? 0.0 : real'(map_bytes[1]) / picks[1]);
    $display("DATA WAIT test=%s seed=%0d MAP longest %0d/%0d slots channels %0d/%0d, waits over the bound %0d/%0d, waits with no bound %0d/%0d (longest %0d/%0d slots)",
             test, seed, map_longest[0], map_longest[1], map_longest_channel[0], map_longest_channel[1],
             over_bound[0], over_bound[1], unbounded[0], unbounded[1], unbounded_longest[0], unbounded_longest[1]);
  end

endmodule

bind dsf_port_sched data_wait_port #(.PORT(PORT)) u_data_wait (
  .clk_core, .rst_core_n, .port_in_reset, .class_sync, .class_map, .class_data, .class_rest, .picked, .pick_channel
);

bind prescot_dsf data_wait_maps u_data_wait_maps (
  .clk_core, .clk_half, .map_valid, .map_ready, .map_data, .map_last, .sync_interval
);
