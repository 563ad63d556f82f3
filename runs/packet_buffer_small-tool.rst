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
