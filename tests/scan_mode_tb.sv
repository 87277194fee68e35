module scan_mode_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real SCAN_PERIOD = 40.0;

  // CLOCKS
  logic clk_core;
  logic scan_clk;
  bit core_running;
  bit scan_running;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = core_running ? ~clk_core : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // DUT PINS
  logic        rst_n;
  logic        rst_core_n;
  logic        rst_half_n;
  logic        rst_quarter_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        fwd_valid;
  logic        fwd_ready;
  logic [31:0] fwd_data;
  logic [3:0]  fwd_keep;
  logic        fwd_last;
  logic [47:0] fwd_desc;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        map_valid;
  logic        map_ready;
  logic [31:0] map_data;
  logic [3:0]  map_keep;
  logic        map_last;
  logic [31:0] timestamp;
  logic [31:0] ts0_data;
  logic        ts0_valid;
  logic        ts0_sop;
  logic [2:0]  ts0_channel;
  logic [7:0]  ts0_credit;
  logic        ts0_credit_ready;
  logic [31:0] ts1_data;
  logic        ts1_valid;
  logic        ts1_sop;
  logic [2:0]  ts1_channel;
  logic [7:0]  ts1_credit;
  logic        ts1_credit_ready;

  prescot_dsf dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_data         (fwd_data),
    .fwd_keep         (fwd_keep),
    .fwd_last         (fwd_last),
    .fwd_desc         (fwd_desc),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_data         (map_data),
    .map_keep         (map_keep),
    .map_last         (map_last),
    .timestamp        (timestamp),
    .ts0_data         (ts0_data),
    .ts0_valid        (ts0_valid),
    .ts0_sop          (ts0_sop),
    .ts0_channel      (ts0_channel),
    .ts0_credit       (ts0_credit),
    .ts0_credit_ready (ts0_credit_ready),
    .ts1_data         (ts1_data),
    .ts1_valid        (ts1_valid),
    .ts1_sop          (ts1_sop),
    .ts1_channel      (ts1_channel),
    .ts1_credit       (ts1_credit),
    .ts1_credit_ready (ts1_credit_ready)
  );

  // FAILURE
  string test_name;
  bit failed;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1'b1;
    $display("%0t: %s", $time, text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endfunction

  // OUTPUT TIMING
  // In scan mode every clock is scan_clk, so no output may move at its falling edge.
  logic [113:0] outputs;
  logic [113:0] outputs_after_rise;
  bit checking;

  assign outputs = {fwd_ready, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
                    axil_rdata, axil_rresp, map_ready, ts0_valid, ts0_sop, ts0_channel, ts0_credit_ready, ts1_valid,
                    ts1_sop, ts1_channel, ts1_credit_ready, ts0_data[15:0], ts1_data[15:0]};

  always @(posedge scan_clk) begin
    #(SCAN_PERIOD / 8.0);
    outputs_after_rise = outputs;
  end

  always @(negedge scan_clk) begin
    #(SCAN_PERIOD / 8.0);
    if (checking && outputs !== outputs_after_rise)
      fail($sformatf("an output changed at a scan_clk falling edge: %h, then %h", outputs_after_rise, outputs));
  end

  // AXI READ ON scan_clk
  // Inputs change at the falling edge, outputs are sampled just before the rising edge.
  task automatic scan_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge scan_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
      if (waited > 40) fail("no read address handshake in scan mode");
    end while (!axil_arready);
    @(negedge scan_clk);
    axil_arvalid = 1'b0;
    waited = 0;
    while (!axil_rvalid) begin
      @(posedge scan_clk);
      waited++;
      if (waited > 40) fail("no read data in scan mode");
    end
    data = axil_rdata;
    @(negedge scan_clk);
    axil_rready = 1'b0;
  endtask

  // PIN DEFAULTS
  task automatic init_pins();
    scan_running = 1'b0;
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    fwd_valid = 1'b0;
    fwd_data = 32'h0;
    fwd_keep = 4'h0;
    fwd_last = 1'b0;
    fwd_desc = 48'h0;
    axil_awvalid = 1'b0;
    axil_awaddr = 12'h0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'h0;
    axil_rready = 1'b0;
    map_valid = 1'b0;
    map_data = 32'h0;
    map_keep = 4'h0;
    map_last = 1'b0;
    timestamp = 32'h0;
    ts0_credit = 8'h00;
    ts1_credit = 8'h00;
  endtask

  // SCAN-MODE CLOCKING
  task automatic scan_mode_case();
    logic [31:0] data;
    checking = 1'b0;
    init_pins();
    core_running = 1'b1;

    // functional reset on clk_core, as in the main bench
    repeat (20) @(negedge clk_core);
    #(CORE_PERIOD / 8.0);
    rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    #(CORE_PERIOD / 8.0);
    rst_n = 1'b1;
    repeat (40) @(negedge clk_core);

    // scan mode: clk_core stops low, then every clock follows scan_clk
    core_running = 1'b0;
    #(4 * CORE_PERIOD);
    scan_mode = 1'b1;
    #(SCAN_PERIOD);
    scan_running = 1'b1;
    repeat (4) @(posedge scan_clk);
    checking = 1'b1;
    for (int i = 0; i < 4; i++) begin
      scan_read(12'h000, data);
      if (data !== 32'h4453_4601) fail($sformatf("ID reads %08h in scan mode", data));
    end
    repeat (8) @(posedge scan_clk);
    $display("scan mode: every output moved only at scan_clk rising edges");
    $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK PHASE
  // phase follows the DUT's own copy: clk_half rises at the clk_core edges that
  // leave phase odd, clk_quarter at those that leave it 1.
  logic [1:0] phase;

  initial phase = 2'd0;

  always @(posedge clk_core) begin
    phase <= rst_n ? phase + 2'd1 : 2'd0;
  end

  // TIMESTAMP
  // The stream, credit and timestamp drivers run only in the shift case, so the
  // scan-mode case keeps its constant inputs.
  bit driving;
  int tick_step;

  always @(negedge clk_core) begin
    if (driving) begin
      tick_step = tick_step == 11 ? 0 : tick_step + 1;
      if (tick_step == 0) timestamp = timestamp + 32'd1;
    end
  end

  // FRAME SOURCE
  // Full rate, channels in turn. HOLD_OFF is 0, so a channel without room drops the
  // frame and the stream never waits long on one channel.
  bit          frames_on;
  bit          frame_open;
  bit          fwd_ready_seen;
  int          frame_beat;
  int          frame_length;
  int          frame_channel;
  int          frame_max_length;
  logic [47:0] frame_desc;
  int          frames_sent;

  function automatic logic [47:0] random_desc(int channel, int length);
    logic [47:0] desc;
    desc = '0;
    desc[10:0] = 11'(length);
    desc[14:11] = 4'(channel);
    desc[15] = 1'($urandom);
    desc[18:16] = 3'($urandom);
    desc[19] = 1'($urandom);
    desc[23:20] = 4'($urandom);
    desc[24] = 1'($urandom);
    desc[38:25] = 14'($urandom);
    return desc;
  endfunction

  always @(negedge clk_core) begin
    bit taken;
    taken = driving && fwd_valid && fwd_ready_seen;
    fwd_ready_seen = fwd_ready;
    if (taken) begin
      frame_beat++;
      if (fwd_last) begin
        frame_open = 1'b0;
        frames_sent++;
      end
    end
    if (driving && (taken || !fwd_valid)) begin
      if (!frame_open && frames_on) begin
        frame_open = 1'b1;
        frame_beat = 0;
        frame_length = $urandom_range(frame_max_length, 60);
        frame_desc = random_desc(frame_channel, frame_length);
        frame_channel = (frame_channel + 1) % 16;
      end
      fwd_valid = frame_open;
      fwd_data = $urandom;
      fwd_last = frame_open && frame_beat == (frame_length + 3) / 4 - 1;
      fwd_keep = fwd_last ? ~(4'hF >> (frame_length - 4 * frame_beat)) : 4'hF;
      fwd_desc = frame_open && frame_beat == 0 ? frame_desc : {16'($urandom), 32'($urandom)};
    end
  end

  // MAP SOURCE
  // Each message is a MAC management MAP: management header (DA 01-E0-2F-00-00-01,
  // type 3), the fixed MAP fields, then grant elements closed by the null element
  // (IUC 7). Every message goes to all 16 channels.
  logic [47:0] cmts_mac;
  int          maps_wanted;
  int          maps_sent;
  bit          map_open;
  bit          map_ready_seen;
  int          map_beat;
  int          map_length;
  logic [7:0]  map_message [0:199];

  function automatic void build_map();
    int elements;
    int offset;
    elements = $urandom_range(40, 2);
    map_length = 36 + 4 * elements;
    foreach (map_message[i]) map_message[i] = 8'h00;
    {map_message[0], map_message[1], map_message[2], map_message[3], map_message[4], map_message[5]} = 48'h01E0_2F00_0001;
    for (int i = 0; i < 6; i++) map_message[6 + i] = cmts_mac[47 - 8 * i -: 8];
    {map_message[12], map_message[13]} = 16'(map_length - 14);
    {map_message[16], map_message[17], map_message[18]} = 24'h03_0103;   // control, version, type
    map_message[20] = 8'($urandom_range(8, 1));   // upstream channel ID
    map_message[21] = 8'($urandom);               // UCD count
    map_message[22] = 8'(elements);
    {map_message[24], map_message[25], map_message[26], map_message[27]} = timestamp;   // alloc start
    {map_message[28], map_message[29], map_message[30], map_message[31]} = timestamp - 32'd200;   // ack time
    {map_message[32], map_message[33], map_message[34], map_message[35]} = 32'h0004_0306;   // backoff windows
    offset = 0;
    for (int i = 0; i < elements; i++) begin
      logic [31:0] element;
      if (i == elements - 1) element = {14'd0, 4'd7, 14'(offset)};
      else element = {14'($urandom_range(16383, 1)), 4'($urandom_range(6, 5)), 14'(offset)};
      offset += $urandom_range(40, 4);
      {map_message[36 + 4 * i], map_message[37 + 4 * i], map_message[38 + 4 * i], map_message[39 + 4 * i]} = element;
    end
  endfunction

  always @(negedge clk_core) begin
    bit taken;
    if (driving && phase[0] == 1'b1) begin
      taken = map_valid && map_ready_seen;
      map_ready_seen = map_ready;
      if (taken) begin
        map_beat++;
        if (map_last) begin
          map_open = 1'b0;
          maps_sent++;
        end
      end
      if (taken || !map_valid) begin
        if (!map_open && maps_wanted > 0) begin
          build_map();
          maps_wanted--;
          map_open = 1'b1;
          map_beat = 0;
        end
        map_valid = map_open;
        map_keep = 4'hF;
        map_last = map_open && map_beat == map_length / 4;
        if (map_open && map_beat == 0) map_data = {5'd0, 11'(map_length), 16'hFFFF};
        else if (map_open) map_data = {map_message[4 * map_beat - 4], map_message[4 * map_beat - 3],
                                       map_message[4 * map_beat - 2], map_message[4 * map_beat - 1]};
        else map_data = $urandom;
      end
    end
  end

  // CREDITS AND TS MONITOR
  // Every channel gets its credits as consecutive one-cycle pulses in clk_quarter.
  int         credits_left;
  bit         watching;
  int         packets [2];
  int         packet_beat [2];
  int         packet_channel [2];
  logic [3:0] continuity [16];

  function automatic void clear_monitor();
    packets = '{0, 0};
    packet_beat = '{0, 0};
    foreach (continuity[c]) continuity[c] = 4'd0;
  endfunction

  function automatic void ts_sample(int port, logic valid, logic sop, logic [2:0] channel, logic [31:0] data);
    int c;
    c = 8 * port + int'(channel);
    if (sop && !valid) fail($sformatf("ts%0d_sop without valid", port));
    if (!valid) begin
      if (packet_beat[port] != 0) fail($sformatf("ts%0d_valid fell at beat %0d", port, packet_beat[port]));
      return;
    end
    if (sop != (packet_beat[port] == 0))
      fail($sformatf("ts%0d_sop is %0d at beat %0d", port, sop, packet_beat[port]));
    if (sop) begin
      if (data[31:24] != 8'h47 || data[20:8] != 13'h1FFE || data[5:4] != 2'b01)
        fail($sformatf("ts%0d header %08h", port, data));
      if (data[3:0] != continuity[c])
        fail($sformatf("channel %0d continuity counter %0d, expected %0d", c, data[3:0], continuity[c]));
      continuity[c] = continuity[c] + 4'd1;
      packet_channel[port] = int'(channel);
      packets[port]++;
    end else if (int'(channel) != packet_channel[port]) begin
      fail($sformatf("ts%0d_channel changed inside a packet", port));
    end
    packet_beat[port] = packet_beat[port] == 46 ? 0 : packet_beat[port] + 1;
  endfunction

  always @(negedge clk_core) begin
    if (driving && phase == 2'd1) begin
      if (credits_left > 0 && ts0_credit_ready && ts1_credit_ready) begin
        ts0_credit = 8'hFF;
        ts1_credit = 8'hFF;
        credits_left--;
      end else begin
        ts0_credit = 8'h00;
        ts1_credit = 8'h00;
      end
      if (watching) begin
        ts_sample(0, ts0_valid, ts0_sop, ts0_channel, ts0_data);
        ts_sample(1, ts1_valid, ts1_sop, ts1_channel, ts1_data);
      end
    end
  end

  // AXI WRITE ON clk_core
  // Channels are driven after a clk_half edge, and a handshake is judged on the ready
  // seen in that clk_half cycle.
  task automatic wait_half_edge();
    do @(negedge clk_core); while (phase[0] != 1'b1);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_seen;
    bit w_seen;
    bit b_seen;
    int waited;
    wait_half_edge();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    waited = 0;
    b_seen = 1'b0;
    while (!(b_seen && !axil_awvalid && !axil_wvalid)) begin
      aw_seen = axil_awready;
      w_seen = axil_wready;
      b_seen = axil_bvalid;
      wait_half_edge();
      if (aw_seen) axil_awvalid = 1'b0;
      if (w_seen) axil_wvalid = 1'b0;
      waited++;
      if (waited > 40) fail($sformatf("no write response from %03h", address));
    end
    axil_bready = 1'b0;
  endtask

  // HOLD_OFF goes last, with zero data. In shift the configuration registers reload the
  // last write data, so every channel reads as disabled and the map buffer frees its slots.
  task automatic configure();
    reg_write(12'h014, {16'h0, cmts_mac[47:32]});
    reg_write(12'h018, cmts_mac[31:0]);
    reg_write(12'h00C, 32'd250);         // SYNC_INTERVAL, ticks
    reg_write(12'h004, 32'h0000_FFFF);   // CHAN_ENABLE
    reg_write(12'h010, 32'h0000_0000);   // MAP_MAX_AGE
    reg_write(12'h008, 32'h0000_0000);   // HOLD_OFF
  endtask

  // rst_n is synchronous to clk_core and changes well away from its edges.
  task automatic pulse_rst_n(input int length);
    @(negedge clk_core);
    #(CORE_PERIOD / 8.0);
    rst_n = 1'b0;
    repeat (length) @(negedge clk_core);
    #(CORE_PERIOD / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic start_traffic(input int max_length);
    int waited;
    clear_monitor();
    watching = 1'b1;
    configure();
    waited = 0;
    while (!(ts0_credit_ready && ts1_credit_ready)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 100) fail("credit_ready stays low after rst_n");
    end
    credits_left = 8;
    frame_max_length = max_length;
    frames_on = 1'b1;
  endtask

  // SCAN SHIFT AFTER TRAFFIC
  function automatic bit near_end(int port);
    return packet_beat[port] >= 39 && packet_beat[port] <= 44;
  endfunction

  task automatic scan_shift_case();
    int waited;
    int packets_before [2];
    int frames_before;
    int maps_before;
    time shift_start;
    init_pins();
    timestamp = $urandom;
    cmts_mac = {16'($urandom), 32'($urandom)};
    driving = 1'b1;
    core_running = 1'b1;

    // reset and traffic
    repeat (20) @(negedge clk_core);
    pulse_rst_n($urandom_range(9, 4));
    start_traffic(1518);
    for (int i = 0; i < 8000; i++) begin
      @(negedge clk_core);
      if (i % 1600 == 800) maps_wanted++;
    end

    // streams idle
    frames_on = 1'b0;
    waited = 0;
    while (frame_open || map_open || maps_wanted != 0 || fwd_valid || map_valid) begin
      @(negedge clk_core);
      waited++;
      if (waited > 2000) fail("the fwd_ and map_ streams did not go idle");
    end
    frames_before = frames_sent;
    maps_before = maps_sent;

    // Stop with both TS ports inside a packet and one of them in its last words
    // (beats 38 to 43 on the pins), where the engine has moved on to the next packet.
    waited = 0;
    do begin
      @(negedge clk_core);
      #(CORE_PERIOD / 8.0);
      waited++;
      if (waited > 2000) fail("the TS ports were not inside packets after the traffic");
    end while (!(phase == 2'd1 && packet_beat[0] >= 2 && packet_beat[1] >= 2 && (near_end(0) || near_end(1))));
    packets_before = packets;
    if (packets_before[0] < 8 || packets_before[1] < 8)
      fail($sformatf("only %0d and %0d packets before the shift", packets_before[0], packets_before[1]));
    $display("traffic: %0d frames and %0d MAPs sent, %0d and %0d TS packets, stopped at beats %0d and %0d",
             frames_before, maps_before, packets_before[0], packets_before[1], packet_beat[0], packet_beat[1]);

    // shift
    watching = 1'b0;
    core_running = 1'b0;
    #(4 * CORE_PERIOD);
    shift_start = $time;
    scan_mode = 1'b1;
    #1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    scan_in = 8'($urandom);
    scan_running = 1'b1;
    // rst_n falls before the last four scan_clk edges, which clear the dividers and the
    // reset registers. Every domain reset is then asserted as scan_mode falls, and the
    // divided clocks stay low. With rst_n high they rise as scan_mode falls, from the
    // divider state that shift left, into registers that hold shift data.
    for (int i = 0; i < 300; i++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      scan_in = 8'($urandom);
      if (i == 295) rst_n = 1'b0;
    end
    scan_running = 1'b0;
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #1;
    scan_mode = 1'b0;
    $display("shift: scan_mode high from %0t to %0t, 300 scan_clk cycles with random scan_in", shift_start, $time);

    // restart
    #(4 * CORE_PERIOD);
    core_running = 1'b1;
    repeat (6) @(negedge clk_core);
    #(CORE_PERIOD / 8.0);
    rst_n = 1'b1;
    maps_wanted = 2;
    start_traffic(400);

    // Bound, from the first frame: port 1's first frame ends within nine frames of at most
    // 100 beats (900 clk_core cycles), and eight packets take 8 x 188 cycles at the port
    // rate, so about 2,450 cycles are needed and 4,000 are allowed.
    waited = 0;
    while (packets[0] < 8 || packets[1] < 8) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4000)
        fail($sformatf("after the shift only %0d and %0d packets in 4000 cycles", packets[0], packets[1]));
    end
    $display("after the shift: %0d and %0d TS packets within %0d cycles, %0d frames and %0d MAPs sent",
             packets[0], packets[1], waited, frames_sent - frames_before, maps_sent - maps_before);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // RUN SELECTION
  initial begin
    int unsigned seed;
    failed = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "scan_mode": scan_mode_case();
      "scan_shift": scan_shift_case();
      default: begin
        test_name = test_name == "" ? "scan_mode_tb" : test_name;
        fail("unknown or missing +test=");
      end
    endcase
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish in time");
  end

endmodule
