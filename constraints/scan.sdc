# Tester I/O in the test modes

# In shift and capture the tester drives and samples every data pin and scan_en 16 ns from the core_clk edge.
if {$::blerx_test} {
    set tester_inputs [get_ports {adc_data[*] ring_sdi ring_cs_n scan_en}]
    set tester_outputs [get_ports {out_data[*] out_valid out_sop ring_sdo}]
    set_input_delay -clock core_clk -max 16.0 $tester_inputs
    set_input_delay -clock core_clk -min 0.0 $tester_inputs
    set_output_delay -clock core_clk -max 16.0 $tester_outputs
    set_output_delay -clock core_clk -min 0.0 $tester_outputs
}
