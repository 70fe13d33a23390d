.. ------------------------------------------------------------------
.. specification.rst
.. Texel-ETA block specification
.. ------------------------------------------------------------------

==========================================
Texel-ETA envelope timing and gain aligner
==========================================

1 Overview
==========

Texel-ETA drives the envelope-tracking supply of one uplink transmit chain
in step with its RF signal. It forms the magnitude of the reference I/Q
stream, shapes it through a 256-entry table with linear interpolation,
delays it by a programmed integer and fractional number of samples and
drives a 16-bit envelope DAC. On a trigger it captures 2,048 samples of
reference, envelope and feedback-receiver data. A fixed-schedule
adaptation engine then uses the capture to step the envelope delay, the
RF-path delay estimate and sixteen segment gains, and rewrites the shadow
shaping table, which swaps in at the next capture boundary.

The transceiver holds two instances. Each is one flat ASAP7 block of about
50,000 placed cells and seven SRAM macros, clocked at 1.0625 GHz (941 ps)
in its core domain (``clk``) and at 100 MHz in its control-ring domain
(``ring_clk``). The two clocks are asynchronous.

The block is built from the units listed below. Each is one module in
``rtl/``.

============================  ==================================================
Unit                          Function
============================  ==================================================
texel_eta                     top level, port registers, set and mark logic
env_magnitude                 squares, sum, square root, round to U0.16
env_shaper                    table read, linear interpolation, live gating
shaping_tables                two sram_256x32, shadow write port, readback
env_int_delay                 19-sample delay line, four taps from D
farrow_cubic                  cubic Lagrange Farrow (envelope, feedback I and Q)
capture                       trigger, boundary, stream packing, five macros
sample_fetch                  capture readback, weighting FIR, differences
adapt_sequencer               iteration schedule, update phase, table rewrite
lane_regfile                  32 x 32-bit register file, bypass
mac_lane                      16x16 multiply, 32-bit saturating accumulate
ring_node                     ring packet framing, decode, read replacement
ring_regs                     configuration, status, split-transaction registers
cdc_bundle, cdc_toggle        qualified and toggle crossings
sram_256x128, sram_256x32     macro wrappers (fakeram_256x128, fakeram7_256x32)
clock_gate                    ICG wrapper, test enable on ``scan_en``
sync_2ff, reset_sync          synchronizers
============================  ==================================================

2 Number formats and narrowing
==============================

All arithmetic is two's complement fixed point. The formats used at the
block's boundary and between units are listed below.

=====================  ============  =====================================
Quantity               Format        Notes
=====================  ============  =====================================
ref_i, ref_q           Q1.15         signed 16 bit
fb_i, fb_q             Q1.11         signed 12 bit
magnitude              U0.16         index = bits 15:8, fraction = 7:0
table value            U16           envelope code
table slope            S16           value(k+1) minus value(k)
env_data               U16           envelope DAC code
segment gain g         Q2.14         unity is 16384
target gain gt         Q2.14
gain step mu_g         Q0.15         0 to 32767
delay step mu_d        Q0.15         0 to 32767
envelope delay E       U14           1/1024-sample units, 0 to 16383
RF-path delay R        U16           1/1024-sample units, 3073 to 64512
Farrow weights P1..P3  U15           mu^k/6 in units of 2^-17
=====================  ============  =====================================

Every narrowing rounds to nearest with ties toward plus infinity and then
saturates to the target range. Written as integer operations,

* ``rnd(x, s) = (x + 2^(s-1)) >> s`` for a shift ``s`` of at least 1, with
  an arithmetic shift, and ``rnd(x, 0) = x``;
* ``sat(x, lo, hi)`` clamps ``x`` to the range;
* ``sat16(x)`` is ``sat(x, -32768, 32767)``, ``sat32(x)`` is
  ``sat(x, -2^31, 2^31 - 1)`` and ``satu16(x)`` is ``sat(x, 0, 65535)``.

Intermediate sums are wide enough that nothing wraps before a saturation.

3 Envelope path
===============

3.1 Samples, sets and marks
---------------------------

A reference sample is taken into the input register on every ``clk`` edge
and carries ``ref_valid`` with it. Every pipeline stage advances on every
cycle, so the latency in cycles is fixed. Valid samples are numbered from
0 by a 16-bit reference counter that ``rst_n`` clears and nothing else
restarts. The delay line and the Farrow history advance only on valid
samples, so delays are counted in samples.

Each sample also carries a set bit and a mark bit. The set bit selects the
table macro and the delay parameters that the sample uses at every stage.
The mark bit flags the first sample of a capture (section 4.1). When a
pending set exists at the boundary, the marked sample and every later one
carry the inverted set bit, so that no sample mixes two sets. A third bit,
``live``, is 0 for every sample from ``rst_n`` until the first marked
sample that starts a new set, and 1 from that sample on.

