.. ------------------------------------------------------------------
.. interface.rst
.. Texel-ETA ports, registers and access outcomes
.. ------------------------------------------------------------------

==================================
Texel-ETA ports and registers
==================================

1 Ports
=======

Every functional port is registered in a flip-flop next to its pin. The
ports are listed below. Input budgets are the external delay after the
launching clock edge, output budgets the external delay before the
capturing edge.

==================  ===  ====  =========  =====  ===========================
Port                Dir  Bits  Clock      Edge   Budget
==================  ===  ====  =========  =====  ===========================
ref_i, ref_q        in   16    clk        west   423 ps input
ref_valid           in   1     clk        west   423 ps input
fb_i, fb_q          in   12    clk        west   470 ps input
fb_valid            in   1     clk        west   470 ps input
env_data            out  16    clk        east   612 ps output, 10 fF
env_valid           out  1     clk        east   612 ps output, 10 fF
env_frame_sync      in   1     clk        east   612 ps input
ring_in_valid       in   1     ring_clk   south  50% of the ring period
ring_in_data        in   16    ring_clk   south  50% of the ring period
ring_out_valid      out  1     ring_clk   south  50% of the ring period
ring_out_data       out  16    ring_clk   south  50% of the ring period
ring_node_id        in   6     ring_clk   south  static strap
clk                 in   1                south  941 ps
ring_clk            in   1                south  10 ns
rst_n               in   1                south  asynchronous, active low
ring_rst_n          in   1                south  asynchronous, active low
scan_en             in   1                south  0 in func, 1 in shift
scan_in             in   9     (chain)    south  50% of the shift period
scan_out            out  9     (chain)    south  50% of the shift period
==================  ===  ====  =========  =====  ===========================

Inputs are driven by BUFx4_ASAP7_75t_L. Outputs see 4 fF except
``env_data`` and ``env_valid``. ``env_data`` reads 0 while ``env_valid`` is
low, and ``ring_out_data`` reads 0 while ``ring_out_valid`` is low.
``scan_in[7:0]`` and ``scan_out[7:0]`` belong to chains on ``clk``,
``scan_in[8]`` and ``scan_out[8]`` to the chain on ``ring_clk``. Before
stitching, the RTL leaves ``scan_in`` unread and drives ``scan_out`` low.

Timing at the ports, counted in ``clk`` edges:

* with ``D = 0`` and ``mu = 0``, a reference sample sampled at edge ``k``
  with ``ref_valid`` high appears at ``env_data`` in the output slot of the
  next valid sample, after edge ``j + 23`` when that sample is sampled at
  edge ``j`` (``k + 24`` at full rate, sections 3.5 and 3.7 of the
  specification);
* an ``env_frame_sync`` pulse sampled at edge ``k`` makes the first valid
  reference sample sampled at edge ``k`` or later the boundary sample,
  when a capture is armed and frame alignment is on.

2 Registers
===========

Registers are 32 bits wide and addressed by the ring header's address
field. Reset values apply after ``ring_rst_n``. Writes to a read-only or
unmapped address are answered with the error bit and change nothing.
Reads of an unmapped address return 0. The register map is given below.

=======  ================  ====  ==========  ===========================================
Address  Name              Type  Reset       Contents
=======  ================  ====  ==========  ===========================================
0x00     ID                RO    0x7E7A01LL  bits 7:0 LANES
0x01     CONTROL           RW    0           bit 0 frame_align, bit 1 adapt_enable,
                                             bit 2 seed
0x02     ENV_DELAY         RW    0           bits 13:0 E (D = E[13:10], m = E[9:0])
0x03     FB_DELAY          RW    4096        bits 15:0 R
0x04     STEPS             RW    0           bits 31:16 mu_g, bits 15:0 mu_d
0x05     TARGET_GAIN       RW    16384       bits 15:0 gt
0x10-20  BASE0 to BASE16   RW    0           bits 15:0 breakpoint B[k]
0x30     REQUEST           RW    0           bits 31:28 op, 23:16 select, 7:0 address
0x31     REQ_DATA          RW    0           write data for TABLE_WRITE
0x32     REQ_STATUS        RO    0           bit 0 open, 1 done, 2 error, 3 busy
0x34-37  RESP0 to RESP3    RO    0           result bits 31:0 to 127:96
0x40     STATUS            RO    0           see below
0x41     ITERATIONS        RO    0           bits 15:0 iterations since rst_n
0x42     ITER_CYCLES       RO    0           bits 15:0 cycles of the last iteration
=======  ================  ====  ==========  ===========================================

