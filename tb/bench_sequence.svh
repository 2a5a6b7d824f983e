// Runs of several parts, each from a power-on reset

// The next part starts from a power-on reset. The ring's last response is
// checked first, and the first frame after the ring reset must shift out the
// cleared register.
task automatic next_part();
  ring_command(1'b0, REG_ID, 32'd0);
  ring_cleared = 1'b1;
  received_base = received;
endtask

task automatic run_ppm_both();
  run_ppm(1);
  next_part();
  run_ppm(0);
endtask

// Latency from the completing sample against the specification's limits,
// on every channel and lane, then at the random starts of the traffic case.
// The traffic case is loaded after the workload's packets, which keep their
// place for the evaluation.
task automatic run_latency();
  latency_judged = 1'b1;
  play_whole_case("workload");
  check_status(32'd0, STATUS_ERRORS, "status after the workload");
  next_part();
  bring_up();
  add_case("traffic");
  program_case();
  align_frames();
  play_case(0, case_samples);
  wait_play_end();
  wait_stream_idle(30.0, 300.0);
  check_status(32'd0, STATUS_ERRORS, "status after the traffic");
  read_packets_register();
endtask
