// Clock dividers, scan clock muxes and domain reset synchronizers of the framer.
module dsf_clock_reset (
  input  logic       clk_core_pin,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n_pin,
  input  logic       rst_core_n_pin,
  input  logic       rst_half_n_pin,
  input  logic       rst_quarter_n_pin,
  output logic       clk_core,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic [1:0] phase,
  output logic       half_window,
  output logic       quarter_window,
  output logic       rst_glob_n,
  output logic       rst_divided_n,
  output logic       rst_core_n,
  output logic       rst_half_n,
  output logic       rst_quarter_n
);

  // ROOT CLOCK MUX
  dsf_clock_mux u_core_mux (
    .clk_func    (clk_core_pin),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_core)
  );

  // DIVIDERS
  // Blocking assignments on purpose: the divided clocks then rise in the active
  // region of the clk_core edge, before any nonblocking update of that edge, so a
  // divided-clock flop captures the old value of a clk_core register as in the netlist.
  logic       half_state;
  logic [1:0] johnson;

  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core) begin
    if (!rst_n_pin) begin
      half_state = 1'b0;
      johnson = 2'b00;
    end else begin
      half_state = !half_state;
      johnson = {johnson[0], !johnson[1]};
    end
  end
  /* verilator lint_on BLKSEQ */

  // DIVIDED CLOCK MUXES
  dsf_clock_mux u_half_mux (
    .clk_func    (half_state),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_half)
  );

  dsf_clock_mux u_quarter_mux (
    .clk_func    (johnson[0]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_quarter)
  );

  // PHASE COPY
  logic [1:0] phase_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n_pin) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // A clk_half edge follows every cycle with phase[0] low, a clk_quarter edge every
  // cycle with phase 0.
  assign half_window = !phase_q[0];
  assign quarter_window = phase_q == 2'd0;

  // GLOBAL RESET
  logic rst_glob_q_n;

  always_ff @(posedge clk_core) begin
    rst_glob_q_n <= rst_n_pin;
  end

  // The divided domains leave rst_n one clk_core cycle later, at an edge on which
  // neither divided clock rises, so no divided flop sees the release and its own
  // clock edge together.
  logic rst_glob_late_q_n;

  always_ff @(posedge clk_core) begin
    rst_glob_late_q_n <= rst_glob_q_n;
  end

  // Every reset is forced inactive in shift mode so that scan_clk never clears a chain.
  assign rst_glob_n = rst_glob_q_n | scan_mode;
  assign rst_divided_n = (rst_glob_q_n & rst_glob_late_q_n) | scan_mode;

  // DOMAIN RESETS
  logic core_synced;
  logic half_synced;
  logic quarter_synced;
  logic rst_core_q_n;
  logic rst_half_q_n;
  logic rst_quarter_q_n;

  dsf_sync u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_glob_n),
    .d     (rst_core_n_pin),
    .q     (core_synced)
  );

  dsf_sync u_half_sync (
    .clk   (clk_half),
    .rst_n (rst_divided_n),
    .d     (rst_half_n_pin),
    .q     (half_synced)
  );

  dsf_sync u_quarter_sync (
    .clk   (clk_quarter),
    .rst_n (rst_divided_n),
    .d     (rst_quarter_n_pin),
    .q     (quarter_synced)
  );

  always_ff @(posedge clk_core or negedge rst_glob_n) begin
    if (!rst_glob_n) begin
      rst_core_q_n <= 1'b0;
    end else begin
      rst_core_q_n <= core_synced;
    end
  end

  always_ff @(posedge clk_half or negedge rst_divided_n) begin
    if (!rst_divided_n) begin
      rst_half_q_n <= 1'b0;
    end else begin
      rst_half_q_n <= half_synced;
    end
  end

  always_ff @(posedge clk_quarter or negedge rst_divided_n) begin
    if (!rst_divided_n) begin
      rst_quarter_q_n <= 1'b0;
    end else begin
      rst_quarter_q_n <= quarter_synced;
    end
  end

  assign rst_core_n = rst_core_q_n | scan_mode;
  assign rst_half_n = rst_half_q_n | scan_mode;
  assign rst_quarter_n = rst_quarter_q_n | scan_mode;

endmodule
