===========================================
Stitcher run time on the full packet buffer
===========================================

1 Runs
======

The three commands that the tool variant runs were timed on copies of the release
rebuild's databases of the full packet buffer: ``plan`` on ``3_place.odb``,
``recheck`` on ``4_1_cts.odb`` with that rebuild's plan SCANDEF, and ``recheck
--hold-only`` on ``5_1_grt_repaired.odb`` with its recheck SCANDEF, each with
``--jobs 5`` and the block's DFT spec. The stitcher of commit 5aa445e was timed
first, and then the stitcher with each change of section 3 added in turn. Every run
but the last (section 4) was made under cProfile, and each OpenROAD session's phases
were timed by marks in a copy of its scripts made for these runs alone. The committed
scripts carry no marks. The machine was shared with other flow runs throughout, at a
load average of 8 to 13 on its 15 cores in all but the last run, so two runs of the
same code can differ by 10 to 20%.

2 Where the time went
=====================

At commit 5aa445e the three commands took 1,289 s. Python's own work, as cProfile
counts it, came to 15, 37 and 10 s of the three (8 s of ``plan``'s in the Python
Liberty reader and 23 s of recheck's in reordering), and the rest was spent waiting
for OpenROAD sessions. The mean phase times of one recheck timing
session are given in Table 1.

.. table:: Table 1. Phases of a recheck timing session, s

   ======================================== ======= ============ ======= ============
   Phase                                    Shift   Shift after  Funct.  Funct. after
   ======================================== ======= ============ ======= ============
   read_db                                  1.7     1.2          2.2     1.5
   Liberty of one corner                    6.8     5.3          6.9     5.0
   parasitics, first estimate and SDC       2.7     2.0          2.8     2.1
   SDC with the clock tree flagged built    8.5     5.7          11.1    9.0
   case values, second estimate, derates    2.3     1.9          2.1     1.7
   tester budgets (full timing update)      8.0     5.1          -       -
   timing update                            3.1     2.2          10.9    8.7
   scan pins, clock pins, link figures      1.2     1.1          0.7     0.5
   endpoints behind the scan outputs        -       -            27.6    0.5
   whole session                            34.3    24.4         64.3    29.0
   ======================================== ======= ============ ======= ============

The functional sessions' fan-out search from all 7,243 scan outputs
(``get_fanout -endpoints_only -flat``) took 25 to 30 s in every functional session,
at every corner and stage, and it alone made a functional session twice as long as a
shift one. Its only use was the count of endpoints behind the scan outputs with
negative setup slack in the report's functional rows. A round of six sessions on five
slots also started them in list order, shift first, so the longest session of the
round started last. Outside the endpoint search, the sessions after the changes are
about 20% faster in phases that the changes do not touch (Liberty, read_db), which is
the machine's load and not the changes.

3 Changes
=========

Each change and its measured gain is given in Table 2. Round times were replayed
from each run's session start and end times with a five-slot list schedule, which
gave each run's real round times to within 2 s.

.. table:: Table 2. Changes and gains

   ========================= ==================================================================
   Change                    Gain
   ========================= ==================================================================
   Failing endpoints traced  The endpoint phase took 27.6 to 28.4 s in every functional
                             session, and 0.3 to 0.6 s once only the endpoints found by
                             ``find_timing_paths -slack_max 0`` were traced back through their
                             fan-in to a scan output. The eleven six-session rounds, replayed
                             in list order, took 1,046 s on the first durations and 627 s on
                             those of the first changed run.
   Longest sessions first    The rounds took 627 s in list order and 573 s in this order on
                             the same durations (575 s as run). On the first durations the
                             order alone would have given 761 s.
   Python Liberty reader     One corner's sixteen files were read in 2.3 s instead of 4.9 s
                             without the profiler, once per command. The cells were equal on
                             145 Liberty files of both kits.
   Idle cores handed on      The rounds took 504 s instead of 546 s, and eleven sessions took
                             five threads. A functional session's timing update took 8.7 s on
                             one thread and 5.2 s on four, with the same result file.
   ========================= ==================================================================

Failing endpoints are those that ``find_timing_paths -slack_max 0`` ends at, and each
is kept where its fan-in holds a scan output. The longest-first order takes the last
time of each mode and corner, and functional sessions first in a command's first
round. A session left running alone in its round, or with few others once every
session has started, is given the round's idle cores through a threads file, which
it reads before each timing update (``sta::set_thread_count``).

4 Result
========

The run times of every step before and after the changes are given in Table 3. Each
command's total is its wall time, which includes the Liberty read and the outputs
that no step holds.

.. table:: Table 3. Step times, s

   ========= ================== ======== =======
   Command   Step               Before   After
   ========= ================== ======== =======
   plan      snapshot           16.7     14.3
   plan      plan               2.6      2.2
   plan      stitch             2.4      1.8
   plan      placement timing   96.4     29.9
   plan      fixes              7.1      5.3
   plan      fix timing         131.1    55.3
   plan      total              268.9    114.3
   recheck   snapshot           24.6     16.6
   recheck   timing             318.6    149.5
   recheck   reorder            25.5     19.8
   recheck   fixes              5.1      3.8
   recheck   fix timing         177.8    89.5
   recheck   total              558.3    283.8
   hold      snapshot           22.3     16.3
   hold      timing             232.0    96.0
   hold      fixes              10.4     9.5
   hold      fix timing         192.5    117.7
   hold      total              462.1    243.7
   all       total              1,289    642
   ========= ================== ======== =======

The three commands took 21.5 minutes before and 10.7 minutes after. With the first
two changes alone they took 729 s, and with the first three 690 s. A last run of the
final code without cProfile was made while other runs held the machine's load
average at 25 to 33. Every session phase then took about twice as long (Liberty 10
to 12 s), and the commands took 159, 497 and 399 s, 17.6 minutes in all. On the same
inputs every run gave the same ``plan.json``, SCANDEF, change list, snapshot and
database as commit 5aa445e, byte for byte, and the same ``report.json`` but for
``runtime_s``.

5 Left as it is
===============

A timing round still takes about two session lengths, because the sixth session
starts only when the first one ends. Every session reads its database and one
corner's Liberty, about 7 s of a 25 to 35 s session. Sessions with propagated clocks
read the SDC twice and estimate parasitics twice, and the SDC's mean-arrival budgets
walk every register's clock pin in Tcl for each clock that they name, 6 to 13 s a
session. The snapshot session (14 s) runs alone at the start of every command. Under
cProfile, recheck's reordering took 15 to 20 s of Python, against 9 s without it in
the rebuild's flow run.

Uncompressed copies of the gzipped Liberty files read 0.6 s faster in OpenROAD, which
was not kept. Skipping the endpoint search where the worst setup slack is positive
would not serve, because the slow corner's functional setup is negative after the
tree (-17 ps at the tree, -2.5 ps after global routing). Calling
``sta::find_fanout_pins`` directly took the same 25 s as ``get_fanout``.

The runs were single runs on a shared machine, all but the last under cProfile, and
outside a flow run. The aim holds at the load of the first runs and is missed at twice
the machine's core count in load. The trace-back was compared with the fan-out search on the tiny block with its
clocks shortened to fail setup, and on the full block's tree and global-route
databases (12 and 2 failing endpoints). It runs one fan-in search per failing
endpoint and has not been timed on a design with thousands of them. Identical
results with more threads were seen on these three commands and the tiny block only.
