==========================================
Tool variant of the packet buffer
==========================================

1 Runs
======

The tool variant was started three times on the full packet buffer, from the branch
point that was current at 09:00 on the day of the runs (stamp 209b913a of the place
stage, functional periods 1.5 ns and 1.25 ns). That branch point was replaced later
the same day when the stock flow's constraints changed, so none of the figures below
can be compared with a base run, and no run reached detailed routing. Table 1 lists
the runs.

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
   ===== ====================== ==================================================================

The hold pass of run 1 was repeated by hand on that run's global-route database with
the runtime fix in place. It finished clean and added 101 delay cells.

2 Figures
=========

The stitcher's own figures from runs 1 and 3 (identical up to the recheck) are given
in Table 2. They come from its reports, not from signoff.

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
