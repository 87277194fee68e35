// Sixteen-entry descriptor FIFO per channel in the 256x48 macro.
module dsf_desc_store
  import dsf_pkg::*;
(
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,   // also read by the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        commit_valid,
  input  logic [3:0]  commit_channel,
  input  logic [47:0] commit_desc,
  output logic [15:0] desc_space,
  output logic [15:0] desc_avail,
  input  logic        pop_valid,
  input  logic [3:0]  pop_channel,
  output logic        pop_ready,
  output logic        desc_valid,
  output logic [3:0]  desc_channel,
  output logic [47:0] desc_data
);

  logic [3:0]       read_pointer [NUM_CHANNELS];
  logic [4:0]       count [NUM_CHANNELS];
  logic [4:0]       count_next [NUM_CHANNELS];
  logic             pop_take;
  logic [3:0]       write_slot;
  logic             request_enable;
  logic             request_write;
  logic [7:0]       request_address;
  logic [47:0]      request_data;
  logic             read_pending;
  logic             write_clk;
  logic             capture_clk;
  logic [47:0]      macro_dout;

  // ARBITRATION
  // A commit always takes the macro in the cycle it arrives, so it needs no
  // holding register. A pop offered in that cycle is refused.
  assign pop_ready = ~commit_valid;
  assign pop_take = pop_valid & ~commit_valid;
  assign write_slot = read_pointer[commit_channel] + count[commit_channel][3:0];

  // POINTERS AND COUNTS
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      count_next[c] = count[c];
      if (commit_valid && commit_channel == 4'(c)) begin
        count_next[c] = count_next[c] + 5'd1;
      end
      if (pop_take && pop_channel == 4'(c)) begin
        count_next[c] = count_next[c] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        read_pointer[c] <= '0;
        count[c] <= '0;
      end
      desc_avail <= '0;
      desc_space <= '1;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (pop_take && pop_channel == 4'(c)) begin
          read_pointer[c] <= read_pointer[c] + 4'd1;
        end
        count[c] <= count_next[c];
        desc_avail[c] <= count_next[c] != 5'd0;
        desc_space[c] <= ~count_next[c][4];
      end
    end
  end

  // MACRO REQUEST
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      read_pending <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      request_enable <= commit_valid | pop_take;
      request_write <= commit_valid;
      read_pending <= request_enable & ~request_write;
      desc_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    request_address <= commit_valid ? {commit_channel, write_slot} : {pop_channel, read_pointer[pop_channel]};
  end

  dsf_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (commit_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    request_data <= commit_desc;
  end

  dsf_sram_256x48 u_sram (
    .clk        (clk_core),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (macro_dout)
  );

  // READ CAPTURE
  dsf_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    desc_data <= macro_dout;
  end

  assign desc_channel = desc_data[DESC_CHANNEL_LSB +: 4];

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !pop_take || count[pop_channel] != 5'd0);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !commit_valid || count[commit_channel] != 5'd16);
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !commit_valid || commit_channel == commit_desc[DESC_CHANNEL_LSB +: 4]);

endmodule
