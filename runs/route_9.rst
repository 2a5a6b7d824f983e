Routing run 9: release 1.2 laid out anew, to the global route
=============================================================

``make final`` ran in a fresh clone of commit cefed5b with an empty build
folder from 15:44, with the flow at 8 threads, beside the clean rebuild of
release 1.0 and its ECO (runs/rebuild_1.rst), so the step times are longer
than alone. Commit cefed5b holds release 1.1's error limit in ``rtl/``, the
CP rule of the data channels, the closing of cut packets, the search locked
to the preamble and the flow's hold repair of ``scan_en``. It does not hold
the later packet timing loop, the lock's settled pair or ``STAMP_LATENCY`` of
108 (commits 048af0e and 26a5578), so this run judges the floorplan, the
tree and the global route of the mended design, and its database is not the
release's.

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database
   1_synth                      2      263  6bc29cb91f3651910b91
   3_3_place_gp               177     1361  ba4b11d2955384a91ffb
   4_1_cts                    542     1047  8d36dd42d995969a35a1
   5_1_grt                   1741     2623  a1da96fcfd72027d2b4f

Synthesis gave 70,575 cells against release 1.1's 68,061. The lanes grew
by the slots' channel registers of the break closing (14 of 6 bits a lane)
and the search's lock. The floorplan, the macros and the power grid are as
in routing run 8, and the placed picture below shows the same placement of
units. After the clock tree (``4_cts_units.rpt``) the worst setup slack was
-0.013 ns at slow (two endpoints, in lane 2 and the transform) and hold
+0.100 ns at fast, after the tree's repair added 1,430 cells (1,415 delay
cells), against 1,358 in release 1.0's rebuild. That repair now includes the
hold from ``scan_en``.

The global route ended with no overflow on any layer (Metal2 37.6%, Metal3
39.5%, Metal4 14.5% and Metal5 15.6% of their resources) and 7.49 m of wire,
against 7.28 m in release 1.0's rebuild. Three rounds of antenna repair left
no violation, with 273 diodes. The flow's repair on global-route parasitics
ended at:

============================= =============== ==================
figure at the global route    routing run 9   release 1.0 rebuild
============================= =============== ==================
setup, flow mode, slow        +0.153 ns       +0.114 ns
hold, flow mode, slow         +0.181 ns       +0.200 ns
hold, flow mode, fast         -0.034 ns       +0.044 ns
                              (TNS -0.41 ns)
overflow                      0               0
============================= =============== ==================

The fast hold misses after the last fanout repair, which moved cells after
the hold rounds. The ECO on the routed extraction, the last stage of
``make final``, repairs hold in every mode, so detailed routing was started.
It was stopped 5 minutes in, once the lane's packet timing loop and
``STAMP_LATENCY`` had changed, and routing run 10 began from commit 5f204c7,
which holds the release's RTL. Nothing of this run has been signed off.

.. image:: route_9_placed.png
   :width: 400
