==============================================
Tool variant of the full drop, up to routing
==============================================

1 Run
=====

The full drop's tool variant was run in a clean checkout of commit e2d38cf with an
empty build folder, by ``make -j4 ROUTE_SLOTS=3 results-header_parser
signoff-packet_buffer_drop-tool`` beside the header parser's clean run
(runs/header_parser.rst, section 9), a CI run and two trials. The machine's load
average stayed between 15 and 31 on its 15 cores. The branch point, the first
release's plan stage that seeds the drop, and the tool variant's stages up to the
routed hold pass's input ran. The variant's detailed route was stopped after it had
started, because at that load it could not end, with the eco stage, final report and
signoff after it, within the time that the run had. Base and rerun were not run in
this checkout; their record is runs/packet_buffer_drop-base.rst.

An earlier start, in a clean checkout of commit d15d7e7, stopped in the tool
variant's repair after global routing:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scanstitch_cts_delay_824/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scanstitch_plan_isolation_359_z

The second ``repair_design``, with its 30% slew margin, tried to buffer the net from
the scan_in[6] port link's isolation buffer, beside the port, to a delay cell beside
its receiver 160 um away, and the tool's cells after plan are dont-touch. The tool
variant now sources a hook after the platform's own file that holds every net of a
dont-touch stitcher cell dont-touch for the length of each repair (design review,
finding 42). Run again on the failing database with the hook, the repair held 4,630
nets, fixed 43 slew violations elsewhere with 56 buffers and wrote its database. In
the clean run the stage passed.

2 Plan input and seed
=====================

``measure/plan_input.py`` passed the drop's branch point: 7,249 scan inputs, every
one tied, no lockup latch and no stitcher cell. ``plan`` was seeded by the first
release's plan-stage SCANDEF, rebuilt in the same checkout. Its report gives the seed
as below.

::

   Seed .../packet_buffer/scanstitch/plan/packet_buffer.scandef: 6282 of 7249 chain
   elements named, 3451 on their seed chain; compact partition taken, 14709.6 um kept
   against 12464.1 um compact (margin 3%).

Keeping every seeded flop on its old chain would have cost 18% more estimated scan
wire than the compact partition, so the seed was dropped beyond the 3% margin, and
3,451 of the 6,282 named flops kept their chain. The 967 elements that the seed does
not name are the new port's flops and those whose synthesis suffix changed with their
new reset (README, known issue 43). The seed's routed cost against an unseeded plan
was not measured, because neither variant was routed.

3 Passes
========

Table 1 gives each pass's figures from its own report, timed in the stitcher's own
sessions at the parasitics of its stage.

.. table:: Table 1. Passes of the drop's tool variant

   ============================== ================== ================== ==================
   Figure                         plan               recheck            hold pass
   ============================== ================== ================== ==================
   Parasitics                     placement          placement, tree    global route
   Chains                         16 of 453 or 454   same               same
   Shift setup SS / TT / FF, ns   +0.903/0.919/0.937 +0.811/0.858/0.889 +0.810/0.857/0.887
   Scan-input hold SS/TT/FF, ns   +0.034/0.021/0.012 +0.021/0.019/0.015 +0.031/0.025/0.015
   Functional setup SS, ns        +0.060             -0.012             -0.001
   Cells added                    912 isolation,     2,310 delay,       102 delay,
                                  4 lockup, 3 delay  17 isolation       13 hold
   Open items                     0                  0                  0
   ============================== ================== ================== ==================

The recheck and the hold pass time the tree's repair in the functional mode, so their
functional setup is that of the database they read (recheck: -0.012 ns at SS before
its own cells); neither is a sign-off figure.

4 Stitcher run time in a flow
=============================

The three commands took 329.8 s (``plan``), 513.1 s (``recheck``) and 519.5 s (the
hold pass) by their own reports, 22.7 minutes in all, against the 15-minute aim of
README known issue 11. Most of it is timing: 257 s of ``plan``, 455 s of ``recheck``
and 483 s of the hold pass. They ran on a machine loaded to once or twice its cores,
and no run on an idle machine was made.

5 First release's lists at full size
====================================

The drop's seed needs the first release's plan stage, so the same checkout also ran
the first release's tool variant up to its hold pass (``make replay-packet_buffer-hold
replay-packet_buffer-recheck``), with the stitcher of commit e2d38cf. Each pass's list
was replayed strictly on the pass's own input database and compared with the database
that the pass wrote (``measure/replay_compare.py``). Table 2 gives the result.

