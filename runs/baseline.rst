=========================================
Stock baseline of the packet buffer
=========================================

1 Runs
======

Both configurations of the packet buffer were taken through the stock flow of
``flow/`` from the sources listed, with their hashes, in
``runs/packet_buffer.sources.txt`` and ``runs/packet_buffer_small.sources.txt``
(written by ``flow/freeze.py`` from the stage stamps, before any stitcher work on the
block). The runs are given in Table 1. Each base and rerun variant starts from the
same branch point, the placed and scan-swapped database of its block.

.. table:: Table 1. Runs

   ====================== ========= ======== ================================================
   Block                  Variant   Threads  Stitch
   ====================== ========= ======== ================================================
   packet_buffer          base      5        ``execute_dft_plan``, max_length 573, 16 chains
   packet_buffer          rerun     4        the same, unedited
   packet_buffer_small    base      5        stock-equivalent, 4 chains
   ====================== ========= ======== ================================================

The functional periods were frozen at 1.5 ns for core_clk (3 ns for the divided
clock) and 1.25 ns for p0_clk and p1_clk. A first run of the full block at 1 ns
stopped in post-tree repair at -0.45 ns, on the clock-gate enables of the queue state
and the SRAM address paths, with the reduced block meeting 1 ns by 11 ps. The shift
clock runs at 10 ns.

2 Branch point
==============

The branch point of each block is summarized in Table 2. Cells exclude taps and
fillers; utilization counts cells, taps and macros over the core.

.. table:: Table 2. Branch point

   ============================== ================ ==================
   Figure                         packet_buffer    packet_buffer_small
   ============================== ================ ==================
   cells                          47,578           6,030
   cell area, um2                 10,648           1,545
   core, um                       130.7 x 130.4    49.0 x 48.9
   utilization                    62.5%            64.5%
   SRAM macros                    12               2
   scan flops                     7,243            890
   synchronizer flops (plain)     116              68
   ============================== ================ ==================

The scan flops of each clock and edge, seen from the clock root, are given in
Table 3. The falling-edge flops of port 1 are rising-edge flops behind
``u_p1_clk_inv``.

.. table:: Table 3. Scan flops by clock and edge

   ===================== ================ ==================
   Clock and edge        packet_buffer    packet_buffer_small
   ===================== ================ ==================
   core_clk rising       4,583            614
   core_div_clk rising   26               22
   p0_clk rising         1,279            108
   p0_clk falling        38               19
   p1_clk rising         1,279            108
   p1_clk falling        38               19
   ===================== ================ ==================

``runs/packet_buffer_place.png`` shows the full block's branch point: SRAMs dark
grey, core flops blue, divided-clock flops cyan, port 0 red, port 1 green (falling
edge darker), synchronizer flops black, and the base chains as purple lines. The
middle pair of SRAM columns splits the logic into two islands.

3 Stock stitch
==============

The full block is stitched by OpenROAD's ``execute_dft_plan`` with clock mixing off
and a max_length of 573, on the existing scan ports. Its sixteen chains, each traced
port to port and written to the SCANDEF, are given in Table 4.

.. table:: Table 4. Base chains of the full block

   ================================== ======================= =========
   Chains (scan_in index)             Group                   Flops
   ================================== ======================= =========
   2, 3, 4, 5, 6, 13, 14, 15          core_clk                573 (one 572)
   0, 1, 8                            p0_clk rising           427, 427, 425
   7                                  p0_clk falling          38
   9, 10, 11                          p1_clk, both edges      439 each
   12                                 core_div_clk            26
   ================================== ======================= =========

The longest chain holds 573 flops, against 453 for sixteen balanced chains, so the
stock stitch costs 26% more shift cycles. The reduced block has five groups as
``execute_dft_plan`` counts them and four chains, so it takes the stock-equivalent
stitch: chains of 614 (core_clk), 22 (core_div_clk), 127 (p0_clk, falling edge first)
and 127 (p1_clk) flops, against 222 or 223 balanced.

