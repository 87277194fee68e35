// One frame engine thread: fills the TS payloads of the eight channels of one port.
module dsf_frame_thread
  import dsf_pkg::*;
#(
  parameter int THREAD = 0,
  parameter int BODY_DEPTH = 2     // power of two
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic                      step,              // state cycle of this thread
  input  logic                      port_in_reset,

  // PICK
  input  logic                      pick_valid,
  input  logic [2:0]                pick_channel,
  output logic                      pick_ready,

  // CHANNEL STATUS
  input  logic [7:0]                desc_avail,
  input  logic [7:0]                sync_due,
  input  logic [7:0]                map_pending,
  input  logic [7:0]                map_abort_req,
  output logic [7:0]                map_abort_ack,
  output logic [7:0]                frame_open,
  input  logic [47:0]               cmts_mac,

  // BANK READS
  output logic [3:0]                bank_rd_en,
  output logic [8:0]                bank_rd_addr,
  input  logic [3:0]                bank_rd_valid,
  input  logic [3:0][63:0]          bank_rd_data,

  // DESCRIPTORS
  output logic                      pop_request,       // combinational, step cycles only
  output logic [2:0]                pop_channel,
  input  logic                      pop_accepted,
  input  logic                      desc_valid,
  input  logic [38:0]               desc_data,

  // EVENTS (combinational, step cycles only)
  output logic                      release_request,
  output logic [7:0]                release_words,
  output logic                      sync_request,
  output logic                      frame_request,
  output logic [2:0]                event_channel,

  // MAP READS
  output logic                      map_rd_valid,
  output logic                      map_rd_open,
  output logic [3:0]                map_rd_channel,
  output logic [7:0]                map_rd_word,
  input  logic                      map_rd_ready,
  input  logic                      map_rsp_valid,
  input  logic [63:0]               map_rsp_data,
  input  logic [10:0]               map_rsp_length,
  output logic                      map_done_valid,
  output logic [3:0]                map_done_channel,

  // MAP TOKEN
  input  logic                      token_free,        // other thread does not hold it
  input  logic                      token_turn,        // a new MAP may take it
  output logic                      token_hold,
  output logic                      token_want,
  output logic                      token_wait,        // a MAP is held back until the token is free
  output logic [7:0]                map_open,          // channel context inside a MAP
  output logic [7:0]                map_owed,          // MAP deferred for the token

  // SHARED CRC-32
  output logic [31:0]               crc_state,
  output logic [63:0]               crc_data,
  input  logic [31:0]               crc_next,

  // PAYLOAD WORDS
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [63:0]               out_data,
  output logic                      out_first,
  output logic                      out_pusi,
  output logic [2:0]                out_channel,
  output logic                      out_sync3
);

  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(BODY_DEPTH);

  // thread states
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_LOAD = 3'd1;
  localparam logic [2:0] ST_PLAN = 3'd2;
  localparam logic [2:0] ST_RUN = 3'd3;
  localparam logic [2:0] ST_DRAIN = 3'd4;

  // payload segments
  localparam logic [2:0] SEG_SYNC = 3'd0;
  localparam logic [2:0] SEG_POINTER = 3'd1;
  localparam logic [2:0] SEG_HEADER = 3'd2;
  localparam logic [2:0] SEG_BODY = 3'd3;
  localparam logic [2:0] SEG_CRC = 3'd4;
  localparam logic [2:0] SEG_STUFF = 3'd5;
  localparam logic [2:0] SEG_WAIT = 3'd6;

  // open frame of a channel
  localparam logic [1:0] FRAME_NONE = 2'd0;
  localparam logic [1:0] FRAME_DATA = 2'd1;   // data body still to send
  localparam logic [1:0] FRAME_MAP = 2'd2;    // MAP body still to send
  localparam logic [1:0] FRAME_TAIL = 2'd3;   // only CRC-32 bytes left

  // next frame
  localparam logic [2:0] NEXT_NONE = 3'd0;
  localparam logic [2:0] NEXT_POP = 3'd1;
  localparam logic [2:0] NEXT_DESC = 3'd2;
  localparam logic [2:0] NEXT_OPEN = 3'd3;
  localparam logic [2:0] NEXT_LENGTH = 3'd4;
  localparam logic [2:0] NEXT_HCS = 3'd5;
  localparam logic [2:0] NEXT_READY = 3'd6;

  // latest frame ends that leave room for a MAC header
  localparam logic [11:0] LAST_DATA_START = 12'(PACKET_WORDS * 8 - 13);
  localparam logic [11:0] LAST_MAP_START = 12'(PACKET_WORDS * 8 - 6);
  localparam logic [11:0] SYNC_END = 12'd35;
  localparam logic [15:0] SYNC_HCS = 16'h1DEA;

  // THREAD STATE
  logic [2:0]  state;
  logic [2:0]  channel;
  logic        pusi;
  logic        sync_packet;
  logic        header_owed;     // the pointer field announces a frame not yet started
  logic        poisoned;        // picked before or during a port reset
  logic [4:0]  words_sent;
  logic [2:0]  segment;
  logic [2:0]  sync_index;
  logic [3:0]  header_pos;
  logic [7:0]  pointer_value;
  logic [11:0] frame_end;       // payload byte at which the open frame ends
  logic [63:0] assembly;
  logic [2:0]  fill;

  // open frame
  logic [1:0]  frame_mode;
  logic [10:0] position;        // byte of the padded frame, CRC bytes follow the words
  logic [7:0]  frame_words;
  logic [31:0] crc;
  logic [7:0]  read_pointer;    // first bank word of the open or next data frame

  // next frame
  logic [2:0]  next_state;
  logic        next_map;
  logic [38:0] next_desc;       // data descriptor, or L in [10:0] for a MAP
  logic [15:0] next_hcs;
  logic [15:0] hcs_state;
  logic [3:0]  hcs_index;
  logic        next_fetched;

  // fetch
  logic        fetch_on;
  logic        fetch_map;
  logic        fetch_next;
  logic [7:0]  fetch_index;
  logic [7:0]  fetch_words;
  logic [7:0]  fetch_pointer;
  logic [COUNT_BITS-1:0] inflight;
  logic [COUNT_BITS-1:0] body_count;
  logic [COUNT_BITS-1:0] next_count;
  logic [63:0] body [BODY_DEPTH];
  logic [63:0] body_head;
  logic [SLOT_BITS-1:0] body_read;
  logic [SLOT_BITS-1:0] body_write;

  // contexts
  logic [1:0]  context_mode [8];
  logic [10:0] context_position [8];
  logic [7:0]  context_words [8];
  logic [31:0] context_crc [8];
  logic [7:0]  context_pointer [8];

  logic active;
  logic [3:0] global_channel;

  assign active = state != ST_IDLE;
  assign global_channel = {1'(THREAD), channel};

  // NEXT FRAME FIELDS
  logic [10:0] next_length;
  logic [2:0]  next_pad;
  logic [7:0]  next_words;
  logic        next_privacy;
  logic        next_service;
  logic [3:0]  next_elen;
  logic [15:0] next_len_field;
  logic [3:0]  next_header_bytes;
  logic [11:0] next_total;
  logic [12:0][7:0] header;
  logic [3:0]  hcs_bytes;

  assign next_length = next_desc[10:0];
  assign next_pad = 3'(-next_length);
  assign next_words = 8'((12'(next_length) + 12'd7) >> 3);
  assign next_privacy = !next_map && next_desc[DESC_PRIVACY_BIT];
  assign next_service = !next_map && next_desc[DESC_SERVICE_BIT];
  assign next_elen = (next_privacy ? 4'd5 : 4'd0) + (next_service ? 4'd2 : 4'd0);
  assign next_len_field = 16'(next_elen) + 16'(next_length) + 16'd4;
  assign next_header_bytes = 4'd6 + next_elen;
  assign hcs_bytes = 4'd4 + next_elen;
  assign next_total = 12'd6 + 12'(next_len_field);

  always_comb begin
    header = '1;
    header[0] = next_map ? FC_MANAGEMENT : (FC_DATA | 8'(next_privacy || next_service));
    header[1] = 8'(next_elen);
    header[2] = next_len_field[15:8];
    header[3] = next_len_field[7:0];
    if (next_privacy) begin
      header[4] = EH_BP_DOWN;
      header[5] = {next_desc[DESC_KEY_SEQ_LSB +: 4], 4'h1};
      header[6] = {1'b1, next_desc[DESC_TOGGLE_BIT], next_desc[DESC_SAID_LSB + 8 +: 6]};
      header[7] = next_desc[DESC_SAID_LSB +: 8];
      header[8] = 8'h00;
    end
    if (next_service) begin
      header[next_privacy ? 9 : 4] = EH_DS_SERVICE;
      header[next_privacy ? 10 : 5] = {next_desc[DESC_PRIORITY_LSB +: 3], 5'b0};
    end
    header[hcs_bytes] = next_hcs[7:0];
    header[hcs_bytes + 4'd1] = next_hcs[15:8];
  end

  // HCS
  function automatic logic [15:0] hcs_update(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] result;
    result = value ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      result = {1'b0, result[15:1]} ^ (result[0] ? 16'h8408 : 16'h0000);
    end
    return result;
  endfunction

  logic [4:0][15:0] hcs_chain;
  logic [3:0]       hcs_left;
  logic             hcs_last;
  logic [15:0]      hcs_result;

  always_comb begin
    logic [15:0] value;
    value = hcs_state;
    hcs_chain[0] = value;
    for (int i = 0; i < 4; i++) begin
      value = hcs_update(value, header[hcs_index + 4'(i)]);
      hcs_chain[i + 1] = value;
    end
  end

  assign hcs_left = hcs_bytes - hcs_index;
  assign hcs_last = hcs_left <= 4'd4;
  assign hcs_result = hcs_chain[hcs_last ? hcs_left[2:0] : 3'd4];

  // SYNC WORDS
  logic [4:0][63:0] sync_words;
  logic [63:0]      sync_word;

  assign sync_words[0] = {8'h00, FC_TIMING, 8'h00, 16'h001C, SYNC_HCS[7:0], SYNC_HCS[15:8], SYNC_DA[47:40]};
  assign sync_words[1] = {SYNC_DA[39:0], cmts_mac[47:24]};
  assign sync_words[2] = {cmts_mac[23:0], 16'h000A, 8'h00, 8'h00, 8'h03};
  assign sync_words[3] = {8'h01, 8'h01, 8'h00, 40'h0};
  assign sync_words[4] = 64'h0;
  assign sync_word = sync_words[sync_index];

  // FRAME END
  logic [10:0] body_end;
  logic [10:0] crc_end;
  logic [31:0] fcs;

  assign body_end = {frame_words, 3'b000};
  assign crc_end = {frame_words, 3'b100};
  assign fcs = ~crc;

  // BYTE SOURCE
  logic [63:0] window;
  logic [2:0]  lane;
  logic [3:0]  avail;

  always_comb begin
    window = '1;
    lane = 3'd0;
    avail = 4'd8;
    case (segment)
      SEG_SYNC: begin
        window = sync_word;
        avail = sync_index == 3'd4 ? 4'd3 : 4'd8;
      end
      SEG_POINTER: begin
        window = {pointer_value, 56'h0};
        avail = 4'd1;
      end
      SEG_HEADER: begin
        window = header_pos[3] ? {header[8], header[9], header[10], header[11], header[12], 24'hFFFFFF}
                               : {header[0], header[1], header[2], header[3], header[4], header[5], header[6], header[7]};
        lane = header_pos[2:0];
        if (next_header_bytes - header_pos < 4'd8 - 4'(lane)) begin
          avail = next_header_bytes - header_pos;
        end else begin
          avail = 4'd8 - 4'(lane);
        end
      end
      SEG_BODY: begin
        window = body_head;
        lane = position[2:0];
        avail = 4'd8 - 4'(lane);
      end
      SEG_CRC: begin
        window = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24], 32'h0};
        lane = {1'b0, position[1:0]};
        avail = 4'd4 - 4'(position[1:0]);
      end
      SEG_WAIT: begin
        avail = 4'd0;
      end
      default: begin
      end
    endcase
  end

  // ALIGNER
  logic [3:0]  room;
  logic [3:0]  take;
  logic [2:0]  shift;
  logic [63:0] rotated;
  logic [63:0] merged;
  logic        word_done;

  assign room = 4'd8 - 4'(fill);
  assign take = avail < room ? avail : room;
  assign word_done = take == room;
  assign shift = lane - fill;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[63 - 8 * i -: 8] = window[63 - 8 * ((i + int'(shift)) % 8) -: 8];
      if (4'(i) < 4'(fill)) begin
        merged[63 - 8 * i -: 8] = assembly[63 - 8 * i -: 8];
      end else begin
        merged[63 - 8 * i -: 8] = rotated[63 - 8 * i -: 8];
      end
    end
  end

  // STEP CONTROL
  logic        frame_allowed;
  logic        map_candidate;
  logic        want_map;
  logic        want_data;
  logic        token_ok;
  logic        map_choice;
  logic        map_wait;
  logic        sync_window;
  logic        sync_wait;
  logic        defer;
  logic        skip_map;
  logic        map_started;     // a MAP started in this packet
  logic        data_packet;     // MAP allowance spent, packet of data frames only
  logic        plan_settled;
  logic        held_here;
  logic        held_next;
  logic        header_fits;
  logic        next_go;
  logic        cancel_next;
  logic        park;
  logic        drop_pop;
  logic        load_held;
  logic        held_valid;
  logic [2:0]  held_channel;
  logic [38:0] held_desc;

  logic        run;
  logic        stall;
  logic        go;
  logic [10:0] position_next;
  logic        body_pop;
  logic        body_done;
  logic        frame_done;
  logic        header_done;
  logic        packet_done;
  logic        next_busy;
  logic [2:0]  boundary_segment;

  assign run = step && state == ST_RUN;
  assign stall = segment == SEG_WAIT
              || (segment == SEG_BODY && body_count == '0)
              || (word_done && out_valid);
  assign go = run && !stall;
  assign position_next = position + 11'(take);
  assign body_pop = go && segment == SEG_BODY && take == avail;
  assign body_done = body_pop && position_next == body_end;
  assign frame_done = go && segment == SEG_CRC && position_next == crc_end;
  assign header_done = go && segment == SEG_HEADER && header_pos + take == next_header_bytes;
  assign packet_done = go && word_done && words_sent == 5'(PACKET_WORDS - 1);
  assign next_busy = next_state != NEXT_NONE && next_state != NEXT_READY;

  assign header_fits = frame_end + 12'(next_header_bytes) <= 12'(PACKET_WORDS * 8);
  // A MAP cancelled by an abort in the step of a frame boundary must not start
  // its header there, because next_desc still holds the cancelled MAP's length.
  assign next_go = next_state == NEXT_READY && header_fits && !cancel_next;

  always_comb begin
    if (next_go) begin
      boundary_segment = SEG_HEADER;
    end else if (next_busy || want_map || want_data || load_held || cancel_next) begin
      boundary_segment = SEG_WAIT;
    end else begin
      boundary_segment = SEG_STUFF;
    end
  end

  // ABORTS
  // The running channel is handled from its live state, every other channel
  // from its saved context, one per step.
  logic       live_abort;
  logic       abort_later;
  logic       cut_map;
  logic       live_ack;
  logic [7:0] stored_ack;

  assign live_abort = step && (state == ST_PLAN || state == ST_RUN || state == ST_DRAIN)
                   && map_abort_req[channel];
  // A MAP whose header has begun, or which the pointer field of the running
  // packet already announces, is cut after its header instead of cancelled,
  // because the pointer must find a frame start. The flag is registered in the
  // cycle before the step from registers that change only in steps, so it
  // adds no logic to the step paths.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      abort_later <= 1'b0;
    end else begin
      abort_later <= frame_mode != FRAME_MAP && next_map && next_state != NEXT_NONE && state == ST_RUN
                  && (segment == SEG_HEADER || (header_owed && next_state == NEXT_READY));
    end
  end
  assign cut_map = live_abort && frame_mode == FRAME_MAP;
  assign cancel_next = live_abort && frame_mode != FRAME_MAP && next_map && next_state != NEXT_NONE && !abort_later;
  assign live_ack = live_abort && !abort_later;

  always_comb begin
    stored_ack = '0;
    for (int c = 7; c >= 0; c--) begin
      if (map_abort_req[c] && !(active && channel == 3'(c))) begin
        stored_ack = '0;
        stored_ack[c] = step;
      end
    end
  end

  // NEXT FRAME CHOICE
  // A frame may start only in a packet with PUSI, before stuffing begins and
  // while no SYNC is due. A MAP is opened only before the packet starts,
  // because the open round trip inside a packet could starve the port. A MAP
  // that cannot have the token is deferred and the packet carries data, so a
  // port never idles while the other thread reads its MAP. Otherwise a waiting
  // MAP stops further data frames, so that the next packet carries it.
  // While data waits, a channel's MAPs are limited to an eighth of its
  // payload bytes (MAP ALLOWANCE), so a MAP source as fast as the channel's
  // packets cannot stop its data. A packet with the allowance spent carries
  // data only. A SYNC packet still carries the waiting MAP after the SYNC, and
  // that MAP spends no allowance.
  // A SYNC packet starts at once and keeps its MAP choice open until the SYNC
  // has reached word 2. The stamp stage holds word 3 until the port has taken
  // word 2, so an open issued by then completes before word 4 is needed.
  assign frame_allowed = next_state == NEXT_NONE && !(sync_due[channel] && !sync_packet)
                      && (state == ST_PLAN || (state == ST_RUN && pusi && segment != SEG_STUFF));
  assign map_candidate = map_pending[channel] && !map_abort_req[channel] && frame_mode != FRAME_MAP
                      && frame_end <= LAST_MAP_START;
  assign token_ok = token_hold || (token_free && token_turn);
  assign sync_window = sync_packet && (state == ST_PLAN
                                       || (state == ST_RUN && segment == SEG_SYNC && sync_index <= 3'd2));
  assign map_choice = frame_allowed && map_candidate && !skip_map && !data_packet
                   && (state == ST_PLAN || (sync_packet && state == ST_RUN && segment == SEG_SYNC));
  assign want_map = map_choice && token_ok && (state == ST_PLAN || sync_window);
  assign sync_wait = map_choice && !token_ok && sync_window;
  assign map_wait = map_choice && !token_ok && !sync_packet && frame_mode == FRAME_NONE && !desc_avail[channel]
                 && !held_here;
  assign defer = map_choice && !want_map && !sync_wait && !map_wait;
  assign want_data = frame_allowed && desc_avail[channel] && !held_here
                  && !(map_pending[channel] && !map_started && !data_packet && !skip_map && !defer)
                  && (held_valid ? frame_end <= LAST_DATA_START && frame_mode != FRAME_MAP
                                 : frame_end <= LAST_MAP_START);
  assign plan_settled = state == ST_PLAN && (!next_busy || sync_packet) && !want_map && !want_data && !held_next
                     && !map_wait && !(frame_mode == FRAME_MAP && !token_hold);

  // HELD DESCRIPTOR
  // A descriptor popped for a frame that cannot start in its packet (header
  // does not fit, or the MAP before it was aborted) waits here for the next
  // packet of its channel. While it is taken, pops keep 13 bytes of room and
  // never run during a MAP body, so a second one is never needed. A MAP due
  // in the packet goes first, and the held frame follows it where 13 bytes
  // remain, so a parked frame does not cost the channel its MAP turn.
  assign held_here = held_valid && held_channel == channel;
  assign held_next = held_here && next_state == NEXT_NONE && !want_map && !sync_wait;
  assign load_held = step && held_next
                  && (state == ST_PLAN || (state == ST_RUN && frame_allowed && frame_end <= LAST_DATA_START));
  assign park = step && next_state == NEXT_READY && !next_map
             && ((state == ST_RUN && segment == SEG_STUFF) || state == ST_DRAIN
                 || (plan_settled && !header_fits));
  assign drop_pop = step && next_state == NEXT_POP && !pop_accepted
                 && ((state == ST_RUN && segment == SEG_STUFF) || state == ST_DRAIN);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
      held_channel <= '0;
    end else if (park) begin
      held_valid <= 1'b1;
      held_channel <= channel;
    end else if (load_held) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  dsf_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_desc <= next_desc;
  end

  // FETCH
  logic       fetch_issue;
  logic       fetch_switch;
  logic       map_slot_free;
  logic       bank_land;
  logic       map_land;
  logic       length_land;
  logic       open_keep;
  logic       land;
  logic       push;
  logic [63:0] land_data;

  assign map_slot_free = !map_rd_valid;
  assign fetch_issue = step && (state == ST_PLAN || state == ST_RUN) && fetch_on
                    && fetch_index != fetch_words
                    && ({1'b0, body_count} + {1'b0, inflight}) < (COUNT_BITS + 1)'(BODY_DEPTH)
                    && (!fetch_map || (token_hold && map_slot_free && next_state != NEXT_OPEN))
                    && !cut_map && !cancel_next;
  assign fetch_switch = step && (state == ST_PLAN || state == ST_RUN)
                     && (!fetch_on || fetch_index == fetch_words)
                     && (next_state == NEXT_HCS || next_state == NEXT_READY) && !next_fetched
                     && (inflight == '0 || (!next_map && !fetch_map))
                     && frame_mode != FRAME_MAP && !(state == ST_RUN && segment == SEG_STUFF)
                     && !cancel_next;

  assign bank_land = |bank_rd_valid;
  assign length_land = map_rsp_valid && next_state == NEXT_LENGTH;
  assign map_land = map_rsp_valid && next_state != NEXT_LENGTH;
  assign land = step && (bank_land || map_land);
  // The word answering an open is kept as the first body word when nothing
  // else is in flight, which saves a second read of it.
  assign open_keep = step && length_land && (!fetch_on || fetch_index == fetch_words) && inflight == '0
                  && body_count != COUNT_BITS'(BODY_DEPTH) && state != ST_DRAIN && !cancel_next;
  assign push = (land || open_keep) && state != ST_DRAIN && !cut_map && !(cancel_next && fetch_next);

  always_comb begin
    land_data = (map_land || open_keep) ? map_rsp_data : '0;
    for (int b = 0; b < 4; b++) begin
      land_data = land_data | (bank_rd_valid[b] ? bank_rd_data[b] : '0);
    end
  end

  // BODY WORDS
  logic [COUNT_BITS-1:0] body_count_next;

  always_comb begin
    body_count_next = body_count;
    if (state == ST_DRAIN || cut_map) begin
      body_count_next = '0;
    end else begin
      if (cancel_next && fetch_next) begin
        body_count_next = body_count - next_count;
      end
      if (body_pop) begin
        body_count_next = body_count_next - 1'b1;
      end
      if (push) begin
        body_count_next = body_count_next + 1'b1;
      end
    end
  end

  assign body_head = body[body_read];

  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic        entry_clk;
    logic [63:0] entry;

    dsf_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push && body_write == SLOT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= land_data;
    end

    assign body[i] = entry;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      body_count <= '0;
      body_read <= '0;
      body_write <= '0;
      next_count <= '0;
      inflight <= '0;
    end else if (step) begin
      body_count <= body_count_next;
      if (state == ST_DRAIN || cut_map) begin
        body_read <= body_write;
      end else begin
        body_read <= body_read + SLOT_BITS'(body_pop);
        if (cancel_next && fetch_next) begin
          body_write <= body_write - SLOT_BITS'(next_count);
        end else begin
          body_write <= body_write + SLOT_BITS'(push);
        end
      end

      if (header_done || cancel_next) begin
        next_count <= '0;
      end else if (open_keep) begin
        next_count <= COUNT_BITS'(1);
      end else if (push && fetch_next && fetch_map) begin
        next_count <= next_count + 1'b1;
      end

      if (cut_map || (cancel_next && fetch_next)) begin
        inflight <= '0;
      end else begin
        inflight <= inflight + COUNT_BITS'(fetch_issue) - COUNT_BITS'(land);
      end
    end
  end

  // FETCH STATE
  logic [7:0] load_index;

  assign load_index = context_position[channel][10:3];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_on <= 1'b0;
      fetch_map <= 1'b0;
      fetch_next <= 1'b0;
      fetch_index <= '0;
      fetch_words <= '0;
      fetch_pointer <= '0;
      next_fetched <= 1'b0;
    end else if (step) begin
      if (state == ST_LOAD) begin
        fetch_on <= context_mode[channel] == FRAME_DATA || context_mode[channel] == FRAME_MAP;
        fetch_map <= context_mode[channel] == FRAME_MAP;
        fetch_next <= 1'b0;
        fetch_index <= load_index;
        fetch_words <= context_words[channel];
        fetch_pointer <= context_pointer[channel]
                       + (context_mode[channel] == FRAME_DATA ? load_index : 8'd0);
        next_fetched <= 1'b0;
      end else if (state == ST_DRAIN || cut_map || (cancel_next && fetch_next)) begin
        fetch_on <= 1'b0;
        if (cancel_next) begin
          next_fetched <= 1'b0;
          fetch_next <= 1'b0;
        end
      end else if (open_keep) begin
        fetch_on <= 1'b1;
        fetch_map <= 1'b1;
        fetch_next <= 1'b1;
        fetch_index <= 8'd1;
        fetch_words <= 8'((12'(map_rsp_length) + 12'd7) >> 3);
        next_fetched <= 1'b1;
      end else if (fetch_switch) begin
        fetch_on <= 1'b1;
        fetch_map <= next_map;
        fetch_next <= 1'b1;
        fetch_index <= '0;
        fetch_words <= next_words;
        next_fetched <= 1'b1;
      end else if (fetch_issue) begin
        fetch_index <= fetch_index + 1'b1;
        if (!fetch_map) begin
          fetch_pointer <= fetch_pointer + 1'b1;
        end
      end

      if (header_done) begin
        next_fetched <= 1'b0;
        fetch_next <= 1'b0;
      end else if (cancel_next || park) begin
        next_fetched <= 1'b0;
      end
    end
  end

  // BANK AND MAP REQUESTS
  logic open_issue;

  assign open_issue = step && next_state == NEXT_OPEN && map_slot_free && !cancel_next;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_rd_en <= '0;
      bank_rd_addr <= '0;
    end else begin
      bank_rd_en <= '0;
      if (fetch_issue && !fetch_map) begin
        bank_rd_en[channel[2:1]] <= 1'b1;
        bank_rd_addr <= {channel[0], fetch_pointer};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_rd_valid <= 1'b0;
      map_rd_open <= 1'b0;
      map_rd_word <= '0;
      map_rd_channel <= '0;
    end else begin
      if (map_rd_valid && map_rd_ready) begin
        map_rd_valid <= 1'b0;
      end
      if (cut_map || cancel_next) begin
        map_rd_valid <= 1'b0;
      end else if (open_issue || (fetch_issue && fetch_map)) begin
        map_rd_valid <= 1'b1;
        map_rd_open <= open_issue;
        map_rd_word <= open_issue ? 8'd0 : fetch_index;
        map_rd_channel <= global_channel;
      end
    end
  end

  // NEXT FRAME
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_state <= NEXT_NONE;
      next_map <= 1'b0;
      next_hcs <= '0;
      hcs_state <= '0;
      hcs_index <= '0;
    end else if (step) begin
      case (next_state)
        NEXT_NONE: begin
          hcs_state <= 16'hFFFF;
          hcs_index <= '0;
          if (load_held) begin
            next_state <= NEXT_HCS;
            next_map <= 1'b0;
          end else if (want_map) begin
            next_state <= NEXT_OPEN;
            next_map <= 1'b1;
          end else if (want_data) begin
            next_state <= NEXT_POP;
            next_map <= 1'b0;
          end
        end
        NEXT_POP: begin
          if (pop_accepted) begin
            next_state <= NEXT_DESC;
          end else if (drop_pop) begin
            next_state <= NEXT_NONE;
          end
        end
        NEXT_DESC: begin
          if (desc_valid) begin
            next_state <= NEXT_HCS;
            hcs_state <= 16'hFFFF;
            hcs_index <= '0;
          end
        end
        NEXT_OPEN: begin
          if (open_issue) begin
            next_state <= NEXT_LENGTH;
          end
        end
        NEXT_LENGTH: begin
          if (length_land) begin
            next_state <= NEXT_HCS;
            hcs_state <= 16'hFFFF;
            hcs_index <= '0;
          end
        end
        NEXT_HCS: begin
          hcs_index <= hcs_index + 4'd4;
          hcs_state <= hcs_result;
          if (hcs_last) begin
            next_hcs <= ~hcs_result;
            next_state <= NEXT_READY;
          end
        end
        NEXT_READY: begin
          if (header_done || park) begin
            next_state <= NEXT_NONE;
          end
        end
        default: begin : unassigned_next_state   // next_state only ever holds NEXT_NONE to NEXT_READY
          next_state <= NEXT_NONE;
        end
      endcase
      if (cancel_next) begin
        next_state <= NEXT_NONE;
      end
    end
  end

  logic next_desc_load;
  logic next_desc_clk;

  assign next_desc_load = step && (load_held || (next_state == NEXT_DESC && desc_valid)
                                   || (next_state == NEXT_LENGTH && length_land));

  dsf_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (next_desc_load),
    .test_enable (scan_en),
    .gated_clk   (next_desc_clk)
  );

  always_ff @(posedge next_desc_clk) begin
    if (load_held) begin
      next_desc <= held_desc;
    end else if (next_state == NEXT_DESC) begin
      next_desc <= desc_data;
    end else begin
      next_desc <= {28'h0, map_rsp_length};
    end
  end

  assign pop_request = step && ((next_state == NEXT_NONE && want_data && !load_held)
                              || (next_state == NEXT_POP && !pop_accepted && !drop_pop));
  assign pop_channel = channel;

  // MAP TOKEN
  // The token is taken for a new MAP at planning or in the first words of a
  // SYNC packet, or when a channel inside a MAP is accepted from the
  // scheduler, and given back once the last MAP word has been read or the
  // packet ends. A thread that waits for it raises token_want, and the other
  // thread then takes it for no new MAP until this one has had its turn. The
  // want is dropped when the port runs out of picks, so an idle port never
  // holds back the other one.
  logic pick_inside_map;
  logic token_take;
  logic token_release;
  logic map_read_done;

  assign map_read_done = token_hold && fetch_on && fetch_map && fetch_index == fetch_words
                      && inflight == '0 && !map_rd_valid && next_state != NEXT_OPEN && next_state != NEXT_LENGTH;

  assign pick_inside_map = context_mode[pick_channel] == FRAME_MAP;
  assign token_take = (step && state == ST_IDLE && pick_valid && pick_inside_map && token_free)
                   || (step && state == ST_PLAN && frame_mode == FRAME_MAP && token_free)
                   || (step && want_map && token_free);
  assign token_release = step && ((state == ST_DRAIN && inflight == '0)
                                  || (body_done && frame_mode == FRAME_MAP) || map_read_done);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_hold <= 1'b0;
      token_want <= 1'b0;
    end else begin
      if (token_release) begin
        token_hold <= 1'b0;
      end else if (token_take) begin
        token_hold <= 1'b1;
      end
      if (token_take) begin
        token_want <= 1'b0;
      end else if (step && (map_wait || sync_wait)) begin
        token_want <= 1'b1;
      end else if (step && plan_settled && !skip_map) begin
        token_want <= 1'b0;
      end else if (step && state == ST_IDLE && !pick_valid) begin
        token_want <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_wait <= 1'b0;
    end else if (step) begin
      token_wait <= sync_wait || map_wait;
    end
  end

  // OWED MAP TURNS
  // A channel whose MAP was deferred for the token is owed a MAP turn. While
  // the scheduler could pick an owed channel, the other thread opens no new
  // MAP unless this one held the token last, so a deferral is paid back to
  // the port even when the two ports' slots line up. The owed channel keeps
  // its place in the round robin, because picking it out of turn starved the
  // data of the other channels.
  for (genvar c = 0; c < 8; c++) begin : g_owed
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        map_owed[c] <= 1'b0;
      end else if (!map_pending[c]) begin
        map_owed[c] <= 1'b0;
      end else if (step && channel == 3'(c) && defer) begin
        map_owed[c] <= 1'b1;
      end else if (step && channel == 3'(c) && want_map) begin
        map_owed[c] <= 1'b0;
      end
    end
  end

  // PACKET SEQUENCE
  logic [10:0] load_remaining;
  logic        load_open;

  assign load_open = context_mode[channel] != FRAME_NONE;
  assign load_remaining = {context_words[channel], 3'b100} - context_position[channel];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      channel <= '0;
      pusi <= 1'b0;
      header_owed <= 1'b0;
      sync_packet <= 1'b0;
      poisoned <= 1'b0;
      words_sent <= '0;
      segment <= SEG_STUFF;
      sync_index <= '0;
      header_pos <= '0;
      pointer_value <= '0;
      frame_end <= '0;
      fill <= '0;
    end else if (step) begin
      case (state)
        ST_IDLE: begin
          if (pick_valid) begin
            channel <= pick_channel;
            poisoned <= port_in_reset;
            state <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          header_owed <= 1'b0;
          sync_packet <= !load_open && sync_due[channel];
          if (!load_open && sync_due[channel]) begin
            frame_end <= SYNC_END;
          end else if (load_open) begin
            frame_end <= 12'd1 + 12'(load_remaining);
          end else begin
            frame_end <= 12'd1;
          end
          pointer_value <= load_open ? load_remaining[7:0] : 8'd0;
          words_sent <= '0;
          fill <= '0;
          sync_index <= '0;
          header_pos <= '0;
          state <= ST_PLAN;
        end
        ST_PLAN: begin
          if (cut_map) begin
            frame_end <= 12'd1;
            pointer_value <= 8'd0;
          end else if (plan_settled) begin
            pusi <= sync_packet || next_go;
            header_owed <= next_go && !sync_packet;
            state <= ST_RUN;
            if (sync_packet) begin
              segment <= SEG_SYNC;
            end else if (next_go) begin
              segment <= SEG_POINTER;
            end else if (frame_mode == FRAME_TAIL) begin
              segment <= SEG_CRC;
            end else if (frame_mode != FRAME_NONE) begin
              segment <= SEG_BODY;
            end else begin
              segment <= SEG_STUFF;
            end
          end
        end
        ST_RUN: begin
          if (go) begin
            fill <= word_done ? 3'd0 : fill + 3'(take);
            if (word_done) begin
              words_sent <= words_sent + 1'b1;
            end
            case (segment)
              SEG_SYNC: begin
                sync_index <= sync_index + 1'b1;
                if (sync_index == 3'd4) begin
                  segment <= boundary_segment;
                end
              end
              SEG_POINTER: begin
                if (frame_mode == FRAME_TAIL) begin
                  segment <= SEG_CRC;
                end else if (frame_mode != FRAME_NONE) begin
                  segment <= SEG_BODY;
                end else begin
                  segment <= boundary_segment;
                end
              end
              SEG_HEADER: begin
                header_pos <= header_pos + take;
                if (header_done) begin
                  header_owed <= 1'b0;
                  header_pos <= '0;
                  frame_end <= frame_end + next_total;
                  segment <= SEG_BODY;
                end
              end
              SEG_BODY: begin
                if (body_done) begin
                  segment <= SEG_CRC;
                end
              end
              SEG_CRC: begin
                if (frame_done) begin
                  segment <= boundary_segment;
                end
              end
              default: begin
              end
            endcase
            if (packet_done) begin
              state <= ST_DRAIN;
            end
          end else if (segment == SEG_WAIT) begin
            segment <= boundary_segment;
          end
          if (cut_map) begin
            segment <= SEG_STUFF;
          end
        end
        ST_DRAIN: begin
          if (inflight == '0 && !map_rd_valid && next_state == NEXT_NONE) begin
            state <= ST_IDLE;
          end
        end
        default: begin : unassigned_state   // state only ever holds ST_IDLE to ST_DRAIN
          state <= ST_IDLE;
        end
      endcase
      if (state != ST_IDLE && port_in_reset && words_sent == '0) begin
        poisoned <= 1'b1;
      end
    end
  end

  // MAP ALLOWANCE
  // Each packet of a channel adds an eighth of a payload in MAP bytes, up to
  // half a payload, and each MAP started outside a SYNC packet spends its
  // whole frame, one step after its header. The debt is floored, so a long
  // MAP delays the next one by at most 12 packets of the channel.
  localparam logic signed [8:0] MAP_SHARE = 9'(PACKET_WORDS * 8 / 8);
  localparam logic signed [8:0] MAP_DEPTH = 9'(PACKET_WORDS * 8 / 2);
  localparam logic signed [12:0] DEBT_FLOOR = -13'sd256;

  logic signed [8:0]  allowance [8];
  logic signed [8:0]  allowance_load;
  logic signed [12:0] allowance_spent;
  logic               spend;
  logic               data_waits;

  assign allowance_load = allowance[channel] > MAP_DEPTH - MAP_SHARE ? MAP_DEPTH : allowance[channel] + MAP_SHARE;
  assign allowance_spent = 13'(allowance[channel]) - $signed({1'b0, next_total});
  assign data_waits = desc_avail[channel] || held_here;

  for (genvar c = 0; c < 8; c++) begin : g_allowance
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        allowance[c] <= MAP_DEPTH;
      end else if (step && channel == 3'(c)) begin
        if (state == ST_LOAD) begin
          allowance[c] <= allowance_load;
        end else if (spend) begin
          allowance[c] <= allowance_spent < DEBT_FLOOR ? 9'(DEBT_FLOOR) : allowance_spent[8:0];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spend <= 1'b0;
    end else if (header_done && next_map && !sync_packet) begin
      spend <= 1'b1;
    end else if (step) begin
      spend <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_started <= 1'b0;
      data_packet <= 1'b0;
    end else if (step) begin
      if (state == ST_LOAD) begin
        map_started <= 1'b0;
        data_packet <= data_waits && allowance_load <= 9'sd0 && !(!load_open && sync_due[channel]);
      end else if (header_done && next_map) begin
        map_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skip_map <= 1'b0;
    end else if (step) begin
      if (state == ST_LOAD) begin
        skip_map <= 1'b0;
      end else if (defer) begin
        skip_map <= 1'b1;
      end
    end
  end

  // A channel inside a MAP is refused while the other thread holds the token,
  // so the scheduler moves on instead of the port waiting.
  assign pick_ready = step && state == ST_IDLE && !(pick_inside_map && !token_free);

  // ASSEMBLY WORD
  logic assembly_clk;
  logic out_clk;

  dsf_clock_gate u_assembly_gate (
    .clk         (clk_core),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= merged;
  end

  dsf_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (go && word_done),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // OPEN FRAME
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_mode <= FRAME_NONE;
      position <= '0;
      frame_words <= '0;
      read_pointer <= '0;
    end else if (step) begin
      if (state == ST_LOAD) begin
        frame_mode <= context_mode[channel];
        position <= context_position[channel];
        frame_words <= context_words[channel];
        read_pointer <= context_pointer[channel];
      end else if (cut_map) begin
        frame_mode <= FRAME_NONE;
      end else if (go) begin
        if (segment == SEG_BODY || segment == SEG_CRC) begin
          position <= position_next;
        end
        if (body_done) begin
          frame_mode <= FRAME_TAIL;
          if (frame_mode == FRAME_DATA) begin
            read_pointer <= read_pointer + frame_words;
          end
        end
        if (frame_done) begin
          frame_mode <= FRAME_NONE;
        end
        if (header_done) begin
          frame_mode <= next_map ? FRAME_MAP : FRAME_DATA;
          position <= 11'(next_pad);
          frame_words <= next_words;
        end
      end
    end
  end

  logic crc_load;
  logic crc_clk;

  assign crc_load = (step && state == ST_LOAD) || body_pop || header_done;

  dsf_clock_gate u_crc_gate (
    .clk         (clk_core),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      crc <= '0;
    end else if (state == ST_LOAD) begin
      crc <= context_crc[channel];
    end else if (header_done) begin
      crc <= crc_start(next_pad);
    end else begin
      crc <= crc_next;
    end
  end

  assign crc_state = crc;
  assign crc_data = body_head;

  // CONTEXTS
  logic       save;
  logic [1:0] save_mode;

  // A MAP cut in the step of the save is stored closed, so it never resumes.
  assign save = step && state == ST_DRAIN && inflight == '0 && !map_rd_valid && next_state == NEXT_NONE;
  assign save_mode = cut_map ? FRAME_NONE : frame_mode;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic        write;
    logic        context_clk;
    logic [10:0] saved_position;
    logic [7:0]  saved_words;
    logic [31:0] saved_crc;
    logic [7:0]  saved_pointer;

    assign write = save && channel == 3'(c);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        context_mode[c] <= FRAME_NONE;
      end else if (write) begin
        context_mode[c] <= save_mode;
      end else if (stored_ack[c] && context_mode[c] == FRAME_MAP) begin
        context_mode[c] <= FRAME_NONE;
      end
    end

    dsf_clock_gate u_context_gate (
      .clk         (clk_core),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        saved_position <= '0;
        saved_words <= '0;
        saved_crc <= '0;
        saved_pointer <= '0;
      end else begin
        saved_position <= position;
        saved_words <= frame_words;
        saved_crc <= crc;
        saved_pointer <= read_pointer;
      end
    end

    assign context_position[c] = saved_position;
    assign context_words[c] = saved_words;
    assign context_crc[c] = saved_crc;
    assign context_pointer[c] = saved_pointer;

    assign map_open[c] = context_mode[c] == FRAME_MAP;
    assign frame_open[c] = context_mode[c] != FRAME_NONE || (active && channel == 3'(c))
                        || (held_valid && held_channel == 3'(c));
  end

  // EVENTS
  assign release_request = body_done && frame_mode == FRAME_DATA;
  assign release_words = frame_words;
  assign sync_request = step && plan_settled && sync_packet;
  assign frame_request = header_done && !next_map;
  assign event_channel = channel;

  // PULSES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_abort_ack <= '0;
      map_done_valid <= 1'b0;
      map_done_channel <= '0;
    end else begin
      map_abort_ack <= stored_ack;
      if (live_ack) begin
        map_abort_ack[channel] <= 1'b1;
      end
      map_done_valid <= body_done && frame_mode == FRAME_MAP;
      if (body_done) begin
        map_done_channel <= global_channel;
      end
    end
  end

  // PAYLOAD WORD
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_pusi <= 1'b0;
      out_channel <= '0;
      out_sync3 <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (go && word_done) begin
        out_valid <= 1'b1;
        out_first <= words_sent == '0 && !poisoned && !port_in_reset;
        out_pusi <= pusi;
        out_channel <= channel;
        out_sync3 <= sync_packet && words_sent == 5'd3;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= merged;
  end

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(step && state == ST_IDLE) || next_state == NEXT_NONE);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !park || !held_valid);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(step && (bank_land || map_land)) || inflight != '0);

endmodule