.. table:: Table 2. Strict replays of the first release's lists at full size

   ========== ========= ============ =========== ============ ===========
   List       Commands  Scan inputs  Instances   Added cells  Differences
   ========== ========= ============ =========== ============ ===========
   recheck    3,126     7,263        54,684      2,693        none
   hold pass  166       7,263        54,999      2,859        none
   ========== ========= ============ =========== ============ ===========

The plan list was also replayed in drop mode on a scratch copy of the drop's branch
point (``make replay-drop-packet_buffer_drop-plan``), and only its report kept. Of its
8,151 commands, 6,905 applied and 1,246 were skipped, as below.

::

   Command     Reason                             Count
   link        instance gone                       1040
   insert      instance gone                        179
   insert      input on another driver's net         13
   link        expected driver's instance gone       13
   add_lockup  instance gone                          1

``measure/plan_input.py`` then failed the scratch copy, as it must: 1,044 of its 7,249
scan inputs were still tied, and it held 3 lockup latches and 700 other stitcher cells.
The recheck and hold lists were replayed by hand in drop mode, with the commands of the
make targets, on scratch copies of the drop tool variant's tree and global-route
databases, since the targets would have rerun the whole variant. The recheck list
applied 155 of 3,126 commands and the hold list 1 of 166, as below, so, as on the
reduced drop, these two replays show only that the lists are read and checked.

::

   recheck list                                   hold list
   insert  input on another driver's net  1263    insert  input on another driver's net  147
   link    input on another driver's net  1068    insert  instance gone                   18
   insert  instance gone                   456
   link    instance gone                   164
   link    expected driver's instance gone  20

The three commands of that variant took 331.0 s (``plan``), 505.4 s (``recheck``) and
335.1 s (the hold pass) by their reports, 19.5 minutes at the same load.

6 Routed, clean checkout of commit 87e0ec6
=========================================

``make -j3 signoff-packet_buffer_drop-base signoff-packet_buffer_drop-tool
FLOW_THREADS=5`` was run in a clean checkout of commit 87e0ec6 with an empty build
folder, on a machine that started with no build caches, beside the header parser's
clean run (runs/header_parser.rst, section 10), two trials of the parser and a CI
run; the load average stayed between 18 and 25. The first release's branch point and
plan stage, which seed the drop, were rebuilt in the same checkout. The plan, recheck
and hold pass gave the figures of sections 2 and 3 again: the same seed line (3,451 of
6,282 named flops on their seed chain, compact partition), and 919, 2,327 and 115
added cells. Their commands took 191 s, 548 s and 546 s by their own reports.

Base's detailed route was killed by the kernel's out-of-memory killer after 44
minutes (openroad at 16.4 GB resident), while the tool variant's route (17.2 GB at its
peak) and the rerun's global-route repair ran beside it with three of the parser's
routes. It was started again once the rerun's stages were stopped, and the rerun
after the tool variant's route had ended. Detailed routing took 84 minutes for each of
base and the tool variant. Base's signoff figures equal those of
runs/packet_buffer_drop-base.rst once more; its verdict reads OPEN where the committed
figures file reads FAIL, since its one clock-slew miss is now a pending row.

The routed hold pass timed the routed database at every corner with its own
extraction, added 53 delay and 27 hold cells (880 s by its report) and left nothing
open. Its incremental route stopped with DRT-1231 at
``u_p0.u_egress_fifo.storage[16][3]`` SE, a scan-enable pin on ``net701``, which the
list did not touch; the stage's one retry destroyed that net's wire and stopped
again at the SE pins of ``storage[0][9]`` of ``u_p1.u_ingress_fifo`` and
``storage[0][26]`` of ``u_p0.u_egress_fifo`` (README, known issue 57). The flow
therefore has no final database of the drop's tool variant.

As a trial outside the make targets, the detailed route's database before the eco
stage was taken as the routed database (``tool_variant.py --from fill`` after copying
``5_2_route_unfixed.odb`` to ``5_2_route.odb``), and signed off into a folder of its
own (``build/signoff/packet_buffer_drop-tool-noeco``). Table 2 gives its figures. The
eco stage stays unstamped in that build folder, so a later make runs it again.

