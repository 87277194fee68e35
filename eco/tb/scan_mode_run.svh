  // SCAN-MODE RUN
  localparam real SCAN_PERIOD = 40.0;
  localparam int SCAN_READS = 4;
  localparam int FLUSH_EDGES = 1300;         // per level
  localparam int FLUSH_LATENCY_MAX = 1100;

  // A level reaches scan_out after as many rising edges as its chain has flops (942 to
  // 1016 in release 1.1, whose new flops went to chains 3 and 4), since a lockup latch
  // passes it within the cycle. A zero-delay netlist can let a flop take its neighbour's
  // new value on the same edge, which only shortens the latency, so every arrival from 1
  // to FLUSH_LATENCY_MAX edges is accepted. The bound leaves room for 84 more flops in
  // the longest chain, and each level is held 200 edges longer.

  realtime scan_rise_time;
  bit scan_started;
  bit scan_watching;
  logic [126:0] scan_watched;
  logic [126:0] scan_watched_seen;

  assign scan_watched = {fwd_ready,
                         axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp,
                         axil_rdata, map_ready,
                         ts0_valid, ts0_sop, ts0_channel, ts0_credit_ready, ts0_data,
                         ts1_valid, ts1_sop, ts1_channel, ts1_credit_ready, ts1_data,
                         scan_out};

  function automatic string scan_groups(logic [126:0] changed);
    string names;
    names = "";
    if (changed[126]) names = {names, " fwd_ready"};
    if (changed[125:84] != '0) names = {names, " AXI4-Lite/map_ready"};
    if (changed[83:8] != '0) names = {names, " TS port"};
    if (changed[7:0] != '0) names = {names, " scan_out"};
    return names;
  endfunction

  // With scan_mode high every flop is on scan_clk, so an output may only move within a
  // quarter period after a rising edge. The clock process stamps each rise before the
  // DUT reacts to it, so a change in the same time step is judged against that rise.
  task automatic scan_watch();
    scan_watched_seen = scan_watched;
    forever begin
      @(scan_watched);
      if (scan_watching && !scan_started)
        fail($sformatf("in scan entry%s moved with clk_core stopped and scan_clk not started (scan_mode %b)",
                       scan_groups(scan_watched ^ scan_watched_seen), scan_mode));
      else if (scan_watching && scan_clk !== 1'b1)
        fail($sformatf("in scan mode%s moved while scan_clk was low, %.1f ns after its rising edge",
                       scan_groups(scan_watched ^ scan_watched_seen), $realtime - scan_rise_time));
      else if (scan_watching && $realtime - scan_rise_time > SCAN_PERIOD / 4.0)
        fail($sformatf("in scan mode%s moved %.1f ns after a rising scan_clk edge",
                       scan_groups(scan_watched ^ scan_watched_seen), $realtime - scan_rise_time));
      scan_watched_seen = scan_watched;
    end
  endtask

  // Inputs change an eighth of a period after the falling edge. What is sampled there
  // was set by the last rising edge and is what the next one sees.
  task automatic scan_step();
    @(negedge scan_clk);
    #(SCAN_PERIOD / 8.0);
  endtask

  task automatic scan_axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int edges;
    scan_step();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    edges = 0;
    while (!data_taken) begin
      if (axil_arvalid && axil_arready) address_taken = 1'b1;
      if (axil_rvalid) begin
        if (!address_taken) fail("AXI read data in scan mode before the address was taken");
        data = axil_rdata;
        data_taken = 1'b1;
      end
      scan_step();
      if (address_taken) axil_arvalid = 1'b0;
      edges++;
      if (edges > 40) fail($sformatf("AXI read of %03h got no response in scan mode", address));
    end
    axil_rready = 1'b0;
  endtask

  task automatic test_scan_mode();
    logic [31:0] data;
    logic [7:0] level_end;
    logic [7:0] sample;
    int last_change [8];
    int arrival [8];
    int moves [8];
    bit constant_low;
    string problems;
    string polarity;

    // functional start
    power_on();
    reg_expect(REG_ID, 32'h4453_4601, "ID");
    if (ts0_credit_ready !== 1'b1 || ts1_credit_ready !== 1'b1) fail("credit_ready low before the scan-mode run");

    // every domain held in reset into shift
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    core_fall();
    rst_half_n = 1'b0;
    half_fall();
    rst_quarter_n = 1'b0;
    quarter_fall();
    wait_cycles(RST_QUARTER_CYCLES);
    if (fwd_ready !== 1'b0 || axil_arready !== 1'b0 || axil_awready !== 1'b0 || axil_wready !== 1'b0 ||
        map_ready !== 1'b0 || ts0_credit_ready !== 1'b0 || ts1_credit_ready !== 1'b0)
      fail("a ready output still high with the domain reset pins low");

    // enter shift
    fork
      #200us fail("watchdog: the scan-mode run did not finish in time");
    join_none
    @(negedge clk_core);
    core_stopped = 1'b1;
    scan_started = 1'b0;
    scan_rise_time = $realtime;
    #(4 * period_ns);
    if (clk_core !== 1'b0) fail("clk_core did not stop low");
    scan_watching = 1'b1;
    fork
      scan_watch();
    join_none
    #(period_ns);
    scan_mode = 1'b1;
    #(SCAN_PERIOD);
    fork
      forever begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = !scan_clk;
        if (scan_clk) begin
          scan_rise_time = $realtime;
          scan_started = 1'b1;
        end
      end
    join_none

    // domain resets forced off, so every domain leaves reset on the first rising edge
    scan_step();
    if (fwd_ready !== 1'b1) fail("fwd_ready did not rise at the first rising scan_clk edge with scan_mode high");
    if (ts0_credit_ready !== 1'b1 || ts1_credit_ready !== 1'b1)
      fail("credit_ready did not rise at the first rising scan_clk edge with scan_mode high");
    if (axil_arready !== 1'b1 || axil_awready !== 1'b1 || axil_wready !== 1'b1)
      fail("the AXI4-Lite ready outputs did not rise at the first rising scan_clk edge with scan_mode high");

    // register reads on scan_clk
    for (int i = 0; i < SCAN_READS; i++) begin
      scan_axi_read(REG_ID, data);
      if (data !== 32'h4453_4601) fail($sformatf("ID reads %08h in scan mode", data));
    end

    // A MAP header with an empty channel mask is dropped up to its last beat. It must be
    // closed before the flush, where the open clock gates would overwrite the length of a
    // slot being filled and trip the RTL assertions.
    if (map_ready !== 1'b0) fail("map_ready high in scan mode with no MAP offered");
    map_valid = 1'b1;
    map_data = {5'b0, 11'd64, 16'h0000};
    map_keep = 4'b1111;
    map_last = 1'b0;
    for (int edges = 0; map_ready !== 1'b1; edges++) begin
      if (edges > 8) fail("map_ready did not rise for a MAP header in scan mode");
      scan_step();
    end
    scan_step();
    map_data = 32'h0;
    map_last = 1'b1;
    if (map_ready !== 1'b1) fail("map_ready fell while a dropped MAP was open in scan mode");
    scan_step();
    map_drive_idle();
    scan_step();
    if (map_ready !== 1'b0) fail("map_ready stayed high after the last beat of a dropped MAP in scan mode");

    // chain flush: scan_in at 1, then at 0
    scan_en = 1'b1;
    for (int chain = 0; chain < 8; chain++) begin
      last_change[chain] = 0;
      arrival[chain] = 0;
      moves[chain] = 0;
    end
    constant_low = 1'b1;
    scan_in = 8'hFF;
    level_end = scan_out;
    if (level_end != 8'h00) constant_low = 1'b0;
    for (int edge_index = 1; edge_index <= FLUSH_EDGES; edge_index++) begin
      scan_step();
      sample = scan_out;
      if ((^sample) === 1'bx) fail($sformatf("scan_out is unknown (%b) in the flush", sample));
      if (sample != 8'h00) constant_low = 1'b0;
      for (int chain = 0; chain < 8; chain++)
        if (sample[chain] != level_end[chain]) last_change[chain] = edge_index;
      level_end = sample;
    end
    scan_in = 8'h00;
    for (int edge_index = 1; edge_index <= FLUSH_EDGES; edge_index++) begin
      scan_step();
      sample = scan_out;
      if ((^sample) === 1'bx) fail($sformatf("scan_out is unknown (%b) in the flush", sample));
      if (sample != 8'h00) constant_low = 1'b0;
      for (int chain = 0; chain < 8; chain++)
        if (sample[chain] != (moves[chain] == 0 ? level_end[chain] : !level_end[chain])) begin
          moves[chain]++;
          if (moves[chain] == 1) arrival[chain] = edge_index;
        end
    end
    scan_en = 1'b0;

    // no chains (RTL, synthesized netlist) or eight that follow the flush
    if (constant_low) begin
      $display("scan_mode: no scan chains, every scan_out stayed 0 through %0d flush edges", 2 * FLUSH_EDGES);
    end else begin
      problems = "";
      for (int chain = 0; chain < 8; chain++) begin
        if (last_change[chain] > FLUSH_LATENCY_MAX)
          problems = {problems, $sformatf(" chain %0d still moved at edge %0d of the 1 level;", chain,
                                          last_change[chain])};
        else if (moves[chain] == 0)
          problems = {problems, $sformatf(" chain %0d never took the 0 level;", chain)};
        else if (moves[chain] > 1)
          problems = {problems, $sformatf(" chain %0d moved %0d times in the 0 level;", chain, moves[chain])};
        else if (arrival[chain] > FLUSH_LATENCY_MAX)
          problems = {problems, $sformatf(" chain %0d took the 0 level after %0d edges;", chain, arrival[chain])};
      end
      if (problems != "") begin
        fail($sformatf("scan_out %b at the end, neither eight chains nor none:%s", sample, problems));
        return;
      end
      $display("scan_mode: eight scan chains, first arrival of the 0 level (accepted 1 to %0d edges):",
               FLUSH_LATENCY_MAX);
      for (int chain = 0; chain < 8; chain++) begin
        polarity = level_end[chain] ? "" : ", inverted";
        $display("scan_mode: chain %0d after %0d edges%s", chain, arrival[chain], polarity);
      end
    end

    if (!failed)
      $display("scan_mode: fwd_ready, credit_ready, %0d ID reads and a MAP header moved on rising scan_clk edges only",
               SCAN_READS);
  endtask
