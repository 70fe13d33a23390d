=====================================
Hand-off views of run6 and read-back
=====================================

1 Views
=======

``make views`` writes the hand-off views from the final database, and
``make views-readback`` reads them back under a one-instance top. Both were
run on run6's final database at this checkout. The views took 17.6 minutes
with 4 threads. The read-back and its negative run took 10.1 minutes each
with 2 threads, run side by side. Every figure below comes from that
read-back. The Liberty and the block's timing facts came out identical to
those of the earlier views, since only the abstract was changed (section
3).

The views and the session that writes each are listed in the table below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Session
   * - ``texel_eta.gds``
     - link to the GDS of the gds stage
     - none
   * - ``texel_eta.lef``
     - abstract: outline, signal and supply pins, obstructions
     - slow
   * - ``texel_eta.v``
     - final netlist without taps and fill
     - slow
   * - ``texel_eta_physical.v``
     - final netlist with taps and fill, with supply pins
     - slow
   * - ``texel_eta_slow.spef`` and the typical and fast files
     - parasitics extracted in that corner's session
     - slow, typical, fast
   * - ``texel_eta_slow.lib`` and the typical and fast files
     - timing model of that corner
     - slow, typical, fast
   * - ``texel_eta_views.sdc``
     - func constraints without ``set_driving_cell``, generated from
       ``constraints/texel_eta.sdc``
     - each corner
   * - ``texel_eta_func.sdc``, ``texel_eta_shift.sdc``
     - each mode's constraints as read, with reference pins resolved
     - func, shift

Each Liberty is written with one corner loaded, because with several loaded
the fast view takes the slow clock-to-output. The SDC that the model is
written with has no driving cell, since ``write_timing_model`` adds a
port's driver delay into every arc and the top would count its own driver
again. The kit has one extraction rule set, so the three SPEF files hold
the same values.

2 Read-back
===========

``scripts/views_readback.sh`` runs each check in a fresh OpenROAD session.
The layout session records the die, ports and cell counts of the final
database. The GDS is read with KLayout. The abstract session compares the
LEF with the layout, and the netlist session links the physical netlist.
For each corner a block session times ``texel_eta.v`` with that corner's
SPEF and the views SDC, with the derates taken off as the model writer
does. A wrapper session then reads the LEF and that corner's Liberty under
``tests/cases/views_wrapper.v`` with propagated clocks, zero port delays
and the block's output loads, and compares every port arc with the
block's figure.

The abstract session also checks the layers of the LEF. M1 to M7 must
each have an obstruction that covers the whole outline. The layout session
lists every strap and via pad of the supply nets on M8 and M9, and any
signal net routed there. Each of those shapes must lie within a LEF pin
shape of its own net or within an obstruction, each supply pin shape on
M8 and M9 must lie on a strap of its net, and no obstruction on M8 or M9
may be wider than a strap. A signal net on M8 or M9 fails outright.

The tolerance is 0.5 ps on setup and hold arcs and 5 ps on clock-to-output
arcs. A clock-to-output arc evaluates the port driver at the top's load
alone, without the block's own wire from the driver to the pin.

The physical checks gave the results in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GDS
     - top cell ``texel_eta``, extent 248.562 x 167.130 um, equal to the die
   * - LEF outline
     - 248.562 x 167.13 um, equal to the die
   * - LEF signal pins
     - 139, each on the layer and at the place of the layout's pin (58
       west, 18 east, 63 south)
   * - LEF supply pins
     - VDD with 8 straps on M8 and 11 on M9, VSS with 8 on M8 and 12 on
       M9, each equal to a strap of the layout, with all 736 via pads on
       M8 and M9 inside them
   * - LEF obstructions
     - M1 to M7 over the whole outline, the Vt layers (LVTN, LVTP, SLVTN,
       SLVTP) as ``write_abstract_lef`` writes them, none on M8 or M9
   * - Signals on M8 and M9
     - none in the layout
   * - Netlists
     - 118,553 logic and macro cells in both, 467,407 physical-only cells in
       ``texel_eta_physical.v`` and none in ``texel_eta.v``

The timing comparison is given in the table below. Every arc that the block
times has its Liberty arc, and the Liberty has no other.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup arcs
     - Hold arcs
     - Clock-to-output arcs
     - Largest difference, setup and hold
     - Largest difference, clock-to-output
   * - slow
     - 186
     - 182
     - 86
     - 0.00 ps
     - 0.63 ps
   * - typical
     - 186
     - 182
     - 86
     - 0.00 ps
     - 0.62 ps
   * - fast
     - 186
     - 182
     - 86
     - 0.00 ps
     - 0.63 ps

