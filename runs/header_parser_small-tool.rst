===========================================
Tool variant of the reduced header parser
===========================================

1 Run
=====

The reduced header parser was first taken through CI beside the reduced packet buffer
by ``.ci/run`` on a clean checkout (commit 27a7604 with the block tests of both blocks,
the parser's fault pool and the shift simulation's model fixes on top, and the IHP flow
as it stood before its last floorplan and routing settings, which commit 2c88d49
holds), with an empty home folder, at its six flow threads and two block jobs. The
run was held to six of the machine's fifteen cores (``taskset``) while other runs
loaded the machine, so its wall times are upper bounds. The same flows, built alone at
six threads beforehand, gave the same final netlist byte for byte and the same signoff
figures.

The first block test of the parser found the shift simulation unable to build. The
kit's cell models take their logic from user-defined primitives (``ihp_mux2`` in
``sg13g2_mux2_1``), and the SRAM model instantiates a core module that lies only in
the PDK's SRAM folder, neither of which ``measure/shift_sim.py`` wrote beside the
models::

    %Error: .../shift_sim/cells.v:526:2: Instance of /*not-found-*/ module must be named
    %Error-MODMISSING: .../shift_sim/cells.v:110:5: Cannot find file containing module: 'SRAM_1P_behavioral_bm_bist'

The script now writes every primitive and module that a model instantiates, and the
block test gives it the ORFS and PDK model folders. Both chains then shifted.

2 Figures
=========

The bar figures are given in Table 1, against base on the same branch point.

.. table:: Table 1. Bars on the reduced header parser

   ================================ ============================ ============================
   Figure                           Tool                         Base
   ================================ ============================ ============================
   chains                           2 of 487 and 486             stock stitch
   lockup latches                   1 (sg13g2_dllrq_1)           none
   routed scan path, um             25,368 (0.940)               26,978
   routed scan nets, um             78,605 (0.989)               79,464
   shift setup, ns (slow)           +1.157                       +6.709
   shift hold, ns (slow/typ/fast)   -0.090/-0.009/+0.031         -0.002/+0.074/+0.029
   functional setup, ns             +0.824/+2.033/+2.712         +0.622/+1.918/+2.642
   functional hold, ns              -0.105/-0.024/+0.035         -0.018/+0.059/+0.046
   ================================ ============================ ============================

Every shift and functional hold miss of the tool variant lies at one link, from
``u_core.cfg_rdata[31]`` into ``u_core.u_meta_fifo.g_entry[1].value[51]`` SCD, which
crosses from the core register tree into the gated bank ``g_entry[1]``. Signoff's
path at the slow corner puts the launch clock at 2.81 ns and the capture clock at
3.81 ns, through two long-wire buffers on the bank's clock net::

    u_core.cfg_rdata[31]$_SDFFCE_PN0P_/CLK                          2.8111
    scanstitch_cts_delay_0/X (sg13g2_dlygate4sd1_1)                 3.3710
    u_core.u_meta_fifo.g_entry[1].value[51]$_DFF_P_/CLK             3.8060
    -0.0903   slack (VIOLATED)

The hold pass had timed the link at +0.094 ns on global-route parasitics. Over all 974
scan inputs the hold slack fell from the hold pass to signoff by a median of 13.2 ps at
the slow corner, 11.3 at typical and 9.1 at fast, but by more than 132, 126 and 122 ps
at 1% of them (``flow/guard_band.py``). The guard band of 15 ps is the packet buffer's,
so it does not cover this kit. The bank's clock pins miss signoff's slew limit in both
variants (188 ps in the tool variant, 209 ps in base, at typical against 150 ps), and
base misses shift and functional hold at the slow corner at the same bank. The block
test keeps the shift hold and the three functional hold comparisons as strict expected
failures. Neither the bank's clock net nor a guard band for this kit has been studied.

The reset check of the design review's finding 31 passed. No pass excluded a flop for
its reset. The plan's snapshot holds 987 RESET_B pins constant (874 tied, 99 held by
case analysis on chain elements and 14 on synchronizer flops), and an OpenSTA session
of the final netlist that reads signoff's shift SDC holds the same pins, and the lockup
latch's tied RESET_B. With the shift SDC's test-mode case analysis removed, the same
test failed with 874 pins held against the tool's 987.

3 Time
======

The parser's steps in CI are given in Table 2.

.. table:: Table 2. Wall times in CI, in seconds, six cores

   ============================ ======= =============================================
   Step                         Wall    Alone at six threads beforehand
   ============================ ======= =============================================
   branch point                 130     26
   base                         603     233
   tool variant                 696     269
   signoff, three runs          66      45
   measures and replays         39      29
   ============================ ======= =============================================

The whole ``.ci/run`` took 35 minutes 56 seconds, with 961 tests passed and 8 expected
failures, the planted row F08 of the parser's functional SDC caught by signoff's early
constraint check. The parser's variants took both block slots at 131 s, while the
packet buffer's branch point was still being built (312 s), and held them until 734
and 827 s, so the packet buffer's base and tool variant started 422 and 580 s after
their branch point and ended at 1,852 and 2,079 s. The packet buffer's tool variant
started only at 893 s, because the parser's three signoff runs, ready as the parser's
tool variant ended, took the freed slot one after the other ahead of it. The block
slots are therefore handed out in the order in which they were asked for since this
run (``Slots`` in tests/block/conftest.py). The fault run waited 130 s for the
parser's branch point before it planted any row.

At the parser's own times of the right-hand column, its variants would hold the slots
for about 4.5 minutes from the start, about 1.5 minutes longer than the packet buffer's
branch point took on the whole machine in earlier runs (202 s), and its signoff runs
would take about 45 s of slot time ahead of the packet buffer's. That puts about
2.5 minutes on the packet buffer's path. This is an estimate. The run was not repeated
on the whole machine.

``.ci/run`` was run again on a clean checkout of the same tree with the ordered slots
and the new unit test of the shift simulation's models, at the same settings on six
cores. It passed in 32 minutes 13 seconds, with 962 tests passed and 8 expected
failures and the same figures. The packet buffer's tool variant took its slot at
731 s, as the parser's base ended, and ended at 1,855 s, against 2,079 s before.
