=======================
Trial of the user guide
=======================

1 Run
=====

The worked example of the user guide (section 7) was followed step by step on the
reduced packet buffer, from a checkout whose stitcher, flow and block sources are
those of commit 01476a5. Only the commands that the guide gives were run, with
``FLOW_THREADS=3`` and ``--jobs 3`` on the shared machine. The steps are given in
Table 1.

.. table:: Table 1. Steps of the worked example

   ====== ================================================== ===== ========== ==========================================
   Step   Command                                            Exit  Wall time  Result
   ====== ================================================== ===== ========== ==========================================
   7.1    ``make flow-packet_buffer_small-place``            0     3 min      branch point
   7.2    ``scanstitch plan``                                0     56 s       4 chains of 222 or 223, 4 lockups, 4
                                                                              scan-in buffers, 3 delay cells
   7.3    ``scanstitch replay``, DEF of both compared        0     1 s        901 commands applied, DEF equal
   7.4    ``make flow-packet_buffer_small-tool``             0     26 min     GDS, passes ok, ok and findings
   7.5    ``scanstitch recheck``                             0     64 s       list and SCANDEF equal the variant's
   7.6    ``scanstitch recheck --hold-only``                 1     108 s      list equal the variant's, 1 open input
   7.7    ``scanstitch verify``                              0     30 s       no shift violation after extraction
   ====== ================================================== ===== ========== ==========================================

The variant's stages took 54 s (plan), 108 s (tree and repair), 84 s (recheck),
203 s (global route and repair), 161 s (hold pass and incremental route), 908 s
(detailed route) and 48 s (finish). The plan of step 7.2 and the variant's own plan
wrote the same change list and SCANDEF, and their reports differ in run times only.

The figures after extraction agree with the reduced block's run record of the tool
variant for commit 01476a5. ``verify`` gave the figures below, and signoff's own
extraction gave shift hold of +0.031 ns (SS) and +0.010 ns (FF) and functional setup
of -0.135 ns at SS in that run::

    Mode                    Corner    Setup ns   Hold ns  Violations   WNS ns   TNS ns
    shift                   slow         0.854     0.031           0
    shift                   fast         0.906     0.013           0
    functional              slow        -0.135     0.025           4   -0.135   -0.193
    functional              fast         0.140     0.010           0    0.140    0.000

2 Where the guide stumbled
==========================

Each place where the draft of the guide did not match what the run showed was fixed
in the guide. They are given in Table 2.

.. table:: Table 2. Corrections to the guide

   ========================================================= ========================================================
   Draft                                                     Run, and the fix
   ========================================================= ========================================================
   the branch point takes about 6 minutes                    it took 3 minutes; the time is corrected
   nothing on what a command prints                          ``plan``, ``recheck`` and ``verify`` print nothing, and
                                                             the hold pass ended with exit 1 and no message; the guide
                                                             now says so in sections 6 and 7.2
   the DEF comparison ended inside ``build/guide``           the next step's relative paths then fail; the step now
                                                             returns to the repository root
   the hold pass's outcome not described                     it exits with 1 and one open scan input; section 7.6 now
                                                             gives the report lines and the cause
   ``verify`` with status ``ok`` means a clean block         its status counts the shift mode only, and functional
                                                             setup missed at SS; section 7.7 says so
   synchronizers read ``excluded_by_spec`` at ``recheck``    true, but at the hold pass they read ``dont_touch`` again,
   and in the hold pass                                      because the flow sets the flag after its global-route
                                                             repair; section 3.5 is corrected
   ========================================================= ========================================================

After the corrections, section 7 as printed was run once more as a shell script,
from step 7.1 on. The make targets found every stage current, and each command gave
the exit status that the guide states, the same three change lists and the same
``verify`` figures, in 4 minutes.

Three points lie in the tool, not in the guide, and were left as they are:

- A command prints nothing when it ends with findings, so a user who does not read the
  exit status misses them. Printing the report's first line would serve.
- ``report.txt`` heads the hold pass's open shift endpoints ``Open scan inputs``,
  though some are endpoints of other kinds.
- The ``sessions`` folder keeps a database for each repair round (about 5 MB each on
  the reduced block), which grows with the block.

3 What was not run
==================

- Drop-mode replay and a seeded ``plan`` (section 4.4 of the guide): the reduced block
  has no netlist drop.
- Replay of the ``recheck`` list on a fresh tree database. The hold pass's list was
  replayed by the variant on its own global-route database, which checks that every
  cell lands where the pass placed it.
- The error messages of section 6 of the guide. None was provoked in this trial;
  several are exercised by the unit tests on the tiny block.
- The full packet buffer.

4 Steps changed since the trial
===============================

The guide was brought up to the code of commit 0542d17 after the trial, and three of
the steps that the trial followed changed. None of them was run again. The DFT spec
now lists the typical corner, so step 7.7 gives ``verify`` a third ``--spef``
(``typical=``), without which it stops with SS-102. Step 7.3 compares the replayed
database with ``plan``'s by ``measure/replay_compare.py`` in place of the DEF files,
because that comparison by drivers is the one that the block test and
``make replay-BLOCK-plan`` make, and it also serves on a copy whose nets are named
otherwise. A command that ends with findings now prints its report's first line, so
step 7.6 now prints one line.