.. table:: Table 2. Drop tool variant without its eco stage, against base (trial)

   ============================== ============================ ============================
   Figure                         Base                         Tool variant, no eco stage
   ============================== ============================ ============================
   Shift setup SS / TT / FF       +0.814 / +0.861 / +0.891 ns  +0.817 / +0.863 / +0.887 ns
   Shift hold SS / TT / FF        +32.2 / +22.2 / +3.4 ps      +27.2 / +20.9 / +8.7 ps
   Shift hold misses              0 / 0 / 0                    0 / 0 / 0
   Functional setup SS / TT / FF  +8.7 / +83.8 / +120.0 ps     +10.0 / +80.9 / +111.3 ps
   Functional hold SS / TT / FF   +27.2 / +22.2 / +3.4 ps      +27.2 / +20.9 / +9.9 ps
   Cell area                      7,350.4 um2                  7,247.2 um2 (0.986)
   DRC, router violations         0, 0                         0, 0
   Clock slew at TT               70.5 ps at 1 pin             68.5 ps at 1 pin
   ============================== ============================ ============================

On that layout the bar measurements, run by hand with the arguments of ``make
measure-packet_buffer_drop-tool`` and the scan wire script of commit 3c6da1e, gave:
16 chains of 453 or 454 traced against the SCANDEF, every chain shifted, lockup check
passed, routed scan path 17,807 um against base's 20,805 um (0.856) and scan nets
32,380 um against 35,963 um (0.900), and ``capture_equiv.py`` proved the capture logic
equal to the branch point's netlist (7,365 flops); signoff's equivalence check passed. Bars 1, 2 and
3 hold on this layout, and bar 4 is missed by functional setup at TT (2.9 ps) and FF
(8.7 ps) and by functional hold at TT (1.3 ps); functional setup at SS, hold at SS
and FF, area, DRC and clock slew are no worse. The eco stage's cells would have been
added to a layout with no shift miss.

The drop's branch point is drawn with base's chains in ``runs/packet_buffer_drop_place.png``
(``make record-picture-packet_buffer_drop``) and with the tool variant's final SCANDEF in
``runs/packet_buffer_drop_tool_place.png`` by ``flow/placement_png.py`` with the
arguments of ``record-packet_buffer_drop-tool``, both from this checkout.

7 Full drop with the eco stage, commit b95fb99
==============================================

``make -j2 results-packet_buffer_drop FLOW_THREADS=5 RERUN_THREADS=4`` was run in the
checkout of section 6 moved to commit b95fb99, beside the header parser's attempts 2
and 3 (runs/header_parser.rst, sections 13 and 14) and CI runs. The branch point, base
and rerun stayed current, and their signoff figures are those of section 6. The tool
variant and the unseeded reference were rebuilt from their plans, which now turn
placement's mirrored cells in the list and in the unstitched reference; the isolation
lock of commit 83dae18 is not in this run. The seeded plan kept 3,451 of 6,282 named
flops on their seed chain in the compact partition, as in section 6, and added 864
isolation buffers, 4 lockup latches and 3 delay cells; recheck and hold pass added
2,379 and 146 cells and left nothing open. Detailed routing took 64 and 66 minutes for
the tool variant and the unseeded reference, side by side.

