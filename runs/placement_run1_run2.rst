.. ------------------------------------------------------------------
.. placement_run1_run2.rst
.. First placements of texel_eta at LANES = 3
.. ------------------------------------------------------------------

=========================================
Run record: first placements, run1, run2
=========================================

Both runs took the same netlist (107,173 cells at synthesis, LANES = 3)
through the project's stages to a repaired placement at SS and FF, with
scan flip-flops stitched into nine chains, clock gates, 5% derates and
28 ps of setup uncertainty, on ideal clocks and 8 threads.

Run ``run1`` ended at a worst setup slack of -208.9 ps at SS. Its worst
paths ran between the two clock domains, timed as if synchronous:

::

    Startpoint: u_core_requests/answer_data[37]$_SDFFCE_PN0P_ (clk)
    Endpoint: u_ring_regs/response[37]$_SDFFE_PN0P_ (ring_clk)
                            -208.9   slack (VIOLATED)
    Startpoint: u_ring_regs/request_address[4]$_SDFFE_PN0P_ (ring_clk)
    Endpoint: u_core_requests/ring_read_addr[4]$_SDFFE_PN0P_ (clk)
                            -166.2   slack (VIOLATED)

These are held words of the request and answer crossings, sampled only
after their qualifying toggle has passed a two-stage synchronizer. The
constraints bounded the synchronizer stages and the bundle copies but not
these registers. The fix added them to the crossing bounds
(``set_max_delay`` of one destination period with the hold check cut),
each with its reason in the SDC.

Run ``run2`` with that change gave the figures below.

==========================  ===========  ===========
Figure                      run1         run2
==========================  ===========  ===========
Setup WNS, SS               -208.9 ps    -33.3 ps
Setup TNS, SS               -33,425 ps   -221 ps
Setup WNS, FF               -119.3 ps    +215.8 ps
Hold WNS, FF                -3.8 ps      -3.8 ps
Placed cells                108,353      108,323
Utilization                 54.4%        54.4%
==========================  ===========  ===========

The worst path of run2 is the sequencer's shared 17x17 multiplier into
its product register, 27 logic stages and three rebuffers. It is within
the 47 ps allowed before routing. The next steps are a pipeline stage in
that multiplier or a Vt swap on its path, and the clock tree. The hold
miss of 3.8 ps at FF is before the tree and hold repair. Global routing,
and with it the congestion map of the register-file region, has not run.