4 Baseline figures
==================

The figures of signoff on each base variant are given in Table 5, slacks in ns. TNS
and violation counts come from ``flow/run_figures.py``, which times signoff's own
views again. Both modes are timed at the slow (SS, RC max), typical and fast (FF, RC
min) corners.

.. table:: Table 5. Signoff timing of base

   =========== ============== ============== ============== ============== ============= =============
   Mode/corner Setup WNS full Hold WNS full  Hold TNS full  Hold misses    Setup WNS     Hold WNS
                                                            full           reduced       reduced
   =========== ============== ============== ============== ============== ============= =============
   func/SS     +0.016         +0.023         0              0              +0.049        +0.024
   func/TT     +0.075         +0.016         0              0              +0.106        +0.020
   func/FF     +0.109         +0.004         0              0              +0.137        +0.011
   shift/SS    +0.808         +0.007         0              0              +0.838        +0.016
   shift/TT    +0.850         -0.012         -0.068         7              +0.878        +0.008
   shift/FF    +0.877         -0.024         -0.256         16             +0.899        +0.002
   =========== ============== ============== ============== ============== ============= =============

No setup check misses in either mode, so setup TNS is zero throughout. The full
block misses shift hold at the typical and fast corners on paths from the
configuration inputs into the D pins of the queue rate registers, for example::

    fail hold/shift/FF: -0.024199 ns (at least 0), cfg_data[7] to u_core.rate[0][15]$_DFFE_PP_/D;
         16 of 15099 endpoints miss, by 0.2556 ns in all

The shift constraints give every tester input a hold budget of zero on scan_clk, but
the flow's own SDC times the functional inputs against their functional clocks only,
so the stock repair never sees these paths (section 5).

The other figures of signoff on each base are given in Table 6.

.. table:: Table 6. Other signoff figures of base

   ================================== ================ ==================
   Figure                             packet_buffer    packet_buffer_small
   ================================== ================ ==================
   cell area, um2 (no macros)         7,020            996
   utilization                        66.3%            71.8%
   signal wire, um                    284,030          32,196
   router and deck DRC markers        0 and 0          0 and 0
   clock latency (worst mean), ns     0.62             0.46
   clock skew, ns                     0.21             0.10
   clock slew at TT, ps               73.6 (limit 60)  33.2
   scan enable slew, ns               0.50 at 69 pins  within limit
   ================================== ================ ==================

Beyond the shift hold misses of Table 5, the full base misses two electrical limits.
The scan enable buffer tree that placement built reaches 0.47 to 0.50 ns of slew,
against 0.32, at 69 scan enable pins of the port 1 egress FIFO once extracted, and
five register clock pins on one leaf net of the core tree reach 74 ps at the typical
corner. Neither affects timing, which meets in both modes apart from the shift hold
paths above. Crossings, gate simulation, power and the design's clock targets fail
on both blocks for reasons in the RTL, bench and design files, listed in
``signoff/pending``.

5 Runs that decided something
=============================

Each of the runs below failed or changed a setting, and the fix that followed is
part of the committed flow. The first six were on early versions of the RTL.

- Timing-driven global placement stopped on an assertion in OpenSTA
  (``std::vector`` index out of range in ``sta::Delay``) during its buffer removal
  step, on the reduced block. Placement is now driven by wire length and
  congestion (``GPL_TIMING_DRIVEN = 0``).
- The tree builder stopped with ODB-0370 on the clock pin of a dont-touch
  synchronizer flop, and post-tree hold repair stopped with RSZ-3009 on the data pin
  of one. The dont-touch flag is now cleared for the tree step and set again after
  global-route repair. The first signoff run then found 128 supply pins of those flops
  on no net, because the grid's ``global_connect`` skips dont-touch instances, and the
  reset ports unbuffered for the same reason. ``pre_cts.tcl`` now connects the
  supplies and buffers those ports.