After ``rst_n`` the set bit is 0, so TABLE_A is active and TABLE_B is the
shadow. The active set then has ``D = 0``, ``m = 0``, ``Dfb = 4`` and
``m_fb = 0``, whatever the configuration holds. A swap inverts the set
bit, so the two macros exchange roles at every swap.

3.2 Magnitude
-------------

For a valid sample ``(i, q)``:

* ``S = i*i + q*q`` (at most 2^31);
* ``r = isqrt(16 * S)``, the integer square root, 18 bits;
* ``mag = min((r + 1) >> 1, 65535)``, so that ``mag`` is the magnitude in
  U0.16 rounded to nearest, ties toward plus infinity, and saturated;
* ``index = mag >> 8`` and ``frac = mag & 255``.

3.3 Shaping
-----------

The table word at ``index`` of the macro selected by the sample's set bit
is ``{slope[31:16], value[15:0]}``. The shaped sample is

``e = satu16(value + rnd(slope * frac, 8))``

for a live sample, and 0 for a sample that is not live. The table macros
are not reset, so the first shaped value that can reach the DAC is the
first live one.

3.4 Integer delay
-----------------

The delay line holds the last 19 shaped valid samples. ``rst_n`` clears it
to zero. Sample ``n`` (counted among valid samples) takes the four taps
``e[n-D]``, ``e[n-D-1]``, ``e[n-D-2]`` and ``e[n-D-3]``, all with the ``D``
(0 to 15) of sample ``n``'s set, and ``e[m] = 0`` for ``m`` before the
first valid sample after ``rst_n``. Every input of a sample's output
therefore belongs to that sample's set, and a swap that changes ``D``
leaves no step in the delayed envelope. The line holds shaped samples as they were computed, so after a swap the first
samples of the new set can read samples shaped by the old table and
delayed under the old ``D``. Nothing is flushed at a swap.

3.5 Fractional delay (Farrow)
-----------------------------

``farrow_cubic`` interpolates with a cubic Lagrange polynomial through four
consecutive samples ``a = x[n]``, ``b = x[n-1]``, ``c = x[n-2]``,
``d = x[n-3]`` and returns the value at ``mu`` of the way from ``b`` to
``c``. The envelope Farrow takes the four taps of section 3.4 as ``a`` to
``d`` and has no history of its own. The feedback Farrows keep a
four-sample history of their input, which shifts on valid feedback samples
and is cleared by ``rst_n``. With the branch filters

``C1 = -2a - 3b + 6c - d``, ``C2 = 3a - 6b + 3c``, ``C3 = -a + 3b - 3c + d``

the output is

``y = sat(b + rnd(C1*P1 + C2*P2 + C3*P3, 17), lo, hi)``

where ``P1``, ``P2`` and ``P3`` are the Farrow weights of the sample's set
(section 3.6) and ``[lo, hi]`` is the output range: 0 to 65535 for the
envelope, -2048 to 2047 for the feedback. At ``mu = 0`` all weights are 0
and ``y = b`` exactly. The Farrow therefore adds one sample of delay, so
the envelope output for sample ``n`` is ``e[n - D - 1 - mu/1024]``.

3.6 Farrow weights
------------------

A set's fractional delay is ``m`` (0 to 1023, mu = m/1024). Its weights are
formed by the lanes (section 5.5) as

* ``M1 = m << 5``,
  ``M2 = rnd(M1 * M1, 15)``, ``M3 = rnd(M2 * M1, 15)``,
* ``Pk = rnd(Mk * 21845, 15)`` for ``k = 1, 2, 3``.

21845 is ``2^17 / 6`` rounded, so ``Pk`` approximates ``mu^k / 6`` in units
of ``2^-17``. The same formulas give the weights of a set that the ring
marks pending.

3.7 Stage table and latency
---------------------------

The pipeline stages are listed below. Cycle 0 is the input register, and
the output register loads at cycle 23, so the latency from input register
to output register is exactly 23 cycles for every sample, excluding the
delay of ``D + 1 + mu`` samples (``D`` and ``mu`` programmed, one sample
in the Farrow). The requirement allows 30 cycles. At full rate the
Farrow's sample adds one cycle to the 23, and the six cycles left are kept
for timing fixes.

=====  ==================================================================
Cycle  Register loaded
=====  ==================================================================
0      input register (ref_i, ref_q, ref_valid), set, mark and live bits
1      partial products of i*i and q*q
2      i*i and q*q
3      S
4-12   square root, two result bits a stage
13     mag (table address register)
14     table macro read (address taken by the macro)
15     table data register (value, slope) and frac
16     slope * frac
17     shaped sample e
18     integer delay taps e[n-D] to e[n-D-3]
19     Farrow branch filters b, C1, C2, C3
20-21  products with P1, P2, P3
22     sum, round, saturate
23     output register (env_data, env_valid)
=====  ==================================================================

