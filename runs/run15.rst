.. ------------------------------------------------------------------
.. run15.rst
.. First layout of the request-rule RTL, stopped in the tree stage
.. ------------------------------------------------------------------

=====================================================
run15: request-rule RTL, stopped by the chain reorder
=====================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1 THREADS=12`` in a fresh clone of commit
113e313 (the RTL mends of the request rules and of the status crossing),
from an empty build folder with an empty HOME. Synthesis, the floorplan
stages and placement passed (107,038 synthesized cells), and the tree
stage stopped 73 s in, once the tree was built::

    Error: cts.tcl, 363 chain of 1261 flops came out with 1262
    stage cts took 73 s

2 Cause
=======

Placement stitches each synchronizer's second stage right after its
first stage, so a chain whose location order ends on a first stage ends
on the pair. A probe of run15's placed database traced the nine chains:
chain 0 ends on ``u_core_reset/stage`` followed by
``u_core_reset/rst_n_out``. After the tree, ``leaf_order`` walks each
chain again leaf by leaf, and it appended that second stage twice, once
after its first stage and once more as the chain's last flop. Every
earlier netlist had ended its chains elsewhere, so the case had not
arisen.

3 Fix
=====

Commit 6986dc9: a first stage whose second stage is the chain's last flop
leaves the leaf walk and goes just before it. A chain that ends
elsewhere is ordered as before. The run was not restarted from its
placed database: run16 starts again from a clean checkout, with the
sequencer change of 9b26095 as well.
