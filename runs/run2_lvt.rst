.. ------------------------------------------------------------------
.. run2_lvt.rst
.. LVT placement with every crossing bounded
.. ------------------------------------------------------------------

===========================================
run2: LVT placement with crossings bounded
===========================================

1 Run
=====

The same RTL and flow as run1, with the split-transaction copies bounded
as crossings. Global placement ran without timing, and ``repair_design``
and ``repair_timing -setup`` ran with the SS and FF libraries loaded.
Hold was not repaired, because the clocks are still ideal.

2 Result
========

Repair left ten endpoints short, all in one path of ``adapt_sequencer``::

    final | 10 | 199 | 364 | 1 | 286 | +0.2% | -30.994 | -728.1 | -200.1 | 10 | u_adapt_sequencer/product\[27\]$_DFF_P_/D

    Startpoint: u_adapt_sequencer/multiplier_x[5]$_DFF_P_
    Endpoint: u_adapt_sequencer/product[27]$_DFF_P_
    -33.3   slack (VIOLATED)

The path is the sequencer's multiplier in one cycle, 28 cells from
``multiplier_x`` to ``product``. It meets the placed target of -47 ps, and
it is the first candidate for SLVT or a pipeline stage in the RTL. The
register-file-to-lane paths have 391.7 ps at SS and 643.4 ps at FF.

``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing.

3 Figures
=========

The figures against run1 are given below.

=============================  ==========  ==========
Figure                         run1        run2
=============================  ==========  ==========
Setup WNS at SS                -208.9 ps   -33.3 ps
Setup TNS at SS                -33,425 ps  -221 ps
Setup WNS at FF                -119.3 ps   215.8 ps
Hold WNS at FF (ideal clocks)  -3.8 ps     -3.8 ps
Register file to lanes, SS     n/a         391.7 ps
Register file to lanes, FF     n/a         643.4 ps
Placed cells                   108,353     108,323
SLVT share                     0%          0%
Region density                 n/a         58.3%
=============================  ==========  ==========

4 Not checked
=============

Hold is unrepaired until the clock tree exists. Eight repair buffers named
under the region modules lay outside the region, which the floorplan
check reported. The flow now adds such cells to the region before each
legalization, and run3 checks the change. No global route was run, so
the overflow column holds the placer's final overflow.