``env_valid`` is the sample's valid bit and live bit together. ``env_data``
reads 0 while ``env_valid`` is low.

4 Capture
=========

4.1 Trigger, boundary and mark
------------------------------

A trigger arrives as a ring request (section 7.4). It arms the capture. The
capture boundary is the first valid reference sample in the input register
in the same cycle as a registered ``env_frame_sync`` pulse, or later, when
frame alignment is on (CONTROL.frame_align). With frame alignment off the
boundary is the first valid reference sample in the input register in the
cycle after the arm, or later. An armed capture applies CONTROL.frame_align
as it stands in each cycle, so clearing it while armed starts the capture
at the next valid sample. ``env_frame_sync`` is taken into a port
register in the same edge as the reference sample, so a pulse and a sample
that arrive at the ports in one cycle meet in one cycle.

The boundary sample is marked. If a set is pending, the mark also inverts
the set bit (the swap), and the pending set becomes active. The reference
counter value of the marked sample is ``Nr``.

4.2 Streams
-----------

The three streams then record 2,048 valid samples each, into the macros
given in the table below. Slot ``n`` of each stream belongs to reference
sample ``Nr + n``.

=========  ===========================================  ==============================
Stream     128-bit word                                 Macros
=========  ===========================================  ==============================
Reference  4 samples, slot 4w+k in bits 32k+31:32k,      REF0 (slots 0 to 1023), REF1
           each ``{ref_q, ref_i}``
Feedback   4 samples, slot 4w+k in bits 32k+31:32k,      FB0 (slots 0 to 1023), FB1
           each ``{index[7:0], fb_q, fb_i}``
Envelope   8 samples, slot 8w+k in bits 16k+15:16k       ENVCAP
=========  ===========================================  ==============================

* Reference slot ``n`` holds reference sample ``Nr + n`` as it entered.
* Envelope slot ``n`` holds ``env_data`` as driven for reference sample
  ``Nr + n``. The envelope stream starts when the marked sample leaves the
  output register, and counts the path's valid samples whether live or
  not.
* Feedback samples are numbered from 0 among valid samples by their own
  16-bit counter, which ``rst_n`` clears and nothing else restarts.
  Feedback slot ``n`` holds the feedback Farrow output for feedback sample
  ``Nr + Dfb + n``, where ``Dfb`` is the integer part of the RF-path delay
  of the set in force after the boundary (section 5.5). Its index field is
  the table index of reference sample ``Nr + n``, whose upper four bits
  are the sample's segment.

Numbering both streams with free-running counters makes the pairing
independent of where the valid gaps fall. The numbering assumes that the
system starts both streams from the same ``rst_n`` and that feedback
sample ``k`` is the response to reference sample ``k - T`` for a fixed RF
delay ``T``.

The feedback Farrow output for feedback sample ``j`` uses the new set's
weights when ``j >= Nr + Dfb``, and the old set's otherwise. ``Dfb`` is at
least 4, and the feedback numbering leads the reference numbering by at
most 2 samples, so feedback sample ``Nr + Dfb`` never reaches the Farrow
before the boundary is known. If the inputs break that rule, and feedback
sample ``Nr + Dfb - 1`` has been in the feedback input register (the port
register of ``fb_valid``) in the boundary cycle or earlier,
STATUS.capture_error is set. The capture is not abandoned for it, but its
feedback slots are not valid for adaptation. An iteration still starts if
CONTROL.adapt_enable is set. Feedback slot ``n`` then holds feedback
sample ``F + n``, where ``F`` is the first feedback sample numbered
``Nr + Dfb`` or higher that is in the feedback input register in cycle
``B - 3`` or later (``B`` is the boundary cycle), and section 4.4 applies
with ``F`` in place of ``Nr + Dfb``. Feedback samples that reached the
feedback Farrow before the boundary cycle carry the old set's weights,
later ones the new set's.

A reference or feedback sample can be ready before its partner (index or
feedback data) is. The capture holds up to 68 table indices and up to 16
feedback samples while they wait for each other. Both bounds follow from
``Dfb`` at most 63, the fixed pipeline depths and a difference of at most
2 between the reference and feedback valid counts at any cycle. Inputs
that break that rule can overflow either queue (section 4.4).

4.3 Completion and collisions
-----------------------------

The capture is complete when every stream holds 2,048 samples. If
CONTROL.adapt_enable is set at that time, an iteration then starts. It
does not start, and the capture ends like one without adaptation, when
the ring has written the shadow table or marked a set since the last
cycle in which no capture was armed or recording (section 6). A set is
pending at completion only after such a mark, because the boundary swaps
in a set that is pending at the arm, so an iteration never rewrites a
table that waits as a pending set. A trigger that arrives while a capture
or an iteration is running is held as one pending trigger, armed when the
iteration (or, without adaptation, the capture) ends, or when the capture
is abandoned (section 4.4). Further triggers
while one is held are dropped and counted in STATUS.dropped (saturating
at 255).

