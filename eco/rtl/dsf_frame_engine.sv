// Frame engine: two interleaved threads build the DOCSIS MAC frames of both TS ports.
module dsf_frame_engine
  import dsf_pkg::*;
(
  input  logic                       clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 phase,         // only the thread parity is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       scan_en,

  // BANK READS
  output logic [NUM_BANKS-1:0]       bank_rd_en,
  output logic [NUM_BANKS-1:0][8:0]  bank_rd_addr,
  input  logic [NUM_BANKS-1:0]       bank_rd_valid,
  input  logic [NUM_BANKS-1:0][63:0] bank_rd_data,

  // DESCRIPTORS
  output logic                       pop_valid,
  output logic [3:0]                 pop_channel,
  input  logic                       pop_ready,
  input  logic                       desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 desc_channel,  // only the thread bit is used
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                desc_data,     // reserved bits are zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_CHANNELS-1:0]    desc_avail,

  // RELEASE
  output logic                       release_valid,
  output logic [3:0]                 release_channel,
  output logic [8:0]                 release_words,

  // CONFIGURATION
  input  logic [NUM_CHANNELS-1:0]    chan_enable,
  input  logic [47:0]                cmts_mac,

  // SYNC
  input  logic [NUM_CHANNELS-1:0]    sync_due,
  output logic                       sync_taken_valid,
  output logic [3:0]                 sync_taken_channel,

  // MAP SPLICE
  input  logic [NUM_CHANNELS-1:0]    map_pending,
  output logic [1:0]                 map_rd_valid,
  output logic [1:0]                 map_rd_open,
  output logic [1:0][3:0]            map_rd_channel,
  output logic [1:0][7:0]            map_rd_word,
  input  logic [1:0]                 map_rd_ready,
  input  logic [1:0]                 map_rsp_valid,
  input  logic [1:0][63:0]           map_rsp_data,
  input  logic [1:0][10:0]           map_rsp_length,
  output logic [1:0]                 map_done_valid,
  output logic [1:0][3:0]            map_done_channel,
  input  logic [NUM_CHANNELS-1:0]    map_abort_req,
  output logic [NUM_CHANNELS-1:0]    map_abort_ack,

  // PAYLOAD WORDS
  output logic [1:0]                 out_valid,
  input  logic [1:0]                 out_ready,
  output logic [1:0][63:0]           out_data,
  output logic [1:0]                 out_first,
  output logic [1:0]                 out_pusi,
  output logic [1:0][2:0]            out_channel,
  output logic [1:0]                 out_sync3,

  // TS PORT STATUS
  input  logic [1:0][PORT_CHANNELS-1:0][CREDIT_BITS-1:0] credit_count,
  input  logic [1:0]                 pkt_start_toggle,
  input  logic [1:0][2:0]            pkt_start_channel,
  input  logic                       rst_quarter_n,

  // EVENTS
  output logic                       frame_evt
);

  // THREAD CONNECTIONS
  logic [1:0]             step;
  logic [1:0]             pick_valid;
  logic [1:0][2:0]        pick_channel;
  logic [1:0]             pick_ready;
  logic [1:0]             thread_pick_valid;  // picks that the thread accepts
  logic [1:0][7:0]        frame_open;
  logic [1:0][3:0]        thread_rd_en;
  logic [1:0][8:0]        thread_rd_addr;
  logic [1:0]             pop_request;
  logic [1:0][2:0]        pop_thread_channel;
  logic [1:0]             pop_accepted;
  logic [1:0]             thread_desc_valid;
  logic [1:0]             release_request;
  logic [1:0][7:0]        release_thread_words;
  logic [1:0]             sync_request;
  logic [1:0]             frame_request;
  logic [1:0][2:0]        event_channel;
  logic [1:0]             token_hold;
  logic [1:0]             token_want;
  logic [1:0]             token_wait;
  logic [1:0]             token_turn;
  logic [1:0]             token_ask;       // waits, or an owed MAP turn ready to go
  logic [1:0][7:0]        map_owed;
  logic [1:0]             owed_ready;
  logic [1:0][7:0]        map_open;
  logic                   token_last;      // thread that took the token last
  logic [1:0][31:0]       crc_state;
  logic [1:0][63:0]       crc_data;
  logic [31:0]            crc_next;

  // Thread t steps in cycles with phase[0] != t, so its registered bank and
  // descriptor requests appear in cycles with phase[0] == t.
  assign step[0] = phase[0];
  assign step[1] = !phase[0];

  // MAP TOKEN
  // A thread that holds a MAP back for the token goes before one that does
  // not. Otherwise, when both threads want it, the one that did not hold it
  // last goes first, so neither port can starve the other of MAP packets.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_last <= 1'b0;
    end else if (token_hold[1]) begin
      token_last <= 1'b1;
    end else if (token_hold[0]) begin
      token_last <= 1'b0;
    end
  end

  assign token_ask = token_want | owed_ready;
  assign token_turn[0] = token_wait[0] ? (!token_wait[1] || token_last)
                                       : (!token_wait[1] && (!token_ask[1] || token_last));
  assign token_turn[1] = token_wait[1] ? (!token_wait[0] || !token_last)
                                       : (!token_wait[0] && (!token_ask[0] || !token_last));

  // PORT SCHEDULERS
  for (genvar t = 0; t < 2; t++) begin : g_thread
    dsf_port_sched #(
      .PORT (t)
    ) u_sched (
      .clk_core          (clk_core),
      .rst_core_n        (rst_core_n),
      .credit_count      (credit_count[t]),
      .pkt_start_toggle  (pkt_start_toggle[t]),
      .pkt_start_channel (pkt_start_channel[t]),
      .port_in_reset     (!rst_quarter_n),
      .sync_due          (sync_due[8 * t +: 8]),
      .map_pending       (map_pending[8 * t +: 8]),
      .data_pending      (desc_avail[8 * t +: 8] | frame_open[t]),
      .chan_enable       (chan_enable[8 * t +: 8]),
      .map_open          (map_open[t]),
      .frame_open        (frame_open[t]),
      .map_owed          (map_owed[t]),
      .owed_ready        (owed_ready[t]),
      .map_start_ok      (token_hold[t] || (!token_hold[1 - t] && token_turn[t])),
      .map_resume_ok     (!token_hold[1 - t]),
      .pick_valid        (pick_valid[t]),
      .pick_channel      (pick_channel[t]),
      .pick_ready        (pick_ready[t])
    );

    // THREADS
    assign thread_desc_valid[t] = desc_valid && desc_channel[3] == 1'(t);

    // The thread loads a pick on pick_valid alone, so a pick that it refuses
    // (a channel inside a MAP while the other thread holds the token) is kept
    // from it. Loaded, it sent a packet that the scheduler never counted.
    assign thread_pick_valid[t] = pick_valid[t] && pick_ready[t];

    dsf_frame_thread #(
      .THREAD (t)
    ) u_thread (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .scan_en          (scan_en),
      .step             (step[t]),
      .port_in_reset    (!rst_quarter_n),
      .pick_valid       (thread_pick_valid[t]),
      .pick_channel     (pick_channel[t]),
      .pick_ready       (pick_ready[t]),
      .desc_avail       (desc_avail[8 * t +: 8]),
      .sync_due         (sync_due[8 * t +: 8]),
      .map_pending      (map_pending[8 * t +: 8]),
      .map_abort_req    (map_abort_req[8 * t +: 8]),
      .map_abort_ack    (map_abort_ack[8 * t +: 8]),
      .frame_open       (frame_open[t]),
      .cmts_mac         (cmts_mac),
      .bank_rd_en       (thread_rd_en[t]),
      .bank_rd_addr     (thread_rd_addr[t]),
      .bank_rd_valid    (bank_rd_valid[4 * t +: 4]),
      .bank_rd_data     (bank_rd_data[4 * t +: 4]),
      .pop_request      (pop_request[t]),
      .pop_channel      (pop_thread_channel[t]),
      .pop_accepted     (pop_accepted[t]),
      .desc_valid       (thread_desc_valid[t]),
      .desc_data        (desc_data[38:0]),
      .release_request  (release_request[t]),
      .release_words    (release_thread_words[t]),
      .sync_request     (sync_request[t]),
      .frame_request    (frame_request[t]),
      .event_channel    (event_channel[t]),
      .map_rd_valid     (map_rd_valid[t]),
      .map_rd_open      (map_rd_open[t]),
      .map_rd_channel   (map_rd_channel[t]),
      .map_rd_word      (map_rd_word[t]),
      .map_rd_ready     (map_rd_ready[t]),
      .map_rsp_valid    (map_rsp_valid[t]),
      .map_rsp_data     (map_rsp_data[t]),
      .map_rsp_length   (map_rsp_length[t]),
      .map_done_valid   (map_done_valid[t]),
      .map_done_channel (map_done_channel[t]),
      .token_free       (!token_hold[1 - t]),
      .token_turn       (token_turn[t]),
      .token_hold       (token_hold[t]),
      .token_want       (token_want[t]),
      .token_wait       (token_wait[t]),
      .map_open         (map_open[t]),
      .map_owed         (map_owed[t]),
      .crc_state        (crc_state[t]),
      .crc_data         (crc_data[t]),
      .crc_next         (crc_next),
      .out_valid        (out_valid[t]),
      .out_ready        (out_ready[t]),
      .out_data         (out_data[t]),
      .out_first        (out_first[t]),
      .out_pusi         (out_pusi[t]),
      .out_channel      (out_channel[t]),
      .out_sync3        (out_sync3[t])
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_rd_en[4 * t + b] = thread_rd_en[t][b];
      assign bank_rd_addr[4 * t + b] = thread_rd_addr[t];
    end
  end

  // SHARED CRC-32
  // Only the stepping thread uses the result, so one network serves both.
  dsf_frame_crc64 u_crc (
    .state      (phase[0] ? crc_state[0] : crc_state[1]),
    .data       (phase[0] ? crc_data[0] : crc_data[1]),
    .next_state (crc_next)
  );

  // DESCRIPTOR POP
  logic pop_accept_q;
  logic pop_accept_thread;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pop_valid <= 1'b0;
      pop_channel <= '0;
      pop_accept_q <= 1'b0;
      pop_accept_thread <= 1'b0;
    end else begin
      pop_valid <= |pop_request;
      if (pop_request[1]) begin
        pop_channel <= {1'b1, pop_thread_channel[1]};
      end else if (pop_request[0]) begin
        pop_channel <= {1'b0, pop_thread_channel[0]};
      end
      pop_accept_q <= pop_valid && pop_ready;
      pop_accept_thread <= pop_channel[3];
    end
  end

  assign pop_accepted[0] = pop_accept_q && !pop_accept_thread;
  assign pop_accepted[1] = pop_accept_q && pop_accept_thread;

  // EVENT PULSES
  logic event_thread;

  assign event_thread = !phase[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_valid <= 1'b0;
      release_channel <= '0;
      release_words <= '0;
      sync_taken_valid <= 1'b0;
      sync_taken_channel <= '0;
      frame_evt <= 1'b0;
    end else begin
      release_valid <= |release_request;
      sync_taken_valid <= |sync_request;
      frame_evt <= |frame_request;
      if (|release_request) begin
        release_channel <= {event_thread, event_channel[event_thread]};
        release_words <= 9'(release_thread_words[event_thread]);
      end
      if (|sync_request) begin
        sync_taken_channel <= {event_thread, event_channel[event_thread]};
      end
    end
  end

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(token_hold[0] && token_hold[1]));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(desc_valid && desc_channel[3]) || phase[0] == 1'b0);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(desc_valid && !desc_channel[3]) || phase[0] == 1'b1);

endmodule
