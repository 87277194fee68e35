// Frame packer from the forwarding stream into the per-channel bank FIFOs.
module dsf_ingress
  import dsf_pkg::*;
(
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,   // also read by the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_glob_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phase,        // only the parity is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        fwd_valid,
  output logic        fwd_ready,
  input  logic [31:0] fwd_data,
  input  logic [3:0]  fwd_keep,
  input  logic        fwd_last,
  input  logic [47:0] fwd_desc,
  input  logic [15:0] chan_enable,
  input  logic [15:0] hold_off,
  output logic [7:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic        commit_valid,
  output logic [3:0]  commit_channel,
  output logic [47:0] commit_desc,
  input  logic [15:0] desc_space,
  input  logic        release_valid,
  input  logic [3:0]  release_channel,
  input  logic [8:0]  release_words,
  output logic        drop_desc_evt,
  output logic        drop_len_evt,
  output logic        drop_full_evt
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic        bad;      // reserved bit set or length out of range
    logic [38:0] desc;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  channel;
    logic [7:0]  pointer;
    logic        tag;      // last word of a frame that commits
  } word_t;

  // INPUT SKID BUFFER
  beat_t in_beat;
  beat_t head;
  beat_t spare;
  logic  head_valid;
  logic  spare_valid;
  logic  accept;
  logic  take;
  logic  consume;
  logic  head_load;
  logic  spare_load;
  logic  head_clk;
  logic  spare_clk;
  logic  stream_in_frame;
  logic  flush;             // dropping the tail of a frame cut by rst_core_n

  assign in_beat.data = fwd_data;
  assign in_beat.keep = fwd_keep;
  assign in_beat.last = fwd_last;
  assign in_beat.bad = (fwd_desc[47:DESC_RESERVED_LSB] != '0)
                     || (fwd_desc[10:0] < 11'(MIN_FRAME_BYTES))
                     || (fwd_desc[10:0] > 11'(MAX_FRAME_BYTES));
  assign in_beat.desc = fwd_desc[38:0];

  assign accept = fwd_valid & fwd_ready;
  assign take = accept & ~flush;
  assign head_load = (spare_valid | take) & (~head_valid | consume);
  assign spare_load = take & head_valid & ~consume;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      fwd_ready <= 1'b0;
    end else begin
      if (~head_valid | consume) begin
        head_valid <= spare_valid | take;
      end
      if (spare_valid) begin
        spare_valid <= ~consume;
        fwd_ready <= consume;
      end else begin
        spare_valid <= spare_load;
        fwd_ready <= ~spare_load;
      end
    end
  end

  dsf_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dsf_clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : in_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare <= in_beat;
  end

  // CUT FRAME TAIL
  // The forwarding engine is not reset with rst_core_n, so a frame cut by that
  // reset keeps coming. Its tail is taken and dropped up to the last beat
  // rather than read as a new frame.
  always_ff @(posedge clk_core or negedge rst_glob_n) begin
    if (!rst_glob_n) begin
      stream_in_frame <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (accept) begin
        stream_in_frame <= ~fwd_last;
      end
      if (!rst_core_n) begin
        flush <= stream_in_frame;
      end else if (accept && fwd_last) begin
        flush <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  logic [15:0] enable_q;
  logic [15:0] hold_off_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_q <= '0;
      hold_off_q <= '0;
    end else begin
      enable_q <= chan_enable;
      hold_off_q <= hold_off;
    end
  end

  // CHANNEL STATE
  logic [8:0]  free_words [NUM_CHANNELS];
  logic [7:0]  write_pointer [NUM_CHANNELS];

  // FRAME STATE
  logic        in_frame;
  logic        admitted;       // words reserved for the frame in progress
  logic        mismatch;
  logic [8:0]  beats_left;     // expected beats still to come, head included
  logic        final_beat;     // the head should be the last beat
  logic        write_beat;     // the head is within the expected beats
  logic        half;           // next chunk goes to the low half
  logic [7:0]  word_pointer;
  logic [23:0] carry;
  logic [31:0] upper;
  logic [38:0] frame_desc;
  logic        frame_clk;
  logic        carry_clk;
  logic        upper_clk;

  // WRITE QUEUE
  word_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]  queue_valid;
  logic [QUEUE_DEPTH-1:0]  queue_load;
  logic [QUEUE_DEPTH-1:0]  queue_clk;
  logic                    issue;
  logic                    queue_room;
  logic                    push;
  word_t                   push_word;
  word_t                   queue_head;

  // COMMIT
  logic        pend_valid;
  logic [38:0] pend_desc;
  logic        landing;
  logic        commit_clk;

  // CHANNEL UPDATE
  // Reservations, returns and write pointer moves are applied one cycle after
  // the beat that causes them, to keep them off the consume path.
  logic        update_valid;
  logic        update_return;
  logic        update_close;
  logic [3:0]  update_channel;
  logic [7:0]  update_words;
  logic [7:0]  update_pointer;

  // HEAD DECODE
  logic [3:0]  head_channel;
  logic [10:0] head_length;
  logic [7:0]  head_words;
  logic [8:0]  head_beats;
  logic        head_full_keep;
  logic        head_k4;

  assign head_channel = head.desc[DESC_CHANNEL_LSB +: 4];
  assign head_length = head.desc[10:0];
  assign head_words = head_length[10:3] + 8'(head_length[2:0] != 3'd0);
  assign head_beats = 9'((head_length - 11'd1) >> 2);
  assign head_full_keep = head.keep == 4'b1111;
  // Four or more pad bytes leave the high half of the first word zero.
  assign head_k4 = (head_length[2:0] != 3'd0) && (head_length[2:0] <= 3'd4);

  // FRAME DECODE
  logic [3:0]  frame_channel;
  logic [10:0] frame_length;
  logic [7:0]  frame_words;
  logic [3:0]  final_keep;

  assign frame_channel = frame_desc[DESC_CHANNEL_LSB +: 4];
  assign frame_length = frame_desc[10:0];
  assign frame_words = frame_length[10:3] + 8'(frame_length[2:0] != 3'd0);

  always_comb begin
    case (frame_length[1:0])
      2'd1: final_keep = 4'b1000;
      2'd2: final_keep = 4'b1100;
      2'd3: final_keep = 4'b1110;
      default: final_keep = 4'b1111;
    endcase
  end

  // ADMISSION VERDICT
  // The first beat is judged one cycle before it is taken. The verdict only
  // ages in the safe direction (releases, pops and commits of other channels),
  // except for an update of the head's own channel, which voids it.
  logic       verdict_valid;
  logic       verdict_drop_desc;
  logic       verdict_drop_full;
  logic       verdict_admit;
  logic [7:0] verdict_pointer;
  logic       head_room;
  logic       head_busy;

  assign head_room = (free_words[head_channel] >= 9'(head_words)) && desc_space[head_channel];
  assign head_busy = pend_valid && (commit_channel == head_channel);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      verdict_valid <= 1'b0;
      verdict_drop_desc <= 1'b0;
      verdict_drop_full <= 1'b0;
      verdict_admit <= 1'b0;
    end else begin
      verdict_valid <= head_valid & ~in_frame & ~consume & ~(update_valid && update_channel == head_channel);
      verdict_drop_desc <= head.bad;
      verdict_drop_full <= ~head.bad & (~enable_q[head_channel]
                         | (~head_busy & ~head_room & ~hold_off_q[head_channel]));
      verdict_admit <= ~head.bad & enable_q[head_channel] & ~head_busy & head_room;
    end
  end

  always_ff @(posedge clk_core) begin
    verdict_pointer <= write_pointer[head_channel];
  end

  // BEAT PROCESSING
  logic        first_beat;
  logic        frame_beat;
  logic        first_admit;
  logic        first_drop;
  logic        frame_ok;
  logic [1:0]  shift;
  logic [31:0] chunk;
  logic [23:0] carry_in;

  assign first_beat = head_valid & ~in_frame;
  assign frame_beat = head_valid & in_frame;
  assign first_drop = verdict_valid & (verdict_drop_desc | verdict_drop_full);
  assign first_admit = verdict_valid & verdict_admit & (~head_k4 | head.last | queue_room);
  assign frame_ok = ~mismatch & final_beat & head.last & (head.keep == final_keep);

  always_comb begin
    if (first_beat) begin
      consume = first_drop | first_admit;
    end else if (frame_beat && admitted) begin
      consume = ~(write_beat && half && !queue_room) & ~(final_beat && pend_valid);
    end else begin
      consume = frame_beat;
    end
  end

  assign shift = 2'd0 - (in_frame ? frame_length[1:0] : head_length[1:0]);
  assign carry_in = in_frame ? carry : 24'd0;

  always_comb begin
    case (shift)
      2'd1: chunk = {carry_in[7:0], head.data[31:8]};
      2'd2: chunk = {carry_in[15:0], head.data[31:16]};
      2'd3: chunk = {carry_in[23:0], head.data[31:24]};
      default: chunk = head.data;
    endcase
  end

  assign push = (first_beat & first_admit & ~head.last & head_k4) | (frame_beat & consume & admitted & write_beat & half);
  assign push_word.data = {in_frame ? upper : 32'd0, chunk};
  assign push_word.channel = in_frame ? frame_channel : head_channel;
  assign push_word.pointer = in_frame ? word_pointer : verdict_pointer;
  assign push_word.tag = in_frame & frame_ok;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame <= 1'b0;
      admitted <= 1'b0;
      mismatch <= 1'b0;
      beats_left <= '0;
      final_beat <= 1'b0;
      write_beat <= 1'b0;
      half <= 1'b0;
      word_pointer <= '0;
    end else if (consume) begin
      in_frame <= ~head.last;
      if (first_beat) begin
        admitted <= first_admit & ~head.last;
        mismatch <= ~head_full_keep;
        beats_left <= head_beats;
        final_beat <= head_beats == 9'd1;
        write_beat <= head_beats != 9'd0;
        half <= ~head_k4;
        word_pointer <= verdict_pointer + 8'(head_k4);
      end else begin
        if (beats_left != 9'd0) begin
          beats_left <= beats_left - 9'd1;
        end
        final_beat <= beats_left == 9'd2;
        write_beat <= beats_left > 9'd1;
        if (final_beat ? !head.last : (head.last || !head_full_keep)) begin
          mismatch <= 1'b1;
        end
        if (write_beat) begin
          half <= ~half;
          word_pointer <= word_pointer + 8'(half);
        end
      end
    end
  end

  dsf_clock_gate u_frame_gate (
    .clk         (clk_core),
    .enable      (first_beat & first_admit),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_desc <= head.desc;
  end

  dsf_clock_gate u_carry_gate (
    .clk         (clk_core),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= head.data[23:0];
  end

  dsf_clock_gate u_upper_gate (
    .clk         (clk_core),
    .enable      ((first_beat & first_admit & ~head_k4) | (frame_beat & consume & admitted & write_beat & ~half)),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= chunk;
  end

  // WRITE QUEUE
  // Entry 0 is the head. A bank takes writes only on the parity opposite to
  // its thread's reads, so the head waits at most one cycle.
  logic [1:0] queue_count;

  always_comb begin
    queue_count = 2'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 2'(queue_valid[i]);
    end
  end

  assign queue_head = queue[0];
  assign issue = queue_valid[0] & (phase[0] != queue_head.channel[3]);
  assign queue_room = (queue_count != 2'(QUEUE_DEPTH)) | issue;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_load[i] = (issue && i < QUEUE_DEPTH - 1 && queue_valid[(i + 1) % QUEUE_DEPTH])
                    || (push && 2'(i) == queue_count - 2'(issue));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (issue && i < QUEUE_DEPTH - 1) begin
          queue_valid[i] <= queue_valid[(i + 1) % QUEUE_DEPTH];
        end else if (issue) begin
          queue_valid[i] <= 1'b0;
        end
        if (push && 2'(i) == queue_count - 2'(issue)) begin
          queue_valid[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    dsf_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge queue_clk[i]) begin
        queue[i] <= (issue && queue_valid[i + 1]) ? queue[i + 1] : push_word;
      end
    end else begin : g_tail
      always_ff @(posedge queue_clk[i]) begin
        queue[i] <= push_word;
      end
    end
  end

  always_comb begin
    bank_wr_en = '0;
    bank_wr_en[queue_head.channel[3:1]] = issue;
  end

  assign bank_wr_addr = {queue_head.channel[0], queue_head.pointer};
  assign bank_wr_data = queue_head.data;

  // COMMIT
  // The frame commits two cycles after its last word was issued, once the
  // macro has written it.
  logic frame_close;
  logic discard;

  assign frame_close = frame_beat & consume & admitted & head.last;
  assign discard = frame_close & ~frame_ok;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pend_valid <= 1'b0;
      landing <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      landing <= issue & queue_head.tag;
      commit_valid <= landing;
      if (frame_close && frame_ok) begin
        pend_valid <= 1'b1;
      end else if (commit_valid) begin
        pend_valid <= 1'b0;
      end
    end
  end

  dsf_clock_gate u_commit_gate (
    .clk         (clk_core),
    .enable      (frame_close & frame_ok),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    pend_desc <= frame_desc;
  end

  assign commit_desc = {9'd0, pend_desc};
  assign commit_channel = commit_desc[DESC_CHANNEL_LSB +: 4];

  // FREE WORDS AND WRITE POINTERS
  logic        release_q;
  logic [3:0]  release_channel_q;
  logic [8:0]  release_words_q;
  logic        release_hit;
  logic [8:0]  update_sum;
  logic [8:0]  release_sum;
  logic [8:0]  both_sum;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_q <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      release_q <= release_valid;
      update_valid <= (first_beat & first_admit & ~head.last) | frame_close;
    end
  end

  always_ff @(posedge clk_core) begin
    release_channel_q <= release_channel;
    release_words_q <= release_words;
    update_return <= in_frame & ~frame_ok;
    update_close <= in_frame & frame_ok;
    update_channel <= in_frame ? frame_channel : head_channel;
    update_words <= in_frame ? frame_words : head_words;
    update_pointer <= word_pointer + 8'd1;
  end

  assign release_hit = release_q && (release_channel_q == update_channel);
  assign update_sum = update_return ? free_words[update_channel] + 9'(update_words)
                                    : free_words[update_channel] - 9'(update_words);
  assign release_sum = free_words[release_channel_q] + release_words_q;
  assign both_sum = update_sum + release_words_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        free_words[c] <= 9'(CHANNEL_WORDS);
        write_pointer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (update_valid && !update_close && update_channel == 4'(c)) begin
          free_words[c] <= release_hit ? both_sum : update_sum;
        end else if (release_q && release_channel_q == 4'(c)) begin
          free_words[c] <= release_sum;
        end
        if (update_valid && update_close && update_channel == 4'(c)) begin
          write_pointer[c] <= update_pointer;
        end
      end
    end
  end

  // DROP EVENTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_desc_evt <= 1'b0;
      drop_full_evt <= 1'b0;
      drop_len_evt <= 1'b0;
    end else begin
      drop_desc_evt <= first_beat & verdict_valid & verdict_drop_desc;
      drop_full_evt <= first_beat & verdict_valid & verdict_drop_full;
      drop_len_evt <= (first_beat & first_admit & head.last) | discard;
    end
  end

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !(frame_close && frame_ok) || !pend_valid);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !commit_valid || pend_valid);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !release_q || 10'(free_words[release_channel_q]) + 10'(release_words_q) <= 10'(CHANNEL_WORDS));

endmodule
