# Clock-domain crossings and asynchronous pins of the chip level

# Synthesis names a register after one of the nets that it drives, which may be the port of the module that reads
# it, so each source is named from its unit down with a wildcard before the signal.

# ADC FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_adc/*write_pointer*"]
reason = "Gray write pointer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_adc/*overflow*"]
reason = "overflow toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_adc/*read_pointer*"]
reason = "Gray read pointer into the ADC domain"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_adc/*entries*"]
reason = "FIFO words, read only once the synchronised write pointer shows them"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ring/*request_toggle*"]
reason = "request toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ring/*acknowledge_toggle*"]
reason = "acknowledge toggle into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ring/*command*"]
reason = "command word, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ring/*response*"]
reason = "response word, held from the acknowledge toggle until the next request"

# Reset levels seen in the other domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_adc_reset/second", "u_core/u_ring_reset/second", "u_core/u_core_reset/second"]
reason = "each domain's reset level into the other domains"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["out_hold", "sync_in", "strap*"]
reason = "host hold request, time stamp zeroing and board straps"

# Reset pads
[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "ring_rst_n"]
reason = "each reset pad clears its domain through its own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset pad clears the core through its own reset synchroniser"

# In the test modes the bypass muxes drive every reset straight from core_rst_n, and the tester holds it steady
# around the clock edges. Shift is listed for a netlist without chains, which sign-off does not take as shifting.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "the tester drives every domain's reset from core_rst_n through the bypass muxes"

# Test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode is held by case analysis in every sign-off mode and scan_en in func and bist; the tester changes scan_en only between shift and capture, where it is timed against core_clk with the tester's 16 ns"
