=============================================
Base variant of the reduced netlist drop
=============================================

1 Runs
======

The reduced drop (``packet_buffer_drop_small``) was taken through the stock flow with
``make flow-packet_buffer_drop_small-base FLOW_THREADS=3`` from an empty build folder,
on commit 7c911ca with the drop's flow files of flow/README.rst, section 8, not yet
committed, and signed off with ``make signoff-packet_buffer_drop_small-base
SIGNOFF_CORES=3``. Table 1 gives the stages.

.. table:: Table 1. Stages, wall time at three threads

   ============ ========= ============
   Stage        Time, s   Peak memory
   ============ ========= ============
   synth        28        0.7 GB
   floorplan    52        0.7 GB
   place        75        0.8 GB
   stitch       11        0.4 GB
   cts          83        0.8 GB
   route        719       3.3 GB
   final        41        1.0 GB
   ============ ========= ============

The first signoff run ended FAIL on its record check alone, since runs/signoff.csv has
no row for the drop. Record rows for both drop sizes were then added to
signoff/pending, as the first release has them, and the second run gave::

   SIGNOFF OPEN packet_buffer_drop_small-base (not signed off): 26 passed; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The gate-level bench passed all ten runs on the synthesized and on the final netlist
from all four starts, and the crossings check took the registered core-active flag
(``u_core.g_port[*].u_writer.side_active``, 2 crossings) with no pending row.

A second variant, ``treedefault``, was run from the same branch point with the tree
builder's own leaf clusters (``--set CTS_CLUSTER_SIZE= --set CTS_CLUSTER_DIAMETER=``
on ``flow/stage.py``) and timed by signoff's timing checks alone, to separate the
effects of the cluster bound and of the tester budgets.

2 Pins
======

Every one of the first release's 111 signal pins lies on the same edge and layer with
the same centre along that edge as on the first release's branch point. 102 have the
same shape. The other 9 lie on the top and right edges, which moved out by 0.328 um
because the die grew from 53.058 to 53.386 um with the drop's cell area. The pause
pins lie beside the ready pins, as given in Table 8 of flow/README.rst. ORFS placed
no pin itself::

   All pins are placed. Skipping global placement without IOs
   [INFO PPL-0002] Number of I/O             0

3 Tester hold budget
====================

Each corner's budget SDC of the repair carries the scan_clk budgets of the
configuration and pause inputs, for example::

   set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin
     [get_pins {u_core.g_port[0].u_reader.sub[0]$_SDFFE_PP0P_/CLK}] [get_ports {cfg_data[4]}]

The post-tree hold repair then fixed more endpoints, as Table 2 shows.

.. table:: Table 2. Post-tree hold repair

   ========================================= ========= ============
   Run                                       Endpoints Hold buffers
   ========================================= ========= ============
   first release, reduced base               419       550
   drop, tree builder's own clusters         441       635
   drop, base                                475       686
   ========================================= ========= ============

``make tester-hold-packet_buffer_drop_small-base`` timed shift hold from every tester
input to each endpoint that it reaches, on signoff's layout and parasitics. Table 3
compares it with the same script on the first release's reduced base.

.. table:: Table 3. Shift hold behind tester inputs, ps

   ============================ ============== ==============
   Figure                       First release  Drop
   ============================ ============== ==============
   endpoints                    628            632
   below zero                   2 at FF        none
   worst, SS                    +8.95          +54.48
   worst, TT                    +4.62          +32.70
   worst, FF                    -1.13          +19.52
   worst behind ``cfg_*``, FF   -1.13          +24.17
   worst behind a pause, FF     none           +19.93
   ============================ ============== ==============

4 Figures
=========

The signoff figures of both reduced bases are given in Table 4.

.. table:: Table 4. Signoff figures of the reduced bases

   ================================ ================ ================ ================
   Figure                           First release    Drop             Drop, own tree
   ================================ ================ ================ ================
   synthesized cells                5,872            6,133            6,133
   placed cells                     6,782            7,183            not run
   cell area, um2                   931.5            971.4            not run
   die side, um                     53.058           53.386           53.386
   functional setup, ns (SS/TT/FF)  +0.067/+0.117/   +0.024/+0.109/   +0.054/+0.108/
                                    +0.144           +0.140           +0.139
   functional hold, ns (SS/TT/FF)   +0.025/+0.020/   +0.025/+0.020/   +0.019/+0.014/
                                    +0.012           +0.012           +0.011
   shift hold, ns (SS/TT/FF)        +0.009/+0.005/   +0.031/+0.020/   +0.019/+0.014/
                                    -0.001           +0.012           +0.011
   clock slew at TT, ps             33.2             25.3             28.8
   clock skew, ns                   0.097            0.125            0.103
   power, mW                        5.84             6.01             not run
   DRC, router violations           0, 0             0, 0             not run
   verdict                          OPEN             OPEN             not run
   ================================ ================ ================ ================

5 Cause and open items
======================

The functional setup at SS fell from +67 to +24 ps. The worst path runs from
``u_core.pace_rate[1][2]`` on the core clock to ``u_core.g_pace[1].u_pacer.credit[4]``
on the divided clock through 12 hold buffers. The cause is the cluster bound, not the
tester budgets: with the tree builder's own clusters the same path has +106 ps and the
worst setup is +54 ps, at ``p0_out_valid``. The new tree changes the latencies of
the core and divided roots, and the hold repair, whose setup margin is zero, fills the
core to divided paths with delay cells; which latency moved was not traced. The first
release's full base met setup at SS by 2.2 ps, so the full drop may miss it where
this cost recurs.

The clock slew limit was met with and without the bound (25.3 and 28.8 ps against
60), as on the first release's reduced block, so this run does not show that the
bound cures the full block's 70 ps leaf. The full drop has not been run, nor has any
tool variant of the drop.
