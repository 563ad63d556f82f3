=============================================
Tool variant of the reduced netlist drop
=============================================

1 Runs
======

The reduced drop (``packet_buffer_drop_small``) was taken through
``make -j2 results-packet_buffer_drop_small FLOW_THREADS=3 SIGNOFF_CORES=3
RERUN_THREADS=2 ROUTE_SLOTS=1`` twice in a working tree on commit d61f8d8, with the
first release's reduced block as the seed and the source of the replayed lists. Its
branch point and base had been built in the same build folder just before. Table 1
gives both runs.

.. table:: Table 1. Runs

   ===== ====================================================== ==================================
   Run   Change before it                                       Outcome
   ===== ====================================================== ==================================
   1     drop mode notes another top instead of stopping        every step ran; the tool record
                                                                stopped on a missing DFT spec key
   2     replay report with reason kinds and open latch pins,   every step ran; bar 4 fails, base's
         seed outcome in the plan's report, record fixed        measurements fail (stock stitch)
   ===== ====================================================== ==================================

Before run 1, a drop-mode replay of the first release's plan list on the drop's
branch point stopped before its first command::

   scanstitch: error: SS-110: the database's top is packet_buffer_drop_small, not packet_buffer_small

The change-list runtime now notes another top in drop mode and checks every command
as usual (design review, finding 35). A list carries its own runtime, so every list
replayed here was rebuilt by the changed stitcher. Run 1 then ended in the tool
variant's record, whose guard-band step read ``port_hold_guard_ns`` from the reduced
DFT spec, which does not set it. The make target now takes ``hold_guard_ns`` in its
place, as the stitcher does. Run 2 took 47 minutes 21 seconds. Its stages are given in
Table 2.

.. table:: Table 2. Stage wall time of run 2 at three threads, s

   ============== ====== ======= ======== ===== ====== ====== =====
   Variant        plan   cts     recheck  grt   hold   route  final
   ============== ====== ======= ======== ===== ====== ====== =====
   tool           76     74      92       117   67     1195   38
   tool_unseeded  82     70      114      119   50     592    none
   ============== ====== ======= ======== ===== ====== ====== =====

The tool variant's detailed route includes about 10 minutes of waiting for the one
routing slot. Base and rerun were current from run 1 (route 622 and 875 s).

2 Replays of the first release's lists
======================================

The first release's recheck and hold-pass lists replayed strictly on its own rebuilt
databases (394 and 54 commands applied, none skipped) and gave the databases that the
passes wrote (``replay_compare.py``: no difference). The three lists then replayed in
drop mode on scratch copies of the drop's databases, with the counts of Table 3 from
``runs/packet_buffer_drop_small-replay.txt``.

.. table:: Table 3. Drop-mode replays

   ======== ======== ======= ======= ==================================================
   List     Commands Applied Skipped Skipped by reason
   ======== ======== ======= ======= ==================================================
   plan     1,007    756     251     instance gone 246, expected driver's instance
                                     gone 3, input on another driver's net 2
   recheck  394      23      371     input on another driver's net 247, instance gone
                                     120, expected driver's instance gone 4
   hold     54       2       52      input on another driver's net 44, instance gone 8
   ======== ======== ======= ======= ==================================================

The plan list applies where a flop name survives, since the drop's branch point has
every scan input tied. The later lists expect the first release's order, which the
drop's own plan does not have, so most of their links and cells meet another driver.
No latch pin was left on no net, since the ASAP7 latches need no tie.

3 Plan input
============

``check-packet_buffer_drop_small-plan-input`` passed the branch point (894 scan
inputs, all tied, no lockup latch). On the scratch copy with the plan list replayed it
failed, as the replay target requires::

   894 scan flops, 894 scan inputs, 228 tied
   4 lockup latches, 90 other stitcher cells
   plan_input: FAIL (760 findings)

4 Seed
======

The seeded plan took the compact partition named after the seed, because keeping
every seeded flop cost 6.1% more estimated wire (1,603.0 against 1,511.3 um centre to
centre), above the 3% margin. The figures of ``runs/packet_buffer_drop_small-seed.txt``
are given in Table 4 against the unseeded plan of the same placement.

.. table:: Table 4. Seeded and unseeded plan

   ================================ ======== ========
   Figure                           Seeded   Unseeded
   ================================ ======== ========
   flops named by the seed          697      697
   kept their chain                 547      126
   renamed by synthesis             138      138
   renamed, on their old chain      97       2
   new flops                        59       59
   estimated scan wire, um          1,781.4  1,757.6
   routed scan path, um             2,207.0  2,161.7
   routed scan nets, um             3,854.1  3,799.7
   lockup latches                   4        4
   ================================ ======== ========