The largest arc of each port group, as the block times it and the Liberty
gives it, is listed in the table below (ps). A negative setup arc means
that data may arrive after the clock edge at the block's pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - slow
     - typical
     - fast
   * - ref_i, ref_q, ref_valid
     - setup
     - -104.1
     - -99.8
     - -93.6
   * - fb_i, fb_q, fb_valid
     - setup
     - -98.2
     - -97.1
     - -92.3
   * - env_frame_sync
     - setup
     - -129.5
     - -115.5
     - -103.8
   * - ring_in_valid, ring_in_data, ring_node_id
     - setup
     - 422.5
     - 290.5
     - 216.3
   * - ref, fb and env_frame_sync
     - hold
     - 172.1
     - 145.3
     - 131.9
   * - env_data, env_valid
     - clock-to-output
     - 468.1
     - 348.1
     - 280.6
   * - ring_out_valid, ring_out_data
     - clock-to-output
     - 320.8
     - 233.3
     - 182.7
   * - scan_out
     - clock-to-output
     - 513.4
     - 386.0
     - 314.6

The hold arcs are large because the block's clock reaches its port
registers 280 to 319 ps after its clk pin at SS and 184 to 205 ps at FF,
while the input paths are short. The largest hold arc is that of
``scan_in`` on clk, 199.5 ps at slow, 162.1 ps at typical and 141.1 ps at
fast. What the top must do about it is stated in the integration notes,
section 6.

The model gives each output its late clock-to-output only, and the top
takes that value for hold at the receiver as well. The block sessions
also time the early path to each output. The largest difference between
the late and the early arrival at one output is given in the table below
(ps), and a hold check at the top on that output is optimistic by as much.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - slow
     - typical
     - fast
   * - env_data
     - clk
     - 20.1
     - 14.9
     - 11.2
   * - env_valid
     - clk
     - 18.5
     - 13.8
     - 10.6
   * - ring_out_data
     - ring_clk
     - 11.9
     - 8.5
     - 6.5
   * - ring_out_valid
     - ring_clk
     - 11.7
     - 8.3
     - 6.3
   * - scan_out[7:0]
     - clk
     - 23.0
     - 16.7
     - 13.0
   * - scan_out[8]
     - ring_clk
     - 14.8
     - 10.6
     - 8.1

The earliest arrivals were 406.2 ps at env_data, 248.6 ps at
ring_out_data and 399.6 ps at scan_out at slow, and 251.2, 148.0 and
246.7 ps at fast. The block sessions report each group in a line such as
the two below.

::

   block slow clock-to-output env_data       clk      early from 406.2 ps, late up to 468.1 ps, late less early up to 20.1 ps at env_data[8]
   block fast clock-to-output scan_out       clk      early from 246.7 ps, late up to 314.6 ps, late less early up to 13.0 ps at scan_out[6]

3 Abstract layers
=================

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that
holds a shape, so the first abstract blocked M8 and M9 over the block and
gave the supply pins on M9 only. A top level could then not cross the
instance on M8 or M9, which carry only the supply mesh, and a top-level
tool that removed the blanket obstructions would no longer see the M8
straps and could short them. The bloated box also ends at y = 166.691 um,
0.439 um short of the north edge, on every layer.

``flow/views.tcl`` now edits the written LEF. It replaces the obstruction
on M1 to M7 by the outline, takes out those on M8 and M9 and adds the M8
straps of the database's VDD and VSS special wires to the pins of those
nets. The Vt layers are left as written. The layers before and after are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M1 to M7
     - obstruction 248.562 x 166.691 um
     - obstruction 248.562 x 167.130 um (the outline)
   * - M8
     - obstruction 248.562 x 166.691 um
     - pin shapes, 8 VDD and 8 VSS straps 1.6 um wide at a 21.6 um pitch
   * - M9
     - obstruction 248.562 x 166.691 um, 11 VDD and 12 VSS pin shapes
     - 11 VDD and 12 VSS pin shapes
   * - LVTN, LVTP, SLVTN, SLVTP
     - obstruction 248.562 x 166.691 um
     - unchanged

The earlier LEF, read back with the new checks against the same layout
facts, fails on nine counts, among them the three below.

::

   FAIL: LEF obstruction on M1 does not cover the outline
   FAIL: LEF obstruction on M8 at {0.0 0.0 248.562 166.691} is wider than a strap (1.600 um)
   FAIL: LEF obstruction on M9 at {0.0 0.0 248.562 166.691} is wider than a strap (1.600 um)

4 Change from the earlier views
===============================

The earlier views read a clock-only SDC written by hand, without the port
budgets and exceptions. Every arc came out the same except on the two reset
inputs. Their hold checks are false paths in ``constraints/texel_eta.sdc``,
so the block has none, but the earlier Liberty gave them hold arcs, which
would have held a top to a requirement that the block does not have. The
hold arcs concerned are given in the table below (ps).

