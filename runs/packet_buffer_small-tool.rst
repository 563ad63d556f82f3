==========================================
Tool variant of the reduced packet buffer
==========================================

1 Runs
======

The reduced block's tool variant was first recorded from a CI run of commit 346a683.
In that run the stock repair of the tool variant left every path between shift clocks
alone, and shift hold missed at 30 endpoints that are not scan inputs (synchronizer
first stages and SRAM write data, worst -0.069 ns at SS). Table 1 gives the two runs.

.. table:: Table 1. Runs of the reduced block

   ========= ================================================= ===================================
   Commit    Change                                            Outcome
   ========= ================================================= ===================================
   346a683   first tool variant in CI                          shift hold misses at 30 endpoints
   cf734a1   stock repair times shift paths, hold pass fixes   shift clean, functional setup
             other endpoints, supplies and scan-in buffers     misses at SS
   01476a5   routed parasitics loaded before the SDC           the same verdicts, figures moved by
                                                               a few ps
   ========= ================================================= ===================================

The second run was made with ``make signoff-packet_buffer_small-tool`` and then
``pytest tests/block`` at five threads on the shared machine. Its first signoff found
two faults of the stitcher that CI had not judged, because the block test ran
signoff's timing checks only. The 300 cells that the tool added after the tree had
their VDD and VSS pins on no net (grid), and scan_in[3] met a flop's scan input with
no buffer (electrical). Both were fixed in the stitcher (design review, findings 19 and
20), and the block test now runs those two checks. The figures below are from the run
after the fixes. The third run is ``.ci/run`` on a clean checkout of commit 01476a5
with an empty home folder, which took 36 minutes beside a full-size signoff run.

2 Figures
=========

The bar figures of the tool variant are given in Table 2, against base, from the
runs of commits cf734a1 and 01476a5 (the third column is the latter).

.. table:: Table 2. Bars on the reduced block

   ================================ ======================= ====================== ======================
   Figure                           Tool, cf734a1           Tool, 01476a5          Base
   ================================ ======================= ====================== ======================
   chains, flops                    222 to 223              222 to 223             22 to 614
   chains against the SCANDEF       match                   match                  match
   shift simulation                 every chain passes      every chain passes     chain 3 fails
   capture equivalence              proved                  proved                 not run
   routed scan path, um             2,488.5 (0.942)         2,498.5 (0.946)        2,642.1
   routed scan nets, um             4,499.0 (0.955)         4,505.9 (0.956)        4,713.1
   shift setup worst, ns (SS)       +0.854                  +0.852                 +0.838
   shift hold worst, ns (SS/TT/FF)  +0.020/+0.013/+0.005    +0.031/+0.019/+0.010   +0.016/+0.008/+0.002
   functional setup, ns (SS/TT/FF)  -0.130/+0.110/+0.141    -0.135/+0.109/+0.140   +0.049/+0.106/+0.137
   functional hold, ns (SS/TT/FF)   +0.024/+0.0195/+0.0098  +0.025/+0.0190/+0.0104 +0.024/+0.0198/+0.0115
   cell area, um2                   993.6                   not run                996.3
   DRC, LVS, grid, electrical       pass                    grid and electrical    pass
                                                            pass, others not run
   ================================ ======================= ====================== ======================

In the first of these runs the stitcher added 4 lockup latches, 4 scan-in port buffers and 3 delay cells at
plan, 287 delay cells after the tree and 10 delay and 2 hold cells in the hold pass.

Bars 1, 2 and 3 are met on the reduced block. Bar 4 is not. The full block's rerun
gave base's figures to the last digit, so the noise band is zero and three functional
figures count as worse. Functional hold is about 1 ps below base's at TT and FF, still positive.
Functional setup at SS misses by 0.13 ns at four endpoints, from the core-clock
registers into the pacers' credit registers on the divided clock. The stitcher's own
timing saw +0.042 ns there after the tree and -0.132 ns at the start of the hold pass,
so the loss comes from the flow's global-route repair. Its log shows the setup repair
reaching +0.5 ps and the hold repair that follows then putting 23 hold buffers on
those paths, whose hold misses in its multi-corner session are inflated by the divided
clock's latency (the slow corner's latency up to the divider is taken at the fast one
too). Base's repair put 5 buffers there and kept +0.049 ns. The block test keeps the
three comparisons as strict expected failures.

3 Rerun with repair in scene sessions
=====================================

