// Self-checking testbench of blerx_chip at its pads
`timescale 1ns/1ps

module blerx_tb;

  // Pads
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic        adc_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_cs_n = 1'b1;
  logic        ring_sdi = 1'b0;
  wire         ring_sdo;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_sop;
  logic        out_hold = 1'b0;
  wire         irq;
  logic        sync_in = 1'b0;
  logic [6:0]  strap = 7'd0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  blerx_chip dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_rst_n  (adc_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_cs_n  (ring_cs_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_hold   (out_hold),
    .irq        (irq),
    .sync_in    (sync_in),
    .strap      (strap),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Run options
  string test_name = "";
  string cases_root = "tests/cases";
  int    seed = 1;
  real   core_period_ns = 6.944;
  real   adc_period_ns = 20.833;
  localparam real RING_PERIOD_NS = 100.0;

  // Failure count and report
  int errors = 0;
  int max_printed = 40;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_printed) begin
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic note(input string message);
    $display("note at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // Clocks with unrelated phases. The ADC period is changed by the ppm runs.
  initial begin : core_clock
    #(1.37);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #(23.9);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Stamp timer model. The timer reads 0 after the third core_clk rising
  // edge that follows the sync_in edge at the pad, and counts every edge.
  int core_edges = 0;
  int sync_edges = 0;
  int timer_model = 0;

  // Stamps compare only with captures of the same sync_in pulse
  int timer_epoch = 0;

  always @(posedge core_clk) begin
    core_edges++;
    sync_edges++;
    timer_model = sync_edges - 3;
  end

  // The pulse is held for 10 us. A timer zeroed on the falling edge, or held
  // at 0 while sync_in is high, then gives stamps 1,500 cycles early, far
  // outside the window in which a stamp can lie.
  localparam int SYNC_HIGH_CYCLES = 1500;

  task automatic sync_pulse();
    @(posedge core_clk);
    #(core_period_ns * 0.41);
    sync_in = 1'b1;
    sync_edges = 0;
    timer_model = -3;
    timer_epoch++;
    repeat (SYNC_HIGH_CYCLES) @(posedge core_clk);
    #(core_period_ns * 0.23);
    sync_in = 1'b0;
    repeat (6) @(posedge core_clk);
  endtask

  `include "bench_case.svh"
  `include "bench_ring.svh"
  `include "bench_stream.svh"
  `include "bench_check.svh"
  `include "bench_pace.svh"
  `include "bench_runs.svh"
  `include "bench_restart.svh"
  `include "bench_faults.svh"
  `include "bench_sequence.svh"

  // ADC clock and data. Sample n of a play is driven 2 ns after edge n of
  // the play and captured by the chip on edge n + 1. Even edges rise. A play
  // starts on the next rising edge, or on play_edge when that is set.
  initial begin : adc_clock
    int index;
    #(0.61);
    forever begin
      adc_clk = ~adc_clk;
      adc_edge++;
      edge_timer[adc_edge] = timer_model;
      edge_epoch[adc_edge] = timer_epoch;
      edge_core[adc_edge] = core_edges;
      if (play_request && (play_edge < 0 ? adc_clk : adc_edge == play_edge)) begin
        play_request = 1'b0;
        play_active = 1'b1;
        play_base = adc_edge;
      end
      #(2.0);
      if (play_active) begin
        index = adc_edge - play_base;
        if (index < play_count) begin
          adc_data = case_adc[play_first + index];
        end else begin
          adc_data = 12'd0;
          play_active = 1'b0;
        end
      end else begin
        adc_data = 12'd0;
      end
      #(adc_period_ns / 2.0 - 2.0);
    end
  end

  // Watchdog
  real watchdog_us = 3000.0;

  initial begin : watchdog
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Run selection
  initial begin : main
    string parts [8];
    int part_count;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

    part_count = split_parts(test_name, parts);
    watchdog_us = 0.0;
    for (int index = 0; index < part_count; index++) begin
      watchdog_us += part_budget_us(parts[index]);
    end
    for (int index = 0; index < part_count; index++) begin
      if (index > 0) begin
        next_part();
      end
      run_part(parts[index]);
    end

    finish_run();
  end

endmodule
