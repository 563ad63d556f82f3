==========================================
Tool variant of the packet buffer
==========================================

1 Runs
======

The tool variant was started five times on the full packet buffer. The first three
ran from the frozen branch point (stamp 209b913a of the place stage, functional
periods 1.5 ns and 1.25 ns) and stopped before detailed routing. The fourth ran from a
trial branch point with changed flow constraints, which were then reverted, and was
stopped in detailed routing. The fifth ran from the frozen branch point to the final
database (section 3). Table 1 lists the stopped runs.

.. table:: Table 1. Runs

   ===== ====================== ==================================================================
   Run   Stopped at             Cause and fix
   ===== ====================== ==================================================================
   1     hold pass              ``recheck --hold-only`` stopped with SS-110: a scan input sat behind
                                a delay cell of the post-tree recheck, and the change-list runtime
                                refused every dont-touch instance. The runtime now lets a stage
                                wire through the tool's own cells (``scanstitch_*``).
   2     post-tree repair       The repair SDC of the tool variant listed all 7,243 scan-flop data
                                pins in one exception. OpenSTA printed that list into every timing
                                tag, and repair had made no progress after 35 minutes (a stack
                                sample showed ``sortByPathName`` under ``Tag::to_string``). The
                                exception now names the shift clocks instead of the pins.
   3     global routing         Stopped by hand when the branch point was rebuilt.
   4     detailed routing       Stopped by hand: it had started from the trial branch point.
   ===== ====================== ==================================================================

The hold pass of run 1 was repeated by hand on that run's global-route database with
the runtime fix in place. It finished clean and added 101 delay cells.

2 Figures
=========

The stitcher's own figures from runs 1 and 3 (identical up to the recheck, as are
to those of run 5) are given in Table 2. They come from its reports, not from signoff.

.. table:: Table 2. Stitcher figures on the full packet buffer

   ================================== ==========================================
   Figure                             Value
   ================================== ==========================================
   chain elements                     7,243 in 16 chains of 452 or 453
   groups (root and edge)             6
   lockup latches                     4
   cells added at plan                4 latches, 3 delay cells (scan-in port hold)
   shift hold at placement, fast      +1 ps worst, no violation
   cells added by recheck             2,738 delay cells (HB1xp67, 160 um2)
   cells added by the hold pass       101 delay cells
   run time, plan                     134 s
   run time, recheck                  307 s (59 s of it reordering)
   run time, hold pass                175 s
   ================================== ==========================================

Before its fixes, the recheck timed the shift mode on the built tree with these hold
slacks at the fast corner:

.. code-block:: text

   scan inputs 7247   below guard band (15 ps) 2656   below 5 ps 471   below 0 227
   percentiles  1%: -9.0 ps   10%: 7.7 ps   25%: 13.4 ps   50%: 16.7 ps   75%: 17.7 ps

Reordering moved 15 to 28 flops in most floating sections but cleared only 68 of the
2,656 inputs below the guard band. The median link has 16.7 ps of hold slack, so the
15 ps guard band, and not the tree's skew, sets most of the delay cells. The guard band
is to be calibrated from the first routed run (specification, section 8.2).

3 Run on the frozen branch point
================================

A fifth run started from the frozen branch point of the base in runs/baseline.rst
(stamp 209b913a) and reached the final database. Table 3 gives what was measured on
it by the project's measurement scripts, against the routed base of the same branch
point.

.. table:: Table 3. Full-size tool variant against base

   ================================== ===================== =====================
   Figure                             Tool                  Base
   ================================== ===================== =====================
   chains, flops                      452 to 453            26 to 573
   chains against the SCANDEF         16 match              16 match
   lockup structural check            pass, 4 latches       3 rising-to-falling links
   routed scan path, um               17,485.0              20,749.1
   routed scan nets, um               31,552.5              35,123.7
   design area, um2 (OpenROAD)        11,191                11,304
   cells added by the stitcher        2,844                 none
   stitcher run time, s               575                   none
   ================================== ===================== =====================

The scan path is 0.843 and the scan nets 0.898 of base. The stitcher added 4 lockup
latches and 3 delay cells at placement, 2,738 delay cells after the tree (257
reorder moves) and 99 in the hold pass, and left no scan input open. The design area
is 1% below base, because base's own repair put more hold buffers on its shift paths.

Capture-mode equivalence of the tool's final netlist with the unstitched branch-point
netlist was proved by ``measure/capture_equiv.py`` (7,359 flops compared, 4 lockup
latches and 2,863 scan-only cells removed first). Signoff timing of the tool variant
gave the figures of Table 4, in ns, against base.

.. table:: Table 4. Signoff timing of the full-size tool variant

   ======================= ============ ============
   Figure                  Tool         Base
   ======================= ============ ============
   functional setup, SS    +0.007       +0.016
   functional hold, FF     +0.007       +0.004
   shift setup, SS         +0.771       +0.808
   shift hold, SS          -0.085       +0.007
   shift hold, TT          -0.068       -0.012
   shift hold, FF          -0.060       -0.024
   ======================= ============ ============

The worst shift hold path runs from ``u_p0.u_reset_sync.data_out`` into the first
stage of ``u_p0.u_reset_to_core_sync``, a storage element that is not on a chain, as
on the reduced block: 28, 32 and 142 endpoints miss at SS, TT and FF. The shift
simulation of the 47,000-cell netlist had not finished building at the time of this
record.