The routed hold pass added 71 delay and 9 hold cells and left 4 D pins open, 3 of
them because their driver is dont-touch. Its incremental route stopped with DRT-1231
three times, each time at one scan-enable pin of another net
(``u_p1.u_egress_fifo.storage[5][6]``, ``u_core.g_queue[8].u_state.quantum[2]`` and
``u_p1.u_ingress_fifo.storage[0][9]``, all SE). The fourth route, with the wires of
those three nets destroyed, reached zero violations, and the stage ended after
5,694 s with the wire of 169 untouched nets changed (47.5 um in all). The flow thus
has a final database of the drop's tool variant for the first time. Commit b4c6510
later destroys the nets of every pin of the failing pin's master and name at the
first retry (148 scan-enable nets on section 6's layout), which this run did not use.

.. table:: Table 3. Signoff of the drop's tool variant with its eco stage, against base

   ============================== ============================ ============================
   Figure                         Base                         Tool variant
   ============================== ============================ ============================
   Shift setup SS / TT / FF       +0.814 / +0.861 / +0.891 ns  +0.812 / +0.861 / +0.891 ns
   Shift hold SS / TT / FF        +32.2 / +22.2 / +3.4 ps      +31.3 / +22.8 / +14.1 ps
   Shift hold misses              0 / 0 / 0                    0 / 0 / 0
   Functional setup SS / TT / FF  +8.7 / +83.8 / +120.0 ps     -14.3 / +88.9 / +119.2 ps
   Functional hold SS / TT / FF   +27.2 / +22.2 / +3.4 ps      +31.3 / +14.2 / +1.9 ps
   Cell area                      7,350.4 um2                  7,226.2 um2 (0.983)
   DRC, router violations         0, 0                         0, 0
   Clock slew at TT               70.5 ps at 1 pin             78.2 ps at 1 pin
   ============================== ============================ ============================

The bar measurements of ``make measure-packet_buffer_drop-tool`` passed: 16 chains of
453 or 454 traced against the SCANDEF and balanced within one flop, every chain
shifted, lockup check passed, capture logic proved equal to the branch point's netlist,
routed scan path 17,723 um against base's 20,805 um (0.852) and scan nets 32,288 um
against 35,963 um (0.898). ``flow/tester_hold.py`` found no scan-clock input path below
zero in any variant (7,398 endpoints; the tool's worst +72.6/+42.1/+21.3 ps against
base's +42.4/+24.1/+8.9 ps). Bars 1, 2 and 3 are met on the drop. Bar 4 is missed:
functional setup at SS is -14.3 ps at three clock-gate enables of the queue state
(``u_core.g_queue[3|9|0].u_state.u_clock_gate`` ENA from
``u_core.g_pace[0].u_pacer.credit[10]``), on paths with no stitcher cell, functional
setup at FF is 0.9 ps lower, functional hold at TT is 8.0 ps and at FF 1.5 ps lower, at
pacer credit D pins on the divided clock from core-clock ``spent`` registers (the
kind of path of README known issue 6), and the one clock pin over the slew limit is
slower (78.2 against 70.5 ps). Against the trial of section 6, the eco stage's cells
and reroute cost functional setup at SS (+10.0 ps there). None of these endpoints was
traced further.

The seed record target measured both variants on a file that the unseeded variant
never writes, since it stops after its detailed route (``5_route.odb``); commit
d660f55 measures both on their detailed routes before the eco stage
(``5_2_route_unfixed.odb``). Run by hand with those arguments on this run's layouts,
``measure/scan_wire.py`` and ``flow/seed_record.py`` wrote
``runs/packet_buffer_drop-seed.txt`` and ``.json``: the seeded plan kept 3,451 flops on
their seed chain against 919 for the unseeded plan on the same placement, for 0.2%
more estimated scan wire, 0.4% more routed scan path (17,680 against 17,606 um) and
0.3% more routed scan nets (32,241 against 32,138 um). Of the 118 new flops, 100 went
to chain 4, whose partition they fill, and the rest to chains 8, 12, 13 and 15.

The make went on to the first release's replays, which rebuild that release's tool
variant to its hold pass with this commit's plan, and was still running when this
record was written, so the replay record of this run is not in it.

8 First release's replays and the trace of bar 4, commit b95fb99
================================================================

The make of section 7 went on to its end. The first release's recheck and hold-pass
lists, rebuilt with that commit's plan, replayed strictly on that release's own
rebuilt databases of the same stage (``make replay-packet_buffer-recheck`` and
``replay-packet_buffer-hold``), and each replayed database matched the one that its
pass had written:

::

   replay_compare: PASS (0 differences)

The three lists then replayed in drop mode on scratch copies of the drop's databases
(``record-packet_buffer_drop-replay``), and the record counted them as follows.

::

   stage    list                        commands  applied  skipped
   plan     packet_buffer                   8105     6868     1237
   recheck  packet_buffer                   3092      155     2937
   hold     packet_buffer                    134        1      133

Most of the plan list's skips name an instance that the drop no longer has (1,040
links and 170 insertions), mostly flops whose synthesis suffix changed with their new
reset (README, known issue 43). Most of the recheck and hold-pass commands name nets that the
drop's own plan has already wired otherwise ("input on another driver's net"), since
they replay on the drop tool variant's databases. ``record-packet_buffer_drop-seed``
stopped there on the unseeded variant's missing ``5_route.odb`` (section 7), and
``record-packet_buffer_drop-tool`` wrote the figures and the twenty worst endpoints
of each corner side by side, then failed on bar 4, as its check must.

The worst endpoints were traced with OpenSTA on signoff's databases and SPEF, with
the functional SDC.

- Functional setup at SS. The worst path of each variant into
  ``u_core.g_queue[3].u_state.u_clock_gate`` ENA starts at
  ``u_core.g_pace[0].u_pacer.credit[10]``. The clocks agree to 14 ps (launch at
  769.5 ps in the tool variant against 783.7 ps in base, capture at 1,677.1 against
  1,676.6 ps), and the data path takes 853 ps against 791 ps. The two paths leave
  the same AOI21 through different buffer trees: base's repair after the tree had this
  enable as its worst endpoint and rebuffered it (``rebuffer873``), while the tool
  variant's had another, and its repair after global routing left the enable at
  +0.4 ps on global-route parasitics. Extraction took it to -13.8 ps before the eco
  stage (by the eco stage's own extraction) and -14.3 ps after it, so the eco
  stage's cells are not the cause. Each of the ten clock-gate enables among the 30
  worst endpoints is 19 to 48 ps lower than in base. None of the 60 worst setup endpoints at SS has a net
  with a stitcher cell or a scan input on its worst path, in either variant, and the
  first endpoint whose path has a stitcher cell lies 1.36 ns above the worst.
- Functional hold at FF and TT. The five worst endpoints at both corners are D pins
  of ``u_core.g_pace[1].u_pacer.credit`` on the divided clock, launched by core-clock
  ``spent`` registers, with no stitcher net on their paths. At
  ``credit[7]`` FF the tool variant's capture clock arrives 6 ps earlier than
  base's, and its data path is 33 ps shorter. The stock hold repair buffered the two
  variants' paths differently, and base kept +37.8 ps there against +1.9 ps. The
  divided clock's tree differs by one sink: the plan's lockup latch
  ``scanstitch_lockup_chain13_0``, behind ``g_pace[1].u_pacer.credit[8]``, gave
  the tree builder 29 sinks against base's 28 (CTS-0010), and its H-tree, which
  stops once a region holds at most 15 sinks, went one level deeper, with four leaf
  buffers against two. Each variant's 28 flops are the same.
- Functional setup at FF. ``p1_out_valid`` is launched by the falling-edge flop
  ``u_p1.u_egress_stage.out_valid`` 4.9 ps later in the tool variant (809.6 against
  804.8 ps), and the reference clock of its output delay arrives 3.9 ps later, for
  0.9 ps less slack. The path has the same three cells in both variants.
- Clock slew at TT. ``u_core.u_memory.desc_ram_read`` is driven in both variants by
  ``clkbuf_5_16__f_core_root_regs`` over a long wire (60.6 fF against 59.0 fF), which
  the tool variant's route made 2.8 ps slower. The slew was 78.3 ps before the eco
  stage as well.

Every figure of bar 4 that is worse lies on a path whose nets carry no stitcher cell,
and is set by where the stock repair steps, working to zero setup and 15 ps hold
margin on estimates, left each endpoint before extraction.

9 Attempt 2: the smallest tree ends its edge, commit 1519dbe
===========================================================

Section 8 traced the hold losses to one sink: the plan's lockup latch behind the
divided clock's last flop. Commit 1519dbe orders each chain so that the group on the
smallest clock tree ends its edge and clocks no latch (specification, section 7.2;
design review, finding 48), and commit 87a3f62 keeps that order only within 3% of the
best chain wire. ``make -j2 results-packet_buffer_drop FLOW_THREADS=5
RERUN_THREADS=4`` was run in the checkout of section 7 moved to commit 1519dbe, with
branch point, base and rerun current, beside the header parser's clean run and CI
runs. The plans of commit 87a3f62 on the drop's branch point, seeded and unseeded,
and on the first release's give the same change lists and SCANDEFs as this run's, so
its stages are those of commit 87a3f62 as well.

The seeded plan kept 3,451 of 6,282 named flops on their seed chain, as before, and
added 867 isolation buffers, 4 lockup latches and 3 delay cells. Chain 13 now ends
with the divided clock's 26 flops, and its two latches are clocked by the p0 and core
trees (994.9 um of estimated wire against 1,008.0 um). The tree step then saw 28
sinks on the divided clock, as in base, and built base's two-leaf tree:

::

   [INFO CTS-0010]  Clock net "divided_root" has 28 sinks.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The stock repair after the tree fixed setup to +5.3 ps and every hold endpoint to its
15 ps margin with 39 buffers (388 endpoints found), where in section 7 it had ended
with RSZ-0064 at ``u_div_reset_sync.capture`` (-146.9 ps) after 17 buffers for 414
endpoints. The recheck added 2,364 delay cells and 21 isolation buffers, the hold pass
98 delay and 48 hold cells, and the routed hold pass 78 delay and 6 hold cells, with
five ``quantum`` D pins left open because their driver is dont-touch.

The eco stage's incremental route stopped with DRT-1231 at
``u_core.g_queue[22].u_state.head_length[2]`` SE and then at
``u_p1.u_egress_stage.out_word[23]`` SI, and each time routed again with the wires
of those pins' nets, and of every net on a pin of the same master and name,
destroyed. The third route reached zero violations, no net was left over an antenna ratio,
and signoff ran. Its figures, converted by ``flow/run_figures.py`` and compared by
``measure/nothing_worse.py`` by hand into a scratch folder while the make went on to
the bar measurements, are given in Table 4.

.. table:: Table 4. Signoff of attempt 2 against base

   ============================== ============================ ============================
   Figure                         Base                         Attempt 2
   ============================== ============================ ============================
   Shift setup SS / TT / FF       +0.814 / +0.861 / +0.891 ns  +0.815 / +0.864 / +0.894 ns
   Shift hold SS / TT / FF        +32.2 / +22.2 / +3.4 ps      +32.9 / +22.7 / +14.3 ps
   Shift hold misses              0 / 0 / 0                    0 / 0 / 0
   Functional setup SS / TT / FF  +8.7 / +83.8 / +120.0 ps     -12.5 / +89.2 / +118.9 ps
   Functional hold SS / TT / FF   +27.2 / +22.2 / +3.4 ps      +32.9 / +22.7 / +11.1 ps
   Cell area                      7,350.4 um2                  7,225.2 um2 (0.983)
   DRC, router violations         0, 0                         0, 0
   Clock slew at TT               70.5 ps at 1 pin             76.3 ps at 1 pin
   ============================== ============================ ============================

Functional hold is now above base's at every corner (attempt 1: 8.0 and 1.5 ps below
at TT and FF), so the divided clock's tree was the cause of that loss. Bar 4 is still
missed, by 17 of 21 figures: functional setup at SS is -12.5 ps at three clock-gate
enables fed by ``u_core.g_pace[0].u_pacer.credit[10]`` (the cone of section 8), TNS
-31.6 ps, functional setup at FF 1.1 ps lower, and the one clock pin
over the slew limit is slower (76.3 against 70.5 ps). Shift timing has no miss at
any corner. The setup cone and the clock pin were not traced again in this run.

10 Mended RTL, commit 8b6768d
=============================

The drop's tool variant was run once more on the mended RTL (runs/packet_buffer_drop-base.rst,
section 4), in the checkout of the full packet buffer's run moved to commit 8b6768d,
with the stitcher of that commit and the first release's plan of the same checkout as
seed, at five threads, beside base's and the rerun's routes. ``make -j3
results-packet_buffer_drop`` first started the unseeded variant beside base and the
rerun, which would have held the seeded variant until both routes had ended. It was
stopped, and the seeded variant ran alone as ``make flow-packet_buffer_drop-tool``,
with the rerun's route started again once the seeded variant held a routing slot.

