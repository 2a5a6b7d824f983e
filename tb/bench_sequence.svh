// Runs of several parts, each from a power-on reset

// The next part starts from a power-on reset. The ring's last response is
// checked first, and the first frame after the ring reset must shift out the
// cleared register.
task automatic next_part();
  ring_command(1'b0, REG_ID, 32'd0);
  ring_cleared = 1'b1;
  received_base = received;
  cases_kept = 1'b1;
endtask

// Latency from the completing sample against the bound that the chip meets,
// on every channel and lane, then at the random starts of the traffic case
task automatic run_latency();
  latency_judged = 1'b1;
  for (int index = 0; index < 2; index++) begin
    if (index > 0) begin
      next_part();
    end
    run_case(index == 0 ? "workload" : "traffic");
  end
endtask

// A run of several parts names them joined by "+" (+test=ring+bist). Each
// part has its own watchdog budget.
function automatic real part_budget_us(input string name);
  case (name)
    "noise":   return 16000.0;
    "clean":   return 8000.0;
    "latency": return 4000.0;
    default:   return 3000.0;
  endcase
endfunction

// Each run task has one call site, so that Verilator inlines its body once
task automatic run_part(input string name);
  if (name == "single" || name == "advertising" || name == "noise" || name == "clean" || name == "offset") begin
    run_case(name);
  end else if (name == "cut_bist" || name == "cut_off") begin
    run_cut(name == "cut_bist");
  end else if (name == "ppm_fast" || name == "ppm_slow") begin
    run_ppm(name == "ppm_fast");
  end else begin
    case (name)
      "workload":   run_workload();
      "errors":     run_errors();
      "ring":       run_ring();
      "bist":       run_bist();
      "reset_core": run_reset_core();
      "reset_adc":  run_reset_adc();
      "reset_ring": run_reset_ring();
      "reset_all":  run_reset_all();
      "hold":       run_hold();
      "latency":    run_latency();
      default:      fail({"unknown run ", name});
    endcase
  end
endtask

function automatic int split_parts(input string name, output string parts [8]);
  int count;
  int start;

  count = 0;
  start = 0;
  for (int index = 0; index <= name.len(); index++) begin
    if ((index == name.len() || name[index] == "+") && count < 8) begin
      parts[count++] = name.substr(start, index - 1);
      start = index + 1;
    end
  end
  return count;
endfunction
