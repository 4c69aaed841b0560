// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv  Unknown control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks, as the testbench makes them
  // ---------------------------------------------------------------------------
  real  core_period_ns = 0.0;     // the speed grade's, from +period_ns
  real  noc_period_ns  = 1.0;
  real  noc_phase_ns   = 0.137;
  real  run_ns         = 2000.0;
  logic core_clk       = 1'b0;
  logic noc_clk        = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "xcheck: no +period_ns of the speed grade");
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(noc_phase_ns);
    forever begin
      noc_clk = 1'b1;
      #(noc_period_ns / 2.0);
      noc_clk = 1'b0;
      #(noc_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Slice with idle streams
  // ---------------------------------------------------------------------------
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n  = 1'b0;
  logic         wr_tready  = 1'b0;
  logic         adj_tready;
  logic         col_tready;
  logic [127:0] wr_tdata;
  logic         wr_tvalid;
  logic         wr_tlast;
  logic         sb_done;
  logic         sb_error;
  logic [15:0]  scan_out;

  lintel_agg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .adj_tdata  (128'd0),
    .adj_tvalid (1'b0),
    .adj_tlast  (1'b0),
    .adj_tready (adj_tready),
    .col_tdata  (128'd0),
    .col_tvalid (1'b0),
    .col_tlast  (1'b0),
    .col_tready (col_tready),
    .wr_tdata   (wr_tdata),
    .wr_tvalid  (wr_tvalid),
    .wr_tlast   (wr_tlast),
    .wr_tready  (wr_tready),
    .sb_done    (sb_done),
    .sb_error   (sb_error),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // The write sink raises its ready on the first noc edge out of reset
  always @(posedge noc_clk or negedge noc_rst_n) begin
    if (!noc_rst_n)
      wr_tready <= 1'b0;
    else
      wr_tready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"adj_tready", "col_tready", "wr_tvalid", "wr_tlast", "sb_done", "sb_error"};
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    samples;
  bit    watching;

  function automatic logic [OUTPUTS-1:0] controls();
    return {sb_error, sb_done, wr_tlast, wr_tvalid, col_tready, adj_tready};
  endfunction

  // Sampled on the falling edge of each clock, away from every rising edge
  always @(negedge core_clk or negedge noc_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls()[index])) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets, as the testbench applies them
  // ---------------------------------------------------------------------------
  initial begin : run
    int failed;

    void'($value$plusargs("run_ns=%f", run_ns));
    watching = 1'b0;
    samples  = 0;
    foreach (unknown[index])
      unknown[index] = 0;

    #15.3;
    watching = 1'b1;
    #5.0;
    noc_rst_n = 1'b1;
    #2.4;
    core_rst_n = 1'b1;
    #(run_ns);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples, first at %0.3f ns", names[index],
                 unknown[index], samples, first_unknown[index]);
        failed++;
      end
    end
    if (samples == 0)
      $display("FAIL xprop: no sample taken");
    else if (failed == 0)
      $display("PASS xprop: %0d control outputs known in all %0d samples from 15.3 ns to %0.1f ns",
               OUTPUTS, samples, $realtime);
    else
      $display("FAIL xprop: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $finish;
  end

endmodule