- The full block at a 1 ns core period stopped in post-tree repair at -0.45 ns, on
  the clock-gate enables of the queue state and on SRAM address paths, while the
  reduced block met 1 ns by 11 ps. The periods were frozen at 1.5 ns (core) and
  1.25 ns (ports).
- After an RTL change added ten core flops (4,583), ``execute_dft_plan`` at a
  max_length of 572 would have made 17 chains. The stitch script stopped before any
  edit (``max_length 572 gives 17 chains, the DFT spec has 16``), and the spec now
  gives 573.
- ``execute_dft_plan`` moved every scan enable pin onto the enable port's buffer, and
  the post-tree repair then started at -1.95 ns on the scan enable paths. The stitch
  now puts each pin back on the net that placement had buffered.
- Post-tree repair of the full block stopped at -0.35 ns on paths from core_clk to
  the divided clock's scan_clk, which a logically exclusive group should have cut.
  With the flow SDC read once before the tree and once after, the second, unnamed
  group did not take hold. The group is now named, so that the second read replaces
  it.

Two attempts to remove the full block's remaining misses (section 4 and Table 6)
failed and were reverted:

- Tester budgets on scan_clk for every functional port in the flow SDC, so that
  repair would see the input-to-D hold paths of shift mode. Post-tree hold repair of
  the reduced block then inserted 1,400 hold buffers (+6.4% area) and stopped on
  its buffer limit (RSZ-0060).
- A slew margin of 20% for every ``repair_design`` (``SLEW_MARGIN``), against the
  scan enable slews of Table 6. The reduced block's post-tree hold repair stopped on
  the same buffer limit.

In both cases the repair chased a hold miss of about -0.38 ns into
``u_div_reset_sync.capture`` that exists only in the flow's two-corner session: with
both corners loaded, the divided clock gets the slow corner's latency up to its
divider at the fast corner too. Signoff, one corner at a time, finds no hold miss there.
Without either change the same repair gives up early (RSZ-0064) after 18 hold
buffers on the reduced block and none on the full block.

6 Measurements of the stock stitch
==================================

The bar measurements of ``measure/`` were run on each routed base
(``make measure-BLOCK-base``). Their results are given in Table 7.

.. table:: Table 7. Measurements of base

   ========================== ==================================== ====================================
   Measurement                packet_buffer                        packet_buffer_small
   ========================== ==================================== ====================================
   chains against SCANDEF     16 chains match, no flop left off    4 chains match, no flop left off
   routed scan path           20,749 um over 7,259 links           2,642 um over 894 links
   routed scan nets           35,124 um over 10,464 nets           4,713 um over 1,284 nets
   lockup rules               3 rising-to-falling links, chain 11  6 rising-to-falling links, chain 3
   shift simulation           chain 11 fails, the other 15 pass    chain 3 fails, the other 3 pass
   ========================== ==================================== ====================================

The lockup faults and the failing shift are the port 1 chains, where the stock
stitch interleaves rising flops with the falling ones behind ``u_p1_clk_inv``, as
it counts both as rising. Each rising-to-falling link captures the bit launched in
the same shift cycle, so such a chain shifts fewer bits than it holds::

    chain chain3       length   127  parity 1  2 runs of 551 bits  FAIL, 282 mismatches from cycle 130
    fault: link u_p1.u_egress_stage.staged_word[11]$_DFFE_PP_ -> u_p1.u_egress_stage.out_word[12]$_DFFE_PP_
           (chain chain3): rising-to-falling link

On the full block, chain 11 is the port 1 chain with the three faulty links, and it
fails from cycle 439, its own length. The other two port 1 chains hold no such link
and pass. The Verilator build of the 47,000-cell netlist took 25 minutes on 3
cores.

The scan wire of base is the reference of the scan-wire bar: the routed scan path of
another stitch on the same placement and chain count may be at most 1.05 times
20,749 um on the full block.

7 Run time and memory
=====================

