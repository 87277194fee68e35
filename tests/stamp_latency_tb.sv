module stamp_latency_tb;

  prescot_dsf_tb bench ();

  localparam int LIMIT = 18;

  longint cycle;
  always @(posedge bench.clk_core) cycle <= cycle + 1;

  // STAMPS TAKEN
  // Latency counts from the clk_core edge at which the timestamp port was sampled
  // into the stamp, one edge before the stamp register loads, to the edge that
  // launches beat 7 (the first stamp byte) onto tsN_data.
  typedef struct packed {
    longint      sampled;
    logic [31:0] stamp;
  } stamp_t;

  stamp_t taken [2][$];

  always @(negedge bench.clk_core) begin
    if (bench.dut.u_mgmt.g_stamp[0].u_stamp.stamping === 1'b1)
      taken[0].push_back('{cycle - 1, bench.dut.u_mgmt.g_stamp[0].u_stamp.stamp});
    if (bench.dut.u_mgmt.g_stamp[1].u_stamp.stamping === 1'b1)
      taken[1].push_back('{cycle - 1, bench.dut.u_mgmt.g_stamp[1].u_stamp.stamp});
  end

  // SYNCS AT THE PINS
  // A SYNC packet is one whose first payload beat holds pointer 0 and FC 0xC0. It
  // counts as saturated traffic when the port sent a beat in the clk_quarter cycle
  // before its sop, and as idle traffic otherwise.
  int beat [2];
  bit busy_before [2];
  bit saturated [2];
  bit is_sync [2];
  longint launch [2];
  logic [7:0] stamp_high [2];
  int measured [2];
  int latency_min [2];
  int latency_max [2];
  int over_limit;
  int unmatched;
  int discarded;

  function automatic void record(int port, logic [31:0] stamp);
    int found;
    int latency;
    int kind;
    string traffic;
    found = -1;
    foreach (taken[port][i]) if (found < 0 && taken[port][i].stamp == stamp) found = i;
    if (found < 0) begin
      unmatched++;
      $display("STAMP port %0d: SYNC with stamp %08h at cycle %0d matches no stamp taken", port, stamp, launch[port]);
      return;
    end
    // stamps taken just before a port reset never reach the pins
    discarded += found;
    latency = int'(launch[port] - taken[port][found].sampled);
    for (int i = 0; i <= found; i++) void'(taken[port].pop_front());
    kind = saturated[port] ? 1 : 0;
    traffic = "idle";
    if (saturated[port]) traffic = "saturated";
    if (measured[kind] == 0 || latency < latency_min[kind]) latency_min[kind] = latency;
    if (measured[kind] == 0 || latency > latency_max[kind]) latency_max[kind] = latency;
    measured[kind]++;
    if (latency > LIMIT) begin
      over_limit++;
      $display("STAMP port %0d: SYNC with stamp %08h reached the pins %0d clk_core cycles after its stamp (%s traffic)",
               port, stamp, latency, traffic);
    end
  endfunction

  function automatic void sample(int port, logic valid, logic sop, logic [31:0] data);
    if (!valid) begin
      beat[port] = -1;
      busy_before[port] = 1'b0;
      return;
    end
    if (sop) begin
      beat[port] = 0;
      saturated[port] = busy_before[port];
      is_sync[port] = 1'b0;
    end else if (beat[port] >= 0) begin
      beat[port]++;
    end
    busy_before[port] = 1'b1;
    if (beat[port] == 1) is_sync[port] = data == 32'h00C0_0000;
    if (beat[port] == 2 && data[31:24] != 8'h1C) is_sync[port] = 1'b0;
    if (is_sync[port] && beat[port] == 7) begin
      launch[port] = cycle;
      stamp_high[port] = data[7:0];
    end
    if (is_sync[port] && beat[port] == 8) record(port, {stamp_high[port], data[31:8]});
  endfunction

  // The TS outputs change only on clk_quarter edges, so they are read once per
  // clk_quarter cycle, in the clk_core cycle after the edge.
  always @(negedge bench.clk_core) begin
    if (bench.bench_started && bench.phase == 2'd1) begin
      sample(0, bench.ts0_valid, bench.ts0_sop, bench.ts0_data);
      sample(1, bench.ts1_valid, bench.ts1_sop, bench.ts1_data);
    end
  end

  initial begin
    beat = '{-1, -1};
    busy_before = '{1'b0, 1'b0};
    measured = '{0, 0};
    over_limit = 0;
    unmatched = 0;
    discarded = 0;
  end

  // VERDICT
  final begin
    $display("STAMP saturated traffic: %0d SYNCs measured, latency %0d to %0d clk_core cycles", measured[1],
             latency_min[1], latency_max[1]);
    $display("STAMP idle traffic: %0d SYNCs measured, latency %0d to %0d clk_core cycles", measured[0],
             latency_min[0], latency_max[0]);
    $display("STAMP %0d stamps taken but never sent (port resets)", discarded);
    if (over_limit != 0 || unmatched != 0 || measured[0] == 0 || measured[1] == 0)
      $display("STAMP LATENCY FAIL: %0d over %0d cycles, %0d unmatched, %0d saturated and %0d idle SYNCs measured",
               over_limit, LIMIT, unmatched, measured[1], measured[0]);
    else
      $display("STAMP LATENCY PASS");
  end

endmodule
