.. ------------------------------------------------------------------
.. run6_clean.rst
.. make signoff from a clean checkout, first stages
.. ------------------------------------------------------------------

==============================================
run6: make signoff from a clean checkout
==============================================

1 Run
=====

run6 is ``make signoff`` in a fresh clone with an empty HOME and its own
build folder. It carries every fix that run4 called for: register names
kept through synthesis, the fence lifted at the placed stage, leaf
clusters of 12 sinks within 25 um, the trunk rule with double spacing and
default width, repair at global route with 30% slew and capacitance
margin and 25 ps setup margin, the ECO stage with extraction in a child
session, and fillers in both Vt. The clone was brought forward with
``git pull`` while it ran, each time before the stages whose inputs the
pull changed, so every stage ran from committed files. Its first start
stopped at the placed stage (``DPL-0017``, no site for a sample_fetch flop
inside the fenced region after design repair), which led to lifting the
fence there.

2 Figures
=========

The figures after each finished stage are given below (placement
estimates up to ``cts``, global-route parasitics for ``grt``).

=========================  ==========  ==========  ==========
Figure                     placed      cts         grt
=========================  ==========  ==========  ==========
Setup WNS at SS            -0.8 ps     +10.5 ps    +13.3 ps
Setup WNS at FF            +203.9 ps   +192.3 ps   +189.1 ps
Hold WNS at FF             n/a         +5.5 ps     +8.1 ps
Cells                      109,775     117,246     118,409
Buffers                    6,358       13,733      14,904
Utilization                54.5%       56.3%       56.7%
SLVT share                 0%          0.4%        1.9%
Global-route overflow      n/a         n/a         0
Stage time                 551 s       1047 s      4173 s
=========================  ==========  ==========  ==========

Synthesis gave 108,747 cells (107,180 before the array mapping). The
repair at global route with its margins found 894 slew and 2 capacitance
violations and inserted 806 buffers, against 186 and 291 in run4, and
the trunk rule went on 156 nets.

3 Not yet run
=============

Detailed routing started after the global-route stage; the ECO, fill,
GDS, views and the sign-off run follow in the same ``make signoff``.