A capture macro serves capture writes first, then adaptation reads, then
ring readback.

4.4 Queue overflow
------------------

An overflow of the index queue or of the feedback queue abandons the
capture. Let ``c`` be the cycle in which a sample is in its input register
(cycle 0 of section 3.7 for a reference sample, the feedback input
register for a feedback sample). The two overflow conditions are given
below, with ``n`` the slot of the sample that finds its queue full. Only
the first overflow of a capture counts, because recording stops there.

========  ================================================  ==============
Queue     Overflows when                                    Overflow cycle
========  ================================================  ==============
Index     reference sample ``Nr + n`` (``n`` at least 68)   ``c + 13``
          is in the input register in cycle ``c``, and
          feedback sample ``Nr + Dfb + n - 68`` has not
          been in the feedback input register in cycle
          ``c + 8`` or earlier
Feedback  feedback sample ``Nr + Dfb + n`` (``n`` at least  ``c + 4``
          16) is in the feedback input register in cycle
          ``c``, and reference sample ``Nr + n - 16`` has
          not been in the input register in cycle
          ``c - 10`` or earlier
========  ================================================  ==============

The overflow cycle is the cycle in which the overflowing table index
(section 3.7, cycle 13) or feedback Farrow output is taken. That sample is
not stored. Recording stops at the end of the overflow cycle, and from the
next cycle on no stream takes a sample. The outcome is as follows:

* STATUS.capture_error is set, and stays set until the next capture
  boundary.
* STATUS.capture_done stays clear, and no iteration starts, whatever
  CONTROL.adapt_enable holds.
* The block is then idle, as after a completed capture without
  adaptation. A held trigger arms in the overflow cycle, and STATUS.capturing
  stays set for the new capture. Otherwise STATUS.capturing clears, and
  the next trigger arms a new capture.
* The set swapped in at the abandoned capture's boundary stays active.
* The contents of the five capture macros are not valid until the next
  capture completes.

With ``Cr(x)`` and ``Cf(x)`` the numbers of valid reference and feedback
samples that have been in their input registers in cycle ``x`` or earlier,
the index queue can overflow only where ``Cr(c) - Cf(c + 8) >= 69 - Dfb``,
and the feedback queue only where ``Cf(c) - Cr(c - 10) >= Dfb + 17``. The
rule of section 4.2 keeps the first difference at 2 or less and the
second at 12 or less, because at most 10 reference samples enter in 10
cycles. Both bounds are higher (at least 6 and 21), so no overflow can
happen under the rule. An index-queue overflow needs the feedback count to
fall at least ``69 - Dfb`` samples behind the reference count (6 at
``Dfb = 63``), for example when the feedback stalls for that many
reference samples. A feedback-queue overflow needs the feedback count to
run at least ``Dfb + 7`` samples ahead of the reference count (11 at
``Dfb = 4``).

5 Adaptation
============

5.1 Sample record
-----------------

``sample_fetch`` reads the captures in sample order and builds one record
per sample ``n`` (0 to 2047). In the weighting filter below, the forward
pass reads ``x`` as 0 outside slots 0 to 2047 and forms ``z`` up to
``m = 2053``, which the reversed pass reads. The differences are 0 where a
neighbour lies outside, so that the capture ends add nothing. The envelope
difference is centred on slot ``n + D + 1``, which holds the envelope
formed from sample ``n``'s magnitude, because envelope slot ``n`` is
driven ``D + 1 + mu`` samples after that.
With ``r`` the reference, ``f`` the feedback scaled to 16 bits (``fb << 4``)
and ``v`` the envelope capture:

* ``r_i, r_q``: the unfiltered reference;
* ``dr[n] = sat16(rnd(r[n+1] - r[n-1], 1))`` for I and Q, for ``n`` from 1
  to 2046, and 0 at ``n = 0`` and ``n = 2047``;
* ``de[n] = sat16(rnd(v[n+D+2] - v[n+D], 1))`` where ``n + D + 2 <= 2047``,
  and 0 otherwise, with ``D`` the envelope integer delay of the set in
  force during the capture;
* ``u = sat16(f - r)`` for I and Q, the feedback less the reference;
* ``wr``, ``wf``: the zero-phase weighted streams for I and Q alone;
* ``seg``: bits 7:4 of the index stored in feedback slot ``n``.

The weighting filter is the symmetric 7-tap band-pass
``h = [-1, -2, 1, 4, 1, -2, -1]`` with gain 8 at a quarter of the sample
rate and zeros at DC and at half the rate, applied forward and then time
reversed:

``z[m] = sat16(rnd(sum_k h[k] * x[m-k], 3))``,
``w[n] = sat16(rnd(sum_k h[k] * z[n+k], 3))``, with ``k`` from 0 to 6.

The forward pass is centred three samples back and the reversed pass
three samples ahead, so ``w`` is in phase with ``x``.

5.2 Sample loop
---------------

Each lane runs one fixed program of 12 operations on its sample. With
``gt`` the target gain:

==  =================================================================
Op  Result
==  =================================================================
1   ``acc = (wf_i << 14) - gt * wr_i``
2   ``e_i = sat16(rnd(acc, 14))``
3   ``acc = (wf_q << 14) - gt * wr_q``
4   ``e_q = sat16(rnd(acc, 14))``
5   ``acc = e_i * r_i``
6   ``c = sat32(acc + e_q * r_q)``
7   ``G[seg] = sat32(G[seg] + rnd(c, 12))``
8   ``p = sat16(rnd(c, 10)) * de``
9   ``G[16] = sat32(G[16] + rnd(p, 10))``
10  ``acc = u_i * dr_i``
11  ``q = sat32(acc + u_q * dr_q)``
12  ``G[17] = sat32(G[17] + rnd(q, 16))``
==  =================================================================

``G[k]`` is register-file entry ``k``. Ops 7, 9 and 12 add at most 2^19,
2^20 and 2^15 a sample, so entries 0 to 17 cannot saturate in 2,048
samples, and status bit 0 can come only from ops 6 and 11. The RF-path
delay gradient uses the feedback less the reference, because the sum of
``r * dr`` depends only on the magnitudes at the two capture ends and
would otherwise bias the estimate from one capture to the next. Sample ``n`` runs on lane
``n mod LANES``, and lane starts are spaced ``12 / LANES`` cycles apart, so
LANES is 3, 4 or 6. Every read-modify-write of an entry (ops 7, 9 and 12)
reads the register file in one cycle, adds in the next and writes in the
one after. Starts at least two cycles apart mean that the next sample's
read meets the earlier result either in the register file or in the
bypass, and that no two lanes write one entry in one cycle. Should two
writes meet, the higher lane wins; an assertion in ``lane_regfile`` checks
that the schedule never lets them. Accumulation into each entry is in
sample order whatever LANES is, so the results do not depend on LANES.

5.3 Register file
-----------------

The register file has 32 entries of 32 bits, two read ports and one write
port per lane, and a bypass from every lane's write data to every read
port. Its map is given below.

=========  ========================================================
Entries    Contents
=========  ========================================================
0 to 15    segment-gain gradients G[0] to G[15]
16         envelope-delay gradient
17         RF-path delay gradient
18 to 25   segment gains, entry 18+i holds g[2i] in bits 15:0 and
           g[2i+1] in bits 31:16
26         envelope delay integrator E (bits 13:0)
27         RF-path delay integrator R (bits 15:0)
28         gain step mu_g (bits 31:16) and delay step mu_d (15:0)
29         target gain gt (bits 15:0)
30         iteration count
31         status (bit 0 accumulator saturated in the loop, bit 1 E
           clamped, bit 2 R clamped)
=========  ========================================================

The register file is not reset. Its entries are defined by the load phase
of the first iteration after ``rst_n`` (section 5.4).

5.4 Iteration schedule
----------------------

An iteration runs the phases below in order. Cycle counts are for the RTL
as built and are checked by the testbench (FIGURE iteration_cycles).

1. Load. Entries 0 to 17 are cleared and entries 28 and 29 are loaded from
   the configuration. On the first iteration after ``rst_n``, and on any
   iteration started with CONTROL.seed set, entries 18 to 25 are set to
   unity gains, entry 26 to ENV_DELAY, entry 27 to FB_DELAY, and entries
   30 and 31 to 0.
2. Sample loop, 2,048 samples as in section 5.2.
3. Update (section 5.5).
4. Table rewrite (section 5.6) into the shadow macro.
5. The new set is marked pending.

Entry 31's bit 0 is set whenever an accumulate in the loop saturates.
Gradients are left in entries 0 to 17 after the iteration for readback.

5.5 Update
----------

With ``gnG(x) = sat16(rnd(x, 9))`` and ``gnD(x) = sat16(rnd(x, 5))``:

* for each segment ``k``: ``g[k] = sat16(g[k] - rnd(mu_g * gnG(G[k]), 15))``;
* ``E = sat(E + rnd(mu_d * gnD(G[16]), 15), 0, 16383)``;
* ``R = sat(R - rnd(mu_d * gnD(G[17]), 15), 3073, 64512)``;
* entry 30 increments.

