// Reception that starts over a delay line of stale samples

// Noise at the end of the restart case, after its last packet
localparam int STALE_SAMPLES = 960;

// A core reset with the ADC held in reset, so that no frame runs before the
// grid. The delay line then still holds the noise of the play before, which
// the filter must zero until its frames have replaced it (channelizer
// document, section Delay line). The case's packets start in those first
// frames, and every one is judged on the grid.
task automatic restart_reception();
  add_case("restart");
  program_case();

  // Stale noise in the delay line
  play_case(case_samples - STALE_SAMPLES, STALE_SAMPLES);
  wait_edge(play_base + STALE_SAMPLES / 2);
  end_grid();
  adc_rst_n = 1'b0;
  core_rst_n = 1'b0;
  #(RESET_NS);
  strap_latched = strap;
  shadow_reset();
  core_rst_n = 1'b1;
  wait_play_end();

  // Programmed while the ADC stays in reset
  sync_pulse();
  program_case();
  align_frames();
  play_case(0, case_samples - STALE_SAMPLES);
  wait_play_end();
  wait_stream_idle(30.0, 300.0);
  check_status(32'd0, STATUS_ERRORS, "status after the restart");
endtask