The first two of the three points that lay in the tool are settled in the code: the
first line of the report is printed on findings, and the open list is headed
``Open scan inputs and endpoints``. The ``sessions`` folder still keeps a database
for each round, which section 2 of the guide now says. The figures of section 7 that
the current code gives come from the reduced block's block test at commit 0542d17,
read from its three passes' reports and sessions, its replay logs and its signoff
timing of both variants, and those of the trial are marked there as the trial's. That
run's files are not kept in runs/, and ``verify`` was not part of it.

5 Reduced header parser
=======================

5.1 Run
-------

Section 8 of the guide, the worked example on the reduced header parser, was run at
commit d61f8d8 from an empty build folder, with ``FLOW_THREADS=2`` and ``--jobs 2``
on the shared machine. The example ran only the commands that section 8 gives. The
steps are given in Table 3.

.. table:: Table 3. Steps of the header parser example

   ====== ================================================== ===== ========== ==========================================
   Step   Command                                            Exit  Wall time  Result
   ====== ================================================== ===== ========== ==========================================
   8.1    ``make flow-header_parser_small-place``            0     23 s       branch point, 4,895 instances
   8.2    ``scanstitch plan``                                0     16 s       2 chains of 487 and 486, 1 lockup with
                                                                              its tie, 139 isolation buffers, status
                                                                              ``ok``
   8.3    ``scanstitch replay``                              0     1 s        1,115 commands applied, none skipped
   8.3    ``measure/replay_compare.py``                      0     2 s        ``PASS`` over 976 scan inputs, 5,034
                                                                              instances and 16,360 pins
   ====== ================================================== ===== ========== ==========================================

The report of ``plan`` held no open item and no unchecked scan input, and excluded no
flop for its reset. Its scan master and held-pin tables read as follows::

    Scan master                  Elements  Clock   In      Enable  Out     Pins from
    sg13g2_sdfrbpq_1                  973  CLK     SCD     SCE     Q       spec, checked against test_cell

    Inactive set or reset pin             Tied  Case
    sg13g2_sdfrbpq_1/RESET_B               874    99

The one lockup latch, ``sg13g2_dllrq_1`` with ``-pins {D GATE_N Q}``, and its tie,
``sg13g2_tiehi`` on ``RESET_B``, were both asked for at (90.48, 194.67). They were
legalized at (86.88, 206.01) and (99.84, 194.67), 24.3 um apart, and the replay put
them at the same points.

Section 8 was written from this run and then run once more as printed, as a shell
script from step 8.1, in 22 s. The make target found every stage current. ``plan``,
the replay and the comparison gave the same exit status and output as before, the
change list, SCANDEF and ``plan.json`` were equal byte for byte, and the reports
differed in their run times only.

Two points of the guide's section 4.4 were then checked apart from the example, by
drop-mode replays of edited copies of ``plan``'s list on the branch point, in a scratch
folder. With the design renamed in both ``scanstitch::begin`` lines, the replay
stopped before any command with exit 2 and the message below::

    scanstitch: error: SS-110: the database's top is header_parser_small, not header_parser_old

With the ``add_tie`` line removed, the replay applied 1,114 commands, skipped none and
exited with 0, and the latch's ``RESET_B`` was left on no net. The warning
``scanstitch: warning: latch pin scanstitch_lockup_chain1_0/RESET_B is left on no net``
was written into ``sessions/replay.log`` alone, and neither printed nor kept in the
result JSON. A strict replay of the same list stopped with SS-110.

5.2 What the run changed in the guide
-------------------------------------

Where the guide of the first release no longer matched the code or what the run
showed, it was corrected. The changes are given in Table 4.

.. table:: Table 4. Guide before and after the header parser trial

   ========================================================= ========================================================
   Before                                                    After, and the cause
   ========================================================= ========================================================
   a set or reset pin on a net excludes its flop, since the  99 ``RESET_B`` pins on nets were held by case analysis
   tool does not see case analysis on it                     and no flop was excluded (section 3.8)
   an IHP block needs no entry for ``sg13g2_sdfrbp_1``       the project's IHP specs map every scan master, and the
                                                             report read ``spec, checked against test_cell``
                                                             (section 3.4.1)
   the last hop into each scan-out port is not timed by the  the report gave six hop rows, two ports at three
   stitcher                                                  corners (sections 3.9 and 5.5)
   the change-list runtime assumes a latch with one clock    the latch was written with ``-pins`` and an
   and one data pin                                          ``add_tie``, and replayed strictly (section 3.4.3)
   synchronizers read ``dont_touch`` at ``plan``             the parser's read ``excluded_by_spec``, because its
                                                             flow marks the nets between the stages instead
   the text report does not print the functional floors      the code prints them (read from the code, not run)
   drop mode applies what still matches                      a list whose design differs from the database's top
                                                             stops with SS-110 in drop mode too (section 4.4.1)
   ========================================================= ========================================================

5.3 What was not run
--------------------

- ``recheck``, the hold pass and ``verify`` by hand on the parser. The parser's tool
  variant runs them in the block test of CI, which this trial did not run.
- The drop workflow of section 4.4, which needs a netlist drop's database and an
  earlier release's lists on it. Apart from the two replays above, its description
  was checked against the code only.
- SS-109 for a latch that does not match Liberty, and SS-112. Neither was provoked.
- The full header parser.