The new set follows from the integrators:

* envelope: ``D = E >> 10``, ``m = E & 1023``;
* feedback: ``Dfb = (R + 1023) >> 10`` (4 to 63),
  ``m_fb = (Dfb << 10) - R``;
* the weights of section 3.6 for ``m`` and ``m_fb``.

Feedback slot ``n`` then holds the feedback at ``R/1024 - 1`` samples after
feedback number ``Nr + n``, so the RF-path delay grows with ``R``. The
signs of both delay steps move each estimate toward the true delay in the
reference model's two-tone plant. The total shift from correlation to gain
step (12 + 9) puts the fastest mode of the two-tone gain loop at a loop
gain of 1.5 with ``mu_g = 32767``, which is below the stability limit of 2
over the whole range of the step.

5.6 Table rewrite
-----------------

The base curve has 17 breakpoints ``B[0]`` to ``B[16]`` (U16) in the
configuration. For ``k`` from 0 to 256, with ``j = k >> 4``:

* ``base(k) = B[j] + rnd((B[j+1] - B[j]) * (k & 15), 4)`` for ``k < 256``,
  and ``base(256) = B[16]``;
* ``value(k) = satu16(rnd(g[min(j, 15)] * base(k), 14))``;

and for ``k`` from 0 to 255 the shadow word is
``{sat16(value(k+1) - value(k)), value(k)}``. One word is written a cycle.
With unity gains the rewrite reproduces the interpolated base curve bit
for bit.

5.7 Cycle budget
----------------

The budget per phase is given below for each allowed LANES. The limit is
32,768 / LANES cycles.

=============================  =======  =======  =======
Phase                          LANES=3  LANES=4  LANES=6
=============================  =======  =======  =======
Load                           40       40       40
Sample loop                    8,210    6,160    4,110
Update                         60       50       40
Table rewrite                  270      270      270
Limit                          10,922   8,192    5,461
=============================  =======  =======  =======

5.8 Step sizes with a multitone reference
-----------------------------------------

The loop gain of a loop is the fraction of its error that one iteration
removes, and it is proportional to the step. The weighting filter couples
neighbouring segments, so the gain loop is described by the modes of its
16 by 16 loop-gain matrix. The matrix is found from the model by raising
one segment's plant gain by 5% for one iteration at a time. At
``mu_g = 32768`` the fastest mode has a loop gain of 1.50 with the
two-tone reference, as in section 5.5, and 0.113 with the multitone
reference. The multitone has ten tones spaced 1 MHz apart from 4.5 MHz
below to 4.5 MHz above the carrier, with random phases and a peak of 0.9
of full scale.

The step is the largest programmable value at which the fastest mode's
loop gain is at most 1, so that no mode overshoots and the stability
limit of 2 is not approached:

``mu = min(32767, 32768 / L)``

where ``L`` is the loop gain of the fastest mode at a step of 32768. For a
delay loop ``L`` is the step that ``gnD`` of its first gradient gives per
code of delay error. With the multitone reference ``L`` is 0.033 for the
RF-path delay at 0.5 sample and 0.010 to 0.016 for the envelope delay at
1 sample.
The rule therefore gives the top of both fields, ``mu_g = mu_d = 32767``.
Below the top the iteration count grows as the inverse of the step. The
product of step and iteration count is about 460,000 for the gain loop and
820,000 for the RF-path delay loop.

The iteration counts at ``mu_g = mu_d = 32767`` are listed below for the
starting errors of the model's tests. A loop has converged when it has
moved toward its target in every iteration without overshoot and, for the
gain loop, half of its error is removed, or, for a delay loop, it is
within 256 (a quarter sample) of the true delay and stays there. The
tests run each loop for the number of iterations in the last column.

=================  ==============================  ===========  ==========
Loop               Starting error                  Converged    Tested in
=================  ==============================  ===========  ==========
segment gain g[8]  plant gain 1.05 in segment 8,   14           16
                   780 codes
RF-path delay R    +512 and -512 (0.5 sample)      25           28
envelope delay E   +1024 and -1024 (1 sample)      not in 200   not tested
=================  ==============================  ===========  ==========

No programmable step makes any of the three loops converge within 10
iterations. After 10 iterations at the top step the errors are 455 of 780
gain codes, 376 of 512 and 951 of 1024.

The multitone spreads its samples over more segments than the two-tone,
at a lower mean power, so segment 8's own loop gain at ``mu_g = 32768`` is
0.056 against 0.421. The two-tone's speed would need a step 13 times the
top of the field.

