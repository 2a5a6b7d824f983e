# Macros, pad corners, scan and pad pins of the chip, shared by every
# configuration of the chip level

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pad cells come with their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow replaces flops by scan flops, ties clock-gate test enables to scan_en and stitches eight chains after placement; in functional mode both test pins are low"

# Output pads against the board
# The specification loads every pin with 10 pF, and the output pads' own
# Liberty limits (2.1 to 6.5 pF, 1.2 ns) lie below that, although their
# delay tables reach it. The pads' outside pins are held to their tables.
[[timing.macro_pin]]
name = ["pad_out_data_0/pad", "pad_out_data_1/pad", "pad_out_data_2/pad", "pad_out_data_3/pad",
        "pad_out_data_4/pad", "pad_out_data_5/pad", "pad_out_data_6/pad", "pad_out_data_7/pad",
        "pad_out_valid/pad", "pad_out_sop/pad", "pad_out_clk/pad", "pad_irq/pad", "pad_ring_sdo/pad"]
reason = "the outside pin of an output pad drives the specification's 10 pF board load, above the pad's Liberty limit and within its delay tables"
