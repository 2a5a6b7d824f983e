Timing constraints
==================

The chip is timed in four modes from one set of SDC files under
``constraints/``, one file for each clock or interface. The entry file
``blerx_chip.sdc`` reads the Tcl variable ``blerx_mode`` (``func``, ``bist``,
``shift``, ``capture`` or ``flow``) and sources the parts in a fixed order.
Sign-off sets the variable for each mode from its ``[[mode]]`` entry in
``signoff/modes.toml``, and ``flow.sdc`` sets it to ``flow`` for the
implementation flow.

============ ===============================================================
file         contents
============ ===============================================================
clocks.sdc   the four clocks, uncertainty, derates, propagation
board.sdc    board drive and load on every signal pad
test.sdc     case analysis of the test pins and of the BIST enable
adc.sdc      the ADC bus, the FIFO crossing and ``adc_rst_n``
ring.sdc     the ring pins, the handshake crossing and ``ring_rst_n``
output.sdc   the output stream, ``out_hold`` and ``irq``
control.sdc  ``core_rst_n``, ``sync_in`` and the straps
scan.sdc     tester I/O in the test modes
============ ===============================================================

Every name in the files is a port, a clock or an object found by query, so
the constraints do not depend on how synthesis names registers or where it
keeps hierarchy.

Clocks
------

=========== ============ ============= ====================================
clock       func, bist   shift,        source
                         capture
=========== ============ ============= ====================================
core_clk    6.944 ns     40 ns         ``core_clk`` port
adc_clk     20.833 ns    not created   ``adc_clk`` port
ring_clk    100 ns       not created   ``ring_clk`` port
out_clk     13.889 ns    80 ns         ``out_clk`` port, core_clk / 2
=========== ============ ============= ====================================

Every clock has 0.2 ns of setup and 0.05 ns of hold uncertainty, and every
cell and net delay is derated by 5% early and late (``set_timing_derate
-early 0.95`` and ``-late 1.05``). The three input clocks are created on their
ports, so the input pad's delay is part of each clock's latency.

``out_clk`` is the output of a flop in ``output_port`` that toggles on every
falling edge of ``core_clk``. It is created with ``-edges {2 4 6}`` of its
master, so it rises at a falling master edge. Once the clock tree is built
(``::clock_tree_built`` is 1) all clocks are propagated, and ``out_clk`` then
carries the toggle flop and the output pad in its latency, as the stream data
does. Before the tree OpenSTA gives a generated clock no latency from an
ideal master, so ``out_clk`` gets a source latency estimate of 2.2 ns early
and 4.9 ns late. These are the toggle flop and the output pad into 10 pF at
the fast and the slow corner. Without the estimate every stream output would
look 4.6 ns late in the flow before the tree. Sign-off always reads the files
with a built tree, so it never sees the estimate.

Modes
-----

======== ========================== ================= =====================
mode     case analysis              clocks            I/O
======== ========================== ================= =====================
func     test_mode 0, scan_en 0     all four          pad budgets below
bist     as func, BIST enable 1     all four          as func
shift    test_mode 1, adc_rst_n 1,  core_clk 40 ns,   16 ns in and out,
         ring_rst_n 1               out_clk 80 ns     ``scan_en`` too
capture  as shift                   as shift          as shift
flow     none                       as func           as func
======== ========================== ================= =====================

In bist the enable register at every stage of the BIST bus is held at 1,
so every macro is timed through its BIST port. These are the collar's
macro-side and input registers, the group stage and the controller in
``u_core/u_mbist``, 31 registers in all. They are found by query, stage by
stage back from the macros' ``A_BIST_EN`` pins.

In shift and capture the ``adc_clk`` and ``ring_clk`` domains take
``core_clk`` through ``blerx_clock_mux``, and every reset comes from
``core_rst_n`` through the bypass mux of ``blerx_reset_sync`` or
``blerx_reset_stage``. Only ``core_clk`` and the forwarded ``out_clk``
exist there, so no crossing exception is needed.

The tester changes ``scan_en`` twice in every pattern, from 1 to 0 after the
last shift edge and back to 1 after the capture edge, 16 ns after the rising
edge like its other inputs. Neither test mode holds it, so both time that
change from the port to the ``SCE`` pin of every scan flop and every
``sg13g2_slgcp_1`` clock gate, with the tester's ``-max`` of 16 ns for setup
at the next edge and a ``-min`` of 0 for hold at the edge before it. With
``scan_en`` free both modes also time the scan and the functional input of
every flop, so shift and capture hold the same pins and time the same
paths. The two names stay, since the specification's limits give each its
clocks and port budgets.