The seed named 6,286 of the 7,251 chain elements and kept 3,800 on their seed chain,
in the compact partition (14,519.6 um kept against 12,558.2 um compact). Table 5 gives
the passes.

.. table:: Table 5. Passes on the mended RTL

   ==================== ======================= ====================== ===================== =====================
   Figure               plan                    recheck                hold pass             routed hold pass
   ==================== ======================= ====================== ===================== =====================
   Scan-input hold, ns  +0.033/+0.021/+0.012    +0.016/+0.017/+0.015   +0.041/+0.026/+0.014  +0.041/+0.024/+0.015
   Functional setup SS  +0.067 ns               -0.013 ns              -0.002 ns             -0.004 ns
   Cells added          829 isolation, 4        2,332 delay,           202 delay, 4 hold     43 delay, 16 hold
                        lockup, 3 delay         20 isolation
   Commands             8,883                   4,522                  988                   841
   Open items           0                       0                      1                     1
   Run time             164 s                   390 s                  464 s                 434 s
   ==================== ======================= ====================== ===================== =====================

The hold pass left ``u_p0.u_ingress_fifo.storage[6][3]`` SI open, since every fix that
served it cost functional setup, and the routed hold pass cleared it and left
``u_p0.u_egress_fifo.u_read_pointer_sync.capture[5]`` D, whose instance is
dont-touch. Detailed routing took 4,078 s at 16.9 GB. The eco stage's incremental
route stopped on DRT-1231 at ``u_core.g_queue[13].u_state.count[4]`` SI, and routed
clean in 33.5 minutes on its second try, with the wires of that net and of the 7,170
other nets on ``SDFHx1_ASAP7_75t_L`` SI pins destroyed. The stitcher took 24.2 minutes
over its four passes, against the 15-minute aim.

