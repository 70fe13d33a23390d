.. ------------------------------------------------------------------
.. rtl_freeze.rst
.. RTL freeze of texel_eta
.. ------------------------------------------------------------------

==========
RTL freeze
==========

1 Frozen RTL
============

The RTL of texel_eta is frozen at commit cab0c5e, the last commit that
changed ``rtl/``. The layout of run4 is built from it, with LANES = 3 and
the outline of 243.9 x 162.5 um (core) fixed by the floorplan stage.

From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit message. Coverage
and mutants run in CI (``make ci``) from the freeze on.

2 State at the freeze
=====================

The figures at the freeze are given below.

=============================  ===========================================
Check                          Result
=============================  ===========================================
Bench (11 runs)                pass, 8.9 s of simulation
Coverage                       99.35% of lines, 98.87% of branches
Mutants                        29 of 30, 18 of 20
Synthesized cells              107,173 (limit 150,000)
Crossings (placed netlist)     pass, seven listed entries
=============================  ===========================================

3 Known open items in the RTL
=============================

The following items are known and are not fixed in the frozen RTL.

- The specification does not state the outcome of an index-queue
  overflow in ``capture``; the capture then never completes.
- An immediate assertion in ``shaping_tables`` can fire before reset when
  registers start at random values.
- Eight branches are not covered: two hold paths in ``adapt_sequencer``
  that need a capture to end within about 16 cycles of a MARK_PENDING
  set-up, and six branches that no input can reach (the sequencer's read
  wait and FB_DELAY clamp, the default arm of the DECODE state in
  ``core_requests`` and the lane accumulator's overflow).
- Mutant survivors 17 (a synchronizer's first stage inverted), 104 (the
  unreachable read wait) and 105 (the tail counter of ``sample_fetch``,
  which LANES = 3 cannot expose).
