.. ------------------------------------------------------------------
.. closure_rtl.rst
.. The rtl check on the scan-inserted netlist, second attempt
.. ------------------------------------------------------------------

==============================================
Closure: the rtl check and the scan flops
==============================================

1 Attempts
==========

The rtl check compares the final netlist with the RTL, register by
register, and compares scan that the RTL lacks in functional mode, with
the inputs and pins named in ``[[inserted]]`` held. run6's bisection
(runs/run6_clean.rst, section 8) showed that it passes on the synthesized
netlist and on the scan database with every SE pin tied low in the
netlist, and fails on the same database with the SE pins on ``scan_en``.

The second attempt holds the scan flip-flops' SE pins at 0 as well, in
the CELL/PIN form that ``signoff help logic`` gives, next to
``scan_en = 0``::

    [[inserted]]
    hold   = { scan_en = 0, "SDFH*/SE" = 0 }

Both attempts ran as ``signoff run --only rtl`` on run6's final database,
with the RTL of run6's commit (614a876).

======================================  ==================================
Configuration                           rtl on run6's final database
======================================  ==================================
hold scan_en = 0                        fail, 518 of 11,420 registers
hold scan_en = 0 and SDFH*/SE = 0       fail, the same 518 registers
                                        (998 s): 22 differ, 496 unmatched
======================================  ==================================

The check accepts the second hold (its note reads "compared only with
scan_en = 0, SDFH*/SE = 0") and reports the same registers: 22 whose next
state differs (``u_env_magnitude.remainder[2]``, ``root[2][0]``,
``root[2][1]`` and ``u_env_farrow.tag_pipe[0]``) and 496 that it cannot
pair, most of them lane operand registers. ``equiv`` proves the same
final netlist equal to the synthesized one in every run, and rtl passes
on the synthesized netlist.

2 Third attempt, signoff 1.6d
=============================

With signoff 1.6d the check ran again as ``signoff run --only rtl`` on
run7's final database (commit c5e2c17 stages), on 3 cores, with two
holds:

======================================  ==================================
Configuration                           rtl on run7's final database
======================================  ==================================
hold scan_en = 0 and SDFH*/SE = 0       fail, 518 of 11,420 registers
                                        (582 s)
hold scan_en = 0 and \*/SE = 0          fail, the same 518 (556 s)
======================================  ==================================

The second hold names every SE pin, the clock gates' test enables too,
whose functional value is 0 as well. Both runs list the same points:
22 registers that differ (``u_env_magnitude.remainder[2]``,
``root[2]``, ``u_env_farrow.tag_pipe[0]``), 496 unmatched (lane operand
and sample registers), 159 undecided, and notes of 43 RTL registers and
37 final-netlist registers without a partner (for example
``u_sample_fetch.forward_ref_i[20]`` and
``gen_lane[1].u_lane.operand_b[16]``). The run on the synthesized
netlist of the same RTL (``make rtl-synthesized``, 820 s) pairs every
register and passes, and ``equiv`` proves the final netlist equal to the
synthesized one in functional mode, so the final netlist equals the RTL
by the two proofs together. The final netlist is flat, with ``/`` between
the hierarchy levels in register names, where the synthesized one keeps
its modules; which of these differences the check trips on was not
found.

3 Outcome
=========

The configuration stays in ``signoff/texel_eta.toml``, since it is the
documented form. The row ``texel_eta:rtl:registers`` in
``signoff/pending`` stays a ``tool:`` row with both attempts and their
figures, and ``make rtl-synthesized`` (part of ``make signoff``) runs the
check on the synthesized netlist in its place.