The RF-path delay gradient before narrowing is about 8 times smaller than
the two-tone's at the same error, because the multitone's difference
``dr`` is smaller. Operation 12 rounds each product by 16 bits before it
accumulates. With the multitone 78% of the 2,048 products round to 0 at
0.5 sample and 91% at 0.25 sample, so the accumulated gradient loses 37%
of its value at 0.5 sample, 55% at 0.25 sample and 89 to 95% at 0.125
sample. The loop therefore slows as it closes, from 17 codes an iteration
at 0.5 sample to 6 at 0.25 sample.

The envelope-delay loop does not converge with the multitone at any
programmable step. The model's plant reduces the PA gain only where the
supply falls below the needed envelope less its 2% headroom. With the
multitone no sample of a capture is limited for delay errors up to 304
(0.30 sample), against 104 for the two-tone, so within the band of 256
``G[16]`` carries no information on the error. At 1 sample ``G[16]`` is
332 and -520 against 26,098 and -31,734 for the two-tone. At 0.5 sample
it is 37 and -131, which moves ``E`` by 1 to 4 codes an iteration. At the
top step ``E`` stops moving 537 codes below and 361 codes above the true
delay, and is still there after 200 iterations.

The figures in this section are printed by ``model/step_study.py``. The
gain and RF-path loops at the top step are tested in
``model/test_model.py`` (class MultitoneTopStep).

6 Pending set and swap
======================

A set consists of the shadow table, ``D`` and its weights, and ``Dfb`` and
its weights. A set becomes pending in one of two ways:

* an iteration ends (section 5.4);
* the ring issues MARK_PENDING. The sequencer then copies ENV_DELAY and
  FB_DELAY into entries 26 and 27, forms the set from them as in section
  5.5, and marks it pending with the shadow table as the ring wrote it.

A pending set swaps in at the next capture boundary. While a set is
pending, ring table writes are answered busy, so a table that is waiting
never changes. TABLE_WRITE and MARK_PENDING are also answered busy while a
capture is armed or recording with CONTROL.adapt_enable set, because its
iteration will rewrite the shadow table. Taken there with
CONTROL.adapt_enable clear, they keep the shadow table for the ring, and
the capture starts no iteration (section 4.3). The ring request WITHDRAW
drops the pending set; the shadow table then takes ring writes again.
MARK_PENDING while an iteration runs, or while a set is already pending,
is answered busy.

7 Control ring and crossings
============================

7.1 Ring
--------

The ring is a 16-bit, one-flit-a-cycle register ring on ``ring_clk``. Each
node registers every flit once and nothing waits, so a node adds one cycle
of latency. A packet is a header followed by two data flits, with
``ring_in_valid`` high on all three. Packets are separated by at least one
cycle of low valid. The header is given below.

=======  =========  ===============================================
Bits     Field      Values
=======  =========  ===============================================
15:14    command    0 write, 1 read, 2 write answer, 3 read answer
13:8     node       matched against ``ring_node_id``
7:0      address    register address (doc/interface.rst)
=======  =========  ===============================================

A node forwards every flit. A write or read whose node field matches is
answered in place: the node changes the command to 2 or 3 as the header
passes. For a read, it replaces the two data flits with the register's
bits 31:16 and 15:0. A write's data flits carry bits 31:16 and then 15:0.
The node performs the write once both have arrived and replaces them with
the 32-bit write status in the same order (bit 0 busy, bit 1 error, other
bits 0), so the first answer flit is 0. Other packets pass unchanged.

Low valid ends a packet. A packet cut short by low valid has no effect.
Its flits leave as a whole packet's would up to the cut, so a packet for
the node carries the answer command in its header. A fourth consecutive
valid flit, and every flit after it until valid is low, is forwarded and
not decoded. After ``ring_rst_n`` a node neither decodes nor forwards
flits until it has seen valid low for one cycle, the last cycle of the
reset included. A reset that ends inside a packet therefore cannot take a
data flit for a header, while a packet that starts in the first cycle
after the reset is taken. ``ring_out_data`` reads 0 while
``ring_out_valid`` is low.

7.2 Configuration crossing
--------------------------

Configuration lives in ``ring_regs`` in the ring domain. The core works
from its own copy. Whenever a configuration register is written, the ring
side sends the whole configuration bundle through ``cdc_bundle``: it holds
the bundle, flips a request toggle and waits for the core's acknowledge
toggle; a write during a transfer is sent by a new transfer after it. The
core copies the bundle two ``clk`` cycles after it sees the toggle change,
which is well after the data settled, and returns the acknowledge.

7.3 Request crossing and split transactions
-------------------------------------------

Every access to a core resource (TRIGGER, MARK_PENDING, WITHDRAW,
TABLE_WRITE, TABLE_READ, CAPTURE_READ, REGFILE_READ) is a split
transaction. A ring write to REQUEST starts it: the ring side holds the
request word and REQ_DATA, sets REQ_STATUS.open and flips the request
toggle. The core performs the access and returns its result words with a
flip of the answer toggle. The ring side then loads RESP0 to RESP3 and
REQ_STATUS.done (or .error), and clears .open. A later ring read collects
them. A write to REQUEST while .open is set is answered busy and changes
nothing.

