# Test pins and BIST

# Test pins per mode
# test_mode is static and held in every sign-off mode. scan_en is held low in the functional modes, but the tester
# changes it twice in every pattern, after the last shift edge and after the capture edge, so shift and capture leave
# it free and time that change with the tester's budget (scan.sdc). The flow leaves both pins free so that shift
# paths through the scan muxes and the test clock muxes get hold repair.
if {$::blerx_mode in {func bist}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::blerx_test} {
    set_case_analysis 1 [get_ports test_mode]
}

# Domain reset pads in the test modes
# adc_rst_n and ring_rst_n still clear the two flops of their reset synchroniser, and those flops are in the chains,
# although only core_rst_n passes the bypass muxes. The tester holds both pads high in shift and capture.
if {$::blerx_test} {
    set_case_analysis 1 [get_ports {adc_rst_n ring_rst_n}]
}

# Scan enable in the flow
# The flow leaves scan_en free, and it reaches every scan flop and the test enable of every clock gate, so it gets
# the tester's launch against core_clk. In shift and capture the tester changes it 16 ns after a rising edge of the
# 40 ns test clock, which leaves the falling-edge flops (out_clk's toggle and the ADC's falling-edge samples) 4 ns
# before their edge. The flow's falling edge comes 3.472 ns after the rising one, so the launch is put 0.528 ns
# ahead of the edge to give those flops the same 4 ns. The rising-edge flops then get 7.472 ns where the tester
# leaves 24. Hold does not depend on the period, so the -min of 0 that sign-off times in shift and capture is
# closed here too.
# scan_en changes only in the test modes, where the ADC and ring domains take core_clk through their clock muxes,
# and it is held low while adc_clk and ring_clk run. Its paths to those two clocks are therefore cut in the flow,
# and its paths to their flops are timed against core_clk, which reaches them through the muxes with test_mode free.
if {$::blerx_mode eq "flow"} {
    set_input_delay -clock core_clk -max -0.528 [get_ports scan_en]
    set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks {adc_clk ring_clk}]
}

# BIST enable
# BIST mode holds the enable register at every stage of the BIST bus at 1, so every macro is timed through its
# BIST port. The registers are found from the macros' A_BIST_EN pins, stage by stage back to the controller in
# u_core/u_mbist: the collar's macro-side and input registers, the group's stage and the controller. OpenSTA
# crashed tracing fan-in through a pin that it already held constant, so the search runs once in a session.
if {$::blerx_mode eq "bist"} {
    if {![info exists ::blerx_bist_enables]} {
        set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *]
        set stage_inputs [get_pins -of_objects $macros -filter "lib_pin_name == A_BIST_EN"]
        set enable_registers {}
        foreach stage {collar_macro collar_input group controller} {
            set stage_registers [get_fanin -to $stage_inputs -flat -startpoints_only -only_cells]
            set enable_registers [concat $enable_registers $stage_registers]
            set stage_inputs [get_pins -of_objects $stage_registers -filter "lib_pin_name == D"]
        }
        set ::blerx_bist_enables [get_pins -of_objects $enable_registers -filter "lib_pin_name == Q"]
    }
    set_case_analysis 1 $::blerx_bist_enables
}
