// MAP stream write side, message table and the MAP buffer macro.
module dsf_map_buffer
  import dsf_pkg::*;
(
  input  logic                       clk_half,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_half_n,    // also read by the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic                       rst_glob_n,
  input  logic                       scan_en,

  input  logic                       map_valid,
  output logic                       map_ready,
  input  logic [31:0]                map_data,
  input  logic [3:0]                 map_keep,
  input  logic                       map_last,

  input  logic [15:0]                chan_enable,
  input  logic [23:0]                map_max_age,
  input  logic [24:0]                timestamp,      // clk_core copy of the timestamp port

  input  logic                       mem_read,       // clk_core flops, change only between clk_half edges
  input  logic [7:0]                 mem_read_address,
  output logic [31:0]                mem_read_data,  // macro output, no logic

  output logic [MAP_SLOTS-1:0]       slot_live,
  output logic [MAP_SLOTS-1:0]       slot_freeing,
  output logic [2:0]                 slot_head,
  output logic [MAP_SLOTS-1:0][15:0] slot_mask,
  output logic [MAP_SLOTS-1:0][10:0] slot_length,
  output logic [MAP_SLOTS-1:0][6:0]  slot_start,
  input  logic [MAP_SLOTS-1:0]       slot_busy,
  input  logic                       clear_valid,
  input  logic [2:0]                 clear_slot,
  input  logic [3:0]                 clear_channel,

  output logic                       map_drop_age_evt,
  output logic                       map_drop_bad_evt
);

  localparam logic [9:0] MACRO_WORDS = 10'(MAP_WORDS);

  typedef enum logic [1:0] {
    RX_HEADER,
    RX_DATA,
    RX_DROP
  } rx_state_t;

  // Padded size in macro words: (-L) mod 8 zero bytes make the message a whole number of 64-bit words.
  function automatic logic [8:0] padded_words(input logic [10:0] length);
    return 9'(((length + 11'd7) >> 3) << 1);
  endfunction

  rx_state_t   rx_state;
  logic        in_message;
  logic        ready_q;
  logic        take;
  logic        dropping;

  logic [8:0]  rx_beats_left;
  logic [1:0]  rx_shift;
  logic [2:0]  rx_last_keep;    // keep[2:0] of the last beat, whose byte 0 is always kept
  logic [2:0]  rx_slot;
  logic [7:0]  rx_start;
  logic [8:0]  rx_words;
  logic [23:0] carry;
  logic [7:0]  fill_address;

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  slot_count;
  logic [8:0]  used_words;
  logic        commit_pending;
  logic [2:0]  commit_slot;

  // HEADER CHECKS
  logic [15:0] header_mask;
  logic [10:0] header_length;
  logic [2:0]  header_pad;
  logic [8:0]  header_words;
  logic [8:0]  header_beats;
  logic        header_bad;
  logic        header_fits;
  logic        header_good;     // checked in the cycle before the header is taken

  assign header_mask = map_data[MAP_LENGTH_LSB-1:MAP_MASK_LSB];
  assign header_length = map_data[MAP_RESERVED_LSB-1:MAP_LENGTH_LSB];
  assign header_pad = 3'd0 - header_length[2:0];
  assign header_words = padded_words(header_length);
  assign header_beats = 9'((header_length + 11'd3) >> 2);

  assign header_bad = header_mask == '0
                   || header_length < 11'(MIN_MAP_BYTES)
                   || header_length > 11'(MAX_MAP_BYTES)
                   || map_data[31:MAP_RESERVED_LSB] != '0
                   || map_last;

  assign header_fits = slot_count < 4'(MAP_SLOTS)
                    && {1'b0, used_words} + {1'b0, header_words} <= MACRO_WORDS;

  // BEAT DECODE
  logic        header_take;
  logic        data_take;
  logic        final_beat;
  logic        beat_good;
  logic        allocate;
  logic        release_message;
  logic [55:0] joined;
  logic [31:0] aligned_word;

  assign take = map_valid && ready_q;
  assign dropping = rx_state == RX_DROP || (rx_state == RX_HEADER && in_message);
  assign header_take = take && rx_state == RX_HEADER && !in_message;
  assign data_take = take && rx_state == RX_DATA;
  assign final_beat = rx_beats_left == 9'd1;
  assign beat_good = map_last == final_beat && map_keep == (final_beat ? {1'b1, rx_last_keep} : 4'hF);
  assign allocate = header_take && header_good;
  assign release_message = data_take && !beat_good;

  // Each beat yields exactly one macro word: the last rx_shift bytes of the
  // previous beat followed by the first bytes of this one.
  assign joined = {carry, map_data};
  assign aligned_word = joined[8 * rx_shift +: 32];

  // WRITE QUEUE
  logic        push;
  logic [7:0]  push_address;
  logic [31:0] push_data;
  logic        push_final;
  logic        pop;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_write_index;
  logic        queue_read_index;
  logic [1:0][7:0]  queue_address;
  logic [1:0][31:0] queue_data;
  logic [1:0]       queue_final;

  assign push = (allocate && header_pad[2]) || (data_take && beat_good);
  assign push_address = fill_address;
  assign push_data = header_take ? 32'd0 : aligned_word;
  assign push_final = data_take && final_beat;
  assign pop = queue_count != 2'd0 && !mem_read;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic entry_clk;

    dsf_clock_gate u_gate (
      .clk         (clk_half),
      .enable      (push && queue_write_index == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  entry_address;
    logic [31:0] entry_data;
    logic        entry_final;

    always_ff @(posedge entry_clk) begin
      entry_address <= push_address;
      entry_data <= push_data;
      entry_final <= push_final;
    end

    assign queue_address[i] = entry_address;
    assign queue_data[i] = entry_data;
    assign queue_final[i] = entry_final;
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      queue_count <= '0;
      queue_write_index <= 1'b0;
      queue_read_index <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_write_index <= !queue_write_index;
      end
      if (pop) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  // MACRO
  // Splice reads own the macro in any clk_half cycle they ask for; the queue waits.
  dsf_sram_256x32 u_map (
    .clk        (clk_half),
    .enable     (mem_read || queue_count != 2'd0),
    .write      (!mem_read),
    .address    (mem_read ? mem_read_address : queue_address[queue_read_index]),
    .write_data (queue_data[queue_read_index]),
    .read_data  (mem_read_data)
  );

  // IN-MESSAGE FLAG
  // Cleared by rst_n only, so after rst_half_n alone the rest of a cut message is dropped.
  always_ff @(posedge clk_half or negedge rst_glob_n) begin
    if (!rst_glob_n) begin
      in_message <= 1'b0;
    end else if (take) begin
      in_message <= !map_last;
    end
  end

  // RECEIVE STATE
  rx_state_t rx_state_next;

  always_comb begin
    rx_state_next = rx_state;
    if (take) begin
      if (map_last) begin
        rx_state_next = RX_HEADER;
      end else if (dropping || (header_take && !header_good) || release_message) begin
        rx_state_next = RX_DROP;
      end else if (allocate) begin
        rx_state_next = RX_DATA;
      end
    end
  end

  // A header is checked while it waits with map_ready low, then taken in the next cycle.
  logic ready_next;

  always_comb begin
    if (rx_state_next == RX_DROP || (rx_state_next == RX_HEADER && in_message && !take)) begin
      ready_next = 1'b1;
    end else if (rx_state_next == RX_DATA) begin
      ready_next = queue_count_next != 2'd2;
    end else begin
      ready_next = !take && map_valid && queue_count_next != 2'd2 && (header_bad || header_fits);
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      rx_state <= RX_HEADER;
      ready_q <= 1'b0;
      header_good <= 1'b0;
      rx_beats_left <= '0;
      fill_address <= '0;
      carry <= '0;
    end else begin
      rx_state <= rx_state_next;
      ready_q <= ready_next;
      header_good <= !header_bad;
      if (allocate) begin
        rx_beats_left <= header_beats;
        carry <= '0;
      end else if (data_take) begin
        rx_beats_left <= rx_beats_left - 9'd1;
        carry <= map_data[23:0];
      end
      if (release_message) begin
        fill_address <= rx_start;
      end else if (push) begin
        fill_address <= fill_address + 8'd1;
      end
    end
  end

  logic message_clk;

  dsf_clock_gate u_message_gate (
    .clk         (clk_half),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    rx_shift <= header_pad[1:0];
    rx_last_keep <= 3'b111 << header_pad[1:0];
    rx_slot <= tail;
    rx_start <= fill_address;
    rx_words <= header_words;
  end

  assign map_ready = ready_q;

  // MESSAGE TABLE
  logic [2:0]  age_index;
  logic [2:0]  time_slot;
  logic [24:0] arrival;
  logic [2:0]  age_slot;
  logic [24:0] age;
  logic        aged;
  logic        reclaim;
  logic [MAP_SLOTS-1:0] reserved;
  logic [MAP_SLOTS-1:0][24:0] slot_time;
  logic [MAP_SLOTS-1:0] slot_free;

  // One slot per cycle, in three steps: arrival time, age, compare.
  assign aged = map_max_age != '0 && slot_live[age_slot] && !slot_freeing[age_slot] && age > {1'b0, map_max_age};

  for (genvar s = 0; s < MAP_SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic [15:0] mask_next;

    assign reserved[s] = (rx_state == RX_DATA && rx_slot == 3'(s)) || (commit_pending && commit_slot == 3'(s));
    assign slot_free[s] = slot_live[s] && slot_freeing[s] && !slot_busy[s];

    dsf_clock_gate u_gate (
      .clk         (clk_half),
      .enable      (allocate && tail == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [6:0]  entry_start;
    logic [10:0] entry_length;
    logic [24:0] entry_time;

    always_ff @(posedge slot_clk) begin
      entry_start <= fill_address[7:1];
      entry_length <= header_length;
      entry_time <= timestamp;
    end

    assign slot_start[s] = entry_start;
    assign slot_length[s] = entry_length;
    assign slot_time[s] = entry_time;

    always_comb begin
      mask_next = (allocate && tail == 3'(s)) ? header_mask : slot_mask[s];
      mask_next = mask_next & chan_enable;
      if (clear_valid && clear_slot == 3'(s)) begin
        mask_next[clear_channel] = 1'b0;
      end
    end

    // A slot is first marked freeing, which stops new splices on it, and is
    // dropped once no channel has it open, so no splice reads reused space.
    always_ff @(posedge clk_half or negedge rst_half_n) begin
      if (!rst_half_n) begin
        slot_mask[s] <= '0;
        slot_live[s] <= 1'b0;
        slot_freeing[s] <= 1'b0;
      end else begin
        slot_mask[s] <= mask_next;
        if (slot_free[s]) begin
          slot_live[s] <= 1'b0;
          slot_freeing[s] <= 1'b0;
        end else begin
          if (pop && queue_final[queue_read_index] && commit_slot == 3'(s)) begin
            slot_live[s] <= 1'b1;
          end
          if (slot_live[s] && (slot_mask[s] == '0 || (aged && age_slot == 3'(s)))) begin
            slot_freeing[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Space comes back in arrival order, one slot per cycle from the head.
  assign reclaim = slot_count != '0 && !slot_live[head] && !reserved[head];

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      head <= '0;
      tail <= '0;
      slot_count <= '0;
      used_words <= '0;
      commit_pending <= 1'b0;
      commit_slot <= '0;
      age_index <= '0;
      time_slot <= '0;
      arrival <= '0;
      age_slot <= '0;
      age <= '0;
    end else begin
      age_index <= age_index + 3'd1;
      time_slot <= age_index;
      arrival <= slot_time[age_index];
      age_slot <= time_slot;
      age <= timestamp - arrival;
      if (allocate) begin
        tail <= tail + 3'd1;
      end else if (release_message) begin
        tail <= tail - 3'd1;
      end
      if (reclaim) begin
        head <= head + 3'd1;
      end
      slot_count <= slot_count + 4'(allocate) - 4'(release_message) - 4'(reclaim);
      used_words <= used_words
                  + (allocate ? header_words : 9'd0)
                  - (release_message ? rx_words : 9'd0)
                  - (reclaim ? padded_words(slot_length[head]) : 9'd0);
      if (data_take && beat_good && final_beat) begin
        commit_pending <= 1'b1;
        commit_slot <= rx_slot;
      end else if (pop && queue_final[queue_read_index]) begin
        commit_pending <= 1'b0;
      end
    end
  end

  assign slot_head = head;

  // EVENTS
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      map_drop_bad_evt <= 1'b0;
      map_drop_age_evt <= 1'b0;
    end else begin
      map_drop_bad_evt <= (header_take && !header_good) || release_message;
      map_drop_age_evt <= aged && slot_mask[age_slot] != '0;
    end
  end

  // CHECKS
  assert property (@(posedge clk_half) disable iff (!rst_half_n || prescot_dsf.scan_mode) queue_count_next <= 2'd2);
  assert property (@(posedge clk_half) disable iff (!rst_half_n || prescot_dsf.scan_mode) used_words <= 9'(MAP_WORDS));
  assert property (@(posedge clk_half) disable iff (!rst_half_n || prescot_dsf.scan_mode) !(push_final && commit_pending));

endmodule