Core status (STATUS) crosses the other way as a second bundle, sent again
whenever it changes and the previous transfer has been acknowledged.

7.4 Resets
----------

Each raw reset passes through ``reset_sync`` in its own domain and then
acts synchronously. Each side also receives the other side's reset as a
synchronized level. The outcome of each reset alone is given below.

``rst_n`` alone:

* Clears the core's control state: port registers' valid bits, the set,
  mark and live bits, the sample counters, the delay line and Farrow
  histories, capture, sequencer, pending flags and triggers, and the core's
  copy of the configuration (to reset values). Table macros, capture
  macros and the register file keep their contents.
* The ring side, on seeing the core reset, closes an open request with
  REQ_STATUS.error, abandons a bundle transfer in either direction, and
  answers every new request with error until the core reset has ended.
  When it ends, the ring side sends the whole configuration again.
* A bundle loads its held word only when a transfer starts outside reset,
  so the status word that the ring side may still be copying when the core
  reset asserts does not change under the copy.
* ``env_valid`` stays low and ``env_data`` 0 until the first swap after the
  reset (section 3.1).

``ring_rst_n`` alone:

* Clears ``ring_regs`` to reset values and re-frames every node
  (section 7.1). An open request is abandoned. The core sends its status
  again when the ring reset ends, so STATUS reads 0 only until that
  transfer arrives.
* The core keeps running on its last copied configuration. While it sees
  the ring reset, it reloads its last-seen copies of every toggle from the
  synchronizers, so the reset creates no trigger, request or copy, and an
  answer in flight is dropped.
* A ring write to REQUEST in the first cycle after the reset ends is taken
  as a new request.

The logic of a domain leaves reset at the second edge of its clock after
the raw reset rises, so the first cycle after the reset ends is the one
that ends at the third edge. The ring side learns that the core reset has
ended two to three ``ring_clk`` cycles later, and answers requests in that
window with error.

Both resets are held for at least 8 ``ring_clk`` cycles (80 ns), which
covers the two-stage reset synchronizers and the two-stage level
synchronizers into the other domain with margin. Shorter pulses are not
supported. The testbench applies them at exactly that length.

8 Clocks, scan and clock gates
==============================

``clk`` clocks 10,088 flip-flops and all seven macros, and ``ring_clk``
clocks 1,052 flip-flops in the ring node, ``ring_regs`` and the ring side
of the crossings (11,140 in all, counted on the scan chains at LANES = 3).
Only control state is reset, synchronously, because ASAP7 scan flip-flops
have no asynchronous reset.

Scan is full. Every flip-flop becomes a scan flip-flop (SDFH) after
synthesis, stitched by placement into eight chains on ``clk`` and one on
``ring_clk`` (``scan_in[8:0]``, ``scan_out[8:0]``, chain 8 on ``ring_clk``).
In shift mode both clocks run at 100 MHz with ``scan_en`` at 1.

``clock_gate`` maps to ICGx1_ASAP7_75t_L with its test enable on
``scan_en``, so every gate is open in shift mode. The gates are listed
in the following table.

=========================  ======  ==========================================
Gate                       Count   Enable
=========================  ======  ==========================================
Lane                       LANES   lane enable from the sequencer, or reset
Capture stream packing     5       stream take, or reset
and queues
sample_fetch pipeline      1       record queue advance, or reset
Macro                      7       registered cover of the macro's ``ce_in``
Register-file entry        32      write hit on the entry by any lane
=========================  ======  ==========================================

The synchronized reset is ORed into every gate enable of a unit with reset
state, so that the reset reaches flip-flops behind a closed gate. The
register-file entries are not reset and keep their contents through
``rst_n``, so their gates take no reset term.

Each macro keeps ``ce_in`` as its exact select, so it sees ``ce_in``,
``we_in``, the address and the write data in the same cycles with or
without its gate. The gate enable is formed from registers only, one
cycle ahead of the edge that it passes, and covers every cycle in which
``ce_in`` can be high:

- the capture macros: a pending write of the macro, a sample_fetch word
  request that selects it, and a ring capture read that selects it,
- TABLE_A and TABLE_B: the magnitude stage's valid with its set bit
  selecting the table, a rewrite write, and a table request from the ring.
  A rewrite or a request opens both tables' gates, since the shadow set
  can flip with the swap in the same cycle.

The gate may be open in a few more cycles than ``ce_in``. Each macro
wrapper asserts that ``ce_in`` is never high while its gate enable is low
and that the enable is known after reset.

9 Floorplan
===========

The floorplan is written in ``flow/`` and described with its derived sizes
in doc/integration.rst.