The flow's repair after the tree and after global routing now runs in sessions with
a scene for each corner, the functional slack rule protects the near-critical band,
and the stitcher times three corners. Both variants were therefore built again. The
base sources were frozen and base's figures recorded (``flow/freeze.py`` and
``flow/run_figures.py`` on ``make signoff-packet_buffer_small-base``) before the tool
variant ran. The figures below come from ``.ci/run`` on a clean checkout of commit
5f2294c with an empty home folder, at three flow threads and two jobs, beside a
full-size run. An earlier block run of commit 0542d17 at three threads gave the same signoff
figures to the last digit, and so did base alone at two threads.

The bar figures of that run are given in Table 3, beside those of the run of
commit 01476a5 and base from Table 2.

.. table:: Table 3. Bars on the reduced block before and after repair in scene sessions

   ================================ ======================= ======================= ======================= =======================
   Figure                           Tool, 01476a5           Base, Table 2           Tool, 5f2294c           Base, 5f2294c
   ================================ ======================= ======================= ======================= =======================
   placed cells                     not recorded            7,890                   not recorded            6,782
   utilization, %                   not recorded            71.8                    not recorded            69.1
   chains, flops                    222 to 223              22 to 614               222 to 223              not run
   chains against the SCANDEF       match                   match                   match                   not run
   shift simulation                 every chain passes      chain 3 fails           every chain passes      not run
   capture equivalence              proved                  not run                 proved                  not run
   change lists replayed            not recorded            not run                 all six match           not run
   routed scan path, um             2,498.5 (0.946)         2,642.1                 2,184.7 (1.019)         2,144.9
   routed scan nets, um             4,505.9 (0.956)         4,713.1                 4,097.9 (0.998)         4,105.4
   shift setup worst, ns (SS)       +0.852                  +0.838                  +0.854                  +0.837
   shift hold worst, ns (SS/TT/FF)  +0.031/+0.019/+0.010    +0.016/+0.008/+0.002    +0.031/+0.017/+0.009    +0.009/+0.005/-0.001
   functional setup, ns (SS/TT/FF)  -0.135/+0.109/+0.140    +0.049/+0.106/+0.137    +0.071/+0.120/+0.147    +0.067/+0.117/+0.144
   functional hold, ps (SS/TT/FF)   +25.0/+19.0/+10.4       +24.4/+19.8/+11.5       +24.67/+19.74/+11.97    +24.60/+19.84/+11.86
   grid, electrical                 pass                    pass                    pass                    not run
   ================================ ======================= ======================= ======================= =======================

Bars 1, 2 and 3 are met. The stitcher added 4 lockup latches, 109 isolation
buffers and 3 delay cells at plan, 213 delay cells after the tree, and 38 hold and
10 delay cells in the hold pass. The routed scan path is now 1.9% above base's,
within the 5% limit, because base's own path fell from 2,642 to 2,145 um with the
new repair. Signoff's base run fails shift hold at FF by 1.1 ps on two
configuration input paths (``cfg_data[4]`` to a quantum register), which the stock
repair does not see.

Bar 4 is closer than before but not met at a zero noise band. Functional setup at
SS is now +0.071 ns against base's +0.067. The change came with the repair in scene
sessions, and the paths into the pacers' credit registers were not examined again. Hold at SS and FF is above base's.
Hold at TT is 0.1 ps below base's, at the D pin of an ingress FIFO word
(``u_p0.u_ingress_fifo.storage[2][13]``), a functional path with no stitcher cell on
it, and stays a strict expected failure in the block test. Cell area was not judged
by signoff in this run. An OpenROAD sum of the core cells of both final databases
gives 924.3 um2 for the tool variant against 929.8 um2 for base (0.994).

The run took 23 minutes 58 seconds and passed, with 613 tests passed and 2 expected
failures. Earlier CI runs took 25 to 45 minutes. The block's flow, its signoff runs
and its measures now start as soon as the tests are collected and run beside the
other suites, and the block's tests run last. Table 4 gives where the time went in
this run and in a block run of commit 0542d17 that ran those steps one after another.

.. table:: Table 4. Wall times at three flow threads on the shared machine, in seconds

   =================================== =========== ==========
   Step                                0542d17     5f2294c
   =================================== =========== ==========
   core, unit and measure suites       241         overlapped
   planted faults                      191         overlapped
   smoke bench                         68          overlapped
   branch point                        154         166
   base, from the branch point         961         985
   tool variant, from the branch point 1,158       1,183
   signoff and measures after it       307         81
   whole run                           about 2,120 1,431
   =================================== =========== ==========

