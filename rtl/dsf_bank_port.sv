// One 512x64 frame bank with its request registers and read capture.
module dsf_bank_port #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0            // instance label only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,   // also read by the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic        request_enable;
  logic        request_write;
  logic [8:0]  request_address;
  logic [63:0] request_data;
  logic        read_pending;
  logic        write_clk;
  logic        capture_clk;
  logic [63:0] macro_dout;

  // REQUEST REGISTERS
  // Every macro input is launched from a flop beside the macro, so the hold
  // padding that A_ADDR and A_DIN need at the slow corner stays local.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      request_enable <= rd_en | wr_en;
      request_write <= wr_en;
      read_pending <= request_enable & ~request_write;
      rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    request_address <= rd_en ? rd_addr : wr_addr;
  end

  dsf_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    request_data <= wr_data;
  end

  // MACRO
  dsf_sram_512x64 u_sram (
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
    rd_data <= macro_dout;
  end

  // DESIGN RULES
  assert property (@(posedge clk_core) disable iff (!rst_core_n || prescot_dsf.scan_mode) !(rd_en && wr_en));

endmodule
