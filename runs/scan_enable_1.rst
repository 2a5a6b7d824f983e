Scan enable run 1: the change of scan_en in shift and capture
=============================================================

The tester changes ``scan_en`` twice in every pattern, after the last shift
edge and after the capture edge, but every sign-off mode held it by case
analysis and the flow cut its hold after the clock tree, so that change was
timed nowhere. With commit 9a04fa4 shift and capture leave ``scan_en`` free
with the tester's budget (16 ns ``-max`` and 0 ``-min`` against
``core_clk``), and the flow keeps its hold check. We timed the change on the
release 1.1 layout rebuilt from commit 938c1fd, whose ``scan_en`` tree is
that of this branch's RTL and flow before the change.

Early sign-off
--------------

``signoff run signoff/blerx_chip.toml -j 4 --early`` on the rebuild's placed
database (``3_5_place_dp.odb``), once with the constraints of commit 3f8e572
and once with the new ones:

=================== =========== ===========
figure              before      after
=================== =========== ===========
sdc                 pass        pass
constrained         pass        pass
exceptions          pass        pass
timed endpoints     136,140     167,380
exceptions          31          29
excepted endpoints  6,780       6,756
=================== =========== ===========

The timed endpoints rose by 31,240. We take them to be the inputs of every
scan flop that each test mode now times besides its own, with the ``SCE``
pins, but did not break the figure down. The test modes had four case
analysis lines (``test_mode`` and ``scan_en`` in each) and now have two
(``test_mode`` and the reset pads), hence two exceptions fewer. ``--only crossings`` on the rebuild's
clock tree database passed 22 of 22 items.

Hold and setup from scan_en
---------------------------

``signoff run signoff/blerx_chip.toml -j 4 --only
sdc,constrained,exceptions,slack,clocks`` on the rebuild's routed database
(``5_2_route.odb``, copied to the configuration's database path) with this
branch's constraints gave SIGNOFF FAIL on slack alone. sdc, constrained,
exceptions and clocks passed, port skew included.

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.7988 ns (at least 0), scan_en to u_core/u_transform/zero_word[1][9]$_DFF_P_/SCE; 3597 of 48217 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.87517 ns (at least 0), scan_en to u_core/u_transform/zero_word[1][9]$_DFF_P_/SCE; 8338 of 48217 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.18475 ns (at least 0), u_core/u_buffer/u_page_queue/read_high[4]$_DFF_PN0_/Q to u_core/u_buffer/u_page_queue/head_page[1]$_DFF_P_/D; 5 of 32646 endpoints miss

Capture gave the same lines as shift, and typical -1.222 ns. The functional
setup miss is the rebuild's own and has nothing to do with ``scan_en``. The
setup from ``scan_en`` was read in OpenSTA on the same database with the
run's own SPEF, which gave the same hold figures:

======== ====== ================ ============== =====================
mode     corner scan_en setup    scan_en hold   hold endpoints missed
======== ====== ================ ============== =====================
shift    slow   +3.342           -1.799         3,597
shift    fast   +3.712           -0.875         8,338
capture  slow   +3.342           -1.799         3,597
capture  fast   +3.712           -0.875         8,338
======== ====== ================ ============== =====================

On the global route, with the flow's fitted RC, the same paths gave +3.320
and -1.562 ns at slow, +3.697 and -0.678 ns at fast.

The two modes give the same figures, since they now hold the same pins.
Setup is tightest at the falling-edge flops, here the ``out_clk`` toggle
(``u_core/out_clk$_DFF_NN0_``), which capture at 20 ns: the change at 16 ns
reaches its ``SCE`` at 18.44 ns against 21.76 ns required at the slow
corner on the global route. Every rising-edge flop has about 20 ns more.

Hold fails. On the global route the worst path at both corners ran from
``scan_en`` to ``u_core/u_transform/zero_word[0][10]$_DFF_P_/SCE``, the
neighbour of the routed layout's worst:

.. code-block:: text

   0.00    0.00 ^ input external delay
   0.14    0.35 ^ pad_scan_en/p2c (sg13g2_IOPadIn)
   ...     1.52 ^ u_core/u_transform/zero_word[0][10]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
   0.62    2.79 ^ u_core/u_transform/_8234_/GCLK (sg13g2_slgcp_1)
   0.00    3.33 ^ u_core/u_transform/zero_word[0][10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.30    3.08   library hold time
          -1.56   slack (VIOLATED)

The ``scan_en`` tree reaches the flop in five buffers (1.52 ns) while its
clock passes the trunk, the register tree and a clock gate (3.33 ns). The
tester's own change at 16 ns would clear this by far, but the
specification's limits time the tester's inputs from a ``-min`` of 0, and
the flow had cut exactly this hold (``set_false_path -hold -from scan_en``
in ``flow/post_cts.tcl``), so nothing repaired it.

Fix for the next layout run
---------------------------

Commit 9a04fa4 drops that false path, in the tree stage and in the ECO's flow
mode, so the flow's hold repair takes the ``scan_en`` tree with its ``-min``
of 0, and the test modes' own rounds after global routing and in the ECO now
see the same hold. To see what the repair does, we ran ``repair_timing
-hold -setup_margin 0 -hold_margin 0.1`` on the rebuild's clock tree database
(``4_cts.odb``) with placement parasitics and the flow's constraints, one
corner a session:

================================= ============ ============ ============ ============
figure                            slow before  slow after   fast before  fast after
================================= ============ ============ ============ ============
worst hold from ``scan_en`` (ns)  -1.561       +0.196       -0.678       +0.31
endpoints under 0.1 ns of hold    3,208        0            7,683        0
hold buffers inserted             -            4            -            4
================================= ============ ============ ============ ============

At each corner the first cells (two ``sg13g2_dlygate4sd3_1`` at slow, three
at fast) stand between the pad and the root of the ``scan_en`` tree, so one
short chain serves all the pins. The tightest ``scan_en`` path of the flow
after the slow repair is the bound of 6.944 ns into the ADC domain's flops,
at +0.10 ns of setup, which limits how much delay the repair may add there.
The flow repairs both corners in one session, which was not tried here, and
no sign-off run has timed a layout built with the fix.