The wall time and peak memory of each stage are given in Table 8, as
``flow/stage.py`` recorded them (peak memory is the largest of the stage's
OpenROAD and Yosys steps). The full block ran at 5 threads beside other work on a
15-core machine.

.. table:: Table 8. Wall time and peak memory of base

   ================= ======================== ========================
   Stage             packet_buffer            packet_buffer_small
   ================= ======================== ========================
   synth             114 s, 0.8 GB            33 s, 0.7 GB
   floorplan         63 s, 1.0 GB             56 s, 0.7 GB
   place             166 s, 1.2 GB            74 s, 0.8 GB
   stitch            23 s, 0.8 GB             9 s, 0.4 GB
   cts               844 s, 2.0 GB            109 s, 0.9 GB
   route             5,292 s, 17.0 GB         664 s, 4.2 GB
   final             212 s, 2.8 GB            47 s, 1.0 GB
   total             1 h 52 min               16 min 32 s
   ================= ======================== ========================

Signoff on the reduced block took 6 min 40 s on 4 cores, and on the full block 27
minutes on 5 cores. Detailed routing of the full block is most of its run: its
marker count fell from 16,384 after the first iteration to 1,823, 1,440, 20, 1, 1 and
none.

8 Rerun and noise band
======================

The rerun of the full block, base again unedited at four threads instead of five,
reached its final database in a later session from the same branch point (stamp
209b913a) and was signed off with the same signoff release (1.6d). Its routed netlist
and DEF are identical to base's byte for byte, and every figure of signoff and of
``flow/run_figures.py`` equals base's (``runs/packet_buffer-rerun.figures.json``). The
flow is deterministic across thread counts, so the noise band of bar 4 is zero for
every figure, and ``measure/nothing_worse.py`` judges a candidate against base with no
allowance. Its routing took 6,304 s at four threads against 5,292 s at five, at
16.4 GB.
9 Base rebuilt with repair in scenes
====================================

9.1 Fault
---------

The flow's repair after the tree and after global routing ran in ORFS's own sessions,
which load every corner into one mode (``define_corners``). OpenSTA keeps one set of
generated-clock source paths for each mode, so the divided clock took the slow
corner's latency up to its divider at the fast corner too. The small case of
``tests/cases/unit/divided_clock`` holds the divider, its test mux and a path from a
core flop to a divided-clock flop, timed at the slow and fast corners. The latency of
the divided clock at the capture flop and the hold slack of that path, as each kind
of session computes them, are given in Table 9 (``tests/unit/test_divided_clock.py``).

.. table:: Table 9. Divided clock in three kinds of session, ps

   ================================= =========== ========== =========== ==========
   Session                           Latency SS  Slack SS   Latency FF  Slack FF
   ================================= =========== ========== =========== ==========
   one corner alone                  335.807     -99.313    167.525     -52.116
   both corners in one mode          335.807     -103.782   320.571     -207.355
   a scene and mode per corner       335.807     -99.313    167.525     -52.116
   ================================= =========== ========== =========== ==========

The one-mode session moves the fast corner's latency by 153 ps, and its hold slack
by 155 ps. On the reduced block the same fault read the divided reset synchronizer's
hold slack at -159 ps at the fast corner, against +65 ps with that corner alone, and
the stock repair spent its effort there and gave up (RSZ-0064). It explains both
attempts of section 5 and the 23 hold buffers of the reduced tool variant.

9.2 Fix
-------

Repair after the tree and after global routing now runs in a session of its own
(``flow/orfs/scene_repair.tcl``), with one scene and one mode per corner. A mode takes
its constraints only before its scene is defined, when no path has an arrival yet, so
the port budgets that the SDC places at the clocks' mean arrival are first written
out for each corner by a session of that corner alone (``flow/orfs/repair_budgets.tcl``)
and then read by that corner's mode. The repair steps themselves are ORFS's own:
``repair_timing`` after the tree, and ``repair_design``, ``repair_timing`` and
``repair_design`` again with a 30% slew margin after global routing, each followed by
incremental global routing. The second design repair answers the scan enable slew of
Table 6, since timing repair clones and resizes drivers after the first one. The HB
delay cells, which the block's dont-use list bars, are offered to repair, because the
full block would otherwise need about 8,000 BUFx2 hold buffers, near the repair's
buffer limit. The fix lies after the branch point, which was not rebuilt for it.

