==========================================
Tool variant of the packet buffer
==========================================

1 Runs
======

The tool variant was started eleven times on the full packet buffer, every time from
the frozen branch point (functional periods 1.5 ns and 1.25 ns) apart from run 4. Runs
5, 8 and 11 reached signoff. Table 1 lists the runs.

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
   9     hold pass              Stopped by hand at commit 134d062. Recheck made no reorder move:
                                its second attempt also cost functional setup, and it then gave up
                                on every section (design review, finding 27).
   10    recheck                Stopped by hand at commit 560bd8e, when a unit test found that a
                                cost outside the reordered sections was charged to them.
   11    signoff                Recorded in section 6, from a clean checkout of commit fca9d10.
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

6 Run 11
========

Run 11 was made in a clean checkout with an empty build folder, beside the rebuild of
base and its rerun (runs/baseline.rst, section 9), from the branch point rebuilt
there. The tool variant ran at commit fca9d10 with ``flow/tool_variant.py`` at five
threads. Its signoff ran with release 1.6d after the checkout moved to commit 039a8fe,
which changed no file that the variant reads. The stitcher's own figures are given in
Table 8, beside run 8's.

.. table:: Table 8. Stitcher figures of runs 8 and 11

   ==================================== ========================== ==========================
   Figure                               Run 8 (two corners)        Run 11 (three corners)
   ==================================== ========================== ==========================
   chain elements                       7,243 in 16 chains of      7,243 in 16 chains of
                                        452 or 453, 6 groups       452 or 453, 6 groups
   cells added at plan                  4 lockups, 16 port         4 lockups, 888 isolation
                                        buffers, 3 delay cells     buffers, 3 delay cells
   cells added by recheck               2,659 delay cells          2,025 delay cells,
                                                                   14 isolation buffers
   reorder moves                        68                         none (withdrawn)
   cells added by the hold pass         93 delay, 1 hold           86 delay, 72 hold
   scan inputs below the guard band     2,648 (217 below zero)     2,004 (176 below zero)
   after the tree
   functional WNS at plan, slow, ns     not recorded               +0.040 (+0.046 unstitched)
   functional WNS at the hold pass,     +0.0035 and +0.097         -0.0025 and +0.106
   slow and fast, ns
   estimated scan wire, um              not recorded               14,878 at plan, 15,063
                                                                   after recheck
   run time, s                          plan 118, recheck 252,     plan 283, recheck 550,
                                        hold pass 224              hold pass 398
   ==================================== ========================== ==========================

Plan isolated 888 scan branches. The functional band reaches 45 ps above the worst
functional slack at each corner, and at plan the slow corner's worst slack was +40 ps,
so every driver within 85 ps at SS was protected. The hold pass began at -2.5 ps of
functional setup at SS on global-route parasitics, as the flow's repair had left it
with no derate, and neither lost nor gained any of it.

Recheck timed 2,004 scan inputs below the 15 ps guard band after the tree. Its first
reorder attempt would have left 1,720 of them, but it cost functional setup at four
drivers in three sections (port 0 ingress FIFO words and a pacer credit flop), and the
second, without those sections, would have left 1,754 but cost 5.8 ps at the same
credit flop. That flop's section had not moved in the second attempt. The cost came
from the clock divider (``divider``), a scan flop in one of the reordered sections,
whose scan output load rose from 1.34 to 1.90 fF with its new link and delayed the
divided clock at every divided-clock flop (design review, finding 28). Recheck then
withdrew reordering, as the rule requires. ``recheck --no-reorder`` on the same tree
database added the same 2,025 delay cells, so on this run reordering cleared nothing
and cost no wire.

The bars measured on the routed block are given in Table 9, against the new base of
runs/baseline.rst, Table 10, and against run 8 and the old base.

