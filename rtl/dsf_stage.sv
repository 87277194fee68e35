// Staging FIFO from the frame engine in clk_core to one TS port in clk_quarter.
module dsf_stage
  import dsf_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0,   // same for every port, kept for the instance name
  /* verilator lint_on UNUSEDPARAM */
  localparam int PTR_BITS = $clog2(2 * STAGE_DEPTH)
) (
  input  logic                clk_core,
  input  logic                clk_quarter,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_glob_n,
  input  logic                rst_divided_n,   // also read by the checks below
  /* verilator lint_on SYNCASYNCNET */
  input  logic                quarter_window,
  input  logic                core_in_reset,
  input  logic                port_in_reset,
  input  logic                scan_en,

  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [63:0]         wr_data,
  input  logic                wr_first,
  input  logic                wr_pusi,
  input  logic [2:0]          wr_channel,
  output logic [PTR_BITS-1:0] wr_ptr,
  output logic [PTR_BITS-1:0] rd_ptr,

  output logic                rd_valid,
  input  logic                rd_take,
  output logic [63:0]         rd_data,
  output logic                rd_first,
  output logic                rd_pusi,
  output logic [2:0]          rd_channel,
  output logic [PTR_BITS-1:0] rd_count
);

  localparam int INDEX_BITS = $clog2(STAGE_DEPTH);
  localparam int ENTRY_BITS = 64 + 1 + 1 + 3;
  localparam logic [PTR_BITS-1:0] DEPTH = PTR_BITS'(STAGE_DEPTH);
  localparam logic [PTR_BITS-1:0] LAST_PTR = PTR_BITS'(2 * STAGE_DEPTH - 1);

  // POINTER ARITHMETIC
  // Pointers count modulo 2*STAGE_DEPTH, so full and empty differ for any depth.
  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    return (ptr == LAST_PTR) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_index(input logic [PTR_BITS-1:0] ptr);
    return INDEX_BITS'((ptr >= DEPTH) ? ptr - DEPTH : ptr);
  endfunction

  function automatic logic [PTR_BITS-1:0] distance(input logic [PTR_BITS-1:0] head, input logic [PTR_BITS-1:0] tail);
    return (head >= tail) ? head - tail : head + DEPTH + DEPTH - tail;
  endfunction

  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] wr_ptr_port;
  logic [PTR_BITS-1:0] rd_ptr_q;
  logic [PTR_BITS-1:0] count;
  logic [PTR_BITS-1:0] port_count;

  // Read pointer is a clk_quarter register read here as data, a timed crossing.
  assign count = distance(wr_ptr_q, rd_ptr_q);

  dsf_cross_hold #(.WIDTH(PTR_BITS)) u_wr_ptr_hold (
    .clk_core (clk_core),
    .window   (quarter_window),
    .d        (wr_ptr_q),
    .q        (wr_ptr_port)
  );

  assign port_count = distance(wr_ptr_port, rd_ptr_q);

  // WRITE SIDE
  logic wr_ready_q;
  logic write;

  assign write = wr_valid && wr_ready_q && !core_in_reset;

  always_ff @(posedge clk_core or negedge rst_glob_n) begin
    if (!rst_glob_n) begin
      wr_ptr_q <= '0;
    end else if (core_in_reset) begin
      wr_ptr_q <= rd_ptr_q;
    end else if (write) begin
      wr_ptr_q <= advance(wr_ptr_q);
    end
  end

  // Ready looks at the read pointer one cycle late, which only underestimates room.
  always_ff @(posedge clk_core or negedge rst_glob_n) begin
    if (!rst_glob_n) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= !core_in_reset && !port_in_reset && (write ? count < DEPTH - 1'b1 : count < DEPTH);
    end
  end

  assign wr_ready = wr_ready_q;
  assign wr_ptr = wr_ptr_q;

  // ENTRIES
  logic [INDEX_BITS-1:0] wr_index;
  logic [STAGE_DEPTH-1:0] rd_select;
  logic [STAGE_DEPTH-1:0][ENTRY_BITS-1:0] selected;

  assign wr_index = entry_index(wr_ptr_q);

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    dsf_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write && wr_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {wr_data, wr_first, wr_pusi, wr_channel};
    end

    assign selected[i] = {ENTRY_BITS{rd_select[i]}} & stored;
  end

  // READ SIDE
  // The head entry is selected by a one-hot copy of the read pointer, to keep the
  // read multiplexer two gate levels deep and its select fanout per bit at one entry.
  logic [ENTRY_BITS-1:0] head;

  always_ff @(posedge clk_quarter or negedge rst_divided_n) begin
    if (!rst_divided_n) begin
      rd_ptr_q <= '0;
      rd_select <= STAGE_DEPTH'(1);
    end else if (port_in_reset) begin
      rd_ptr_q <= wr_ptr_port;
      rd_select <= STAGE_DEPTH'(1) << entry_index(wr_ptr_port);
    end else if (rd_take) begin
      rd_ptr_q <= advance(rd_ptr_q);
      rd_select <= {rd_select[STAGE_DEPTH-2:0], rd_select[STAGE_DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  assign rd_ptr = rd_ptr_q;
  assign rd_count = port_count;
  assign rd_valid = port_count != '0;
  assign {rd_data, rd_first, rd_pusi, rd_channel} = head;

  // CHECKS
  // A flush can leave the count wrong for one clk_core cycle, never at a clk_quarter edge.
  assert property (@(posedge clk_quarter) disable iff (!rst_divided_n || prescot_dsf.scan_mode) port_count <= DEPTH);
  assert property (@(posedge clk_quarter) disable iff (!rst_divided_n || prescot_dsf.scan_mode) !rd_take || rd_valid);
  assert property (@(posedge clk_quarter) disable iff (!rst_divided_n || prescot_dsf.scan_mode) rd_select == STAGE_DEPTH'(1) << entry_index(rd_ptr_q));

endmodule