The configuration bundle holds CONTROL, ENV_DELAY, FB_DELAY, STEPS,
TARGET_GAIN and BASE0 to BASE16. The core clamps its copy of FB_DELAY to
3073 to 64512, so entry 27 and every set take the clamped value. Unused
bits read 0.

STATUS is the core's status as last received by the ring side, except bit
16, which is the ring side's own view. Its fields are given below.

=====  ==============  ========================================================
Bits   Name            Meaning
=====  ==============  ========================================================
0      capturing       a capture is armed or recording
1      adapting        an iteration or a MARK_PENDING set-up is running
2      pending         a set is pending
3      live            a set has been swapped in since rst_n
4      trigger_held    a trigger waits for the running capture or iteration
5      capture_done    a complete capture is in the macros
6      set             the set bit at the input register (1: TABLE_B active)
7      capture_error   the capture that started at the last boundary was
                       abandoned on a queue overflow, or its feedback
                       numbering was broken (specification section 4)
15:8   dropped         triggers dropped since rst_n, saturating at 255
16     core_reset      the core is in reset
=====  ==============  ========================================================

3 Requests
==========

A write to REQUEST starts a split transaction (specification section
7.3). The request codes are given below.

==  ============  ======  ========  ==========================================
Op  Name          Select  Address   Result
==  ============  ======  ========  ==========================================
1   TRIGGER       -       -         done when armed, held or dropped
2   MARK_PENDING  -       -         done when the set is pending
3   WITHDRAW      -       -         done; drops a pending set if there is one
4   TABLE_WRITE   -       entry     writes REQ_DATA to the shadow table
5   TABLE_READ    -       entry     RESP0 = shadow table word
6   CAPTURE_READ  macro   word      RESP0 to RESP3 = 128-bit word
7   REGFILE_READ  -       entry     RESP0 = register-file entry (bits 4:0)
==  ============  ======  ========  ==========================================

For CAPTURE_READ the select field is 0 REF0, 1 REF1, 2 FB0, 3 FB1,
4 ENVCAP. Other op codes and select values end with the error bit.
REQ_STATUS.busy reports a request that the core refused, as listed in
section 4. A refused request ends with busy alone. REQ_STATUS.done,
.error and .busy clear when the next request starts.

4 Outcomes where requests meet
==============================

The outcome wherever two requests can meet on one address or resource is
given below.

==============================================  ==================================================
Meeting                                          Outcome
==============================================  ==================================================
Two lanes write one register-file entry in       Never issued by the schedule; the higher lane wins
one cycle                                        and an assertion fires
A lane reads an entry in the cycle it is         The read returns the value being written (bypass)
written
Capture write, adaptation read and ring          Capture write first, then adaptation read, then
readback on one capture macro                    ring readback; a waiting access is served later
CAPTURE_READ during a capture                    Served between capture writes; returns the word
                                                 as it stands at the read
TABLE_WRITE or MARK_PENDING during an            Answered busy
iteration or while a set is pending
TABLE_WRITE or MARK_PENDING while a capture is   Answered busy if CONTROL.adapt_enable is set.
armed or recording                               Otherwise taken, and every capture that completes
                                                 before no capture is armed or recording starts no
                                                 iteration, even if CONTROL.adapt_enable is set by
                                                 then (specification section 4.3)
TABLE_READ or REGFILE_READ during an iteration  Answered busy
Shadow access just after a swap                  Waits until no sample in flight uses that macro
                                                 (at most 15 cycles)
Trigger during a capture or an iteration         Held as one trigger, armed when the iteration
                                                 (or, without adaptation, the capture) ends
Further triggers while one is held               Dropped and counted in STATUS.dropped
Trigger during rst_n                             Answered with error
env_frame_sync with no capture armed             Ignored
WITHDRAW with nothing pending                    Done, no effect
Any request while the core is in reset           The write to REQUEST is taken, and REQ_STATUS ends
                                                 with error
Request open when rst_n asserts                  Closed with error
Core answer when ring_rst_n asserts              Dropped; the core takes the next request normally
Write to REQUEST while a request is open         Write answered busy in its packet; nothing changes
Configuration write during a bundle transfer     Sent by the next transfer when this one ends
Ring packet cut by low valid                     No effect. The flits up to the cut leave as a whole
                                                 packet's would (specification section 7.1)
Ring reset ending inside a packet                Flits ignored and not forwarded until valid low
==============================================  ==================================================