9.3 New baseline
----------------

Base and its rerun were rebuilt from the branch point in a clean checkout with an
empty build folder, at five and four threads. The checkout moved from commit 134d062
to 039a8fe while they ran, and no file that their stages read changed between the two,
so their stamps agree. The branch point was rebuilt there too. Its input
files match the frozen list of ``runs/packet_buffer.sources.txt`` apart from the DFT
spec, whose stock-stitch part (scan enable, chains, stock table and functional SDC) is
unchanged, and it gives the cells, area and flops of Table 2 again. The old database
was lost with its build folder, so it was not compared byte for byte, but
``runs/packet_buffer_place.png``, drawn again from the rebuilt branch point's cell
locations and the new base's chains, is identical to the old picture byte for byte. The stage stamps
now differ from the frozen ones, since they carry the checkout's path and the corners
that the repair reads. During the runs a make target at two threads began to rebuild
the branch point and was stopped in synthesis. Its stamps were written again from
their hashes, computed anew and equal to the first ones, and of its results only
synthesis's canonicalized RTLIL and memory report were rewritten.

The repair after the tree fixed 23 setup endpoints and then 3,014 hold endpoints,
with 3,867 hold cells in all on the routed block (3,807 of them HB4xp67), for 3.5%
more cell area at that step. It stopped on the divided reset synchronizer at -43.8 ps
(RSZ-0064), a real miss at the fast corner on placement estimates, which global
routing cleared. After global routing it fixed 85 setup endpoints and 225 hold
endpoints, ending at +7.2 ps, and its second design repair fixed 48 slew violations
with 72 buffers. Signoff's figures of the old and the new base are given in Table 10,
slacks in ns.

.. table:: Table 10. Base before and after the repair in scenes

   ================================== ================= ================= ================= =================
   Figure                             Full, old         Full, new         Reduced, old      Reduced, new
   ================================== ================= ================= ================= =================
   functional setup, SS/TT/FF         +0.016/+0.075/    +0.002/+0.066/    +0.049/+0.106/    +0.067/+0.117/
                                      +0.109            +0.102            +0.137            +0.144
   functional hold, SS/TT/FF          +0.023/+0.016/    +0.033/+0.020/    +0.024/+0.020/    +0.025/+0.020/
                                      +0.004            +0.008            +0.011            +0.012
   shift hold, SS/TT/FF               +0.007/-0.012/    +0.019/+0.001/    +0.016/+0.008/    +0.009/+0.005/
                                      -0.024            -0.004            +0.002            -0.001
   shift hold misses, SS/TT/FF        0/7/16            0/0/1             0/0/0             0/0/2
   cell area, um2                     7,020             7,056             996               931
   signal wire, um                    284,030           280,545           32,196            25,554
   router and deck DRC                0 and 0           0 and 0           0 and 0           0 and 0
   scan enable slew                   0.50 ns, 69 pins  within limit      within limit      within limit
   clock slew at TT, ps               73.6, 5 pins      70.4, 4 pins      33.2              33.2
   ================================== ================= ================= ================= =================

The reduced block's new figures come from its CI run at commit 5f2294c
(``runs/packet_buffer_small-base.figures.json``), before the flow's other changes of
this section were final. Every bar is judged against the new base from here on.

