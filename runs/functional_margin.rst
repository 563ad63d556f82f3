=====================================
Functional margin and the plan trials
=====================================

1 Runs
======

The margin of the functional slack rule was measured on the full packet buffer's base,
read-only: its stitched placement (the base variant's ``3_place.odb``) timed on
placement parasitics with ideal clocks, one corner to an OpenROAD session, against
signoff's per-endpoint slacks of the same run (``timing/func``). The command was
``flow/functional_margin.py`` with the corners slow=SS, typical=TT and fast=FF, which
``make record-packet_buffer-margin`` repeats on a rebuilt base. Its figures are in
``runs/packet_buffer-base.margin.json``.

The rule was then tried with ``plan`` on the reduced block's branch point, rebuilt in
the work tree with ``make flow-packet_buffer_small-place`` at three threads, with the
reduced block's DFT spec (three corners) and two variants of it. Neither the full
block's plan nor any routed run was made with the new rule.

2 Margin
========

The placement and extracted figures of base are given in Table 1. The excess of an
endpoint is its drop from placement to extraction less the drop of the worst slack,
taken over the 20 worst endpoints of either side.

.. table:: Table 1. Worst slack and largest excess drop, full packet buffer, base

   ======= =============== =============== =================== =========================
   Corner  placement, ps   extracted, ps   largest excess, ps  endpoint
   ======= =============== =============== =================== =========================
   SS      +25.6           +16.3           42.0                p1_out_data[5]
   TT      +91.9           +75.1           27.1                p1_out_data[5]
   FF      +129.8          +108.6          17.7                p1_out_data[5]
   ======= =============== =============== =================== =========================

The margin is 45 ps. Two endpoints launched by the divided core clock's pacer
register (u_core.g_pace[1].u_pacer.credit[4]) drop by 375 ps (a clock gate's enable)
and 321 ps (an SRAM address) at SS, because ideal clocks give the generated clock none
of its divider's latency. They were set aside. Taken in, they would have called for a
margin of 370 ps.

3 Plan on the reduced block
===========================

Table 2 gives the plan-time functional WNS with the rule at three settings. The
unstitched design's WNS is +92.9, +135.4 and +159.2 ps (SS, TT, FF), and the stitch
without fixes gives +80.7, +126.8 and +153.9 ps.

.. table:: Table 2. Plan of the reduced block, functional WNS after the fixes

   ====================================== =========== =============================== ==============
   Setting                                isolations  WNS SS / TT / FF, ps            band losses
   ====================================== =========== =============================== ==============
   margin 0                               89          +87.4 / +131.6 / +156.3         9
   margin 45 ps (DFT spec)                109         +87.4 / +131.6 / +156.3         114
   margin 45 ps, HB1xp67 as first buffer  118         +89.6 / +133.2 / +157.5         114
   ====================================== =========== =============================== ==============

The worst endpoint in every case is the output path of port 0's out_valid flop. Its
plain scan load costs it 8.0 ps at SS, and an isolation buffer beside the driver gets
back 2.5 ps of that, since the buffer's own input (0.52 fF) stays on the net. With
HB1xp67 (0.30 fF) as the isolating cell the loss is 3.3 ps. At a margin of 0 the band
still catches that endpoint, because it is the worst one, so the margin changes the
WNS here not at all and adds 20 isolations on endpoints further up. Shift setup stayed
above +0.90 ns and no scan input was left open in any of the three.

4 Not run
=========

The full block's plan, recheck and hold pass with the rule, and any routed or signed-off
run with it, are still to be made. The rule's effect on bar 4 is therefore not known.
The HB1xp67 trial changed only a copy of the DFT spec. The stitcher does not choose
its isolating cell by input capacitance.

Rebuilt base
============

``make record-packet_buffer-margin`` was run again on the base rebuilt with the
repair in scene sessions (baseline record, section 9). The script wrote a margin of
0.560 ns, from paths of port 0's ingress FIFO words into the data SRAMs' write data
that the repair lengthened with six hold cells each after placement. Set aside as the
divided clock's paths are, the largest excess is 35.7 ps at p1_out_valid, so the
margin stays at 45 ps (specification, section 8.3).

The script now sets such paths aside by rule. It reads each worst endpoint's extracted
setup path on the routed database with signoff's parasitics and constraints
(``flow/path_cells.tcl``), and sets the endpoint aside when that path holds a delay cell
of the DFT spec that the placed database does not have. Run on the same base with
``make record-packet_buffer-margin``, it set aside 16 SRAM write-data endpoints at the
slow corner, each behind six HB4xp67 cells added by the repair, and none at the
typical or fast corner. The largest excess is 35.7 ps at SS (p1_out_valid), 21.8 ps at
TT and 13.3 ps at FF, so the script writes 0.040 ns, the figure found by hand, and the
DFT spec keeps 45 ps.
