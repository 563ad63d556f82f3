==========================================
Post-tree reordering on the packet buffer
==========================================

1 Cause and fix
===============

In run 8 of the tool variant (run record of the tool variant, section 4), 2,648 of the
7,247 scan inputs of the full packet buffer lay below the 15 ps hold guard band after
clock-tree synthesis, 217 of them below zero. The recheck reordered four sections with
68 moves, cleared 13 inputs and added 2,659 delay cells. Two faults kept the reordering
that small. Its hold model took one median offset between the measured hold slack and
the fast corner's clock latencies, which ignores the reconvergence credit of a pair
(about 34 ps at the fast corner for two flops on one leaf buffer, against a guard band
of 15 ps) and the other corners. It also passed over any section with a cell on one of
its links, and the first link of every chain carries the buffer of its scan-in port, so
13 of the 20 floating sections were never tried.

The recheck now predicts each candidate link from the timer's own figures at every
corner (specification, section 7.5): the launcher's scan-output arrival, the load and
wire delay of the new link, the receiver's hold required time, and the credit at the
deepest clock-tree pin that the two capturing clock paths share. A link with cells, or
one that meets a port, a latch or a half-cycle crossing, keeps its place and splits the
section into runs that are ordered alone.

2 Runs
======

The recheck was run four times on run 8's tree database, which is the database that
run 8's recheck read (the tool variant passes ``4_1_cts.odb`` and the plan's SCANDEF to
it, and the stage stamps and the sessions' jobs name the same file). Both files were
copied from the build of run 8, and the database was checked byte for byte (SHA-256
3fb7922b). Each run had four OpenROAD sessions side by side at most. The first pair
ran at commits efcaeb7 and 65dde98 with the slow and fast corners of the DFT spec, as
run 8 had. The second pair ran at commit 1369148, after the typical corner joined the
DFT spec and the sessions' SDC reading changed, with all three corners. The commands
were, with ``--no-reorder`` added for the runs without reordering:

.. code-block:: text

   bin/scanstitch recheck --spec tests/cases/packet_buffer/dft/packet_buffer.toml \
       --db 4_1_cts.odb --scandef plan/packet_buffer.scandef --out OUT --jobs 4

The counts below the guard band are the worst hold slack of each scan input over the
corners, read from the sessions' results before reordering and after the kept order
was timed. ``flow/recheck_figures.py`` reads them, with the other figures of Table 1,
from the five output folders (run 8's recheck and the four runs) and wrote
runs/packet_buffer-reorder.figures.json.

3 Results
=========

Table 1 compares the two runs of each pair with run 8's own recheck. The three-corner
runs gave the same figures as the two-corner runs in every row but run time, because
the fast corner sets every miss (the typical corner's worst shift hold was +18.2 ps with
reordering and +19.2 ps without).

.. table:: Table 1. Recheck on run 8's tree database, with and without reordering

   ======================================== ================ ================ ==================
   Figure                                   Run 8            Without          With reordering
   ======================================== ================ ================ ==================
   scan inputs below 15 ps after the tree   2,648            2,648            2,648
   of them below zero                       217              217              217
   moves                                    68               0                681
   below 15 ps after reordering             2,635            2,648            2,148
   of them below zero                       217              217              188
   inputs cleared (gross)                   112              0                799
   inputs that reordering took below 15 ps  99               0                299
   delay cells added                        2,659            2,672            2,168
   HB1 / HB2 / HB3 / HB4 cells              not recorded     2,424 / 148 /    1,947 / 128 /
                                                             52 / 48          46 / 47
   estimated scan wire, um                  15,138.2         15,062.8         15,499.3 (+2.9%)
   worst shift hold after recheck, fast     +15.0 ps         +15.0 ps         +15.0 ps
   functional setup WNS, slow               +5.5 ps          +5.5 ps          +5.5 ps
   recheck run time, two corners            252 s            237 s            373 s
   recheck run time, three corners          not run          271 s            481 s
   ======================================== ================ ================ ==================

Reordering cleared a net 500 inputs and saved 504 delay cells (19%) for 437 um of
estimated scan wire. The moves in 19 sections were kept. Those of chain8_s0, the port 0
egress stage, cost functional setup through a scan output and were undone, as the
functional rule requires:

.. code-block:: text

   Added cells: 2168 delay.
   Reordered sections:
     chain0_s0: 30 moves, 22 links cleared by the model
     ...
     chain8_s0: 0 moves (kept its order, since the new one cost functional setup)
     model against the timer on 2421 new links: mean error -0.0 ps, worst optimism 4.1 ps,
     47 predicted clear but below the guard band

The model's slack of the 2,421 new links, set against the timer's once the new order
was timed, was within 1 ps for 97.6% of them and within 2 ps for 99.4%, with the
worst errors 4.1 ps optimistic and 7.2 ps pessimistic. The model cleared 545 links
where the timer found 500, because 47 links predicted just above the guard band came
out just below it, and a few went the other way. The fitted load of the scan wire on the launcher's clock-to-output was
0.54 ps/um at the fast corner and 1.2 ps/um at the slow one, against a wire delay of
about 0.04 ps/um.

Of the 2,141 links between two flops still below the guard band, 642 join two flops
on one leaf buffer. Those have no skew to trade (median slack 13.8 ps), so only a delay cell serves them.
The other 1,499 cross from one leaf to another (median 9.2 ps), and reordering them
would cost more wire than the bound allows. The same search on the same figures, with
the bound raised from 3% to 10% and to 25% of each section's wire, cleared 704 and
1,051 links by the model for 1,461 and 3,636 um. These were not timed. Run 8's routed
scan path stood at 0.822 of base, against the limit of 1.05, so the bound is a choice
between wire and cells rather than a limit of bar 3.

4 Failed or unchecked
=====================

- None of these databases was routed. Bar 2 and bar 3 are judged on routed and
  extracted runs, so the saving in cells and the cost in wire are estimates until a
  full run of the tool variant includes this change.
- A trial run before commit 65dde98 predicted two links up to 39 ps wrong. Both
  ran into the first flop of a section behind a half-cycle crossing, whose required time
  the model had taken with no credit, where the timer took one. Such a flop now keeps
  its place. That run's figures are not in Table 1.
- The with-reordering run of the first pair was made before the commit that counts an
  unpredictable pair as a miss. The reorder at commit 1369148 gave the same link edits on
  that run's own session figures, and its three-corner run gave the same figures.
- Run time rose by 2 to 3.5 minutes, for the link figures and the timing of the new
  order in both modes. Run 8's recheck had five sessions side by side, these four, and
  the machine carried other flow runs, so the times compare only roughly.
- The tiny block's test of a swap (``test_tiny_link_figures_predict_a_swap``) has no
  built tree, so it does not exercise the reconvergence credit. The synthetic unit
  tests do.