.. table:: Table 9. Bars on the full packet buffer, run 11

   ================================== ====================== ====================== ====================== ======================
   Figure                             Run 11                 New base               Run 8                  Old base
   ================================== ====================== ====================== ====================== ======================
   chains against the SCANDEF         16 match, 452 to 453   16 match, 26 to 573    16 match, 452 to 453   16 match, 26 to 573
   lockup structural check            pass, 4 latches        3 rising-to-falling    pass, 4 latches        3 rising-to-falling
   shift simulation                   every chain passes     chain 11 fails         every chain passes     chain 11 fails
   capture equivalence                proved (7,359 flops),  not run                proved (7,359 flops)   not run
                                      signoff equiv passes
   routed scan path, um               17,062 (0.831)         20,525                 17,044 (0.822)         20,749
   routed scan nets, um               31,091 (0.887)         35,053                 31,023 (0.883)         35,124
   shift setup worst, ns (SS)         +0.764                 +0.789                 +0.774                 +0.808
   shift hold, ns (SS/TT/FF)          +0.004/-0.001/-0.004   +0.019/+0.001/-0.004   -0.010/-0.004/-0.006   +0.007/-0.012/-0.024
   shift hold misses (SS/TT/FF)       0/1/1                  0/0/1                  3/5/20                 0/7/16
   functional setup, ns (SS/TT/FF)    +0.0054/+0.0695/       +0.0022/+0.0656/       +0.0083/+0.0749/       +0.0163/+0.0751/
                                      +0.1057                +0.1020                +0.1089                +0.1086
   functional hold, ns (SS/TT/FF)     +0.0236/+0.0175/       +0.0335/+0.0202/       +0.0228/+0.0167/       +0.0229/+0.0160/
                                      +0.0050                +0.0082                +0.0044                +0.0036
   functional TNS and misses          0 and 0                0 and 0                0 and 0                0 and 0
   router and deck DRC                0 and 0                0 and 0                0 and 0                0 and 0
   cell area, um2                     6,968 (0.988)          7,056                  6,945 (0.989)          7,020
   scan enable slew                   within limit           within limit           0.78 ns, 142 pins      0.50 ns, 69 pins
   clock slew at TT, ps               83.1, 8 pins           70.4, 4 pins           87, 8 pins             73.6, 5 pins
   ================================== ====================== ====================== ====================== ======================

Bars 1 and 3 are met. Signoff's own equivalence check passed on the tool variant's
final netlist against the synthesized one with scan enable held at 0, beside
``measure/capture_equiv.py``. The plan's change list was replayed strictly on the
rebuilt branch point (``make replay-packet_buffer-plan``), and
``measure/replay_compare.py`` found no difference from the stitched database over
7,263 scan inputs, 50,873 instances (895 of them added) and 175,401 pins, in 53 s::

    compared 7263 scan inputs, 50873 instances (895 added cells) and 175401 pins
    replay_compare: PASS (0 differences)

Bar 2 is not met, by one endpoint. Shift hold misses at the link from scan_in[1]
into ``u_p1.u_egress_fifo.storage[28][7]``, by 0.7 ps at TT and 4.3 ps at FF::

    fail hold/shift/FF: -0.004298 ns (at least 0), scan_in[1] to u_p1.u_egress_fifo.storage[28][7]$_DFFE_PP_/SI;
         1 of 15103 endpoints miss, by 0.004298 ns in all

The hold pass timed that link at +17.0 ps at the fast corner on global-route
parasitics, above the guard band, so it added nothing there. Its drop to extraction,
21 to 26 ps at the three corners, is the largest of any scan input, and no
flop-to-flop link dropped by more than 10.6 ps (section 7). Run 8's two largest drops,
21.5 and 19.6 ps, were also links from scan-in ports, so the ordering fix of
commit 01476a5 did not remove them. Every configuration-input path that base still
misses at FF (-4 ps at cfg_data[6]) was fixed by the hold pass.

Bar 4 is not met at a zero noise band. Functional setup is better than base's at
every corner, and DRC, TNS, violation counts and cell area are no worse. Functional
hold is worse at all three corners, though positive. At SS and TT the worst hold
endpoints are scan inputs timed in the functional mode, such as
``u_core.g_queue[16].u_state.quantum[0]`` SI at +23.6 ps against base's +46.2 ps.
These are the tool's own scan links, which it fixes to the guard band in the shift
mode, while base's repair fixed its different links in both modes to its 15 ps margin
on estimates. At FF the worst is the address pin ``addr_in[3]`` of the descriptor SRAM
``g_desc[0]`` at +5.0 ps against +13.8 ps, a functional path with no stitcher cell,
whose capture clock arrives through a leaf buffer of eight loads built on the tool's
placement. The clock slew at TT is also worse, 83 ps at 8 pins against base's 70 ps at
4, on core leaf nets of the tree that the stock clock-tree step built on the tool's
placement, as in run 8. The twenty worst endpoints of each side are in
``runs/packet_buffer-tool.endpoints.txt``.

The scan enable slew that run 8 failed at 142 pins (0.78 ns) now passes on both
variants. Run 8's probe had traced it to timing repair cloning and resizing drivers
after the design repair, and the flow's repair now runs the design repair again after
timing repair, with a 30% slew margin.

