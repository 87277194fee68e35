// MAP read side for the frame engine: slot lookup, macro reads with prefetch, done and abort.
module dsf_mgmt_splice
  import dsf_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       rst_half_n,     // clk_half domain reset, read as data
  input  logic                       read_phase,     // phase[0]: the next edge is not a clk_half edge
  input  logic                       scan_en,
  input  logic [15:0]                chan_enable,

  input  logic [1:0]                 map_rd_valid,
  input  logic [1:0]                 map_rd_open,
  input  logic [1:0][3:0]            map_rd_channel,
  input  logic [1:0][7:0]            map_rd_word,
  output logic [1:0]                 map_rd_ready,
  output logic [1:0]                 map_rsp_valid,
  output logic [1:0][63:0]           map_rsp_data,
  output logic [1:0][10:0]           map_rsp_length,
  input  logic [1:0]                 map_done_valid,
  input  logic [1:0][3:0]            map_done_channel,
  output logic [15:0]                map_pending,
  output logic [15:0]                map_abort_req,
  input  logic [15:0]                map_abort_ack,
  output logic                       map_abort_evt,

  output logic                       mem_read,
  output logic [7:0]                 mem_read_address,
  input  logic [31:0]                mem_read_data,
  input  logic [MAP_SLOTS-1:0]       slot_live,
  input  logic [MAP_SLOTS-1:0]       slot_freeing,
  input  logic [2:0]                 slot_head,
  input  logic [MAP_SLOTS-1:0][15:0] slot_mask,
  input  logic [MAP_SLOTS-1:0][10:0] slot_length,
  input  logic [MAP_SLOTS-1:0][6:0]  slot_start,
  output logic [MAP_SLOTS-1:0]       slot_busy,
  output logic                       clear_valid,
  output logic [2:0]                 clear_slot,
  output logic [3:0]                 clear_channel
);

  logic half_in_reset;

  assign half_in_reset = !rst_half_n;

  // CHANNEL STATE
  logic [15:0]      channel_open;      // open accepted, no map_done yet
  logic [15:0]      channel_no_slot;   // open found nothing, abort pending
  logic [15:0]      channel_done;      // map_done seen, bit clear not yet in the table
  logic [15:0]      channel_abort;
  logic [15:0]      channel_counted;   // acked abort still to be counted
  logic [15:0][2:0] channel_slot;

  // REQUESTS
  logic [1:0]       request_valid;
  logic [1:0]       request_open;
  logic [1:0][3:0]  request_channel;
  logic [1:0][7:0]  request_word;
  logic [1:0]       accept;
  logic             current;          // thread served in this cycle
  logic             other_owns;       // the other thread waits on the read engine
  logic             active;
  logic [3:0]       channel;
  logic [7:0]       word;

  assign accept = map_rd_valid & map_rd_ready;
  // Thread t is served in cycles with phase[0] == t, so its response lands on
  // the parity of its bank read data.
  assign current = read_phase;

  // The served thread's request is copied one cycle ahead so that the decision
  // starts from flops. Only accepts change the other thread's request.
  logic       next_thread;
  logic       selected_open;

  assign next_thread = !read_phase;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      selected_open <= 1'b0;
      channel <= '0;
      word <= '0;
    end else if (accept[next_thread]) begin
      active <= 1'b1;
      selected_open <= map_rd_open[next_thread];
      channel <= map_rd_channel[next_thread];
      word <= map_rd_word[next_thread];
    end else begin
      active <= request_valid[next_thread];
      selected_open <= request_open[next_thread];
      channel <= request_channel[next_thread];
      word <= request_word[next_thread];
    end
  end

  // ABORT CONDITIONS
  // A cause is registered first and raises the abort one cycle later, which
  // keeps the slot lookups out of the request decision path.
  logic [15:0] abort_cause;
  logic [15:0] abort_seen;
  logic [15:0] done_now;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      abort_cause[c] = channel_open[c] && !channel_abort[c]
                    && (half_in_reset || !chan_enable[c] || channel_no_slot[c]
                        || !slot_live[channel_slot[c]] || slot_freeing[channel_slot[c]]);
      done_now[c] = channel_open[c] && !channel_no_slot[c]
                 && ((map_done_valid[0] && map_done_channel[0] == 4'(c))
                     || (map_done_valid[1] && map_done_channel[1] == 4'(c)));
    end
  end

  // OPEN LOOKUP
  // Slots are allocated in arrival order from the head, so the first hit after
  // the head is the oldest MAP for the channel.
  logic [MAP_SLOTS-1:0] candidate;
  logic [16*MAP_SLOTS-1:0] mask_flat;   // flat copy, indexed by variables below

  assign mask_flat = slot_mask;
  logic [MAP_SLOTS-1:0] rotated;
  logic                 found;
  logic [2:0]           found_offset;
  logic [2:0]           found_slot;

  always_comb begin
    for (int s = 0; s < MAP_SLOTS; s++) begin
      candidate[s] = slot_live[s] && !slot_freeing[s] && mask_flat[16 * s + 32'(channel)];
    end
    for (int i = 0; i < MAP_SLOTS; i++) begin
      rotated[i] = candidate[3'(slot_head + 3'(i))];
    end
    found = rotated != '0;
    found_offset = '0;
    for (int i = MAP_SLOTS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        found_offset = 3'(i);
      end
    end
    found_slot = slot_head + found_offset;
  end

  // READ ENGINE STATE
  logic        engine_valid;
  logic        restart;             // flushed, message fields load in the next cycle
  logic [3:0]  engine_channel;
  logic [6:0]  engine_start;
  logic [2:0]  engine_slot;
  logic [10:0] engine_length;
  logic [7:0]  fetch_word;
  logic [1:0]  pipe_stage;          // 0 idle, 1 high half read, 2 low half read
  logic [6:0]  pipe_word;
  logic        capture_full;
  logic [6:0]  capture_word;
  logic [31:0] capture_high;
  logic [31:0] capture_low;
  logic        buffer_valid;
  logic [6:0]  buffer_word;
  logic [63:0] buffer_data;

  // REQUEST DECISION
  logic buffer_hit;
  logic coming;
  logic more;
  logic drop_request;
  logic open_step;
  logic open_fail;
  logic respond;
  logic discard;
  logic flush;
  logic complete;
  logic abort_now;

  assign more = engine_valid && {fetch_word, 3'b000} < 11'(engine_length) && !half_in_reset
             && channel_open[engine_channel] && !channel_abort[engine_channel];

  assign buffer_hit = buffer_valid && engine_valid && engine_channel == channel && {1'b0, buffer_word} == word;
  assign coming = engine_channel == channel
               && ((engine_valid && capture_full && {1'b0, capture_word} == word)
                   || (engine_valid && pipe_stage != 2'd0 && {1'b0, pipe_word} == word)
                   || (fetch_word == word && (more || restart)));

  assign abort_now = channel_abort[channel] || abort_seen[channel];

  always_comb begin
    drop_request = 1'b0;
    open_step = 1'b0;
    open_fail = 1'b0;
    respond = 1'b0;
    discard = 1'b0;
    flush = 1'b0;
    if (active) begin
      if (abort_now) begin
        drop_request = 1'b1;
      end else if (selected_open) begin
        if (!channel_done[channel] && !half_in_reset) begin
          open_step = found;
          open_fail = !found;
        end
      end else if (!channel_open[channel]) begin
        drop_request = 1'b1;
      end else if (buffer_hit) begin
        respond = 1'b1;
      end else if (!coming && other_owns) begin
        // The other thread's word is on its way; restarting now would starve it.
      end else begin
        discard = buffer_valid;
        flush = !coming;
      end
    end
  end

  assign complete = drop_request || open_fail || respond;

  logic [1:0] request_valid_next;

  assign other_owns = request_valid[!current] && !request_open[!current]
                   && request_channel[!current] == engine_channel && (engine_valid || restart);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      request_valid_next[t] = accept[t] || (request_valid[t] && !(complete && current == 1'(t)));
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= '0;
      request_open <= '0;
      request_channel <= '0;
      request_word <= '0;
      map_rd_ready <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (accept[t]) begin
          request_valid[t] <= 1'b1;
          request_open[t] <= map_rd_open[t];
          request_channel[t] <= map_rd_channel[t];
          request_word[t] <= map_rd_word[t];
        end else if (complete && current == 1'(t)) begin
          request_valid[t] <= 1'b0;
        end else if (open_step && current == 1'(t)) begin
          request_open[t] <= 1'b0;
        end
        map_rd_ready[t] <= !request_valid_next[t];
      end
    end
  end

  // Abort acks can arrive for many channels at once; they are counted one per cycle.
  logic [15:0] count_pick;

  assign count_pick = channel_counted & (~channel_counted + 16'd1);

  // CHANNEL REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      channel_open <= '0;
      channel_no_slot <= '0;
      channel_abort <= '0;
      abort_seen <= '0;
      channel_counted <= '0;
      channel_slot <= '0;
    end else begin
      abort_seen <= abort_cause;
      for (int c = 0; c < 16; c++) begin
        if (map_abort_ack[c] && channel_abort[c]) begin
          channel_abort[c] <= 1'b0;
          channel_open[c] <= 1'b0;
          channel_no_slot[c] <= 1'b0;
          channel_counted[c] <= (channel_counted[c] && !count_pick[c]) || (channel_open[c] && !channel_no_slot[c]);
        end else begin
          if (abort_seen[c] && channel_open[c]) begin
            channel_abort[c] <= 1'b1;
          end
          if (done_now[c]) begin
            channel_open[c] <= 1'b0;
          end
          if (count_pick[c]) begin
            channel_counted[c] <= 1'b0;
          end
        end
        if ((open_step || open_fail) && channel == 4'(c)) begin
          channel_open[c] <= 1'b1;
          channel_no_slot[c] <= open_fail;
          channel_abort[c] <= open_fail;
          channel_slot[c] <= found_slot;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_abort_evt <= 1'b0;
    end else begin
      map_abort_evt <= count_pick != '0;
    end
  end

  // BIT CLEAR TOWARD THE TABLE
  // The clear flops change only at edges that are not clk_half edges, so the
  // table samples each clear exactly once, one cycle after it is set.
  logic [15:0] done_waiting;
  logic [15:0] done_pick;

  assign done_waiting = channel_done & ~((clear_valid ? 16'd1 : 16'd0) << clear_channel);
  assign done_pick = done_waiting & (~done_waiting + 16'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      channel_done <= '0;
      clear_valid <= 1'b0;
      clear_slot <= '0;
      clear_channel <= '0;
    end else begin
      if (half_in_reset) begin
        channel_done <= '0;
      end else begin
        channel_done <= (read_phase ? done_waiting : channel_done) | done_now;
      end
      if (read_phase) begin
        clear_valid <= done_pick != '0 && !half_in_reset;
        for (int c = 0; c < 16; c++) begin
          if (done_pick[c]) begin
            clear_channel <= 4'(c);
            clear_slot <= channel_slot[c];
          end
        end
      end
    end
  end

  // TABLE VIEWS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_busy <= '0;
      map_pending <= '0;
    end else begin
      for (int s = 0; s < MAP_SLOTS; s++) begin
        logic busy;
        busy = 1'b0;
        for (int c = 0; c < 16; c++) begin
          if (((channel_open[c] && !channel_no_slot[c]) || channel_done[c]) && channel_slot[c] == 3'(s)) begin
            busy = 1'b1;
          end
        end
        slot_busy[s] <= busy;
      end
      for (int c = 0; c < 16; c++) begin
        logic pending;
        pending = 1'b0;
        for (int s = 0; s < MAP_SLOTS; s++) begin
          if (slot_live[s] && !slot_freeing[s] && mask_flat[16 * s + c]
              && !((channel_done[c] || done_now[c]) && channel_slot[c] == 3'(s))) begin
            pending = 1'b1;
          end
        end
        map_pending[c] <= pending && !half_in_reset;
      end
    end
  end

  assign map_abort_req = channel_abort;

  // READ ENGINE
  // Reads are issued and captured only at edges that are not clk_half edges:
  // the request flops then hold steady across the clk_half edge that samples
  // them, and the capture flops take DOUT one cycle after that edge.
  logic issue_high;
  logic issue_low;
  logic buffer_free_next;
  logic load;
  logic [6:0] read_word;

  assign buffer_free_next = !buffer_valid || respond || discard;
  assign issue_low = read_phase && !flush && pipe_stage == 2'd1;
  assign issue_high = read_phase && !flush && pipe_stage != 2'd1 && more
                   && (!(capture_full || pipe_stage == 2'd2) || buffer_free_next);
  assign load = capture_full && !buffer_valid && !flush;
  assign read_word = pipe_stage == 2'd1 ? pipe_word : fetch_word[6:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_read <= 1'b0;
      mem_read_address <= '0;
    end else if (read_phase) begin
      mem_read <= issue_high || issue_low;
      mem_read_address <= {engine_start + read_word, pipe_stage == 2'd1};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_valid <= 1'b0;
      restart <= 1'b0;
      engine_channel <= '0;
      engine_start <= '0;
      engine_slot <= '0;
      engine_length <= '0;
      fetch_word <= '0;
      pipe_stage <= '0;
      pipe_word <= '0;
      capture_full <= 1'b0;
      capture_word <= '0;
      buffer_valid <= 1'b0;
      buffer_word <= '0;
    end else begin
      restart <= flush;
      if (restart) begin
        engine_valid <= 1'b1;
        engine_start <= slot_start[engine_slot];
        engine_length <= slot_length[engine_slot];
      end
      if (flush) begin
        engine_valid <= 1'b0;
        engine_channel <= channel;
        engine_slot <= channel_slot[channel];
        fetch_word <= word;
        pipe_stage <= 2'd0;
        capture_full <= 1'b0;
        buffer_valid <= 1'b0;
      end else begin
        if (open_step && engine_channel == channel) begin
          engine_valid <= 1'b0;
          restart <= 1'b0;
        end
        if (issue_high) begin
          pipe_stage <= 2'd1;
          pipe_word <= fetch_word[6:0];
          fetch_word <= fetch_word + 8'd1;
        end else if (issue_low) begin
          pipe_stage <= 2'd2;
        end else if (read_phase && pipe_stage == 2'd2) begin
          pipe_stage <= 2'd0;
        end
        if (read_phase && pipe_stage == 2'd2) begin
          capture_full <= 1'b1;
          capture_word <= pipe_word;
        end else if (load) begin
          capture_full <= 1'b0;
        end
        if (load) begin
          buffer_valid <= 1'b1;
          buffer_word <= capture_word;
        end else if (respond || discard) begin
          buffer_valid <= 1'b0;
        end
      end
    end
  end

  // DOUT CAPTURE
  logic high_clk;
  logic low_clk;
  logic buffer_clk;

  dsf_clock_gate u_high_gate (
    .clk         (clk_core),
    .enable      (read_phase && pipe_stage == 2'd1 && !flush),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  dsf_clock_gate u_low_gate (
    .clk         (clk_core),
    .enable      (read_phase && pipe_stage == 2'd2 && !flush),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  dsf_clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge high_clk) begin
    capture_high <= mem_read_data;
  end

  always_ff @(posedge low_clk) begin
    capture_low <= mem_read_data;
  end

  always_ff @(posedge buffer_clk) begin
    buffer_data <= {capture_high, capture_low};
  end

  // RESPONSES
  // Both threads share the data and length flops; only the valid is per thread.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_rsp_valid <= '0;
    end else begin
      map_rsp_valid[0] <= respond && current == 1'b0;
      map_rsp_valid[1] <= respond && current == 1'b1;
    end
  end

  assign map_rsp_data[0] = buffer_data;
  assign map_rsp_data[1] = buffer_data;
  assign map_rsp_length[0] = engine_length;
  assign map_rsp_length[1] = engine_length;

  // CHECKS
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(active && !selected_open && !abort_now) || (channel_open[channel]));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(accept[0]) || (map_rd_channel[0] < 4'd8));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(accept[1]) || (map_rd_channel[1] >= 4'd8));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(capture_full && pipe_stage == 2'd2));

endmodule
