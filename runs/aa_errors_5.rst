ECO aa_errors 5: release 1.1's chip with the fanout fix
=======================================================

``make aa-final`` of commit 938c1fd ran after rebuild 1 (runs/rebuild_1.rst)
in the same build folder, from 17:41 to about 18:50, with 8 threads. Commit
938c1fd holds the fanout fix of commit ffffb2e: the new flops' clock and
reset pins join only tree nets with fewer than 8 loads. The edit, route,
check, paths and judge are those of ECO aa_errors 4 (runs/aa_errors_4.rst)
otherwise.

.. image:: aa_errors_5.png
   :width: 400

========================================= ============ ============
figure                                    ECO 4        ECO 5
========================================= ============ ============
cells added, removed                      236, 156     236, 156
nets the edit changed                     317          320
setup through the new cells, estimated    +0.799 ns    +1.163 ns
setup, func and bist, slow (ECO check)    +0.048 ns    +0.048 ns
hold, fast (ECO check)                    +0.055 ns    +0.055 ns
recovery, func, slow (ECO check)          +0.548 ns    +0.548 ns
antenna violations                        0            0
fanout over 8 (sign-off's electrical)     3 pins       none
========================================= ============ ============

The judge found every class passing or no worse than before. Sign-off's
electrical check alone (``signoff run signoff/blerx_chip_aa_errors.toml -j 4
--only electrical``) passed all 37 of its items on the final database. Its
one failure was the pending row of the fanout miss, which it asks to
remove:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 279 s
           fail pending/fanout/*: nothing fails under the pending row blerx_chip_aa_errors:electrical:fanout/*: remove the row

No whole sign-off run was made of this chip, since release 1.2 replaces it.
The nets are those that the edit changed (``nets_rerouted.txt``).
Sign-off's frozen check, which counted 1,209 rerouted nets for ECO 4, has
not been run on this chip.