The pads ``adc_rst_n`` and ``ring_rst_n`` are held at 1 in both test modes.
The bypass muxes keep them from the domains, but each still clears the two
flops of its reset synchroniser, which are in the chains, so the tester must
hold them high. Held, they time nothing there. Their crossing bounds match
paths in func and bist alone, and the synchronisers' clear pins get no
recovery or removal check from the pads in the test modes.

Capture is not in the specification's clock table, so the project gives it
its own entries in ``signoff/modes.toml`` (``core_clk`` at most 40 ns,
``out_clk`` at most 80 ns, 16 ns tester I/O). Without them sign-off would
hold ``core_clk`` in capture to the design's target of 6.944 ns and find no
budget for the tester's port delays. The test modes are the only ones that
time the paths between the ADC, ring and core registers for hold. For
example, a Gray pointer flop of the FIFO feeding the first stage of its core
synchroniser, with the core branch of the tree 1 ns later than the ADC
branch, captures the new pointer value on the capture edge. In func that path
is a crossing with its hold cut, so only the test modes see it.

The flow leaves ``test_mode`` and ``scan_en`` free. The ADC and ring
registers then see both their own clock and ``core_clk`` through the muxes,
and every path between them and the core on ``core_clk`` is timed for setup
and hold at 6.944 ns. Hold repair in the flow therefore covers the shift
paths and the capture case above. The crossing exceptions name clocks and not
registers, so they leave those ``core_clk`` paths alone.

Leaving the test pins free has three consequences that only the flow sees,
and the files handle each in flow mode alone:

- ``scan_en`` reaches every scan flop and the test enable (``SCE``) of every
  ``sg13g2_slgcp_1`` clock gate. In shift and capture the tester changes it
  16 ns after a rising edge of the 40 ns clock, which leaves the falling-edge
  flops (the ``out_clk`` toggle and the ADC's falling-edge samples) 4 ns. The
  flow gives it a ``-max`` of -0.528 ns against ``core_clk``, so that those
  flops get the same 4 ns before the flow's falling edge at 3.472 ns, and the
  rising-edge flops get 7.472 ns where the tester leaves 24. The ``-min`` is 0
  as at sign-off, since hold does not depend on the period, so the flow's
  setup and hold repair of the ``scan_en`` tree closes what shift and capture
  time at sign-off. Its paths to ``adc_clk`` and ``ring_clk`` are cut, since
  ``scan_en`` changes only in the test modes, where those domains run on
  ``core_clk``. Routing run 10 kept the 6.944 ns crossing bound on them,
  which the ``scan_en`` hold delays broke by 0.92 ns in the ADC FIFO, and
  a falling-edge budget of 3.472 ns, which the shift mode's hold repair
  broke by 0.39 ns.
- The ring and ADC registers take ``core_clk`` as well, so a port delay on
  ``ring_clk`` or ``adc_clk`` meets ``core_clk`` at them. The clock-to-clock
  crossing bounds then caught those port paths. For example, the last stage
  of the ring shift register, launched on ``core_clk``, reached ``ring_sdo``
  with its 45 ns output delay against ``ring_clk`` under the 6.944 ns bound,
  which gave -43 ns, and ``ring_sdi`` into the same register gave -40 ns.
  ``core_clk`` reaches those registers only with ``test_mode`` high, when the
  tester times these pins against ``core_clk`` instead, so the flow cuts these
  port and clock pairs with ``set_false_path``. ``ring_sdo`` is then held to
  45 ns against ``ring_clk``, and the command and response words that cross
  between the core and the shift register keep their 6.944 ns bound.
- OpenSTA's ``check_setup`` counts a first synchroniser stage as
  unconstrained when its path starts at an unclocked port and only
  ``set_max_delay`` bounds it, and the flow's placement gate stops on that.
  ``out_hold``, ``sync_in`` and the straps therefore get a zero input delay on
  ``core_clk`` in the flow, while the crossing bound still sets the limit.
  Sign-off keeps these pins without a delay, since a clocked port must keep
  its hold check there.

Port budgets
------------

Every budget is taken at the pad against the clock pad's edge, which the
specification's limits give as ``against = "pin"``. The delays are therefore
written against the clock alone (``-clock CLOCK``). ``at_mean_arrival`` would
refer them to the mean register instead, so it is not used.

=============================== ========= ========= ============== ===========
ports                           clock     min (ns)  max (ns)       modes
=============================== ========= ========= ============== ===========
adc_data (both edges)           adc_clk   0         4.2            func, bist
out_data, out_valid, out_sop    out_clk   0         6.5            func, bist
ring_sdi, ring_cs_n             ring_clk  0         45             func, bist
ring_sdo                        ring_clk  0         45             func, bist
adc_data, ring_sdi, ring_cs_n,  core_clk  0         16             shift,
scan_en                                                            capture
out_data, out_valid, out_sop,   core_clk  0         16             shift,
ring_sdo                                                           capture
=============================== ========= ========= ============== ===========

Every input is driven by ``sg13g2_buf_4`` and every output carries 10 pF.

Output stream
-------------

The stream registers are launched on the rising edge of ``core_clk`` and the
``out_clk`` toggle on the falling edge, so the host's rising ``out_clk`` edge
falls in the middle of the data eye. The registers load only at the rising
edge after a cycle with ``byte_phase`` high, which is the edge at which
``out_clk`` is high, 3.47 ns after it rose. A byte is therefore launched 1.5
core periods (10.42 ns) before the ``out_clk`` edge that samples it and 0.5
core periods after the edge before.

By default the timer would pair a launch 3.47 ns ahead of an ``out_clk``
edge with that edge for setup, and for hold it would take the data as
changing 3.47 ns ahead of every edge. ``set_multicycle_path 2 -setup -start`` and
``set_multicycle_path 1 -hold -start`` from the rising ``core_clk`` edge to
the stream ports give the real pair. OpenSTA then reports a setup
relationship of 10.42 ns and a hold relationship of -3.47 ns.

The multicycle path is true only if the registers never change on the other
edge. ``output_port`` asserts this in its RTL (the stream registers hold
whenever ``byte_phase`` was low), and the testbench checks that
``out_data``, ``out_valid`` and ``out_sop`` change only while ``out_clk`` is
high.

Crossings and asynchronous pins
-------------------------------

Each crossing and asynchronous pin gets ``set_max_delay -ignore_clock_latency``
of one core period (6.944 ns, the specification's limit) and ``set_false_path
-hold``. No crossing has a clock group or a full false path. Each exception carries its
reason in a comment right above it.

=================================== ============================ ================================
exception                           covers                       why the bound is enough
=================================== ============================ ================================
adc_clk to core_clk and back        Gray write and read          the pointers change one bit at a
                                    pointers, overflow toggle,   time and the words are read only
                                    FIFO words, reset levels     once the synchronised pointer
                                                                 shows them
ring_clk to core_clk and back       request and acknowledge      the words are held from a toggle
                                    toggles, command and         until its answer returns, many
                                    response words, reset levels cycles later
from out_hold, sync_in, strap       asynchronous inputs          each enters a two-stage
                                                                 synchroniser
from core_rst_n, adc_rst_n,         reset pads                   assertion is asynchronous and
ring_rst_n                                                       release passes a reset
                                                                 synchroniser
to irq                              interrupt level              the host reads the level with no
                                                                 clock
=================================== ============================ ================================

BIST start and status stay inside ``core_clk``, since ``mbist`` is started
by the register file and reports to it, so they need no exception.

The one multicycle path, on the output stream, is backed by the assertions
named above. There is no false path or multicycle path inside one clock
otherwise.

The entries in ``signoff/crossings.toml`` name the source of each crossing
by its unit's instance path and a wildcard before the signal name, because
synthesis names a register after one of the nets that it drives, which may be
the port of the module that reads it. The reset pads have the reset scheme.
In shift and capture ``core_rst_n`` has an entry of its own, since the bypass
muxes carry it to every register there.

Flow
----

``flow.sdc`` sources ``blerx_chip.sdc`` with ``blerx_mode`` set to ``flow``.
ORFS reads a copy of the SDC from its results folder, so the flow exports
``BLERX_CONSTRAINTS`` with the path of ``constraints/``, and the files are
found there. The flow sources ``flow.sdc`` again after clock tree synthesis
with ``::clock_tree_built`` set to 1. All files can be sourced twice in one
session, and before and after the tree.

Checks
------

The files were first read in OpenSTA on a quick flat synthesis of the whole
chip (Yosys with the typical library, 76,000 cells before any repair, no scan
chains), in every mode, twice in one session, and with and without a built
tree. No command warned of an object that matches nothing. The crossings
check, run on a database linked from that netlist, found 2,477 crossings,
every one under an entry, and every entry matched.

They were then read on the flow's own netlists at the slow corner, in all
five modes, twice in one session, and in flow mode also with a built tree.
No query matched nothing. The table gives OpenSTA's unconstrained endpoints
in flow mode before and after the flow-only constraints above.

============================================ ============ ===========
netlist                                      before       after
============================================ ============ ===========
first placement (60,333 cells, old RTL)      11,028       11,001
current synthesis (test clock muxes)         10           1
============================================ ============ ===========

On the placed netlist 11,000 of them are the open ``SCD`` and ``SCE`` pins of
scan flops that are not stitched yet, which the flow's gate counts apart.
Before the change the other 28 were ``out_clk``, the 26 clock gate ``SCE``
pins on ``scan_en`` and one clock gate enable fed from ``out_hold``. On the current
netlist they were ``out_clk`` and nine synchroniser first stages. The one
left is ``out_clk``. A generated clock is defined on that port, so no path
reaches it as data, and an output delay or a maximum delay there would time
nothing. It is timed as the clock of the stream outputs instead, and the
flow's gate has to pass an output port that is the source of a clock.

``signoff run --early`` on the current synthesised netlist passed lock, sdc,
constrained and exceptions in all four sign-off modes at all three corners
(71,957 timed endpoints, 31 exceptions). On the first placement it passes
lock, sdc and exceptions but fails constrained in shift and capture, since
that netlist predates the test clock muxes and its 64 ADC registers take
``adc_clk`` straight from the pad, which has no clock in those modes. A
placement of the current netlist is needed for a passing run on a placed
database.

=================== ================== ===================================
mode                stream setup (ns)  stream hold (ns)
=================== ================== ===================================
func, before tree   +0.23              +2.95
=================== ================== ===================================

These slacks are at the slow corner with ideal clocks and the ``out_clk``
estimate above, so they only show that the multicycle path and the estimate
give sensible relationships. The sign-off figures come from the routed
layout.

The reset recovery checks failed by 17 to 21 ns on the unbuffered netlist,
which predates the units' reset stages. They were ordinary recovery checks
from the second stage of the core reset synchroniser through the bypass mux
of ``blerx_reset_sync``, which then drove 1,554 reset pins with a 25.6 ns
transition, so the 4.87 ns recovery time and the 18.9 ns mux delay both
came from the missing buffer tree. The worst was the falling-edge
``out_clk`` toggle flop, which gets half a core period (3.47 ns). The same
net showed as a 6.944 ns ``core_rst_n`` bound and as ``core_clk`` setup into
the ring domain's synchroniser of the core reset, which takes ``core_clk``
through the test clock mux in the flow. The flow's buffering repaired all
three. The synchroniser now drives the 12 unit reset stages and the reset
views of the ADC and ring domains, and the mux of each stage drives only its
own unit's reset pins.

OpenSTA's ``check_setup`` lists the asynchronous inputs and ``irq`` as
lacking port delays in the sign-off modes, and the first stages of the
asynchronous input synchronisers as unconstrained endpoints, since it does
not count a path that only ``set_max_delay`` bounds from an unclocked port.
It also lists the 913 registers behind the test clock muxes as having two
clocks, although the constant select stops ``core_clk`` there and every
report shows only their own clock. Sign-off counts these paths as bounded
and passes them.

The change of ``scan_en`` was timed at sign-off on the routed release 1.1
layout, which was built with ``scan_en``'s hold cut in the flow (scan enable
run 1). Setup from ``scan_en`` was +3.34 ns at the slow corner, set by the
falling-edge flops, which capture 4 ns after the change. Hold missed by
1.80 ns at the slow corner and 0.88 ns at the fast one, on a ``scan_en``
tree that reaches some ``SCE`` pins well before their gated clock. The
flow's hold repair now covers it, which on that layout's clock tree
database took two delay cells behind the pad at the slow corner and three
at the fast one. No layout built with the repair has been timed yet.
