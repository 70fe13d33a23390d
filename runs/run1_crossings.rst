.. ------------------------------------------------------------------
.. run1_crossings.rst
.. First placement, open split-transaction crossings
.. ------------------------------------------------------------------

=====================================
run1: first placement of the full RTL
=====================================

1 Run
=====

The full RTL was synthesized in ORFS (LVT, ``ABC_AREA=1``, ``-noabc``,
empty adder map, hierarchy kept) and taken through the own stages to the
placed database. The constraints then bounded only the crossings that end
in ``sync_2ff``, ``reset_sync`` and ``cdc_bundle``.

2 Findings
==========

Timing-driven global placement stopped in its first timing update. After
18 minutes it was still in the resizer's rebuffering of every driver::

    #4 rsz::Rebuffer::importBufferTree(sta::Pin const*, sta::Scene const*) ()
    #5 rsz::Rebuffer::fullyRebuffer(sta::Pin*) ()
    #6 rsz::Resizer::findResizeSlacks(bool) ()
    #7 gpl::TimingBase::executeTimingDriven(bool) ()

The run was stopped and global placement runs without ``-timing_driven``.
It then takes under three minutes.

The register-file region needed 131.8 um of height at 55% density, more
than the core holds above the table pair, because its four modules hold
8,900 um2 of cells where the plan expected 4,700 um2. The north channels
were narrowed to 14 um, the ENVCAP channel to 8 um and the region target
raised to 57%, which fits the region in 119.3 x 103.9 um.

After repair the worst paths crossed between the clocks outside the
crossing modules::

    Startpoint: u_core_requests/answer_data[37]$_SDFFCE_PN0P_ (clk)
    Endpoint: u_ring_regs/response[37]$_SDFFE_PN0P_ (ring_clk)
    -254.4   slack (VIOLATED)

The split transactions copy the held request word into ``core_requests``
(``op``, ``select``, ``ring_read_addr``, ``table_request_wdata``) and the
answer into ``ring_regs`` (``response``, ``request_done``,
``request_error``, ``request_busy``) after the qualifying toggle has come
through ``cdc_toggle``. These registers now carry the same bound of one
destination period as the other crossings. Repair had spent its effort on
them, so the in-domain worst path was not representative.

3 Figures
=========

The figures before the constraint change are given below. The clk figure
leaves the crossing paths out.

=============================  ==========
Figure                         run1
=============================  ==========
Setup WNS at SS, all paths     -208.9 ps
Setup WNS at SS, clk only      -36.6 ps
Setup TNS at SS                -33,425 ps
Setup WNS at FF                -119.3 ps
Hold WNS at FF (ideal clocks)  -3.8 ps
Placed cells                   108,353
Utilization                    54.4%
=============================  ==========
