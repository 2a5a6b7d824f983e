RC fit 1: the flow's wire estimates against the sign-off extraction
====================================================================

Sign-off run 5's worst setup path (-1.261 ns, func and bist at slow) runs
from the filter's ``stage3_odd`` through ``u_core/u_filter/_20972_``, an
``sg13g2_o21ai_1`` that drives a 720 um Metal5 net to the Booth logic of
``g_side[0].g_position[0].u_imaginary``. Sign-off extracted 216 fF on that
net at the slow corner (0.193 pF nominal, scaled by the corner's 1.12), so
the gate's output slew was 3.35 ns against the Liberty limit of 2.51 ns. The
gate sat at the same place from global placement on (x = 1,088 um, its loads
at x = 1,808 um), and no repair buffered it: with the platform's wire RC the
placement estimate gives the net 130 fF of wire and a slew inside the limit.

The platform's values come from other designs. On this chip they
underestimate Metal5's capacitance by more than half (0.086 against
0.198 fF/um), and their wire resistance is about five times the
extraction's (2.5 against 0.44 ohm/um on Metal2).

The fit
-------

``scripts/rc_lengths.tcl`` wrote the routed length of every net by layer and
its via count by cut from routing run 4's ``6_1_fill.odb`` (83,312 nets).
``scripts/calibrate_rc.py`` read those and sign-off run 5's SPEFs of the slow
and fast corners, and fitted each layer's capacitance and resistance per
micron by least squares over the 36,838 signal nets of 20 um or more, with
the cut resistances of the technology LEF (20 ohm for Via1 to Via4). It
wrote ``flow/set_rc.tcl``, which the flow now reads instead of the
platform's file (``LAYER_PARASITICS_FILE``).

================= ===================== ===================== ==============
layer             slow (fF/um)          fast (fF/um)          resistance
                                                              (ohm/um)
================= ===================== ===================== ==============
Metal2            0.1397                0.1098                0.4445
Metal3            0.1922                0.1510                0.4431
Metal4            0.1747                0.1372                0.4364
Metal5            0.1983                0.1558                0.4403
unrouted signal   0.1817                0.1428                0.4428
unrouted clock    0.1709                0.1343                0.4406
================= ===================== ===================== ==============

TopMetal1 and TopMetal2 carry too little signal wire to fit and keep the
platform's values. Capacitance: median net error -3.4%, 10th to 90th
percentile -19.6% to +23.5%. Resistance: median -0.9%, -3.3% to +1.2%.
Because one net in ten is more than about 20% over its estimate, the flow
now repairs slew and load with a 20% margin (``SLEW_MARGIN``,
``CAP_MARGIN``).

The script was run once on a SPEF cut short at 400,000 lines: it stopped
with "net u_core/branch_q[15] has no parasitics in the SPEF" and wrote no
file.

Effect on routing run 4's global-route database
-----------------------------------------------

Placement estimate of ``5_1_grt.odb``, both corners loaded, flow SDC:

================================ ================== ===================
figure                           platform values    fitted values
================================ ================== ===================
wire capacitance of the net      130 fF             137 fF
above (extracted: 216 fF)
slew misses (pins)               15                 30
load misses (pins)               14                 19
setup WNS, slow                  -0.157 ns          -0.244 ns
================================ ================== ===================

The placement estimate of that one net is still short of its extraction,
because its route is 848 um against a Steiner length of about 740 um and
it runs in a crowded band with more coupling than the average. The layer
values reach it at global route, and the 20% slew margin covers the rest:
its estimated slew must now stay under 2.0 ns.

Clock buffers over the fanout limit
-----------------------------------

On the same run, 21 buffers ``clkbuf_0_*`` behind clock gates of the
transform, the CORDICs, the packet buffer and the core each drove 16 flops
against the kit's ``default_max_fanout`` of 8, which sign-off run 5 lists
under electrical. The clock tree hook (``flow/post_cts.tcl``) now gives such a
buffer a twin on the same input net and splits the loads by position. Run on
routing run 4's ``4_1_cts.odb``, it added 21 buffers and left no clock
buffer with more than 8 loads.

Both changes are in commit 23ee345 and are judged by the next routing run.
