==========================================
Tool variant of the packet buffer
==========================================

1 Runs
======

The tool variant was started eight times on the full packet buffer, every time from
the frozen branch point (stamp 209b913a of the place stage, functional periods 1.5 ns
and 1.25 ns) apart from run 4. Runs 5 and 8 reached signoff. Table 1 lists the runs.

.. table:: Table 1. Runs

   ===== ====================== ==================================================================
   Run   Ended at               Cause and fix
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
   5     signoff                Recorded in section 2. Shift hold missed at up to 142 endpoints
                                that are not scan inputs, which no repair saw, and scan_in[8] met a
                                flop with no buffer.
   6     global routing         Stopped by hand. Its stock repair now timed the shift paths, but a
                                trial of the new endpoint fixes on run 5's global-route database
                                showed about 3,000 false shift-hold misses on port paths: the
                                stitcher's sessions read the SDC before propagating the clocks, so
                                port budgets at the clocks' mean arrival fell back to the ideal
                                edge. Sessions now set the tree flag first (design review, finding
                                16).
   7     detailed routing       Stopped by hand at commit c7a7b01, when the reduced block showed that
                                the tool's cells added after the tree had no supply connection and
                                that unbuffered scan-in ports met flops (findings 19 and 20).
   8     signoff                Recorded in section 4, from a clean checkout of commit 434be03.
   ===== ====================== ==================================================================

The hold pass of run 1 was repeated by hand on that run's global-route database with
the runtime fix in place. It finished clean and added 101 delay cells.

2 Run 5
=======

The stitcher's own figures from runs 1 and 3 (identical up to the recheck, as are
those of run 5) are given in Table 2. They come from its reports, not from signoff.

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
is calibrated in section 3.

Run 5 reached the final database. Table 3 gives what was measured on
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
on the reduced block: 28, 32 and 142 endpoints miss at SS, TT and FF. None of them is a
scan input. At FF they are 92 SRAM write-data pins fed from ingress FIFO storage, 26
synchronizer first stages, 20 registers fed from configuration inputs (rate and
quantum) and 4 others, paths that are asynchronous in functional mode or come from a
port, and that run across trees or from the tester on scan_clk. The repair SDC
of this run kept the stock repair off every path between shift clocks, so nothing
repaired them (design review, finding 15).

The shift simulation of run 5's routed netlist finished after the run's record was
first written: all 16 chains shifted two 64-bit patterns end to end. Signoff's
electrical check, run once on run 5, found scan_in[8] wired to a flop's scan input
with no buffer between (finding 20).

3 Guard band
============

The hold slack of every scan input at the hold pass and after extraction was compared
by ``flow/guard_band.py`` on run 5, at the fast corner against signoff's FF and the
slow one against SS. The drops are given in Table 5, in ps. An input is governed when
its slack at the hold pass lies below twice the guard band (specification, section
8.2).

.. table:: Table 5. Drop of scan-input hold slack from the hold pass to extraction, run 5

   ============================== ============ ============
   Figure                         fast / FF    slow / SS
   ============================== ============ ============
   scan inputs                    7,247        7,247
   largest drop, all inputs       22.3         28.8
   99.9th percentile              7.5          12.4
   median                         0.6          1.5
   governed inputs                6,704        2
   largest drop, governed         9.7          5.9
   least slack after extraction   +10.3        +22.8
   ============================== ============ ============

The calibrated value is 10 ps, so the guard band stays at 15 ps. The largest drops
over all inputs come from two long links into ``u_core.g_queue[6].u_state.count``,
which had 62 and 55 ps of slack at the hold pass. At the recheck after the tree,
before the global-route repair, the governed inputs dropped by at most 9.8 ps.


4 Run 8
=======

Run 8 was made from a clean checkout of commit 434be03 in a work tree of its own,
with ``make flow-packet_buffer-tool`` at five threads. Its branch point was rebuilt
there and is identical to the frozen one byte for byte. Signoff ran with release
1.6d, and the bar measurements with the commands of ``make measure-packet_buffer-tool``
against the routed base of runs/baseline.rst. The stitcher's own figures are given in
Table 6.

