// MPEG-TS encapsulator, credit counters and output registers of one port.
module dsf_ts_port
  import dsf_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0,   // same for every port, kept for the instance name
  /* verilator lint_on UNUSEDPARAM */
  localparam int PTR_BITS = $clog2(2 * STAGE_DEPTH)
) (
  input  logic                             clk_quarter,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst_quarter_n,   // also read by the checks below
  /* verilator lint_on SYNCASYNCNET */
  input  logic                             core_in_reset,

  input  logic                             rd_valid,
  output logic                             rd_take,
  input  logic [63:0]                      rd_data,
  input  logic                             rd_first,
  input  logic                             rd_pusi,
  input  logic [2:0]                       rd_channel,
  input  logic [PTR_BITS-1:0]              rd_count,

  output logic [31:0]                      ts_data,
  output logic                             ts_valid,
  output logic                             ts_sop,
  output logic [2:0]                       ts_channel,
  input  logic [PORT_CHANNELS-1:0]         ts_credit,
  output logic                             ts_credit_ready,

  output logic [PORT_CHANNELS-1:0][CREDIT_BITS-1:0] credit_count,
  output logic                             pkt_start_toggle,
  output logic [2:0]                       pkt_start_channel,
  output logic [PORT_CHANNELS-1:0]         credit_sat_evt
);

  localparam logic [5:0] LAST_BEAT = 6'(PACKET_BEATS - 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;
  localparam logic [31:0] STUFF_BEAT = {4{STUFF_BYTE}};

  // BEAT SEQUENCE
  logic       busy;
  logic [5:0] beat;
  logic       stuffing;       // clk_core reset seen since the packet began
  logic [31:0] low_half;
  logic       continuing;
  logic       boundary;
  logic       next_high;
  logic       start;
  logic       take;
  logic       drop;
  logic       run_dry;

  assign continuing = busy && beat != LAST_BEAT;
  assign boundary = !continuing;
  assign next_high = !beat[0];

  // The port sends every packet whose first word and two more are staged, and relies on
  // the port scheduler for the credit.
  assign start = boundary && rd_valid && rd_first && rd_count >= PTR_BITS'(3) && !core_in_reset;
  assign drop = boundary && rd_valid && !rd_first;
  assign run_dry = stuffing || core_in_reset || !rd_valid;
  assign take = continuing && next_high && !run_dry;
  assign rd_take = take || drop;

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      busy <= 1'b0;
      beat <= '0;
      stuffing <= 1'b0;
      low_half <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        beat <= '0;
        stuffing <= 1'b0;
      end else if (continuing) begin
        beat <= beat + 1'b1;
        if (next_high && run_dry) begin
          stuffing <= 1'b1;
        end
      end else begin
        busy <= 1'b0;
      end

      if (continuing && next_high) begin
        low_half <= take ? rd_data[31:0] : STUFF_BEAT;
      end
    end
  end

  // CONTINUITY COUNTERS
  logic [PORT_CHANNELS-1:0][3:0] continuity;

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      continuity <= '0;
    end else if (start) begin
      continuity[rd_channel] <= continuity[rd_channel] + 1'b1;
    end
  end

  // OUTPUT REGISTERS
  logic [31:0] header;

  assign header = {TS_SYNC_BYTE, 1'b0, rd_pusi, 1'b0, TS_PID, 2'b00, 2'b01, continuity[rd_channel]};

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      ts_data <= '0;
      ts_valid <= 1'b0;
      ts_sop <= 1'b0;
      ts_channel <= '0;
    end else begin
      ts_valid <= start || continuing;
      ts_sop <= start;
      if (start) begin
        ts_data <= header;
        ts_channel <= rd_channel;
      end else if (continuing && next_high) begin
        ts_data <= take ? rd_data[63:32] : STUFF_BEAT;
      end else if (continuing) begin
        ts_data <= low_half;
      end
    end
  end

  // PACKET START REPORT
  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      pkt_start_toggle <= 1'b0;
      pkt_start_channel <= '0;
    end else if (start) begin
      pkt_start_toggle <= !pkt_start_toggle;
      pkt_start_channel <= rd_channel;
    end
  end

  // CREDITS
  logic [PORT_CHANNELS-1:0] credit_in;

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      credit_in <= '0;
      ts_credit_ready <= 1'b0;
    end else begin
      credit_in <= ts_credit;
      ts_credit_ready <= 1'b1;
    end
  end

  for (genvar c = 0; c < PORT_CHANNELS; c++) begin : g_credit
    logic consume;

    assign consume = start && rd_channel == 3'(c);

    always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
      if (!rst_quarter_n) begin
        credit_count[c] <= '0;
        credit_sat_evt[c] <= 1'b0;
      end else begin
        credit_sat_evt[c] <= credit_in[c] && !consume && credit_count[c] == CREDIT_MAX;
        if (credit_in[c] && !consume && credit_count[c] != CREDIT_MAX) begin
          credit_count[c] <= credit_count[c] + 1'b1;
        end else if (consume && !credit_in[c] && credit_count[c] != '0) begin
          credit_count[c] <= credit_count[c] - 1'b1;
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk_quarter) disable iff (!rst_quarter_n || prescot_dsf.scan_mode)
    !(continuing && next_high && !stuffing && !core_in_reset) || rd_valid);
  assert property (@(posedge clk_quarter) disable iff (!rst_quarter_n || prescot_dsf.scan_mode)
    !take || (rd_first == (beat == '0) && rd_channel == ts_channel));
  assert property (@(posedge clk_quarter) disable iff (!rst_quarter_n || prescot_dsf.scan_mode)
    !start || credit_count[rd_channel] != '0);

endmodule