The seed cost 1.4% estimated and 2.1% routed scan path. The new flops went to chain0
(53, the pause logic's held words) and chain3 (6). The 138 renamed flops are
registers that gained a reset in the drop, whose synthesis suffix changed (for example
``$_DFFE_PP_`` to ``$_SDFFE_PP0P_``). The seed matches by instance name, so the plan
placed them as new flops.

5 Bars
======

The seeded tool variant against base on the same branch point is given in Table 5.
Rerun equals base in every signoff figure, so the noise band is zero.

.. table:: Table 5. Bars of the reduced drop

   ==================================== ======================= ======================= =========
   Figure                               Base                    Tool                    Verdict
   ==================================== ======================= ======================= =========
   chains against SCANDEF, shift sim    chain3 fails (stock)    4 chains of 223 or 224  met
   lockup check, capture equivalence    4 faults (stock)        pass, proved equal      met
   shift setup, ns (SS/TT/FF)           +0.832/+0.874/+0.896    +0.847/+0.882/+0.903    met
   shift hold, ns (SS/TT/FF)            +0.031/+0.020/+0.012    +0.032/+0.019/+0.010    met
   tester inputs, worst hold at FF, ps  +19.52                  +20.52                  none below
   scan path, um                        2,156.4                 2,207.0 (1.024)         met
   scan nets, um                        3,811.1                 3,854.1 (1.011)         met
   functional setup, ns (SS/TT/FF)      +0.024/+0.109/+0.140    +0.066/+0.116/+0.143    met
   functional hold, ns (SS/TT/FF)       +0.0251/+0.0200/+0.0117 +0.0247/+0.0190/+0.0112 not met
   cell area, um2                       971.4                   967.5 (0.996)           met
   DRC, router violations               0, 0                    0, 0                    met
   signoff verdict                      OPEN (record row)       OPEN (record row)
   ==================================== ======================= ======================= =========

Functional hold is 0.3 to 1.0 ps below base's at every corner. At TT and FF the worst
endpoint is ``u_p1.u_egress_fifo.storage[2][3]`` SI (-8.7 and -6.2 ps against base at
that pin), a scan input timed in the functional mode. At SS it is an ingress FIFO D pin
with no stitcher cell on its path. This is the first attempt, and it has not been
traced further.

6 Not run
=========

The full drop's ``results-packet_buffer_drop`` was not run. The unseeded variant was
routed only, with no signoff. Base's measurements fail on the stock stitch's own
faults and are reported without failing the target.

7 Clean checkout of commit 64b4afd
==================================

7.1 Run
-------

Commit 64b4afd mends the RTL of both packet writers. A packet that is stored in parts
at the length limit keeps its first word's destination through a continuation flag
(``u_writer.continuing``), which either reset clears. The first release also
registers its core-active flag (``u_writer.side_active``), as the drop already did.
The drop gains two flops and the first release four. ``make -j2
results-packet_buffer_drop_small FLOW_THREADS=3 RERUN_THREADS=3 SIGNOFF_CORES=3`` was
run in a clean checkout of that commit with an empty build folder, beside full-size
layout runs that kept the load average between 20 and 40 on 15 cores, and took 1 hour
40 minutes. Since the runs of section 1 the flow has also gained the eco stage after
the detailed route, isolation buffers locked through the tree step, the smallest-tree
section order and the plan's reference timed with turned cells, so the differences
below do not come from the RTL alone.

Every stage ran, the eco stage included::

   tool_variant: the eco route changed the wire of 25 nets that the list did not touch, 4.5 um in all

Base, rerun and the tool variant each ended OPEN on the record row alone, for
example::

   SIGNOFF OPEN packet_buffer_drop_small-tool (not signed off): 27 passed; open: record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The make ended with exit 2. The tool variant's record stopped on bar 4 after writing
its endpoint and guard band files::

   worse    func/SS hold_wns_ns              base 0.026503  rerun 0.026503  candidate 0.026177  band 0.0
   nothing_worse: FAIL (20 of 21 figures)

Base's measurements failed on the stock stitch's own faults and were reported without
failing the target, as in section 6. Base's chains hold 616, 22, 129 and 129 flops::

   chain chain3       length   129  parity 1  2 runs of 551 bits  FAIL, 282 mismatches from cycle 132
   lockup_check: FAIL (6 faults)

7.2 Bars
--------

Rerun equals base in every signoff figure again, so the noise band is zero. Table 6
gives the figures of section 5 beside those of this run. The verdict is this run's.

.. table:: Table 6. Bars of the reduced drop before and after the RTL mend

   === ==================================== ============ ================ ============ ================ ==========
   Bar Figure                               Base, before Tool, before     Base         Tool             Verdict
   === ==================================== ============ ================ ============ ================ ==========
   1   chains traced against SCANDEF        not judged   4 of 223 or 224  not judged   4 of 224         met
   1   shift simulation                     chain3 fails 4 chains pass    chain3 fails 4 chains pass    met
   1   lockup check                         4 faults     pass             6 faults     pass             met
   1   capture equivalence                  not run      proved equal     not run      proved equal     met
   2   shift setup at SS, ns                +0.832       +0.847           +0.844       +0.849           met
   2   shift setup at TT, ns                +0.874       +0.882           +0.881       +0.885           met
   2   shift setup at FF, ns                +0.896       +0.903           +0.902       +0.905           met
   2   shift hold at SS, ns                 +0.031       +0.032           +0.032       +0.036           met
   2   shift hold at TT, ns                 +0.020       +0.019           +0.021       +0.023           met
   2   shift hold at FF, ns                 +0.012       +0.010           +0.014       +0.015           met
   2   tester inputs, worst hold at FF, ps  +19.52       +20.52           +16.74       +16.60           none below
   3   routed scan path, um                 2,156.4      2,207.0 (1.024)  2,086.5      2,159.7 (1.035)  met
   3   routed scan nets, um                 3,811.1      3,854.1 (1.011)  3,918.8      3,919.5 (1.000)  met
   4   functional setup at SS, ns           +0.0239      +0.0660          +0.0586      +0.0682          pass
   4   functional setup at TT, ns           +0.1092      +0.1158          +0.1113      +0.1185          pass
   4   functional setup at FF, ns           +0.1399      +0.1434          +0.1422      +0.1460          pass
   4   functional hold at SS, ns            +0.0251      +0.0247          +0.0265      +0.0262          worse
   4   functional hold at TT, ns            +0.0200      +0.0190          +0.0187      +0.0222          pass
   4   functional hold at FF, ns            +0.0117      +0.0112          +0.0096      +0.0140          pass
   4   TNS and violations, 12 figures       0            0                0            0                pass
   4   router violations, DRC               0, 0         0, 0             0, 0         0, 0             pass
   4   cell area, um2                       971.4        967.5 (0.996)    957.4        955.5 (0.998)    pass
   4   figures no worse                                  18 of 21                      20 of 21         not met
   === ==================================== ============ ================ ============ ================ ==========

The tool variant has 896 scan flops on 4 chains of 224, with 4 lockup latches, and
signoff's equivalence check proved all 964 registers equal to the synthesized
netlist. The two ``continuing`` flags are the two added flops of the drop. Synthesis
of the mended RTL gave 5,512 logic cells against 5,567 and base's cell area fell from
971.4 to 957.4 um2. Base's functional setup at SS rose from +23.9 to +58.6 ps, since
its worst endpoint of section 5 (``u_core.g_pace[1].u_pacer.credit[4]`` D) no longer
limits and the worst is now the output ``p1_out_data[2]``.

Functional hold at SS is the one worse figure, 0.33 ps below base's. Both variants'
worst endpoints there are D pins of ``u_p0.u_ingress_fifo.storage``, reached from
``p0_in_data`` through its input buffer and one AO21 cell with no stitcher cell on the
path, as in section 5::

   SS hold: worst base  +0.0265  tool  +0.0262  difference  -0.0003
     u_p0.u_ingress_fifo.storage[3][13]$_DFFE_PP_/D   +0.0270   +0.0262   -0.0009
     u_p0.u_ingress_fifo.storage[2][11]$_DFFE_PP_/D   +0.0265   +0.0263   -0.0002

At TT and FF the loss of section 5 at ``u_p1.u_egress_fifo.storage[2][3]`` SI is gone.
Base's worst endpoint at both corners is now ``u_core.g_pace[0].u_pacer.credit[6]`` D,
launched on the core clock and captured on the divided clock behind hold buffers,
where the tool variant has 4.5 ps (FF) and 17.3 ps (TT) more. The tool variant's
worst is ``credit[4]`` D at FF (+14.0 ps) and ``storage[3][13]`` D at TT (+22.2 ps).

Base's routed scan path fell from 2,156.4 to 2,086.5 um and the tool variant's from
2,207.0 to 2,159.7 um, so the ratio rose to 1.035 within the limit of 1.05. Scan nets
are now equal within 0.1%::

   scan path length: 2159.738 um against base 2086.536 um, ratio 1.0351, limit 1.05: pass
   scan net length: 3919.475 um against base 3918.787 um, ratio 1.0002, limit 1.05: pass

Shift hold rose at every corner in both variants, and the guard band record found no
extracted miss at any corner. Behind the tester inputs no endpoint is below zero (632
endpoints), and the worst at FF fell in both variants to +16.74 ps (base) and +16.60
ps (tool).

7.3 Seed and replays
--------------------

The seed now holds 894 flops, the first release's four added flops among them. Both
``continuing`` flags and the drop's ``side_active`` flops, which were new in section 4,
now carry a name of the seed. Five FIFO pointer flops that were new now match a seed
name, and one other pointer flop no longer does. The new flops fell from 59 to 53 (the 48 held words of
the pause logic, both ``mid_packet`` and ``pause_held`` flops and
``u_p0.u_egress_fifo.write_binary[2]``). Keeping every seeded flop would have cost
12.6% more estimated wire (1,657.8 against 1,471.7 um), so the plan again took the
compact partition. The figures of both runs are given in Table 7.

.. table:: Table 7. Seeded and unseeded plan before and after the RTL mend

   ================================ ============== ================ ======== ========
   Figure                           Seeded, before Unseeded, before Seeded   Unseeded
   ================================ ============== ================ ======== ========
   flops of the seed                890            890              894      894
   flops of the plan                894            894              896      896
   flops named by the seed          697            697              705      705
   kept their chain                 547            126              514      79
   renamed by synthesis             138            138              138      138
   renamed, on their old chain      97             2                75       13
   new flops                        59             59               53       53
   estimated scan wire, um          1,781.4        1,757.6          1,759.6  1,703.9
   routed scan path, um             2,207.0        2,161.7          2,154.3  2,067.3
   routed scan nets, um             3,854.1        3,799.7          3,914.0  3,856.6
   lockup latches                   4              4                4        4
   ================================ ============== ================ ======== ========

The seed now costs 3.3% estimated wire, 4.2% routed scan path and 1.5% scan nets
(section 4: 1.4%, 2.1% and 1.4%). The new flops lie on chain2 (44), chain1 (7) and
chain3 (2). The routed figures of Table 7 are measured on both variants' detailed
routes before the eco stage, so the seeded path differs from bar 3's 2,159.7 um.

The first release's lists were rebuilt on its mended RTL. Its recheck and hold-pass
lists replayed strictly on its own rebuilt databases (385 and 96 commands applied,
none skipped) and gave the databases that the passes wrote (no difference). The
drop-mode replays gave the counts of Table 8.

.. table:: Table 8. Drop-mode replays before and after the RTL mend

   ======== ============= ============= ============= ==================================================
   List     Commands      Applied       Skipped       Skipped by reason, this run
   ======== ============= ============= ============= ==================================================
   plan     1,007 / 992   756 / 740     251 / 252     instance gone 245, expected driver's instance
                                                      gone 3, input on another driver's net 3, lockup
                                                      clock instance gone 1
   recheck  394 / 385     23 / 22       371 / 363     input on another driver's net 244, instance gone
                                                      115, expected driver's instance gone 4
   hold     54 / 96       2 / 0         52 / 96       input on another driver's net 94, instance gone 2
   ======== ============= ============= ============= ==================================================

No command of the hold-pass list applies on the drop any more. The plan-input check
passed the branch point (896 scan inputs, all tied, no lockup latch) and failed the
scratch copy with the plan list replayed, as the replay target requires::

   896 scan flops, 896 scan inputs, 218 tied
   3 lockup latches, 62 other stitcher cells
   plan_input: FAIL (743 findings)

7.4 Failed or unchecked
-----------------------

Bar 4 is not met, by functional hold at SS alone (+0.0262 against +0.0265 ns), on a
path with no stitcher cell. Bars 1, 2 and 3 are met. Base's measurements fail on the
stock stitch, and no variant has a record row, so all three signoff verdicts are
OPEN.

The signoff runs used the bench and design file of commit 64b4afd, which predate the
bench's ``long_dest`` run (long packets whose later words carry other destination
bits). Neither the RTL bench nor the gate-level simulation of this run included
``long_dest``, so the mend's split packets were not checked by them. Signoff's
``bench`` and ``gatesim`` checks were then run alone on the same base and tool
layouts with the bench and design file of commit 8b6768d, which hold ``long_dest``.
Both passed for both variants (17 of 17 and 22 of 22 items). Later commits
also changed the macro placement script, which this run did not have. A column that
would overlap its neighbour after site rounding now moves to the next site, and a
layout with no overlap keeps its positions. The unseeded variant was routed only,
with no signoff, and the full drop was not run.
