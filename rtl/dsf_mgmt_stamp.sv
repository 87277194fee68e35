// SYNC stamp stage between one frame engine output and its staging FIFO.
module dsf_mgmt_stamp
  import dsf_pkg::*;
#(
  localparam int PTR_BITS = $clog2(2 * STAGE_DEPTH)
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic [1:0]          phase,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic                in_first,
  input  logic                in_pusi,
  input  logic [2:0]          in_channel,
  input  logic                in_sync3,

  output logic                st_valid,
  input  logic                st_ready,
  output logic [63:0]         st_data,
  output logic                st_first,
  output logic                st_pusi,
  output logic [2:0]          st_channel,
  input  logic [PTR_BITS-1:0] stage_wr_ptr,
  input  logic [PTR_BITS-1:0] stage_rd_ptr,

  input  logic [31:0]         timestamp,     // input register copy
  input  logic [3:0]          tick_phase,
  input  logic                port_in_reset,
  input  logic [31:0]         crc_base,
  output logic                stamp_evt
);

  // STAMP TIMING
  // The port loads word 3 onto the pins 8 cycles after the clk_quarter edge
  // that took word 2. Firing in the cycle after that edge (phase 1) puts the
  // stamp flop 7 edges before the pins; a later firing is that much closer.
  localparam int PIN_EDGES = 7;
  localparam int TICK_CYCLES = 12;

  logic hold;            // word 3 waits in the output register
  logic stamping;        // stamp taken, patch in the next cycle
  logic patch_next;      // next word is word 4: CRC bytes 1..3
  logic fire;
  logic ahead;
  logic [2:0] pin_edges;
  logic [31:0] stamp;
  logic [23:0] crc_tail;
  logic [31:0] crc_value;
  logic [31:0] fcs;
  logic take;
  logic out_valid;
  logic out_valid_next;
  logic hold_next;

  assign take = in_valid && in_ready;
  assign fire = hold && !stamping && stage_rd_ptr == stage_wr_ptr;
  assign pin_edges = 3'(PIN_EDGES) - 3'(phase - 2'd1);
  assign ahead = 5'(tick_phase) + 5'd1 + 5'(pin_edges) >= 5'(TICK_CYCLES);

  // CRC PATCH
  // The timestamp bytes go in most significant first; the reflected register
  // takes them as one little-endian word, then 32 shifts.
  always_comb begin
    crc_value = crc_base ^ {stamp[7:0], stamp[15:8], stamp[23:16], stamp[31:24]};
    for (int i = 0; i < 32; i++) begin
      crc_value = crc_value[0] ? (crc_value >> 1) ^ 32'hEDB8_8320 : crc_value >> 1;
    end
    fcs = ~crc_value;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stamping <= 1'b0;
    end else begin
      stamping <= fire;
    end
  end

  logic stamp_clk;

  dsf_clock_gate u_stamp_gate (
    .clk         (clk_core),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp <= timestamp + 32'(ahead);
  end

  // OUTPUT REGISTER
  // While the port is in reset every word is taken and dropped, and a word
  // already waiting here is dropped too: its packet was picked against credits
  // that the port reset has cleared.
  logic out_clk;
  logic [63:0] out_data;
  logic [63:0] take_data;

  assign take_data = patch_next ? {crc_tail, in_data[39:0]} : in_data;

  assign hold_next = take ? in_sync3 : hold && !stamping;
  assign out_valid_next = take ? !in_sync3 : (stamping || (out_valid && !st_ready));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      patch_next <= 1'b0;
      stamp_evt <= 1'b0;
      crc_tail <= '0;
    end else begin
      hold <= hold_next && !port_in_reset;
      out_valid <= out_valid_next && !port_in_reset;
      in_ready <= !(out_valid_next || hold_next) || port_in_reset;
      stamp_evt <= stamping;
      if (port_in_reset) begin
        patch_next <= 1'b0;
      end else if (stamping) begin
        patch_next <= 1'b1;
        crc_tail <= {fcs[15:8], fcs[23:16], fcs[31:24]};
      end else if (take) begin
        patch_next <= 1'b0;
      end
    end
  end

  dsf_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (take || stamping),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (stamping) begin
      out_data <= {out_data[63:40], stamp, fcs[7:0]};
    end else begin
      out_data <= take_data;
      st_first <= in_first;
      st_pusi <= in_pusi;
      st_channel <= in_channel;
    end
  end

  assign st_valid = out_valid;
  assign st_data = out_data;

  // CHECKS
  // Stamp to pin: word 3 leaves staging when its first byte is loaded onto the
  // pins, and must have left 18 cycles after the stamp. The read pointer moves
  // at most once per clk_quarter cycle, so it cannot wrap back in that time.
  // A port or clk_core reset inside those 18 cycles excuses the check, because
  // the port never takes word 3 then. The reset reaches this stage late, so a
  // stamp can fire after the pin has already fallen.
  localparam int STAMP_WINDOW = 18;

  logic [4:0] reset_age;   // cycles since the port or clk_core was last in reset
  logic       reset_recent;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_age <= '0;
    end else if (port_in_reset) begin
      reset_age <= '0;
    end else if (reset_age != '1) begin
      reset_age <= reset_age + 5'd1;
    end
  end

  assign reset_recent = port_in_reset || reset_age < 5'(STAMP_WINDOW);

  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !$past(fire, 18) || stage_rd_ptr != $past(stage_rd_ptr, 18) || reset_recent);
  /* verilator lint_on TICKCOUNT */
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode)
    !take || port_in_reset || (!hold && !out_valid));

endmodule