The run took 286 s for plan, 391 s for the tree and its repair, 553 s for recheck,
497 s for global routing and its repair, 404 s for the hold pass, 4,367 s for detailed
routing and 188 s to finish. The stitcher's three commands took 1,231 s in all at five
sessions, against the 15-minute aim: timing every round at three corners, and a second
reorder attempt timed in both modes, take most of it.

7 Guard band from run 11
========================

``flow/guard_band.py`` on run 11 (``runs/packet_buffer-tool.guard_band.json``) reads
the hold pass's last round. The drops of the scan inputs below twice the guard band
are given in Table 10, in ps.

.. table:: Table 10. Drop of scan-input hold slack from the hold pass to extraction, run 11

   ============================== ============ ============ ============
   Figure                         fast / FF    typical / TT slow / SS
   ============================== ============ ============ ============
   governed inputs                6,752        3,360        7
   largest drop, governed         21.3         25.3         26.2
   second largest, governed       10.6         8.0          7.3
   99th percentile, all inputs    4.6          5.6          8.1
   least slack after extraction   -4.3         -0.7         +3.5
   ============================== ============ ============ ============

The largest governed drop at every corner is the scan_in[1] link of bar 2, and the
rule's calibrated value from it is 30 ps. Without it, no governed input dropped by
more than 10.6 ps, which calls for the 15 ps of the DFT spec. The guard band stays at
15 ps for flop-to-flop links, and links from a scan-in port need a band of their own:
three such links in runs 8 and 11 dropped by 19.6 to 26.2 ps. That needs a change to
the stitcher and a routed run, and was not made in this release.
8 Run 12
========

Run 12 was made in a clean checkout of commit 69f3f3e. The branch point, base and its
rerun were those of run 11 (runs/baseline.rst, section 9): their inputs are unchanged,
so the stage driver found their stamps current and rebuilt nothing. The tool variant ran from the branch point with
``flow/tool_variant.py`` at five threads. It brings three changes to the stitcher,
each from a cause that run 11 found:

* links from a scan-in port take a guard band of their own, 30 ps, calibrated from
  the port links of runs 8 and 11 (specification, section 8.2; design review, finding 29);
* the hold pass keeps every scan input's functional hold slack at or above the worst
  functional hold slack of the block's other endpoints at each corner (section 7.6;
  finding 30);
* the clock divider's scan branch is isolated at plan and its link is kept in place by
  reordering (sections 7.4 and 7.5; finding 28).

