// Downstream MAC framer and management inserter for sixteen QAM channels.
module prescot_dsf
  import dsf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        rst_quarter_n,

  // TEST
  // Every assertion of the units is disabled by prescot_dsf.scan_mode as well as by its
  // domain reset, since scan_mode holds the domain resets inactive while the registers
  // hold test data.
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // FORWARDING STREAM
  input  logic        fwd_valid,
  output logic        fwd_ready,
  input  logic [31:0] fwd_data,
  input  logic [3:0]  fwd_keep,
  input  logic        fwd_last,
  input  logic [47:0] fwd_desc,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // MAP STREAM
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [31:0] map_data,
  input  logic [3:0]  map_keep,
  input  logic        map_last,

  // TIMEBASE
  input  logic [31:0] timestamp,

  // TS PORT 0
  output logic [31:0] ts0_data,
  output logic        ts0_valid,
  output logic        ts0_sop,
  output logic [2:0]  ts0_channel,
  input  logic [7:0]  ts0_credit,
  output logic        ts0_credit_ready,

  // TS PORT 1
  output logic [31:0] ts1_data,
  output logic        ts1_valid,
  output logic        ts1_sop,
  output logic [2:0]  ts1_channel,
  input  logic [7:0]  ts1_credit,
  output logic        ts1_credit_ready
);

  // Scan chains are stitched in layout; the RTL keeps the ports.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic       clk_core_tree;
  logic       clk_half;
  logic       clk_quarter;
  logic [1:0] phase;
  logic       half_window;
  logic       quarter_window;
  logic       rst_glob_q_n;
  logic       rst_divided_n;
  logic       rst_core_q_n;
  logic       rst_half_q_n;
  logic       rst_quarter_q_n;

  dsf_clock_reset u_clock_reset (
    .clk_core_pin      (clk_core),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n_pin         (rst_n),
    .rst_core_n_pin    (rst_core_n),
    .rst_half_n_pin    (rst_half_n),
    .rst_quarter_n_pin (rst_quarter_n),
    .clk_core          (clk_core_tree),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .phase             (phase),
    .half_window       (half_window),
    .quarter_window    (quarter_window),
    .rst_glob_n        (rst_glob_q_n),
    .rst_divided_n     (rst_divided_n),
    .rst_core_n        (rst_core_q_n),
    .rst_half_n        (rst_half_q_n),
    .rst_quarter_n     (rst_quarter_q_n)
  );

  // CONFIGURATION AND EVENTS
  logic [15:0] chan_enable;
  logic [15:0] hold_off;
  logic [23:0] sync_interval;
  logic [23:0] map_max_age;
  logic [47:0] cmts_mac;
  logic        drop_desc_evt;
  logic        drop_len_evt;
  logic        drop_full_evt;
  logic        frame_evt;
  logic        sync_evt;
  logic        map_abort_evt;
  logic        map_drop_age_evt;
  logic        map_drop_bad_evt;
  logic [1:0][7:0] credit_sat_evt;

  // INGRESS
  logic [7:0]  bank_wr_en;
  logic [8:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        commit_valid;
  logic [3:0]  commit_channel;
  logic [47:0] commit_desc;
  logic [15:0] desc_space;
  logic [15:0] desc_avail;
  logic        release_valid;
  logic [3:0]  release_channel;
  logic [8:0]  release_words;

  dsf_ingress u_ingress (
    .clk_core        (clk_core_tree),
    .rst_core_n      (rst_core_q_n),
    .rst_glob_n      (rst_glob_q_n),
    .phase           (phase),
    .scan_en         (scan_en),
    .fwd_valid       (fwd_valid),
    .fwd_ready       (fwd_ready),
    .fwd_data        (fwd_data),
    .fwd_keep        (fwd_keep),
    .fwd_last        (fwd_last),
    .fwd_desc        (fwd_desc),
    .chan_enable     (chan_enable),
    .hold_off        (hold_off),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .commit_valid    (commit_valid),
    .commit_channel  (commit_channel),
    .commit_desc     (commit_desc),
    .desc_space      (desc_space),
    .release_valid   (release_valid),
    .release_channel (release_channel),
    .release_words   (release_words),
    .drop_desc_evt   (drop_desc_evt),
    .drop_len_evt    (drop_len_evt),
    .drop_full_evt   (drop_full_evt)
  );

  // BANKS
  logic [7:0]       bank_rd_en;
  logic [7:0][8:0]  bank_rd_addr;
  logic [7:0]       bank_rd_valid;
  logic [7:0][63:0] bank_rd_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    dsf_bank_port #(.BANK(bank)) u_bank (
      .clk_core   (clk_core_tree),
      .rst_core_n (rst_core_q_n),
      .scan_en    (scan_en),
      .rd_en      (bank_rd_en[bank]),
      .rd_addr    (bank_rd_addr[bank]),
      .rd_valid   (bank_rd_valid[bank]),
      .rd_data    (bank_rd_data[bank]),
      .wr_en      (bank_wr_en[bank]),
      .wr_addr    (bank_wr_addr),
      .wr_data    (bank_wr_data)
    );
  end

  // DESCRIPTOR STORE
  logic        pop_valid;
  logic [3:0]  pop_channel;
  logic        pop_ready;
  logic        desc_valid;
  logic [3:0]  desc_channel;
  logic [47:0] desc_data;

  dsf_desc_store u_desc (
    .clk_core       (clk_core_tree),
    .rst_core_n     (rst_core_q_n),
    .scan_en        (scan_en),
    .commit_valid   (commit_valid),
    .commit_channel (commit_channel),
    .commit_desc    (commit_desc),
    .desc_space     (desc_space),
    .desc_avail     (desc_avail),
    .pop_valid      (pop_valid),
    .pop_channel    (pop_channel),
    .pop_ready      (pop_ready),
    .desc_valid     (desc_valid),
    .desc_channel   (desc_channel),
    .desc_data      (desc_data)
  );

  // FRAME ENGINE
  localparam int PTR_BITS = $clog2(2 * STAGE_DEPTH);

  logic [15:0]                  sync_due;
  logic                         sync_taken_valid;
  logic [3:0]                   sync_taken_channel;
  logic [15:0]                  map_pending;
  logic [1:0]                   map_rd_valid;
  logic [1:0]                   map_rd_open;
  logic [1:0][3:0]              map_rd_channel;
  logic [1:0][7:0]              map_rd_word;
  logic [1:0]                   map_rd_ready;
  logic [1:0]                   map_rsp_valid;
  logic [1:0][63:0]             map_rsp_data;
  logic [1:0][10:0]             map_rsp_length;
  logic [1:0]                   map_done_valid;
  logic [1:0][3:0]              map_done_channel;
  logic [15:0]                  map_abort_req;
  logic [15:0]                  map_abort_ack;
  logic [1:0]                   engine_valid;
  logic [1:0]                   engine_ready;
  logic [1:0][63:0]             engine_data;
  logic [1:0]                   engine_first;
  logic [1:0]                   engine_pusi;
  logic [1:0][2:0]              engine_channel;
  logic [1:0]                   engine_sync3;
  logic [1:0][7:0][4:0]         credit_count;
  logic [1:0]                   pkt_start_toggle;
  logic [1:0][2:0]              pkt_start_channel;

  dsf_frame_engine u_frame_engine (
    .clk_core           (clk_core_tree),
    .rst_core_n         (rst_core_q_n),
    .phase              (phase),
    .scan_en            (scan_en),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_data       (bank_rd_data),
    .pop_valid          (pop_valid),
    .pop_channel        (pop_channel),
    .pop_ready          (pop_ready),
    .desc_valid         (desc_valid),
    .desc_channel       (desc_channel),
    .desc_data          (desc_data),
    .desc_avail         (desc_avail),
    .release_valid      (release_valid),
    .release_channel    (release_channel),
    .release_words      (release_words),
    .chan_enable        (chan_enable),
    .cmts_mac           (cmts_mac),
    .sync_due           (sync_due),
    .sync_taken_valid   (sync_taken_valid),
    .sync_taken_channel (sync_taken_channel),
    .map_pending        (map_pending),
    .map_rd_valid       (map_rd_valid),
    .map_rd_open        (map_rd_open),
    .map_rd_channel     (map_rd_channel),
    .map_rd_word        (map_rd_word),
    .map_rd_ready       (map_rd_ready),
    .map_rsp_valid      (map_rsp_valid),
    .map_rsp_data       (map_rsp_data),
    .map_rsp_length     (map_rsp_length),
    .map_done_valid     (map_done_valid),
    .map_done_channel   (map_done_channel),
    .map_abort_req      (map_abort_req),
    .map_abort_ack      (map_abort_ack),
    .out_valid          (engine_valid),
    .out_ready          (engine_ready),
    .out_data           (engine_data),
    .out_first          (engine_first),
    .out_pusi           (engine_pusi),
    .out_channel        (engine_channel),
    .out_sync3          (engine_sync3),
    .credit_count       (credit_count),
    .pkt_start_toggle   (pkt_start_toggle),
    .pkt_start_channel  (pkt_start_channel),
    .rst_quarter_n      (rst_quarter_q_n),
    .frame_evt          (frame_evt)
  );

  // MANAGEMENT INSERTER
  logic [1:0]                   stage_valid;
  logic [1:0]                   stage_ready;
  logic [1:0][63:0]             stage_data;
  logic [1:0]                   stage_first;
  logic [1:0]                   stage_pusi;
  logic [1:0][2:0]              stage_channel;
  logic [1:0][PTR_BITS-1:0]     stage_wr_ptr;
  logic [1:0][PTR_BITS-1:0]     stage_rd_ptr;
  logic [24:0]                  map_timestamp;
  logic [24:0]                  map_timestamp_half;
  logic                         map_mem_read;
  logic [7:0]                   map_mem_read_address;
  logic [31:0]                  map_mem_read_data;
  logic [MAP_SLOTS-1:0]         slot_live;
  logic [MAP_SLOTS-1:0]         slot_freeing;
  logic [2:0]                   slot_head;
  logic [MAP_SLOTS-1:0][15:0]   slot_mask;
  logic [MAP_SLOTS-1:0][10:0]   slot_length;
  logic [MAP_SLOTS-1:0][6:0]    slot_start;
  logic [MAP_SLOTS-1:0]         slot_busy;
  logic [MAP_SLOTS-1:0]         slot_busy_half;
  logic                         slot_clear_valid;
  logic [2:0]                   slot_clear_slot;
  logic [3:0]                   slot_clear_channel;

  dsf_mgmt u_mgmt (
    .clk_core           (clk_core_tree),
    .rst_core_n         (rst_core_q_n),
    .rst_half_n         (rst_half_q_n),
    .port_in_reset      (!rst_quarter_q_n),
    .rst_glob_n         (rst_glob_q_n),
    .phase              (phase),
    .scan_en            (scan_en),
    .timestamp          (timestamp),
    .sync_interval      (sync_interval),
    .cmts_mac           (cmts_mac),
    .chan_enable        (chan_enable),
    .sync_due           (sync_due),
    .sync_taken_valid   (sync_taken_valid),
    .sync_taken_channel (sync_taken_channel),
    .in_valid           (engine_valid),
    .in_ready           (engine_ready),
    .in_data            (engine_data),
    .in_first           (engine_first),
    .in_pusi            (engine_pusi),
    .in_channel         (engine_channel),
    .in_sync3           (engine_sync3),
    .st_valid           (stage_valid),
    .st_ready           (stage_ready),
    .st_data            (stage_data),
    .st_first           (stage_first),
    .st_pusi            (stage_pusi),
    .st_channel         (stage_channel),
    .stage_wr_ptr       (stage_wr_ptr),
    .stage_rd_ptr       (stage_rd_ptr),
    .map_pending        (map_pending),
    .map_rd_valid       (map_rd_valid),
    .map_rd_open        (map_rd_open),
    .map_rd_channel     (map_rd_channel),
    .map_rd_word        (map_rd_word),
    .map_rd_ready       (map_rd_ready),
    .map_rsp_valid      (map_rsp_valid),
    .map_rsp_data       (map_rsp_data),
    .map_rsp_length     (map_rsp_length),
    .map_done_valid     (map_done_valid),
    .map_done_channel   (map_done_channel),
    .map_abort_req      (map_abort_req),
    .map_abort_ack      (map_abort_ack),
    .map_timestamp      (map_timestamp),
    .mem_read           (map_mem_read),
    .mem_read_address   (map_mem_read_address),
    .mem_read_data      (map_mem_read_data),
    .slot_live          (slot_live),
    .slot_freeing       (slot_freeing),
    .slot_head          (slot_head),
    .slot_mask          (slot_mask),
    .slot_length        (slot_length),
    .slot_start         (slot_start),
    .slot_busy          (slot_busy),
    .clear_valid        (slot_clear_valid),
    .clear_slot         (slot_clear_slot),
    .clear_channel      (slot_clear_channel),
    .sync_evt           (sync_evt),
    .map_abort_evt      (map_abort_evt)
  );

  // MAP BUFFER
  dsf_cross_hold #(.WIDTH(25)) u_timestamp_hold (
    .clk_core (clk_core_tree),
    .window   (half_window),
    .d        (map_timestamp),
    .q        (map_timestamp_half)
  );

  dsf_cross_hold #(.WIDTH(MAP_SLOTS)) u_slot_busy_hold (
    .clk_core (clk_core_tree),
    .window   (half_window),
    .d        (slot_busy),
    .q        (slot_busy_half)
  );

  dsf_map_buffer u_map_buffer (
    .clk_half         (clk_half),
    .rst_half_n       (rst_half_q_n),
    .rst_glob_n       (rst_divided_n),
    .scan_en          (scan_en),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_data         (map_data),
    .map_keep         (map_keep),
    .map_last         (map_last),
    .chan_enable      (chan_enable),
    .map_max_age      (map_max_age),
    .timestamp        (map_timestamp_half),
    .mem_read         (map_mem_read),
    .mem_read_address (map_mem_read_address),
    .mem_read_data    (map_mem_read_data),
    .slot_live        (slot_live),
    .slot_freeing     (slot_freeing),
    .slot_head        (slot_head),
    .slot_mask        (slot_mask),
    .slot_length      (slot_length),
    .slot_start       (slot_start),
    .slot_busy        (slot_busy_half),
    .clear_valid      (slot_clear_valid),
    .clear_slot       (slot_clear_slot),
    .clear_channel    (slot_clear_channel),
    .map_drop_age_evt (map_drop_age_evt),
    .map_drop_bad_evt (map_drop_bad_evt)
  );

  // STAGING AND TS PORTS
  logic [1:0][31:0] ts_data;
  logic [1:0]       ts_valid;
  logic [1:0]       ts_sop;
  logic [1:0][2:0]  ts_channel;
  logic [1:0][7:0]  ts_credit;
  logic [1:0]       ts_credit_ready;

  assign ts_credit[0] = ts0_credit;
  assign ts_credit[1] = ts1_credit;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic                rd_valid;
    logic                rd_take;
    logic [63:0]         rd_data;
    logic                rd_first;
    logic                rd_pusi;
    logic [2:0]          rd_channel;
    logic [PTR_BITS-1:0] rd_count;
    logic                core_in_reset_port;

    dsf_cross_hold u_core_reset_hold (
      .clk_core (clk_core_tree),
      .window   (quarter_window),
      .d        (!rst_core_q_n),
      .q        (core_in_reset_port)
    );

    dsf_stage #(.PORT(port)) u_stage (
      .clk_core      (clk_core_tree),
      .clk_quarter   (clk_quarter),
      .rst_glob_n    (rst_glob_q_n),
      .rst_divided_n (rst_divided_n),
      .quarter_window (quarter_window),
      .core_in_reset (!rst_core_q_n),
      .port_in_reset (!rst_quarter_q_n),
      .scan_en       (scan_en),
      .wr_valid      (stage_valid[port]),
      .wr_ready      (stage_ready[port]),
      .wr_data       (stage_data[port]),
      .wr_first      (stage_first[port]),
      .wr_pusi       (stage_pusi[port]),
      .wr_channel    (stage_channel[port]),
      .wr_ptr        (stage_wr_ptr[port]),
      .rd_ptr        (stage_rd_ptr[port]),
      .rd_valid      (rd_valid),
      .rd_take       (rd_take),
      .rd_data       (rd_data),
      .rd_first      (rd_first),
      .rd_pusi       (rd_pusi),
      .rd_channel    (rd_channel),
      .rd_count      (rd_count)
    );

    dsf_ts_port #(.PORT(port)) u_ts_port (
      .clk_quarter       (clk_quarter),
      .rst_quarter_n     (rst_quarter_q_n),
      .core_in_reset     (core_in_reset_port),
      .rd_valid          (rd_valid),
      .rd_take           (rd_take),
      .rd_data           (rd_data),
      .rd_first          (rd_first),
      .rd_pusi           (rd_pusi),
      .rd_channel        (rd_channel),
      .rd_count          (rd_count),
      .ts_data           (ts_data[port]),
      .ts_valid          (ts_valid[port]),
      .ts_sop            (ts_sop[port]),
      .ts_channel        (ts_channel[port]),
      .ts_credit         (ts_credit[port]),
      .ts_credit_ready   (ts_credit_ready[port]),
      .credit_count      (credit_count[port]),
      .pkt_start_toggle  (pkt_start_toggle[port]),
      .pkt_start_channel (pkt_start_channel[port]),
      .credit_sat_evt    (credit_sat_evt[port])
    );
  end

  assign ts0_data = ts_data[0];
  assign ts0_valid = ts_valid[0];
  assign ts0_sop = ts_sop[0];
  assign ts0_channel = ts_channel[0];
  assign ts0_credit_ready = ts_credit_ready[0];
  assign ts1_data = ts_data[1];
  assign ts1_valid = ts_valid[1];
  assign ts1_sop = ts_sop[1];
  assign ts1_channel = ts_channel[1];
  assign ts1_credit_ready = ts_credit_ready[1];

  // REGISTERS
  logic        reg_write;
  logic [11:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [11:0] reg_read_address;
  logic [31:0] reg_read_data;
  logic [31:0] reg_read_mux;

  // The read multiplexer holds clk_core counters.
  dsf_cross_hold #(.WIDTH(32)) u_read_hold (
    .clk_core (clk_core_tree),
    .window   (half_window),
    .d        (reg_read_mux),
    .q        (reg_read_data)
  );

  dsf_axil_slave u_axil (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_q_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data)
  );

  dsf_regs u_regs (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_q_n),
    .clk_core          (clk_core_tree),
    .rst_core_n        (rst_core_q_n),
    .phase             (phase),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_mux),
    .chan_enable       (chan_enable),
    .hold_off          (hold_off),
    .sync_interval     (sync_interval),
    .map_max_age       (map_max_age),
    .cmts_mac          (cmts_mac),
    .drop_desc_evt     (drop_desc_evt),
    .drop_len_evt      (drop_len_evt),
    .drop_full_evt     (drop_full_evt),
    .frame_evt         (frame_evt),
    .sync_evt          (sync_evt),
    .map_abort_evt     (map_abort_evt),
    .map_drop_age_evt  (map_drop_age_evt),
    .map_drop_bad_evt  (map_drop_bad_evt),
    .credit_sat_evt    (credit_sat_evt)
  );

endmodule