.. table:: Table 6. Stitcher figures of run 8

   ==================================== =============================================
   Figure                               Value
   ==================================== =============================================
   chain elements                       7,243 in 16 chains of 452 or 453, 6 groups
   cells added at plan                  4 lockup latches, 16 scan-in port buffers,
                                        3 delay cells
   cells added by recheck               2,659 delay cells, 68 reorder moves
   cells added by the hold pass         93 delay cells, 1 hold cell
   scan inputs below the guard band     2,648 after the tree (217 below zero), 93
                                        at the hold pass, none after either
   functional WNS through recheck, ns   slow +0.0033 to +0.0055, fast +0.104 to +0.106
   functional WNS through the hold      slow +0.0035, fast +0.097, unchanged
   pass, ns
   run time, s                          plan 118, recheck 252, hold pass 224
   ==================================== =============================================

The least scan-input hold slack at the fast corner was +12.2 ps at plan (ideal
clocks), -44.1 ps before and +15.0 ps after the recheck, +6.5 ps before and +15.0 ps
after the hold pass, and -0.0 ps after extraction. The bars measured on the routed
block are given in Table 7, against base.

.. table:: Table 7. Bars on the full packet buffer, run 8

   ================================== ========================= =========================
   Figure                             Tool                      Base
   ================================== ========================= =========================
   chains against the SCANDEF         16 match, 452 to 453      16 match, 26 to 573
   lockup structural check            pass, 4 latches           3 rising-to-falling links
   shift simulation                   every chain passes        chain 11 fails
   capture equivalence                proved (7,359 flops)      not run
   routed scan path, um               17,044 (0.822)            20,749
   routed scan nets, um               31,023 (0.883)            35,124
   shift setup worst, ns (SS)         +0.774                    +0.808
   shift hold, ns (SS/TT/FF)          -0.010/-0.004/-0.006      +0.007/-0.012/-0.024
   shift hold misses (SS/TT/FF)       3/5/20                    0/7/16
   functional setup, ns (SS/TT/FF)    +0.0083/+0.0749/+0.1089   +0.0163/+0.0751/+0.1086
   functional hold, ns (SS/TT/FF)     +0.0228/+0.0167/+0.0044   +0.0229/+0.0160/+0.0036
   functional TNS and misses          0 and 0                   0 and 0
   router and deck DRC                0 and 0                   0 and 0
   cell area, um2                     6,945 (0.989)             7,020
   LVS, grid                          pass                      pass
   ================================== ========================= =========================

Bars 1 and 3 are met. Bar 2 is not: shift hold misses by up to 10 ps at 3, 5 and 20
endpoints at SS, TT and FF. They are paths from the configuration inputs into the rate
and quantum registers (19 at FF, which base misses too) and two links from a scan-in
port into its chain's first flop (scan_in[15] at SS, -10 ps, and scan_in[9] at FF), so
every one starts at a port. The stitcher's sessions
read the SDC before the global-route parasitics, so the reference register of the
port budgets was chosen with no wire delay, and the hold pass saw these paths above
the guard band. Commit 01476a5 loads those parasitics first. Run again on run 8's
global-route database, the hold pass then found the same endpoints (77 below the guard
band at the fast corner, 23 of them below zero) and added 78 hold cells, leaving none
open and the functional WNS unchanged. That has not been routed yet.

Bar 4 is not met either, at a zero noise band. Functional setup at SS is +8.3 ps
against base's +16.3 ps, on the output path from ``u_p0.u_egress_stage.out_valid``
to p0_out_valid, and two other figures are 0.1 and 0.2 ps worse. The stitcher's
plan-time timing showed the scan load cost that path 16 ps, but it isolates a scan
branch only when the cost leaves the endpoint below ``margin_ns``, which the DFT spec
leaves at zero. DRC, TNS, hold misses and cell area are no worse than base.

Signoff also fails two electrical figures that base fails as well, at more pins. The
scan enable tree reaches 0.78 ns of slew at 142 scan enable pins (base 0.50 ns at 69),
and the core tree 87 ps at 8 register clock pins at TT (base 74 ps at 5).

The run took 118 s for plan, 314 s for the tree, 252 s for recheck, 480 s for global
routing, 224 s for the hold pass, 4,778 s for detailed routing at 17.1 GB and 174 s to
finish.

5 Guard band from run 8
=======================

``flow/guard_band.py`` on run 8 (``runs/packet_buffer-tool.guard_band.json``) gives a
largest governed drop of 21.5 ps at the fast corner, so its rule calls for 25 ps. The
two largest drops, 21.5 and 19.6 ps, are the scan-in port links of scan_in[5] and
scan_in[9], whose slack the hold pass misjudged through the same SDC read order. Left
out, the largest governed drop is 9.4 ps, as in run 5. The guard band stays at 15 ps
until a routed run with the fix of commit 01476a5 shows the port links' drop.
