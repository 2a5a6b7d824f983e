Routing run 8: make signoff from a clean clone, with the ECO in make final
=========================================================================

``make signoff`` ran in a fresh clone of commit 409bb32 with an empty build
folder, from 09:54; the flow used 8 threads and the ECO 8. Before its
sign-off run began, while the ECO was running, the clone was moved forward
to commit 3786c87, which changes only records, documents and removes
``signoff/pending`` (no input of any build stage). Routing run 7's build
folder was running the ECO and its sign-off run beside it (ECO 5, sign-off
run 9), so the step times below are longer than alone.

Every stage up to the fill wrote the same database as routing run 7 did from
commit 8f74114 (the flow's checksum of each stage's database, first 20
digits), except the global route's, whose log has the same figures line by
line and whose detailed route then gave the same database:

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database (routing run 7 equal unless noted)
   1_synth                      2      257  03c560351b820a3ddecf
   3_3_place_gp               212     1337  93eb15d61e857fa19777
   4_1_cts                    332     1011  5081b2ba7fc677d03d8a
   5_1_grt                   1614     2545  c0a310da240a95dc7319  (routing run 7: 1fefc26676c4baedccf6)
   5_2_route                 5599     6698  298e157a2aecc8d9e753
   6_1_fill                     1      347  9c871c64d79b28edaf00

The ECO then ran on the base's extraction scaled to 1.12 and 0.88, from
12:25 to 13:36: repair, estimate, judge (10 classes better, none worse),
detailed route with two rounds of antenna repair, extraction and the judge
again (10 classes better, none worse). Its check tables before, at the
estimate and after routing are equal to ECO 5's, and so are the ECO chip's
final netlist, DEF and SPEF (apart from the SPEF's date line): the figures
of runs/eco_5.rst hold for this build.

============================ ================================
figure (the ECO chip)        value
============================ ================================
setup, func and bist, slow   +0.048 ns (the ECO's extraction)
hold, fast                   +0.090 ns
slew and load misses         none besides the output pads'
                             own pins into the board
antenna violations           0
wire length                  5.577 m
SRAM clock lead, slow        0.62 to 1.18 ns, mean 1.00
                             (6_final clock report)
============================ ================================

The final GDS with seal ring and fill was written at 13:58. Sign-off run 10
judged this chip (runs/signoff_10.rst).

.. image:: route_8.png
   :width: 400