.. list-table::
   :header-rows: 1

   * - Port
     - slow, before
     - typical, before
     - fast, before
     - after
   * - rst_n
     - 263.0
     - 208.7
     - 177.4
     - no arc
   * - ring_rst_n
     - 110.7
     - 90.0
     - 77.4
     - no arc

The earlier views also had no SPEF per corner, no netlists, no mode SDC
and no read-back.

5 Damaged views
===============

``make views-readback-negative`` copies the views, writes the fast Liberty
from the slow one, moves one typical setup arc of ref_valid 40 ps later and
moves the env_valid pin of the LEF 1.92 um along its edge. In the LEF it
also drops the first M8 strap of VSS, adds an M9 obstruction over the
outline and cuts the M5 obstruction 0.439 um short of the north edge. The
read-back must fail on each of the six. On run6's views it failed with 495
lines, 35 of them on the via pads of the dropped strap, among them the
ones below.

::

   FAIL: LEF pin env_valid on M4 at {248.478 65.472 248.562 65.496}, the layout has M4 at {248.478 63.552 248.562 63.576}
   FAIL: LEF obstruction on M5 does not cover the outline
   FAIL: LEF obstruction on M9 at {0.0 0.0 248.562 167.13} is wider than a strap (1.600 um)
   FAIL: layout VSS strap on M8 at {4.588 157.96 245.96 159.56} is neither a VSS pin shape nor an obstruction in the LEF
   FAIL: typical setup rise at ref_valid (clk): Liberty -74.7 ps, block -114.7 ps, +40.0 ps beyond 0.5 ps
   FAIL: Liberty texel_eta_fast.lib is not at fast conditions (0.77 V, 0.0 C)
   FAIL: fast clock_to_output rise at scan_out[7] (clk): Liberty 510.1 ps, block 311.9 ps, +198.2 ps beyond 5.0 ps
   figure fast     clock_to_output    86 arcs, largest difference 200.00 ps, largest value 314.6 ps at scan_out[7]

The fast Liberty written at the slow corner differed from the block by up
to 206 ps on setup, 58 ps on hold and 200 ps on clock-to-output.

Three more faults were put into scratch copies by hand, once each, and
failed as below: a VDD strap on M8 moved 1 um north in the LEF, a signal
net on M8 added to the layout facts, and the straps taken out of the
layout facts.

::

   FAIL: LEF VDD pin shape on M8 at {5.228 160.96 243.372 162.56} lies on no VDD strap of the layout
   FAIL: layout net u_probe/net1 is routed on M8, where the abstract shows supply metal only
   FAIL: layout facts hold no supply strap on M8

6 run8, the release run
=======================

``make signoff`` built the views again from run8's final database and
read them back in the same way (runs/run8.rst). The arcs agreed as
before:

========  ================  ======  ===================  ==================
Corner    Arc               Arcs    Largest difference   Largest value
========  ================  ======  ===================  ==================
SS        setup             186     0.00 ps              459.5 ps
SS        hold              182     0.00 ps              230.1 ps
SS        clock to output   86      0.54 ps              505.7 ps
TT        setup             186     0.00 ps              321.6 ps
TT        hold              182     0.00 ps              176.1 ps
TT        clock to output   86      0.53 ps              381.0 ps
FF        setup             186     0.00 ps              246.0 ps
FF        hold              182     0.00 ps              146.8 ps
FF        clock to output   86      0.54 ps              309.4 ps
========  ================  ======  ===================  ==================

The damaged copy failed on each of its six faults, among them the moved
``env_valid`` pin, the blanket M9 obstruction and the dropped M8 strap.

7 Open items
============

- ``write_timing_model`` writes one clock-to-output value for each output,
  the late one, and the top uses it for hold as well. The read-back
  measures the difference (section 2), but the Liberty does not carry it.
- An obstruction on M1 to M7 passes only if one rectangle covers the
  outline. An abstract that covers it with several would fail.
- The layout session takes the M8 and M9 shapes from the database, not
  from the GDS, and finds signal wiring there by the layer of each wire
  segment and via.
- The Vt layer obstructions still end 0.439 um short of the north edge.
  They block no routing.
- No top-level router has read the new abstract. That the top can route
  across the instance on M8 and M9 between the straps is read from the
  LEF, not tried.
- Setup and hold arcs are scalar. They hold for an ideal edge at the pin,
  and the slew of the top's driver changes nothing inside the model.
- The Liberty gives VDD and VSS as plain input pins, without ``pg_pin``
  groups.
- The clock tree path arcs of clk and ring_clk were not compared with the
  block.
- The mode SDCs were written but not read back, and the SPEF was read only
  by the block sessions, with no count of unannotated nets.
- The model is written without the derates, so the top applies its own 5%
  to every arc.