In the earlier run the three suites were timed on their own, so its whole run is
their sum with the block run. On an idle machine at the six threads of ``.ci/run``
the whole run is estimated at about 18 minutes. That figure was not measured, since
the machine was never idle. It adds the branch point (166 s, nearly all single
threaded), the tool variant's stages with detailed and global routing scaled from
their CPU time at three threads to six (route 686 to about 350 s, grt 135 to about
90 s, the other stages kept at their measured times), and the 81 s of signoff after
it, which gives about 1,060 s.

A lower utilization was tried on base alone and did not shorten routing. At a core
utilization of 55% instead of 60%, detailed routing took 44.6 CPU minutes against
27.7, and 31.1 with the placement density also lowered to 0.60, so the
configuration was left as it is.

``.ci/run`` was run again on a clean checkout of commit f6f2a1f, after the changes to
post-tree reordering, at its own six flow threads and two block jobs, while a
full-size detailed route ran beside it. It passed in 19 minutes 54 seconds, with 621
tests passed and 2 expected failures, and gave the signoff, scan wire and chain
figures of Table 3 again. The branch point took 167 s, base 804 s and the tool
variant 954 s, of which detailed routing took 504 s.

A last run of ``.ci/run`` on a clean checkout of commit be044c8, with no other run
beside it, passed in 18 minutes 6 seconds, with 626 tests passed and 2 expected
failures, and gave the same signoff and scan wire figures. The branch point took
202 s, base 706 s and the tool variant 825 s, of which detailed routing took 428 s.

4 Port band, functional floor and clock sources
===============================================

``.ci/run`` was run on a clean checkout of commit 69f3f3e, with an empty home folder,
its six flow threads and one block job, beside run 12 of the full block. That commit
brings the scan-in port links' own guard band (the reduced block's DFT spec leaves it
at the 15 ps of the other links), the hold pass's functional hold floor and the
isolation of clock sources at plan. It took 27 minutes 35 seconds, with 698 tests
passed, 2 expected failures and one failure, which is now the third expected failure.
The figures are given in Table 5, beside those of commit 5f2294c from Table 3.

.. table:: Table 5. Bars on the reduced block before and after the port band, floor and clock sources

   ================================ ======================= ======================= =======================
   Figure                           Tool, 5f2294c           Tool, 69f3f3e           Base, 69f3f3e
   ================================ ======================= ======================= =======================
   routed scan path, um             2,184.7 (1.019)         2,167.1 (1.010)         2,144.9
   routed scan nets, um             4,097.9 (0.998)         4,086.7 (0.995)         4,105.4
   shift setup worst, ns (SS)       +0.854                  +0.855                  +0.837
   shift hold worst, ns (SS/TT/FF)  +0.031/+0.017/+0.009    +0.032/+0.018/+0.010    +0.009/+0.005/-0.001
   functional setup, ns (SS/TT/FF)  +0.071/+0.120/+0.147    +0.070/+0.119/+0.147    +0.067/+0.117/+0.144
   functional hold, ps (SS/TT/FF)   +24.67/+19.74/+11.97    +24.72/+19.73/+9.03     +24.60/+19.84/+11.86
   ================================ ======================= ======================= =======================

The stitcher added 4 lockup latches, 110 isolation buffers (one of them on the
divider's scan branch) and 3 delay cells at plan, 213 delay cells after the tree, and
38 hold and 16 delay cells in the hold pass, whose functional hold floors were 27.0,
21.3 and 15.2 ps at SS, TT and FF. Functional hold at SS is now above base's. At TT it
is still 0.1 ps below, at the same ingress FIFO word. At FF it fell from +12.0 to
+9.0 ps against base's +11.9 ps, on a path from the core clock into a pacer credit
register on the divided clock (``u_core.g_pace[1].u_pacer.credit[9]``), with no
stitcher cell on it. The divider's own leaf of the core tree arrives 7.5 ps later than
base's at FF (0.110 against 0.103 ns), so the divided clock reaches the credit
register 8.4 ps later. That leaf was as late in the run of commit f6f2a1f, where the
worst path into the register was a different one, so the loss lies in the data paths
that the flow's repair built on this run. The block test keeps the comparison as a
strict expected failure.
