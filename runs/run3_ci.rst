.. ------------------------------------------------------------------
.. run3_ci.rst
.. Clean rebuild through the CI target and placement
.. ------------------------------------------------------------------

=====================================
run3: clean rebuild, CI and placement
=====================================

1 Run
=====

A fresh folder was built with ``make flow-ci`` and then ``make placed``.
The flow now adds repair and tie cells named under the region modules to
the register-file region before each legalization, and checks
unconstrained endpoints with one path search.

2 Result
========

``make flow-ci`` passed: synthesis to legalization, the floorplan check on
``legal.odb`` and its negative test, which reported::

    FAIL: macro *u_ref0/u_macro has orientation R0, expected R180
    FAIL: port env_valid is on the west edge, expected east

The placed figures equal run2, because placement and repair are
deterministic and the cells that joined the region lay inside it. The
floorplan check now passes on ``placed.odb`` with the region at 58.3%
density, and ``signoff run --early`` gave SIGNOFF PARTIAL with no failure.

The stage times are given below.

=================  ======
Stage              Time
=================  ======
synth              292 s
floorplan to scan  254 s
global_place       180 s
legal              595 s
placed             1233 s
=================  ======

3 Not checked
=============

CI to legalization takes about 25 minutes with its checks, over the
20-minute aim, and most of ``legal`` is not yet accounted for. Hold,
global routing and congestion were not run.