A first start of the run at commit cdb0eed was stopped during global routing, when the
unit tests written from the specification found two faults (a clock source's link into
a lockup latch got no buffer, and a flag that is no boolean was read as true). Its plan
and recheck gave the same databases as run 12 (the tree stage's database hashes alike),
and its recheck figures were the same.

The stitcher's own figures are given in Table 11, beside run 11's.

.. table:: Table 11. Stitcher figures of runs 11 and 12

   ==================================== ========================== ==========================
   Figure                               Run 11                     Run 12
   ==================================== ========================== ==========================
   cells added at plan                  4 lockups, 888 isolation   4 lockups, 889 isolation
                                        buffers, 3 delay cells     buffers, 3 delay cells
   scan inputs below the guard band     2,004 (176 below zero)     2,003 (176 below zero)
   after the tree
   reorder attempts and moves           2, withdrawn               2, 373 moves in 16 sections
   left below the guard band by the     1,754 (withdrawn)          1,752
   new order
   cells added by recheck               2,025 delay cells,         1,777 delay cells,
                                        14 isolation buffers       13 isolation buffers
   same tree database, --no-reorder     2,025 delay cells          2,026 delay cells
   estimated scan wire after recheck,   15,063                     15,449 (15,063 without
   um                                                              reordering)
   functional hold floors at the hold   none                       32.1 (SS), 22.0 (TT),
   pass, ps                                                        none at FF
   cells added by the hold pass         86 delay, 72 hold          102 delay, 69 hold
   least port-link hold slack at the    17.0 (FF)                  30.4 (FF)
   hold pass, ps
   run time, s                          plan 283, recheck 550,     plan 285, recheck 538,
                                        hold pass 398              hold pass 400
   ==================================== ========================== ==========================

Reordering now runs on the full block. After the tree 2,003 scan inputs lay below the
guard band. The first attempt would have left 1,718 of them but cost functional setup
in sections chain12_s0 and chain13_s0, and the second, without those two, left 1,752
and cost nothing, so 251 inputs were cleared by 373 moves in 16 sections. The model
predicted the 1,329 new links with a mean error of 0.1 ps and a worst optimism of
6.2 ps, and 113 links predicted clear were timed below the guard band. ``recheck
--no-reorder`` on a copy of the same tree database added 2,026 delay cells against
1,777 with reordering, and reordering added 386 um (2.6%) of estimated scan wire. The
divider's link carried its isolation buffer from plan and kept its place.

The bars measured on the routed block are given in Table 12, against base and run 11.

.. table:: Table 12. Bars on the full packet buffer, run 12

   ================================== ====================== ====================== ======================
   Figure                             Run 12                 Base                   Run 11
   ================================== ====================== ====================== ======================
   chains against the SCANDEF         16 match, 452 to 453   16 match, 26 to 573    16 match, 452 to 453
   lockup structural check            pass, 4 latches        3 rising-to-falling    pass, 4 latches
   routed scan path, um               17,360 (0.846)         20,525                 17,062 (0.831)
   routed scan nets, um               31,535 (0.900)         35,053                 31,091 (0.887)
   shift setup worst, ns (SS)         +0.763                 +0.789                 +0.764
   shift hold, ns (SS/TT/FF)          +0.026/+0.019/+0.012   +0.019/+0.001/-0.004   +0.004/-0.001/-0.004
   shift hold misses (SS/TT/FF)       0/0/0                  0/0/1                  0/1/1
   functional setup, ns (SS/TT/FF)    +0.0051/+0.0695/       +0.0022/+0.0656/       +0.0054/+0.0695/
                                      +0.1057                +0.1020                +0.1057
   functional hold, ns (SS/TT/FF)     +0.0256/+0.0191/       +0.0335/+0.0202/       +0.0236/+0.0175/
                                      +0.0116                +0.0082                +0.0050
   functional TNS and misses          0 and 0                0 and 0                0 and 0
   router and deck DRC                0 and 0                0 and 0                0 and 0
   cell area, um2                     6,957 (0.986)          7,056                  6,968 (0.988)
   scan enable slew                   within limit           within limit           within limit
   clock slew at TT, ps               82.9, 8 pins           70.4, 4 pins           83.1, 8 pins
   ================================== ====================== ====================== ======================

Bar 2 is met: no shift hold or setup miss at any corner, and the least port-link
slack after extraction is 21.4 ps at FF. Bar 3 is met with the reordering's extra
wire. Signoff's verdict is FAIL on clock slew alone, with the same open items as base
(gate-level bench, the core-active crossing, the record row).

Bar 4 is not met at a zero noise band, and this is the third routed attempt (runs 8,
11 and 12). Functional setup is better than base's at every corner, functional hold at
FF is now better (+11.6 against +8.2 ps), and area, DRC and violation counts are no
worse. Functional hold is worse at SS (+25.6 against +33.5 ps) and TT (+19.1 against
+20.2 ps), at scan inputs timed in the functional mode, the worst being
``u_core.g_queue[11].u_state.deficit[6]`` SI at both corners. The hold pass had held it
at the floor, 32.5 ps at SS and 25.9 ps at TT on global-route parasitics, and it
dropped by 6.9 and 6.8 ps to extraction. The floor carries no band of its own, and the
non-scan endpoint that set it (``u_p0.packet_open`` D, +31.2 ps at SS after extraction
against base's +34.4) would itself fall below base's worst at SS. A band as wide as the
drop would put delay cells on thousands of links at TT. The clock slew at TT is as in
run 11, on core leaf nets of the tree that the stock clock-tree step built on the tool's
placement.

The guard band calibrated from run 12 is given in Table 13 (``flow/guard_band.py
--plan``). Both bands are kept: the flop-to-flop links call for 10 ps and keep 15, and
the port links call for 20 ps and keep 30.

.. table:: Table 13. Largest governed drops of run 12, ps

   ============ ============================ ============================
   Corner       flop-to-flop links           links from a scan-in port
   ============ ============================ ============================
   FF           7.0 (6,728 governed)         16.4 (14 governed)
   TT           6.8 (3,511 governed)         19.5 (7 governed)
   SS           none governed                4.8 (3 governed)
   ============ ============================ ============================

The stitcher took 288 s for plan, 541 s for recheck and 406 s for the hold pass, 20.6
minutes in all, against the 15-minute aim. Detailed routing took 4,127 s.
``make results`` in the run's checkout at commit 2323abf found every stage current,
repeated base's and the rerun's signoff, whose stamps hash the DFT spec that this run
changed, and wrote the committed files of runs/. Its first attempt stopped when two
of its targets started the same signoff run, which flow/flow.mk no longer allows.
``make replay-packet_buffer-plan`` then replayed the plan's list strictly on the branch
point with no difference::

    compared 7263 scan inputs, 50874 instances (896 added cells) and 175403 pins
    replay_compare: PASS (0 differences)

9 Rebuild from an empty build folder at 73ed598
================================================

``make -j3 results FLOW_THREADS=5 RERUN_THREADS=4 SIGNOFF_CORES=4`` was run in a clean
checkout of commit 73ed598 whose build folder was a link to an empty folder, to
reproduce run 12 from committed files. It rebuilt the branch point (synthesis 85 s,
floorplan 50 s, placement 120 s) and then ran base, the rerun and the tool variant side
by side. The rerun and the tool variant reached their final databases, and their
routed netlists and final DEF files are byte for byte those of runs 11 and 12 (rerun
routing 4,852 s, tool variant plan 189 s, recheck 421 s, hold pass 345 s, routing
3,480 s). Base's detailed routing was killed by the kernel's out-of-memory killer in
its second optimization iteration, after 38 minutes at 16.8 GB, while the other two
routes ran beside it: three detailed routes of the full block take about 50 GB on a
machine of 48 GiB. ``make`` then stopped with an error, so no signoff, measurement or
record ran, and the README's full-size figures are still those recorded in run 12's
checkout.

The fix is to run at most two full-block variants at once: ``make -j2 results``. The
release rebuild is to be repeated that way.

10 Rebuild from an empty build folder at 6fb5db6
=================================================

``make -j2 results FLOW_THREADS=5 RERUN_THREADS=4 SIGNOFF_CORES=4`` was run in a clean
checkout of commit 6fb5db6 on a machine whose build caches were empty, with build/
linked to an empty folder. Make ran at most two jobs, so at most two full-block
detailed routes ran side by side. The stage times are given in Table 14.

.. table:: Table 14. Stage times of the rebuild, s

   ============ ====================================================================
   Variant      Stages
   ============ ====================================================================
   place        synthesis 105, floorplan 57, placement 160
   base         stitch 19, tree and repair 766, routing 4,295, final 152
   rerun        stitch 20, tree and repair 638, routing 5,143, final 138
   tool         plan 220, tree 283, recheck 435, global routing and repair 418,
                hold pass 357, routing 3,204, final 137
   ============ ====================================================================

Detailed routing peaked at 17.0 GB (base), 16.1 GB (rerun) and 16.9 GB (tool), and no
process was killed. Base and the rerun gave the same routed netlist, DEF and database
byte for byte, as before (runs/baseline.rst, section 9). Signoff gave OPEN on base and the rerun and FAIL
on the tool variant, on clock slew at TT alone (82.9 ps at 8 pins), as in run 12.

The first make took 210 minutes and stopped at ``record-packet_buffer-tool``, because
the placement picture's figures file, which ``record-picture`` writes, did not exist
in an empty build folder. Commit 64a55d7 made the record depend on it. The second make,
in the same checkout at that commit, found every stage and signoff run current,
measured the tool variant, wrote the records, and stopped on bar 4's comparison before
the plan's replay and base's measurements, which ``results`` ran only once the record
had passed. Commit 7a5ccd8 runs the record
last. The third make, at that commit, found every stage and signoff run current again,
measured the tool variant, replayed the plan's change list and measured base (whose
chain 11 fails the lockup check and the shift simulation, as before), and ended on bar
4's comparison alone. The three makes took 210, 7 and 35 minutes, and the third
printed::

    capture_equiv: PASS (proof equal, 0 findings)
    shift_sim: PASS (0 of 16 chains fail)
    compared 7263 scan inputs, 50874 instances (896 added cells) and 175403 pins
    replay_compare: PASS (0 differences)
    nothing_worse: FAIL (19 of 21 figures)

Every generated file of runs/ came out equal to the committed one, which run 12 wrote:
the signoff figures of base, the rerun and the tool variant, bar 4's comparison, the
endpoint comparison, the guard band, the functional margin, the hashed sources and both
placement pictures. The scan wire (17,360 against 20,525 um of path, 31,535 against
35,053 um of nets), the chains, the lockup check and the stitcher's added cells and
reorder moves are those of Tables 11 and 12. Only the stitcher's run times differ
(plan 220 s, recheck 435 s, hold pass 357 s, 16.9 minutes). The routed databases of
run 12 were not on this machine, so they were not compared byte for byte this time;
section 9 compared them at 73ed598.
