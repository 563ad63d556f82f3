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