After the flow, the records were made by the recipes of ``signoff-packet_buffer_drop-tool``,
``measure-packet_buffer_drop-tool``, ``tester-hold-packet_buffer_drop-tool`` and
``record-packet_buffer_drop-tool`` run by hand, because base's stage stamps had been
lost (runs/packet_buffer_drop-base.rst, section 4) and make would have rebuilt base.
Table 6 gives signoff's figures.

.. table:: Table 6. Signoff of the mended RTL, tool variant against base

   ============================== ============================ ============================
   Figure                         Base                         Tool variant
   ============================== ============================ ============================
   Shift setup SS / TT / FF       +0.798 / +0.849 / +0.875 ns  +0.796 / +0.847 / +0.877 ns
   Shift hold SS / TT / FF        +21.9 / +18.0 / +10.2 ps     +39.9 / +24.2 / +14.3 ps
   Functional setup SS / TT / FF  -4.6 / +57.3 / +93.5 ps      -4.2 / +57.2 / +93.0 ps
   Functional hold SS / TT / FF   +11.2 / -0.9 / -6.7 ps       +39.7 / +24.2 / +14.8 ps
   Functional misses              1 setup, 3 hold              1 setup
   Cell area                      7,365.5 um2                  7,252.3 um2 (0.985)
   DRC, router violations         0, 0                         0, 0
   Clock slew at TT               45.8 ps                      47.1 ps
   p1_clk port skew at SS         62.9 ps (3 registers over)   65.5 ps (33 registers over)
   ============================== ============================ ============================

