.. ------------------------------------------------------------------
.. lanes.rst
.. Choice of LANES from the first synthesis
.. ------------------------------------------------------------------

=========================
Run record: LANES choice
=========================

The first synthesis of the full RTL (ORFS, slow corner, LVT, DFFHQx4
barred, hierarchy kept) ran at LANES = 4 on the flow's run ``run1``. Its
statistics report gave the counts below.

==============================  ===========
Item                            Cells
==============================  ===========
Whole design                    124,384
lane_regfile                    26,322
mac_lane, each of four          5,997
adapt_sequencer                 9,719
sample_fetch                    13,458
farrow_cubic, envelope          8,817
farrow_cubic, feedback, each    7,397
capture                         7,290
env_magnitude                   6,201
Buffers among them              7,304
==============================  ===========

The plan expected about 40,000 cells at synthesis and 50,000 placed. One
lane and its two read ports and write port cost about 6,000 cells in the
lane and 6,500 in the register file, so each step of LANES moves the count
by about 12,500 cells. The counts for the accepted values follow.

======  ===================  ========================
LANES   Synthesized (est.)   Distance from 50,000
======  ===================  ========================
3       about 112,000        62,000
4       124,384 (run1)       74,384
5       not allowed (12 ops a sample must divide evenly)
6       about 149,000        99,000
======  ===================  ========================

LANES = 3 comes nearest, so it was set. The resynthesis at LANES = 3
(run ``run2``, which also has the clock gate on the sample_fetch pipeline
and the four-tap delay line) gave 107,173 cells, and placement 108,353 in
run ``run1`` of the same netlist. The design stays about twice the
planned count. The overrun is spread over the datapath units, whose ABC
mapping at this period gives about 3,000 cells for a 16x16 multiply and
about 200 for a 32-bit add; no unit was cut or padded to meet the count.

The iteration at LANES = 3 takes 8,543 cycles in the bench (limit
10,922), against 6,496 at LANES = 4.
