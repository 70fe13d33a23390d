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

- Eight branches are not covered: two hold paths in ``adapt_sequencer``
  that need a capture to end within about 16 cycles of a MARK_PENDING
  set-up, and six branches that no input can reach (the sequencer's read
  wait and FB_DELAY clamp, the default arm of the DECODE state in
  ``core_requests`` and the lane accumulator's overflow).
- Mutant survivors 17, 104 and 105, which no input can expose
  (section 4).

4 Mutant survivors
==================

The mutant check (``signoff run --only mutants``) on commit bdd486c, with
the twelve bench runs, catches 29 of 30 mutants over all modules and 18 of
20 in control logic, the same figures and survivors as at the freeze.
The overflow run did not change them. The three survivors are given below.

=======  ===============================================  ========================
Mutant   Change                                           Shown by
=======  ===============================================  ========================
17       ``sync_2ff.sv:15``, first stage of the           SBY proof of a miter
         acknowledge synchronizer of the status
         crossing inverted
104      ``adapt_sequencer.sv:506``, reset value of       read wait unreachable
         ``read_waiting`` stuck at 0                      (section 3)
105      ``sample_fetch.sv:168``, ``push`` stuck at 1     bench with the mutant
         in the logic of ``tail_left``                    built in
=======  ===============================================  ========================

The source side of ``cdc_bundle`` acts only on a change of the synchronized
acknowledge, the XOR of the synchronizer output and its delayed copy. An
inverted first stage inverts both from the third source edge on and leaves
the XOR as it was. Only the first source edges after power-up differ, and
reset holds the source side there. The proof is a miter of ``cdc_bundle``
against a copy with the inverted stage, with both clocks free and every
register starting at zero, that asserts equal ``source_busy``,
``source_held`` and ``destination_data`` in every cycle. With
``source_rst_n`` assumed low for the first two source-clock edges, SBY
(abc pdr, multiclock) proves it in 2 s. With one edge of reset or none it
fails, the latter at step 5. The specification holds every reset for at
least 80 ns, which is 85 core edges.

With ``push`` stuck at 1 the tail counter of ``sample_fetch`` counts every
cycle of the tail rather than every push. The record queue is full in the
tail, so a push follows each record that the sequencer takes, one every
12 / LANES = 4 cycles at LANES = 3. The counter then reads 7, 3, 15 and 11
at the pushes and never 1, so ``active`` stays set and the tail pushes
come in the same cycles as in the RTL. The three extra zero records that
follow are never taken, and the next start clears them. No input moves
these pushes, because the sequencer's schedule is fixed, no capture write
can occur during an iteration and ring readback has the lowest priority at
the macros. With the mutant built into a copy of ``sample_fetch.sv``, all
twelve bench runs pass, and the 104 tail pushes of the workload, collide
and overflow runs all come at counter values of 3, 7, 11 and 15. A copy at
LANES = 4 also passes the workload run, with pushes every 3 cycles at 8, 5,
2, 15 and on.

5 Changes after the freeze
==========================

Three changes were made to the RTL after the freeze, each before the
closure runs, so that no later RTL change restarts them. They are listed
below with the finding that called for each.

=====================================  ===================================
Change                                 Reason
=====================================  ===================================
A queue overflow in ``capture``        The outcome was unspecified, and the
abandons the capture (specification    capture never completed, which left
section 4.4)                           the block busy; bench run overflow
Assertions in ``capture``,             They could fire before the first
``shaping_tables`` and                 reset when flops start at random
``lane_regfile`` wait for a first      values
reset
=====================================  ===================================

With all three changes the synthesized netlist holds 108,752 cells
(run7), against 108,740 in run6. A synthesis at commit d47e43a, with the
overflow change and two of the three guards, gave 109,084; the cause of
that difference was not traced.

6 Release 1.2 change
====================

Release 1.2 changes the RTL once more, for power. The power check of
run11 (57.90 mW, estimate) gives 20.93 mW to the seven macros' views, of
which 2.859 mW each is clock-pin energy (1.345 pJ an edge in both
fakeram views) that every macro draws on every cycle, while the workload
selects the capture macros in 0.53 to 0.58% of its 146,040 cycles and the
tables in 2.5 and 8.4% (``scripts/power_groups.py`` on run11's
``power/instances.tsv``, ``scripts/macro_duty.sh`` at commit f653b5f).
The register file's 1,024 flip-flops draw 1.32 mW and their own leaf
buffers 0.70 mW, while any entry is written in at most 1.6% of the cycles.
The changes are listed below.

=====================================  ===================================
Change                                 Reason
=====================================  ===================================
A clock gate in each macro wrapper,    Macro clock-pin energy on idle
enabled by a registered cover of       cycles (power report of run11)
``ce_in``; assertions that ``ce_in``
never rises with the gate closed and
that the enable is known after reset
A clock gate on each register-file     Register-file clock power on
entry, enabled by the entry's write    cycles without a write (power
hit; an assertion that no entry        report of run11)
changes without one
=====================================  ===================================

The bench passes unchanged (16 of 16 runs) and the mutant and coverage
figures are those of section 2 (29 of 30, 18 of 20, 99.36% of lines and
98.89% of branches, the same three survivors). With the fetch term taken
out of the capture macros' enable, runs ``extremes`` and ``overflow``
fail on the wrapper's assertion. With the reset ORed into the register
file's gates, runs ``resets`` and ``sweep`` fail on the entry assertion.
The synthesized netlist holds 106,727 cells, against 108,752, since the
entries no longer need their hold multiplexers.


7 Request rules and status crossing
====================================

Three faults of the request rules and of the status crossing change the
RTL after release 1.2. The bench's own request model in
``tests/gen_cases.py`` follows the new rules, and the twelve cases of the
main bench regenerate unchanged. The changes are listed below.

=====================================  ===================================
Change                                 Reason
=====================================  ===================================
TABLE_WRITE and MARK_PENDING are       A table write taken between the
refused while a capture is armed or    trigger of an iteration and its
recording with CONTROL.adapt_enable    start was answered done and then
set (``core_requests``)                overwritten by the rewrite
A write or mark taken during a         A set marked pending during a
capture, with adapt_enable clear,      capture, or the table written with
keeps the shadow table: captures       adapt_enable clear, was rewritten by
that complete before no capture is     the iteration of a completion with
armed or recording start no            adapt_enable set by then
iteration (``capture``)
``start_held`` and ``mark_held``       The held start ran an iteration
removed from ``adapt_sequencer``,      over a marked set, and a start and
with assertions that a start and a     a mark can no longer meet a busy
mark request find it idle and alone    sequencer
No transfer starts in reset in         The status hold register reloaded
``cdc_bundle``, with an assertion      on every clk cycle of a core reset
that the held word changes only on     while the ring side could copy it
such a start
=====================================  ===================================

The new bench case ``requests`` runs as an extra bench of the same
testbench, since the main bench holds its maximum of twelve runs. On the
RTL before the change it fails (a TABLE_WRITE while armed ends done, and
TABLE_READ returns the written word); after it, it passes. The assertion
in ``cdc_bundle`` fires in run ``resets`` on the RTL before the change
(``u_status_crossing``, 39,921 ns) and not after it. The two hold paths
of ``adapt_sequencer`` listed in section 3 as uncovered went with
``start_held`` and ``mark_held``. On commit 9b26095 the coverage check
reads 99.60% of lines and 99.17% of branches, the six branches left
being the unreachable ones of section 3, and the mutant check catches 29
of 30 and 18 of 20, its survivors being section 4's three (numbered 17,
105 and 106 in that draw), as run by ``.ci/run`` from a clean clone.