Bar 1 is met. ``measure/trace_chains.py`` traced 16 chains of 453 or 454 against the
SCANDEF, ``measure/shift_sim.py`` shifted every chain, the lockup check passed with 4
latches, and ``measure/capture_equiv.py`` proved the capture logic equal to the
branch point's. Bar 2 is met: no shift miss at any corner, and ``flow/tester_hold.py``
found 7,398 endpoints behind tester inputs with none below zero (worst +53.0 ps at SS
and +35.6 ps at TT). Bar 3 is met: routed scan path 17,719.8 um against 20,421.7 um
(0.868), scan nets 33,275.4 um against 36,669.1 um (0.907).

Bar 4 is missed by 2 of 21 figures at a zero noise band: functional setup WNS at TT
(+57.16 against +57.30 ps) and at FF (+92.96 against +93.49 ps), both at the output
``p1_out_valid`` from ``u_p1.u_egress_stage.out_valid``. At FF its launch clock
arrives 2.3 ps later than in base, through the same leaf buffer
(``clkbuf_leaf_125_p1_root``, 63.7 against 61.5 ps with 0.2 fF more load), and the
lighter load on the flop's QN (3.75 against 4.12 fF), behind the plan's isolation
buffer ``scanstitch_plan_isolation_207`` on its scan branch, gains 1.2 ps back. Every
other figure is no worse: functional hold is above base's at every corner, where base
misses at TT and FF, and SS setup is 0.5 ps better. Outside the 21 figures, the
``p1_clk`` port skew at SS is 2.6 ps worse than base's, over the limit in both.
Signoff's verdict is FAIL on that skew and the ``p1_out_valid`` budget, which have
pending rows for base only.

11 Not run
==========

The unseeded variant and the seed record, the first release's replays of the recheck
and hold-pass lists and the drop-mode replays (``record-packet_buffer_drop-replay``),
and base's measurements were not run on the mended RTL. The generated files
runs/packet_buffer_drop-seed.* and runs/packet_buffer_drop-replay.* are those of the
earlier runs (sections 7 and 8). No fix for the two setup figures of bar 4 was tried.
