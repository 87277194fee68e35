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
  bit failed;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1'b1;
    $display("%0t: %s", $time, text);
    $display("BENCH FAIL scan_mode: %s", text);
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

  initial begin
    logic [31:0] data;
    failed = 1'b0;
    checking = 1'b0;
    core_running = 1'b1;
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
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish in time");
  end

endmodule