Three figures of the new full base are worse than the old one's. Functional setup at
SS fell from +16 to +2 ps, and at TT and FF by 9 and 7 ps, at the endpoint that was
already the worst: port 1's out_valid output, launched on the falling edge, whose
output budget is referenced to a register's clock arrival. No repair cell lies on that
path. The repair now fixes hold at 3,014 endpoints to its 15 ps margin, where the old
one gave up on the phantom miss and fixed none. Its 3,867 hold cells were legalized
among the other cells (which moved by up to 10 um) and the block was routed again, and
the likely cause is the clock arrivals that this moved at that flop and at the
reference register. That was not traced, because the old database was lost with its
build folder. Cell area rose by 0.5% for the hold cells. Shift hold at the reduced block's SS and TT corners fell by 7 and 4 ps and
now misses 1 ps at two configuration inputs at FF. Those paths lie outside the flow's
repair (section 4) and only moved with the cells placed around them. Every other figure
is better or the same.

The rerun, at four threads, gave base's routed netlist, DEF and database byte for
byte again. Its SPEF and GDS differ from base's only in their time stamps, and its
signoff figures equal base's (``runs/packet_buffer-rerun.figures.json``), so the noise
band of bar 4 stays zero. Base's stages took 21 s for the stitch, 711 s for the tree
and its repair, 4,875 s for routing (global routing, its repair and detailed routing,
at 17.0 GB) and 132 s to finish, at five threads beside the tool variant.

What the stock repair still cannot fix is listed in ``signoff/pending`` with its
cause. The configuration inputs' tester hold budgets stay outside repair, because the
flow SDC also feeds synthesis and bringing them in would rebuild the frozen branch
point. One path misses by 4 ps at FF on the full block. Four register clock pins on
one leaf net of the core tree reach 70 ps of slew at TT, against 60, and the flow has
no repair step for clock leaf slew.

10 Base on the mended RTL
=========================

The RTL mend of commit 64b4afd rebuilt the full block's branch point, base and its
rerun from an empty build folder (Tool variant of the packet buffer, section 11). The
new branch point is given in Table 11, beside that of Table 2.

.. table:: Table 11. Branch point of the full block before and after the mend

   ============================== ================ ================
   Figure                         Release 1.0.0    Mended RTL
   ============================== ================ ================
   cells                          47,578           47,387
   cell area, um2                 10,648           10,622
   core, um                       130.7 x 130.4    130.5 x 130.4
   utilization                    62.5%            62.4%
   scan flops                     7,243            7,247
   core_clk rising scan flops     4,583            4,587
   synchronizer flops (plain)     116              116
   ============================== ================ ================

A max_length of 573 would split the new core_clk group into nine chains, so the stock
stitch now takes 574, the smallest length that keeps sixteen chains. It gives seven
core_clk chains of 574 flops and one of 569, and the other chains of Table 4. The
longest chain holds 27% more flops than a balanced one (453).

The rerun gave base's databases, netlist, DEF and SCANDEF byte for byte, and equal
signoff figures, so the noise band stays zero. Base's bar figures before and after the
mend are given in Table 17 of Tool variant of the packet buffer, section 11. What base
now misses is listed in ``signoff/pending``. Shift hold misses at 5
configuration-input endpoints at TT and 13 at FF, by up to 15.3 ps (``cfg_data[5]`` to
``u_core.rate[0][5]``), against one at FF by 4 ps before, on paths that lie outside
the flow's repair. Four register clock pins of the core tree reach 138.9 ps of slew at
TT, ``u_core.g_port[0].u_writer.held[0][6]`` among them, against 70.4 ps. Functional
hold fell at SS and TT, to +20.7 and +13.1 ps, and functional setup at SS to +0.6 ps.
None of these changes was traced.

``make record-packet_buffer-margin`` measured a functional margin of 80 ps on the new
base, against 40 ps on release 1.0.0's. The largest excess drop is 78.9 ps at
``p1_out_data[23]`` at SS, where the worst slack rose from -17.4 ps on placement
parasitics to +0.6 ps after extraction while that output's slack fell by 60.9 ps. The
DFT spec's band stays at 45 ps (Functional margin and the plan trials, section 2), and
the tool variant met bar 4 with it.
