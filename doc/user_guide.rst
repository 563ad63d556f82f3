==========================
scanstitch: user guide
==========================

1 The stitcher in a block flow
==============================

``scanstitch`` builds the scan chains of a placed block whose registers are already
scan flops with their scan inputs left open or tied off. It reads the placed database
and the block's DFT spec, puts every scan flop on one of the spec's chains with the
chains balanced to one flop, inserts a lockup latch wherever a chain crosses from one
clock tree to another, and times the shift mode at every corner of the spec. Its
edits come out as a SCANDEF and a Tcl change list that replays them on another copy
of the database. The tool runs twice more in the flow to fix shift hold, once on the
built clock tree, where it first reorders the flops within their sections, and once
after the flow's global-route repair. A last run reports on the routed and extracted
block.

Every decision is taken by Python outside OpenROAD. Every database read or edit and
every timing figure comes from OpenROAD sessions that the tool starts itself, one for
each corner and mode, so a command needs ``openroad`` on the path but no OpenROAD
session of the user's.

The same commands serve blocks in ASAP7 and in IHP SG13G2. What differs between the
kits is written in the DFT spec: the scan pins of each flop master (section 3.4.1),
the lockup latches with the ties of their extra pins (section 3.4.3) and the tester's
budgets at the scan ports (section 3.9). The set and reset pins of every flop are
judged from the netlist and Liberty (section 3.8).

1.1 Place in an ORFS flow
-------------------------

The commands and the OpenROAD-flow-scripts (ORFS) step that each follows are given
in Table 1. The database names are those of the ORFS results folder.

.. table:: Table 1. Commands in an ORFS flow

   ========================= ============================== ==================== ==========================================
   Command                   Runs after                     Reads                What the flow takes on
   ========================= ============================== ==================== ==========================================
   ``plan``                  detailed placement (3_5)       ``3_place.odb``      ``DESIGN.odb`` as ``3_place.odb``
   ``recheck``               the clock tree and its repair  ``4_1_cts.odb``      ``DESIGN.odb`` as ``4_cts.odb``, and the
                             (4_1)                                               new ``DESIGN.scandef``
   ``recheck --hold-only``   global routing and its repair  ``5_1_grt.odb``      ``changes.tcl``, replayed inside an
                             (5_1)                                               incremental global route
   ``recheck --hold-only     detailed routing (5_2) and     ``5_2_route.odb``,   ``changes.tcl``, replayed inside an
   --spef``                  extraction                     one SPEF a corner    incremental route
   ``verify``                detailed routing and           ``6_final.odb``,     nothing: the report is the result
                             extraction (6)                 ``6_final.spef``
   ``replay``                any stage                      any database         ``DESIGN.odb``
   ========================= ============================== ==================== ==========================================

The project's tool variant (``flow/tool_variant.py``, run by ``make flow-BLOCK-tool``)
is the reference for this sequence. It runs the ORFS steps, the flow's repair and the
stitcher in the order below, each as a stage that is redone only when its inputs
change.

1. ``plan`` on the branch point ``3_place.odb``. Its ``DESIGN.odb`` becomes the
   variant's ``3_place.odb``, and ``flow/orfs/tool_repair.sdc`` becomes its
   ``3_place.sdc``, which the ORFS clock-tree step loads with it.
2. ORFS ``do-4_1_cts``: the tree, then the block's ``POST_CTS_TCL``, which reads the
   constraints again with ``::clock_tree_built`` set. The flow's repair session of
   section 1.2 then repairs setup and hold and writes ``4_1_cts.odb`` anew.
3. ``recheck`` on ``4_1_cts.odb``. Its ``DESIGN.odb`` becomes ``4_cts.odb`` in place
   of the one that ORFS's ``do-4_cts`` would write, and its SCANDEF is copied beside it
   as the block's final SCANDEF.
4. ORFS ``do-5_1_grt`` with its own repair off, then the repair session after global
   routing. The repaired ``5_1_grt.odb`` is kept as ``5_1_grt_repaired.odb``.
5. ``recheck --hold-only`` on ``5_1_grt_repaired.odb``. Its change list is then
   replayed on the same database by ``flow/orfs/tool_hold_route.tcl``, between
   ``global_route -start_incremental`` and ``-end_incremental``, so that the router
   routes the nets that the pass created or rewired and keeps every other route. The
   script writes ``route.guide`` and a new ``5_1_grt.odb``. The variant stops if any
   added cell lands more than 1 nm from where the pass placed it.
6. ORFS ``do-5_2_route``, whose ``5_2_route.odb`` is kept as
   ``5_2_route_unfixed.odb``.
7. Extraction of ``5_2_route_unfixed.odb`` with the platform's ``RCX_RULES``, one SPEF
   a corner, and ``recheck --hold-only --spef`` on it. Its change list is replayed on
   the same database by ``flow/orfs/eco_route.tcl`` inside an incremental global
   route, the wires of the nets that it rewired are destroyed, and the script routes
   them and the new nets in detail, with the flow's antenna repair. It writes
   ``5_2_route.odb``. A pass that adds no cell leaves the database as it is.
8. ORFS fill and the final report, as in a stock flow. With the platform's
   ``RCX_RULES`` set, the final report writes ``6_final.spef``.

``verify`` is not part of the variant. It is run by hand on ``6_final.odb`` with the
extracted SPEF (section 7.7).

1.2 Repair around the stitcher
------------------------------

The flow's repair after the tree and after global routing must leave the scan links
to the stitcher, and it must be finished before the pass that follows it, because
``recheck`` and the hold pass judge the database that the repair leaves. The
stitcher's cells after the tree carry dont-touch, and every fix it makes is judged
against the functional rule of section 3.6, which a stock repair does not know. The
tool variant therefore sets the ORFS variables of Table 2, on top of the block's own
settings.

.. table:: Table 2. ORFS settings of a stitched flow

   ============================ ==================================================================================
   Variable                     Value in the tool variant
   ============================ ==================================================================================
   ``FLOW_SDC_FILE``            ``flow/orfs/tool_repair.sdc``
   ``SCAN_REPAIR_SDC``          the block's ``SDC_FILE``, with both modes, as a stock flow repairs with it
   ``SCAN_CELL_PINS``           for each ``[[scan_cell]]`` of the DFT spec: masters, clock, scan-in and scan-enable
                                pin
   ``SCAN_LOCKUP_PINS``         ``scanstitch_lockup_*`` and the latch data pin
   ``SCAN_OUT_PORTS``           every scan-out port of the DFT spec
   ``SKIP_CTS_REPAIR_TIMING``   1, from the block's config, so that the tree step leaves repair to the repair session
   ``SKIP_INCREMENTAL_REPAIR``  1 on the global-route step, for the same reason
   ============================ ==================================================================================

``tool_repair.sdc`` sources ``SCAN_REPAIR_SDC`` and then makes every scan input, lockup
latch data pin and scan-out port a false path, named with ``-to`` alone. Every other
shift path, into synchronizers, SRAM inputs and data pins, is repaired by the flow as
in a stock flow. Case analysis on the scan-enable port would not serve here, because
the scan flops' scan-input checks carry no condition on their scan-enable pin.

The repair itself runs in an OpenROAD session of its own (``flow/orfs/scene_repair.tcl``),
which ``flow/stage.py`` starts for base and ``flow/tool_variant.py`` for the tool
variant. A block owner's repair must do what it does:

- Time each corner in a scene with a mode of its own. OpenSTA keeps one set of
  generated-clock source paths for each mode, so with both corners in one mode the
  divided core clock takes the slow corner's latency up to its divider at the fast
  corner too. On the reduced packet buffer the divided reset synchronizer then read
  -159 ps of hold slack at the fast corner against +65 ps with that corner alone
  (design review, finding 25). The repair chases such misses with hold buffers and
  spends functional setup on them, and neither the stitcher nor signoff, which time
  one corner to a session, sees the misses at all.
- Give each mode the port budgets of its own corner. A scene takes its constraints
  before it is defined, when no path has an arrival yet, so a session of that corner
  alone (``flow/orfs/repair_budgets.tcl``) first reads the repair SDC on the built tree
  with estimated parasitics and writes the budgets out. Every clock is then propagated.
- Leave the stitcher's dont-touch cells in place, and lift dont-touch from the
  synchronizer flops for the repair alone, since the repair stops on a dont-touch data
  pin. The flag is set again before the database is written.
- After global routing, repair the design rules and route the changes incrementally,
  then repair timing, then repair the design rules again with a 30% slew margin and
  route once more, and write the route guides. Timing repair clones and resizes
  drivers after the first design repair and can leave slew violations on high-fanout
  nets such as the scan enable, which extraction then makes worse. The hold pass
  then makes the last netlist edit before detailed routing.

The packet buffer's repair session also offers the HB delay cells, which the block's
dont-use list bars with every other xp cell, so that hold repair needs fewer cells
than with buffers alone.

The repair session times the corners named by the block's ORFS ``CORNERS`` (slow and
fast on the packet buffer), while the stitcher and signoff time every corner of the
DFT spec, the typical one included.

2 Command line
==============

Every command is run from a checkout as ``bin/scanstitch COMMAND OPTIONS``, which is
``python3 -m scanstitch`` with the checkout on ``PYTHONPATH``.
``bin/scanstitch --version`` prints ``scanstitch 2.0.0``. The options are given in
Table 3.

.. table:: Table 3. Options

   ===================== ============================== ==================================================================
   Option                Commands                       Meaning
   ===================== ============================== ==================================================================
   ``--spec FILE``       all but ``replay``             the block's DFT spec (section 3)
   ``--db FILE``         all                            the input database (.odb)
   ``--out DIR``         all                            output folder, created if missing
   ``--scandef FILE``    ``recheck``, ``verify``        the SCANDEF of the stage before
   ``--hold-only``       ``recheck``                    the hold pass: delay cells only, on global-route parasitics,
                                                        or on SPEF where ``--spef`` is given
   ``--no-reorder``      ``recheck``                    keep the SCANDEF's order and fix hold with delay cells alone
   ``--spef CORNER=F``   ``verify``, ``recheck``        extracted parasitics of one corner, one option per corner,
                                                        and with ``recheck`` only beside ``--hold-only``
   ``--seed FILE``       ``plan``                       an earlier SCANDEF whose chain membership seeds the partition
   ``--changes FILE``    ``replay``                     the change list to apply
   ``--drop``            ``replay``                     apply what still matches and report the rest (section 4.4)
   ``--jobs N``          all                            OpenROAD sessions run side by side (default 4)
   ===================== ============================== ==================================================================

The environment that a command reads is given in Table 4.

.. table:: Table 4. Environment

   ============================== ======================================================================================
   Name                           Use
   ============================== ======================================================================================
   ``PATH``                       must hold ``openroad``; without it every command stops with exit status 3
   ``FLOW_HOME``, ``PDK_ROOT``    expanded where the DFT spec names them (``$FLOW_HOME`` or ``${FLOW_HOME}``); a spec
                                  that names an unset one stops with SS-102
   ``SCANSTITCH_SESSION_TIMEOUT`` seconds that one OpenROAD session may take (default 3600); a session past it is a
                                  tool failure
   ============================== ======================================================================================

Each command deletes its own output files and its ``sessions`` folder from ``--out``
before it starts, so a run that stops leaves none of the old ones behind. Each pass of
a flow therefore needs its own folder, or it deletes the outputs of the pass before.
The ``sessions`` folder keeps the job, log and result of every OpenROAD session, a
copy of the database for each round of fixes, and ``traceback.txt`` when the tool
stopped on an unexpected exception. It grows with the block and can be deleted once
the run is done.

``--jobs`` bounds the sessions side by side, and each session holds the Liberty of its
corner in memory. With the three corners of the packet buffer, a ``plan`` first times
the unstitched design and both modes of the stitched one (nine sessions) and then
both modes again in each round of fixes (six). ``recheck`` times both modes of its
input, of the reordered order and of each round of fixes, six sessions each time.
``--jobs`` is best set to the cores given to the run.

3 DFT spec
==========

The DFT spec is one TOML file for each block. It is written before any stitching,
because the tester pinout depends on its chains and ports, and the tool never creates
a port. Paths in it are relative to the spec file. An unknown key, a wrong type or a
missing key stops every command with SS-109. The full list of keys is Table 5 of the
specification (section 3). The examples below come from the reduced packet buffer's
spec, ``tests/cases/packet_buffer/dft/packet_buffer_small.toml``.

3.1 Chains and ports
--------------------

The spec names the top module, the three test ports and one ``[[chain]]`` for each
scan-in and scan-out pair. The number of ``[[chain]]`` entries is the chain count::

    design = "packet_buffer_small"

    [ports]
    scan_enable = "scan_en"
    test_mode   = "test_mode"
    shift_clock = "scan_clk"

    [[chain]]
    name     = "chain0"
    scan_in  = "scan_in[0]"
    scan_out = "scan_out[0]"

Scan enable and test mode are active high. A chain name is letters, digits and
underscores, and each scan port serves one chain only. Every port must exist in the
design with the right direction (SS-101), and the design must hold at least as many
chain elements as chains (SS-105). A scan-in port that drives no buffer of its own
gets one beside the port at ``plan``, with the role ``isolation``. A scan-out port
keeps its output buffer if it has one, and the tie cell that holds it now is removed.

3.2 Modes and their constraints
-------------------------------

``[modes]`` lists the SDC files of the functional and the shift mode. Every session
of a mode reads its files in the order given, before the tool adds its own settings.

- The functional SDC defines the functional clocks and holds test mode and scan
  enable at 0 by case analysis. The tool times it before and after each edit to apply the
  functional rule (section 3.6).
- The shift SDC creates the shift clock on the shift-clock port, holds test mode and
  scan enable at 1 by case analysis, and budgets the tester's inputs and outputs on
  the shift clock.

At the chains' scan-in and scan-out ports the tool's shift sessions replace the shift
SDC's budgets with those of the DFT spec's ``[tester]`` table (section 3.9).

OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held
high, so the shift SDC read as it stands leaves every gated flop without a clock. In
its own shift sessions the tool therefore removes the case analysis on the
scan-enable and test-mode ports, puts the scan-enable value on the scan-enable pin of
every chain element, and puts the test-mode value on the inputs of every clock-root
cell that carry test mode, through buffers and inverters. The gates' test enables stay
free. After that every scan input must carry a setup and a hold check, and one that
does not stops the run with SS-108.

The tool then sets the spec's derate on every cell and net, which takes the place of
the SDC's own global derate. In the shift sessions before the tree it also sets the
spec's pre-tree uncertainty on setup. Sessions with propagated clocks (``recheck``,
the hold pass and ``verify``) set ``::clock_tree_built`` before they read the SDC, as
the flow and signoff do after the tree, so SDC that places port budgets at the clocks'
mean arrival takes the built tree.

3.3 Corners
-----------

Every sign-off corner is one ``[[corner]]`` entry with a name, a role (``slow``,
``typical`` or ``fast``), every Liberty file of the corner with the macros' own, and
an ``rc`` file of ``set_layer_rc`` and ``set_wire_rc`` commands for placement and
global-route estimates. The DFT specs of the packet buffer list the slow, typical and
fast corners, which are given in Table 5.

.. table:: Table 5. Corners of the packet buffer

   ============= ========= ========================================================== ==========================
   Name          Role      Liberty                                                    RC
   ============= ========= ========================================================== ==========================
   ``slow``      slow      ASAP7 SS, LVT, RVT and SLVT, and ``fakeram7_256x32``       ``flow/orfs/layer_rc.tcl``
   ``typical``   typical   ASAP7 TT, LVT, RVT and SLVT, and ``fakeram7_256x32``       ``flow/orfs/layer_rc.tcl``
   ``fast``      fast      ASAP7 FF, LVT, RVT and SLVT, and ``fakeram7_256x32``       ``flow/orfs/layer_rc.tcl``
   ============= ========= ========================================================== ==========================

Every pass times both modes at every corner of the spec, each mode and corner in an
OpenROAD session of its own, and takes the worst over the corners. A sign-off corner
left out of the spec is never timed by the stitcher, so the spec must list every
corner that signoff judges. The DFT spec of run 8 of the full block listed the slow
and fast corners only, and signoff found shift hold missed at five endpoints at the
typical corner (design review, finding 26).

The first corner's Liberty also gives the snapshot its units and cell functions, and
the tool reads from it alone every test_cell, the active level of every set and reset
pin, and the pins of the lockup latches and tie cells. The role counts in one place
only: the delays of the delay cells, from which the tool
chooses how many to add, are read from the corner whose role is ``fast`` (the first
corner where none is). ``recheck`` judges its reordering on the figures of every
corner. ``verify`` needs one ``--spef`` for each corner name.

3.4 Cells
---------

Every sequential master in the block must match a ``[[scan_cell]]`` or a
``[[nonscan_cell]]`` glob, or have a ``test_cell`` group in the first corner's
Liberty, and an instance of any other stops the run with SS-104. A
``[[nonscan_cell]]`` master has no scan equivalent, and its instances are excluded.
The ``[cells]`` table names the cells that the tool may add.

3.4.1 Scan pins
~~~~~~~~~~~~~~~

A ``[[scan_cell]]`` entry names the clock, scan-in, scan-enable and scan-out pins of
the masters that its glob matches, and whether the scan output is the inverse of the
stored bit (``inverting``, false when absent). The first entry that matches a master
is used, and the spec must hold at least one entry. Where the master's Liberty has a
test_cell, the entry is checked against it. The source of a master's pins is given in
Table 5a, with the words that the report prints for it under ``Pins from``.

.. table:: Table 5a. Source of a master's scan pins

   ========================= ================= ================================================ ======================================
   ``[[scan_cell]]`` entry   Liberty test_cell Scan pins                                        Pins from
   ========================= ================= ================================================ ======================================
   matches                   present (IHP)     the entry's, which must equal the test_cell's    ``spec, checked against test_cell``
   matches                   absent (ASAP7)    the entry's, checked against nothing             ``spec``
   none                      present           the test_cell's                                  ``test_cell``
   none                      absent            none, so SS-104 for a would-be chain element
   ========================= ================= ================================================ ======================================

A master that a ``[[nonscan_cell]]`` glob matches takes no pins from its test_cell.
The test_cell marks the scan input as ``test_scan_in``, the scan enable as
``test_scan_enable`` and the scan outputs as ``test_scan_out`` and
``test_scan_out_inverted`` in their ``signal_type``. An entry with
``inverting = false`` must name the ``test_scan_out`` pin, and one with
``inverting = true`` the ``test_scan_out_inverted`` pin. A difference in the scan
input, the scan enable or the scan output stops ``plan``, ``recheck`` and ``verify``
with SS-112, and the message names the master, the entry's pin and the test_cell's. The map is checked for
the master of every sequential instance, excluded ones included, so a wrong entry
stops the run before any edit. A master that takes its pins from the test_cell alone
takes the clock pin of the cell's edge arcs, and its ``test_scan_out`` pin where the
cell has one, otherwise the inverted one. A test_cell that lacks a scan input, a scan
enable or a scan output, or has two pins of one kind, stops the run with SS-102 when
the design uses its cell.

Every IHP SG13G2 scan flop has a test_cell (``sg13g2_sdfrbp_1`` gives ``SCD``,
``SCE``, ``Q`` and ``Q_N``), so an IHP block could leave its scan flops out of the
map. The project's IHP DFT specs map them all the same, because the flow's tool
variant and the measurement scripts read the map alone (known issue 32). The reduced
header parser's entry for the flop master that synthesis gives it reads as follows::

    [[scan_cell]]
    masters     = "sg13g2_sdfrbpq_*"
    clock       = "CLK"
    scan_in     = "SCD"
    scan_enable = "SCE"
    scan_out    = "Q"
    inverting   = false

A kit with no test_cell, such as ASAP7, needs an entry for every scan master, with the
pin names taken from the cell's Liberty or LEF. ASAP7's SDFH and SDFL flops shift out
on QN, so their entries are inverting. The report then prints ``spec``, and nothing
in the tool checks these pins against Liberty, so each entry must be checked by hand
against its cells. The clock pin of an entry is checked against Liberty on neither
kit (known issue 18). The reduced packet buffer's entry for its rising-edge flops
reads as follows, and its SDFL entry differs only in its glob::

    [[scan_cell]]
    masters     = "SDFH*"
    clock       = "CLK"
    scan_in     = "SI"
    scan_enable = "SE"
    scan_out    = "QN"
    inverting   = true

    [[nonscan_cell]]
    masters = "DFF*"

3.4.2 Cells that the tool adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keys of ``[cells]`` that every block gives are listed in Table 6.

.. table:: Table 6. Cells that the tool adds

   ================= ===================================== ==============================================================
   Key               Reduced packet buffer                 Rule
   ================= ===================================== ==============================================================
   ``lockup_high``   ``DHLx1_ASAP7_75t_L``                 latch transparent while its clock is high
   ``lockup_low``    ``DLLx1_ASAP7_75t_L``                 latch transparent while its clock is low
   ``latch_pins``    ``D``, ``CLK``, ``Q``                 one data, one clock and one output pin of both latches. Where
                                                           the change list does not name them, the clock pin must be
                                                           ``USE CLOCK`` in the LEF. A latch with more inputs gives its
                                                           own pins and ties (section 3.4.3)
   ``delay``         ``HB1xp67`` to ``HB4xp67`` (R)        fastest first
   ``buffer``        ``BUFx2`` and ``BUFx4`` (L)           weakest first; the first serves for isolation and setup
   ``buffer_pins``   ``A``, ``Y``                          one input and one output, shared by delay cells and buffers
   ================= ===================================== ==============================================================

3.4.3 Lockup latches with extra pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A latch with inputs beyond its data and clock pins, such as the asynchronous
``RESET_B`` of IHP SG13G2's ``sg13g2_dlhrq_1`` and ``sg13g2_dllrq_1``, must have a
constant on each of them. The DFT spec gives each latch its own pins where they
differ from ``latch_pins``, the constant of every other input, and the tie cells that
give the constants. The keys are given in Table 6a with the values of the reduced
header parser. The packet buffer's latches have no other input, and its spec uses
none of these keys.

.. table:: Table 6a. Lockup latch keys of the reduced header parser

   ==================== ================================== =========================================================
   Key                  Value                              Rule
   ==================== ================================== =========================================================
   ``lockup_high``      ``sg13g2_dlhrq_1``                 as in Table 6
   ``lockup_low``       ``sg13g2_dllrq_1``                 as in Table 6
   ``latch_pins``       ``D``, ``GATE``, ``Q``             pins of both latches, where a latch has none of its own
   ``lockup_high_pins`` absent                             ``{ data, clock, output }`` of ``lockup_high`` alone
   ``lockup_low_pins``  ``D``, ``GATE_N``, ``Q``           the same for ``lockup_low``
   ``lockup_high_ties`` ``{ RESET_B = 1 }``                ``{ PIN = 0 | 1 }`` for every input of ``lockup_high``
                                                           other than its data and clock pins, none when absent
   ``lockup_low_ties``  ``{ RESET_B = 1 }``                the same for ``lockup_low``
   ``tie_high``         ``sg13g2_tiehi``                   tie cell that gives 1, needed where a tie is 1
   ``tie_low``          ``sg13g2_tielo``                   tie cell that gives 0, needed where a tie is 0
   ``tie_pins``         ``L_HI``, ``L_LO``                 output pins ``{ high, low }`` of the tie cells, needed
                                                           with any tie
   ==================== ================================== =========================================================

The spec is refused with SS-109 where a latch's data, clock and output are not three
different pins, where a tie names one of them, and where a tie value has no tie cell
or no ``tie_pins``. ``plan`` then reads both latches and the tie cells in the first
corner's Liberty before its snapshot, and stops with SS-109, naming master and pin,
in the cases below. Only ``plan`` makes this check (known issue 29).

- A latch or tie master is in no Liberty file of that corner.
- A latch has no input or output of a name that the spec gives.
- A latch input is neither its data pin, its clock pin nor tied.
- A tie would put a ``clear`` or ``preset`` pin at its active level. ``RESET_B'`` is
  active low, so ``RESET_B`` must be tied to 1.
- A tie cell does not give its constant on the output pin that ``tie_pins`` names.

For such a latch the change list names the pins on ``add_lockup``
(``-pins {D GATE_N Q}``), because the LEF's ``USE CLOCK`` tells apart only a data and
a clock pin, and an ``add_tie`` follows it for every tied pin. Tie cells are named
``scanstitch_tie_K``, numbered over the plan, and the net of a tie's output is
``scanstitch_tie_K_z``. A tie is asked for at its latch's point and legalized with the
other new cells among locked ones, so it can land several rows away (section 8.2).
A strict replay stops with SS-110 where an input of a new latch, other than its data
and clock pins, is left on no net. A drop-mode replay writes
``scanstitch: warning: latch pin LATCH/PIN is left on no net`` into its session log
instead, and skips the tie of a latch that it skipped.

The lockup check of bar 1 (``measure/lockup_check.py``) requires, on top of the
latch's place, tree root, phase and scan-only output, that every pin that the DFT
spec ties is driven by a tie cell of the spec's value or is a netlist constant of that
value. A tied pin on any other net, or unconnected, is a fault. The check takes the
value from the DFT spec, and it is ``plan``'s check against Liberty that makes that
value the inactive level.

3.5 Exclusions and ordered sections
-----------------------------------

An ``[[exclude]]`` entry keeps the flops that its glob matches off the chains, and
its reason is copied into every report::

    [[exclude]]
    instances = "*_sync*"
    reason    = "synchronizer stage: a scan mux ahead of it lengthens the metastability window, and the flow marks it dont-touch"

Globs use ``*`` and ``?`` and match the whole instance name as the database holds it,
escaped brackets included (``u_p0.u_egress_fifo.storage\[3\]\[17\]$_DFFE_PP_``).
Brackets in a glob are plain characters. A dont-touch flop is excluded whether or not
a glob names it, but the report gives the first reason that applies (section 5.4). The
packet buffer's flow clears dont-touch before the tree and sets it again on the
synchronizers once global routing is done, so they read ``excluded_by_spec`` at
``recheck`` and ``dont_touch`` at every other command. The header parser's flow
marks the nets between synchronizer stages dont-touch at the branch point, not the
flops, so its synchronizers read ``excluded_by_spec`` at ``plan`` (section 8.2).

An ``[[ordered]]`` entry makes the flops that its glob matches in one clock group a
single ordered section, shifted in name order (numbers compared as numbers) and never
reordered. Such a section must fit whole into one chain, or the run stops with
SS-109.

3.6 Settings and their derivation
---------------------------------

The settings of the reduced packet buffer, and where each value comes from, are given
in Table 7. The full block uses the same values, apart from ``port_hold_guard_ns``,
which is 0.030 there.

.. table:: Table 7. Settings

   ================================ ====== ===================================================================================
   Key                              Value  Derivation
   ================================ ====== ===================================================================================
   ``[shift] period_ns``            10.0   the tester's shift period (100 MHz), as the shift SDC's clock gives it
   ``[shift] uncertainty_ns``       0.025  the shift SDC's setup uncertainty. It is applied to setup before the tree only,
                                           because ideal clocks carry none of the skew that it stands for, and hold is
                                           judged against the guard band from ``recheck`` on
   ``[shift] hold_guard_ns``        0.015  the step from estimated to extracted parasitics. The fast-corner delay of the
                                           few microns by which a short link's estimate and route differ is under 10 ps,
                                           so 15 ps is the starting value on ASAP7 (specification, section 8.2), and it
                                           is calibrated from a routed run (section 3.7)
   ``[shift] port_hold_guard_ns``   0.015  the guard band of links from a scan-in port, calibrated apart from the others
                                           (section 3.7). It takes ``hold_guard_ns`` when absent. The full block's port
                                           links dropped by up to 26.2 ps from the hold pass to extraction, so it is
                                           0.030 there
   ``[shift] derate``               0.05   the sign-off derate, 0.95 early and 1.05 late, as in both SDCs
   ``[functional] margin_ns``       0.045  the width of the near-critical band: the largest drop of one of the 20 worst
                                           endpoints from placement estimates to extraction, beyond the drop of the worst
                                           slack itself, 42.0 ps at the slow corner on the full block's base, rounded up
                                           to the next 5 ps (specification, section 8.3). It is 0 when absent
   ``[functional] isolation_ns``    0.010  the largest functional setup slack that one scan load may cost at ``plan``
                                           outside the near-critical band
   ``[tester] input_max_ns``        4.0    the shift SDC's tester budget on scan_clk, 40% of the shift period outside the
                                           block for setup, at the scan-in ports
   ``[tester] input_min_ns``        0.0    the shift SDC's hold budget at the scan-in ports, none
   ``[tester] output_max_ns``       4.0    as ``input_max_ns``, at the scan-out ports
   ``[tester] output_min_ns``       0.0    as ``input_min_ns``, at the scan-out ports
   ================================ ====== ===================================================================================

The specification gives no derivation of ``isolation_ns``. A loss that ends inside the
band is caught by the band whatever its size, so this value only bounds what one scan
wire may take from a path that keeps more than ``margin_ns`` to spare. It must not be
set under 1 ps, the change that the tool takes as timer noise, or the tool would
isolate on noise.

A few values are fixed in the tool and are not settings of the DFT spec. They are
given in Table 8.

.. table:: Table 8. Fixed values of the tool

   ================================== ============================ ======================================================
   Value                              Figure                       Use
   ================================== ============================ ======================================================
   timer noise                        1 ps                         a smaller slack change is neither a cost nor a gain
   rounds of fixes                    3                            after them, an input still short is listed as open
   reorder wire bound                 3% of a section's estimated  the most wire that ``recheck``'s reordering may add
                                      wire, or two median links    to a section, whichever is more
   reorder window                     16 positions                 how far from a violating link a move may reach
   seed margin                        3%                           the most wire that a seeded ``plan`` may spend to
                                                                   keep flops on their old chains (section 4.4)
   ordering clusters                  800 flops                    a floating section over 1,000 flops is ordered in
                                                                   clusters of this size
   ================================== ============================ ======================================================

The wire bound is set in the specification (section 7.5), which does not derive it. It
is a choice between scan wire and delay cells rather than a limit of the scan-wire
bar. In run 8 of the full block the routed scan path stood at 0.822 of the stock
stitch's, against the 1.05 allowed. On run 8's tree database a bound of 25% cleared
1,051 links by the model against 545 at 3%, but that order was never timed (run record
"Post-tree reordering on the packet buffer", section 3).

The functional rule (specification, section 7.7) keeps the stitcher's loads and cells
off near-critical functional paths. At each corner an endpoint is near-critical when
its setup slack lies no more than ``margin_ns`` above the worst functional setup slack
of the block, or above zero where the worst slack is negative, and a driver pin stands
for the worst endpoint that it reaches. ``plan`` takes the worst slack from the
unstitched design, and ``recheck`` and the hold pass from their own input database.
A scan load, a move or an added cell costs setup when it lowers such a slack by more
than 1 ps and leaves it in the band, at any corner. The remedies are tried as follows.

- At ``plan``, a scan load that costs setup is isolated by a buffer beside its
  driver, which is kept where it gains more than 1 ps at some corner. A scan load that
  costs an endpoint outside the band more than ``isolation_ns`` is isolated the same
  way.
- In ``recheck``, the driver of every near-critical link that needs no cell is tried
  behind an isolation buffer on the same terms, since there is no unstitched design to
  cost the load against.
- Delay cells on the link of a near-critical driver are placed beside the driver, so
  that only their input loads its net.
- Delay or setup cells that cost setup are moved beside the driver, then put behind an
  isolation buffer, and at last withdrawn, with the scan input listed as open.
- An isolation buffer that costs setup with no other cell behind it is withdrawn
  alone, and the plain scan load stays.
- A reordered section whose new order costs setup keeps its old order.
- A hold cell of the hold pass that costs setup at its endpoint or at the endpoint's
  driver is withdrawn, and the endpoint is listed as open.

What no arrangement removes, at least the input pin that every scan link puts on its
driver, is listed in the report (section 5.5). The isolating cell is always the first
entry of ``[cells] buffer``, which also serves as the setup buffer. On the full packet
buffer at a zero margin, the scan load of port 0's ``out_valid`` flop cost its output
path about 16 ps of setup at the slow corner in run 8, and signoff then found 8 ps
less functional setup than the stock flow's (known issue 2, section 8).

The DFT spec's ``[stock]`` table holds the settings of the flow's stock stitch, which
the tool reads past.

3.7 Calibrating the guard band
------------------------------

A scan input's drop is its hold slack in the hold pass less its hold slack after
extraction, at the corner of the same Liberty. The calibrated guard band is the
largest drop over the scan inputs whose slack in the hold pass lay below twice the
guard band, rounded up to the next 5 ps. Those are the inputs that the guard band
governs, and a long link with more slack drops more but does not end near it. The
guard band is raised to the calibrated value where that is larger, and otherwise
kept, since one run says nothing of the spread between runs (specification, section
8.2).

``flow/guard_band.py`` computes the figures from the hold pass's sessions and
signoff's shift timing, one ``--corner TOOL=SIGNOFF`` pair for each corner of the
same Liberty. It reads the shift results of the timing round that ``--session`` names,
``grt_round1`` by default. Where the hold pass ran more than one round of fixes, the
last round must be named (``grt_round2`` or ``grt_round3`` in its ``sessions``
folder), because that round times the database that the final list gives.

On the full packet buffer run 5, the first routed run, gave 9.7 ps at the fast
corner, so the guard band stayed at 15 ps. Run 8 gave 21.5 ps, on two scan-in port
links that its hold pass had misjudged through a session fault since fixed, and 9.4 ps
without them (run record of the tool variant, sections 3 and 5). Run 11, with that fix,
showed that links from scan-in ports drop further than the rest (21.3 to 26.2 ps
against 4.6 to 8.1 ps), so they are calibrated apart: ``--plan`` names the hold pass's
``plan.json``, whose first element of every chain is taken as a port link, and
``--port-guard`` gives their band. On the full block the port links' band is 30 ps and
the others' stays at 15 ps (specification, section 8.2).

3.8 Set and reset pins in shift mode
------------------------------------

A flop whose asynchronous set or reset can act during shift loses the bits that pass
through it, so a flop is a chain element only when shift mode holds every such pin
inactive. Every IHP SG13G2 scan flop has an asynchronous ``RESET_B``, so on that kit
this rule decides which flops the chains hold. A set or reset pin is one with a set
or clear arc in Liberty, and each is judged as follows (specification, sections 4
and 5.2).

1. The constant on the pin is read. A pin on a tie cell's net takes the tie's value.
   Any other pin takes the logic value that the timer of the snapshot session gives
   it, with test mode at 1 on its port and scan enable at 1 on the scan-enable pin of
   every scan flop. The value is carried through gates, buffers and tie cells, so a
   reset bypass that synthesis builds from an OR gate serves as well as a mux. Scan
   enable stays off its port, so that the test pins of the clock gates stay free.
2. The active level is taken from the ``clear`` or ``preset`` expression of the
   cell's ``ff`` or ``latch`` group in the first corner's Liberty (``RESET_B'`` is
   active low on ``RESET_B``), never from the pin name. A pin that no such expression
   names, or an expression that names more than one pin, stops the run with SS-102.
3. The pins of a flop are judged in name order, and the first that fails excludes the
   flop with the reason ``set_reset_not_held`` and the detail of Table 8a.

.. table:: Table 8a. Set and reset pins in shift mode

   ===================================== ============== ==========================================================
   Pin                                   Result         Detail in the report
   ===================================== ============== ==========================================================
   tied at its inactive level            chain element  counted under ``Tied``
   held at its inactive level            chain element  counted under ``Case``
   tied at its active level              excluded       ``pin RESET_B is tied active (0)``
   held at its active level              excluded       ``pin RESET_B is held active (0) in shift mode``
   on a net with no constant             excluded       ``pin RESET_B on net NET is not held in shift mode``
   unconnected                           excluded       ``pin RESET_B is unconnected, so not held in shift mode``
   ===================================== ============== ==========================================================

The report counts the pins that keep their flops on the chains in a table of its own,
by master and pin, with the flops that tie the pin inactive and those that hold it by
case analysis. Its lines from the reduced header parser are given below and in section
8.2. Every reset of that block acts synchronously through D logic, so every
``RESET_B`` is tied high and none is held by case analysis::

    Inactive set or reset pin             Tied  Case
    sg13g2_sdfrbpq_1/RESET_B               973     0

A flop excluded for its reset is listed with the other excluded instances (section
5.4). ``snapshot.json`` in the command's ``--out`` gives, for every sequential
instance, the net on each set and reset pin (``async_pins``) and its constant in shift
mode (``async_case``, ``null`` where there is none), from which the cause can be
traced. The remedies are given in Table 8b.

.. table:: Table 8b. Remedies for a flop excluded for its reset

   ================================= ======================================================================================
   Detail                            Remedy
   ================================= ======================================================================================
   ``on net NET is not held``        give the reset a bypass that test mode drives, a mux or a gate (an OR of the
                                     synchronized reset with ``test_mode``), or clear the register through its D logic
                                     and tie the pin, as the header parser does. A flop that must stay off the chains
                                     is excluded by an ``[[exclude]]`` entry with a written reason
   ``held active in shift mode``     the bypass asserts the reset in test mode, and its polarity must be corrected
   ``tied active``                   the flop is held in reset for good, which is a fault of the RTL or of synthesis
   ``unconnected``                   the netlist leaves the pin open, which must be corrected before stitching
   ================================= ======================================================================================

The session applies no other case value of the shift SDC, and scan enable never
reaches its port there. A reset that is released by the scan-enable port
(``rst_n | scan_en``), or that the shift SDC holds by case analysis on a reset port, is
therefore not seen as held, and the flop is excluded although the shift SDC that
signoff reads holds it (known issue 18). Such a reset needs a bypass from test mode.
The reduced header parser's block test in CI compares the reset pins that ``plan``
finds held with those of an OpenSTA session that reads the shift SDC as signoff does,
and finds them equal (design review, finding 31). Since every ``RESET_B`` of that
block is tied, the comparison no longer meets a pin held by case analysis, and the
bypass through a mux or an OR gate is covered by the unit cases alone.

3.9 Tester budgets and the scan-out hop
---------------------------------------

The ``[tester]`` table gives the tester's external delays on the shift clock at the
chains' scan ports, as ``set_input_delay`` and ``set_output_delay`` would give them,
``-max`` for setup and ``-min`` for hold. All four keys are required, and their values
on the reduced packet buffer are given in Table 7. Each must lie within one shift
period either side of zero, and a minimum must not exceed its maximum, or the spec is
refused with SS-109. A tester that needs the data held after its strobe has a negative
``output_min_ns``.

Every shift session of the tool puts these budgets on the chains' scan-in and
scan-out ports, on the clock whose source is the shift-clock port, in place of what
the shift SDC put there. With ideal clocks they count from the clock's edge. With
propagated clocks, in ``recheck``, the hold pass and ``verify``, they count from the
mean clock arrival of the chain elements, through the element whose clock arrives
nearest that mean as ``-reference_pin``. Signoff reads the shift SDC's own budgets and
picks its reference from every register of the clock, so the two can count from
different registers (known issue 15). The tool does not compare ``[tester]`` with the
shift SDC, so both must be kept equal by hand.

The hop from each chain's last element into its scan-out port is timed in every pass at every corner, for setup and hold, and is fixed like
any other link. A setup miss gets a buffer on the scan-only branch. A hold miss gets
delay cells beside the port end, or beside the driver where the driver is
near-critical, and where the port has an output buffer of its own the cells go ahead
of that buffer. Hold is judged against ``hold_guard_ns`` in ``recheck`` and the hold
pass, since ``port_hold_guard_ns`` belongs to links from scan-in ports, and against
zero at ``plan`` and ``verify``. A hop is never reordered, and the hold pass, which
adds delay cells only, lists a hop that misses setup as open. A hop that carries no
setup or no hold check stops ``plan`` and ``recheck`` with SS-108, as a scan input
does. The report's hop table is described in section 5.5.

4 Outputs and replay
====================

4.1 Files
---------

The files that each command writes into ``--out`` are given in Table 9. DESIGN stands
for the spec's ``design``.

.. table:: Table 9. Outputs

   ==================== ========================================== ================================================
   File                 Content                                    Written by
   ==================== ========================================== ================================================
   ``DESIGN.odb``       the edited database                        ``plan``, ``recheck``, ``replay``
   ``DESIGN.scandef``   the chains as SCANCHAINS of DEF 5.8        ``plan``, ``recheck`` without ``--hold-only``
   ``changes.tcl``      this command's edits as a change list      ``plan``, ``recheck``
   ``report.txt``       the report for a reader                    every command but ``replay``
   ``report.json``      the same, for scripts                      every command but ``replay``
   ``plan.json``        chains, sections and added cells           ``plan``, ``recheck``
   ``snapshot.json``    what the tool read from the database       ``plan``, ``recheck``
   ``sessions/``        job, log and result of each session        every command
   ==================== ========================================== ================================================

The SCANDEF gives each section of a chain its own entry and partition, named
``CHAIN_sN`` along the chain. A section holds flops of one clock group, floating or
ordered, and its last flop is fixed, so a lockup latch always keeps its launching
flop. The hold pass adds delay cells only and never reorders, so the SCANDEF of
``recheck`` is the block's final one, which ``verify`` and the bar measurements read.
A SCANDEF that no longer matches the database stops ``recheck`` and ``verify`` with
SS-106.

4.2 Change list
---------------

A change list is one Tcl file for a plain OpenROAD session. It begins with the
runtime procedures, copied in whole, and goes on with one command a line between
``scanstitch::begin`` and ``scanstitch::commit``. A ``plan`` list that adds cells
holds two such batches, the stitch and then its fixes, and a ``recheck`` list that
reorders holds the new links and then the cells. Lines from the reduced packet
buffer's ``plan`` list in the block test at commit 0542d17 show the form, the first
three from the stitch and the last from the fixes::

    scanstitch::begin -design packet_buffer_small -stage plan
    scanstitch::link -from {port scan_in[0]} -to {u_p1.u_egress_fifo.storage\[3\]\[10\]$_DFFE_PP_ SI} -expect -
    scanstitch::add_lockup -name scanstitch_lockup_chain0_0 -master DLLx1_ASAP7_75t_L -clock {u_p0.u_egress_fifo.storage\[3\]\[17\]$_DFFE_PP_ CLK} -location {9.585 21.195} -from {u_p0.u_egress_fifo.storage\[3\]\[17\]$_DFFE_PP_ QN} -to {u_p0.u_egress_fifo.read_binary\[0\]$_SDFFE_PN0P_ SI} -expect -
    scanstitch::insert -role isolation -name scanstitch_plan_isolation_0 -master BUFx2_ASAP7_75t_L -location {0.78 0.042} -from {port scan_in[0]} -to {u_p1.u_egress_fifo.storage\[3\]\[10\]$_DFFE_PP_ SI} -expect {port scan_in[0]}

A command names instances, pins, ports and masters, and no net but those that the
list itself creates. Every other net is reached through a pin on it and read when the
list is applied, so a list applies to any copy of the database whose pins are wired
alike, whatever its nets are called. An end point is ``{INSTANCE PIN}`` or
``{port NAME}``, and a port is read through its input or output buffer where the flow
gave it one. The commands are given in Table 10.

.. table:: Table 10. Change-list commands

   ============================= =========================================================================================
   Command                       Effect
   ============================= =========================================================================================
   ``scanstitch::begin``         starts a batch for one design (``-design``) and stage (``-stage``)
   ``scanstitch::link``          moves the input ``-to`` (a scan input, or a scan-out port's hookup) from its present net
                                 onto the net of ``-from``
   ``scanstitch::add_lockup``    creates the latch ``-name`` of master ``-master`` at ``-location``, with its clock pin on
                                 the net of ``-clock`` (the launching flop's clock pin), its data input on the net of
                                 ``-from`` and its output driving ``-to``. ``-pins {DATA CLOCK OUTPUT}`` names its pins
                                 where the DFT spec gives the latch pins or ties of its own (section 3.4.3)
   ``scanstitch::insert``        creates a buffer or delay cell between ``-from`` and ``-to`` in the same way, with the
                                 role ``delay``, ``setup``, ``isolation`` or ``hold`` (``-role``)
   ``scanstitch::add_tie``       creates the tie cell ``-name`` of master ``-master`` beside a latch of the same batch,
                                 whose output ``-output`` drives the latch's input ``-to``
   ``scanstitch::commit``        checks every command of the batch, applies them, and legalizes the new cells with every
                                 other instance locked; a plan list then turns cells that placement mirrored back to
                                 their row's orientation, as the stock stitch's placement does
   ============================= =========================================================================================

Every ``link``, ``add_lockup`` and ``insert`` carries ``-expect``, the end point that
drives the net on ``-to`` when the command runs, or ``-`` when nothing drives it. The
tool writes what its snapshot found: ``-`` for a scan input left open, the tie cell's
output for one that is tied, the old scan output for a reordered link, and the
``-from`` pin itself for an inserted cell, since that cell goes between ``-from`` and
the input that it drove.

Added cells are named ``scanstitch_lockup_CHAIN_N``, ``scanstitch_tie_K`` and
``scanstitch_STAGE_ROLE_K``, with STAGE ``plan``, ``cts`` or ``grt``. A lockup's output
net is ``NAME_q``, that of a tie cell, buffer or delay cell ``NAME_z``, and a ``-from`` pin on no net gets a new net whose name
begins with ``scanstitch_net_``. These are the only nets that a list names. Cells added
after the tree carry dont-touch. Each ``recheck`` list holds only its own edits, so the
three lists of a flow replay in order.

4.3 Replay on a fresh database
------------------------------

A list replays on a copy of the database that it was made on, and gives the same
database as the command did, since the command applied the same Tcl. It replays
either with ``replay``::

    bin/scanstitch replay --db 3_place.odb --changes plan/changes.tcl --out replay

which writes ``replay/DESIGN.odb``, or in a plain OpenROAD session, with no Liberty::

    read_db 3_place.odb
    source plan/changes.tcl
    write_db stitched.odb

Replay is strict unless ``--drop`` is given. ``commit`` first checks every command
against the database as the commands before it leave it. The checks are listed below.

- The database's top is the list's ``-design``. With ``--drop`` another top is printed
  as a note, since a drop may rename it.
- Every instance, master and pin exists with the right direction, and no ``-from`` or
  ``-to`` instance is dont-touch, the tool's own cells excepted.
- Each ``-to`` input is on the net driven by its ``-expect`` end point, or on no driven
  net for ``-``.
- Each ``-clock`` pin is an input on a net that is not dont-touch.
- A new cell's master has the pins of its kind, its location is a point, and no name
  that the command would create exists yet.
- Every input of a latch that the list creates, other than its data and clock pins,
  is driven by an ``add_tie`` of the same list.

The database is touched only when every command passes. The first failure stops the
session with SS-110, or with SS-111 for a name that exists already, and the database
is left as it was. A command with an unknown or missing option stops the session with
SS-110 in drop mode as well. On success the session prints
``scanstitch: applied N, skipped 0`` for each batch, and ``replay`` prints the totals
over the batches. Setting ``::scanstitch_result`` to a file name before sourcing
writes the counts, each skipped command with its reason and each added cell's
location as JSON.

The ``plan`` list replays on the branch point. The ``recheck`` list replays on the
tree's database of a flow that was given the stitched database, and the hold pass's
list on that flow's global-route database. Where the database holds global routes,
``replay`` applies the list between ``global_route -start_incremental`` and
``-end_incremental``, as step 5 of section 1.1 does, so the routes follow the edits.
In a plain session the two calls must be written around ``source``. A rebuilt
database serves as well as the original, and so does one whose nets are named
otherwise. The lists still name the instances that they connect to, among them the
drivers of the hold pass's endpoint fixes and the tie cells of the scan-out ports, so
they replay only where those instances keep their names. The tool is deterministic,
so the same inputs give the same files byte for byte.

``measure/replay_compare.py`` shows that a replay gave the stitcher's own result. It
reads both databases in OpenROAD and compares them by drivers, never by net names::

    python3 measure/replay_compare.py --replayed replay/DESIGN.odb \
        --reference plan/DESIGN.odb --spec DFT.toml --json compare.json

The three things that must be equal are listed below.

- The driver chain of every scan input, lockup data input and scan-out port, followed
  back through cells with one data input.
- Every instance, with its master, location, orientation, placement status and
  dont-touch flag.
- The driver of the net on every instance pin and output port.

The script prints ``replay_compare: PASS`` and exits with 0 when all are equal. It
prints the differences and exits with 1 when any is found, and exits with 2 or 3 when
a database cannot be read or OpenROAD fails. ``make replay-BLOCK-plan`` runs the tool
variant to its plan, replays the plan's list on the branch point and compares the
two. The reduced block's block test replays each of the three lists on the database
that its pass read, and on a copy of it with every net renamed, and compares each
result in the same way.

4.4 Replay after a netlist drop
-------------------------------

A netlist drop is synthesized and placed afresh, so every flop moves and new flops may
bring a new clock domain. The drop's own stitch is a full ``plan`` on its placement,
seeded by the earlier release's SCANDEF, because keeping the old chains and spreading
the new flops over them would add crossings and wire (design review, finding 7). The
earlier release's change lists are replayed in drop mode only to show how much of the
old stitch still matches the new netlist. The two are kept apart. Most flop names
survive a drop, so a list replayed on the database that ``plan`` then reads would
connect old links and place old lockup latches at old coordinates, and ``plan`` would
stitch over them or stop on scan inputs that are no longer open or tied (design
review, finding 34). The steps are given in Table 10a (specification, sections 6.3
and 6.4).

.. table:: Table 10a. Steps after a netlist drop

   ====== =================================== ================================================ ================================== ==============
   Step   Command                             Database of the drop                             Kept                               Make target
   ====== =================================== ================================================ ================================== ==============
   1      ``replay --drop``, plan list        branch point (``3_place.odb``)                   printed report, session files
   2      ``plan --seed``                     branch point, untouched                          every output
   3      ``replay --drop``, recheck list     tree database after its repair                   printed report, session files
                                              (``4_1_cts.odb``)
   4      ``recheck``                         the same tree database                           every output
   5      ``replay --drop``, hold-pass list   global-route database after its repair           printed report, session files
                                              (``5_1_grt_repaired.odb``)
   6      ``recheck --hold-only``             the same global-route database                   every output
   ====== =================================== ================================================ ================================== ==============

4.4.1 Drop-mode replay
~~~~~~~~~~~~~~~~~~~~~~

``replay`` reads the database that ``--db`` names and writes its edits into
``DESIGN.odb`` in ``--out``, never into its input, so that copy is the scratch one. Its
report is what it prints and the result and log of its session, so these are kept and
the copy is deleted, as for step 1 below. OLD stands for the earlier release's pass
folder and DROP for the drop's results folder::

    mkdir -p drop
    bin/scanstitch replay --drop --db DROP/3_place.odb --changes OLD/plan/changes.tcl \
        --out drop/plan > drop/plan.txt
    rm drop/plan/*.odb

Each command that still matches is applied, and each that fails is printed as
``scanstitch: skipped: COMMAND: REASON``. A link whose source flop has gone leaves its
scan input as the drop has it, open or tied. Among the reasons are that an instance
does not exist, that an input is on another net than the one that ``-expect`` names,
and, for the tie of a latch that was skipped, that the latch is not one that the list
creates. The command ends on ``scanstitch: applied N, skipped M`` over the whole list,
and exits with 1 when anything was skipped, so a script that runs it must not take
that status for a failure.
The same counts, with each skipped command and its reason, are written to
``sessions/replay.result.json`` (format ``scanstitch-commit 1``). The counts of each
batch, and a line ``scanstitch: warning: latch pin LATCH/PIN is left on no net`` for
each latch input that lost its tie, appear only in ``sessions/replay.log``, and such a
latch does not change the exit status. ``replay`` writes ``report.txt`` only when it
stops with an error. In a plain session, ``set ::scanstitch_drop 1`` before
sourcing does the same as ``--drop``.

Drop mode skips commands that do not match, but not a list made for another design.
``scanstitch::commit`` compares the database's top with the list's ``-design`` in
both modes, so a drop whose top module has another name stops with SS-110 before any
command is tried. The packet buffer's drop is ``packet_buffer_drop``, and the first
release's lists name ``packet_buffer``.

4.4.2 Seeded plan
~~~~~~~~~~~~~~~~~

The drop's stitch is a full ``plan`` on its untouched branch point, with the drop's
own DFT spec::

    bin/scanstitch plan --spec DROP_DFT.toml --db DROP/3_place.odb \
        --seed OLD/plan/DESIGN.scandef --out drop/plan_seeded

The SCANDEF of the earlier ``plan`` and that of its ``recheck`` hold the same chain
membership, since ``recheck`` reorders only inside sections, so either serves as the
seed. ``plan``'s input must be the database that the drop's flow wrote, with every
scan input still open or tied and no lockup latch, which ``plan`` does not check
itself. The seed maps every flop that its
entries name to its old chain, by the chain part of the entry's name (``CHAIN_sN``),
for each chain that the new DFT spec still has. A flop is matched by its instance
name, so one that the drop renamed counts as new.

Balance and crossings are settled first from the new netlist's groups, as in an
unseeded plan, and the seed then decides which flops fill each chain. What it keeps is
listed below.

- Each new chain, with its share of each group, is matched to the old chain with
  which it can share the most flops, and keeps the old chain's flops of each of its
  groups. Where there are more than its share, those furthest from their median are
  left out.
- New flops, and those left out, go to the share of their group whose kept flops lie
  nearest.
- The scan ports of a chain follow the old chain that it is matched to, not the port
  distance.

What is derived afresh from the new placement, as in any ``plan``, is listed below.

- The order within every section, the section boundaries and the fixed last flops.
- The lockup latches with their positions and ties.
- Every cell that the earlier passes added. The earlier ``recheck`` and hold-pass
  lists carry nothing into the new stitch.

The plan then compares the estimated wire of that partition with a compact one made
as if unseeded and named after the seed, in which two flops of a group trade chains
where both go back to their old chains for less than the group's median flop spacing.
Where the kept partition costs more than 3% more estimated wire than the compact one,
the compact one is taken (Table 8). It is taken as well where ordered sections leave
a chain's share that cannot be filled exactly. The report does not say which of the
two was taken, nor how many flops kept their chain, so that is read from the chain
membership of the two SCANDEFs. ``recheck`` and the hold pass then follow as for a new
block, with the seeded plan's SCANDEF.

5 Reading the report
====================

5.1 Status and chains
---------------------

``report.txt`` opens with ``scanstitch COMMAND of DESIGN: STATUS``, where STATUS is
``ok``, ``findings`` or ``error``. ``findings`` means that an open item, an unchecked
scan input or a shift violation is left. ``error`` comes with an ``Error:`` line and
the same message as the command printed. The chain table follows, with the balance
line above it. The lines below come from the reduced packet buffer's ``plan`` in the
block test at commit 0542d17 (section 7), and the trial of the guide gave the same::

    scanstitch plan of packet_buffer_small: ok

    890 chain elements in 4 chains of 222 to 223 flops.

    Chain             Length  Sections  Lockups    Wire um
    chain0               223         2        1      425.1
    chain1               222         1        0      486.6
    chain2               222         2        1      461.1
    chain3               223         4        2      403.2

Every chain holds the floor or the ceiling of the elements over the chains. Wire is
the placement estimate of the chain's scan links on the tool's grid, not a routed
length. The group table then lists each clock group by tree root and edge, as the
tool traced it from the clock pins. A rising-edge flop behind a clock inverter reads
``falling``, like a native falling-edge flop on a buffered clock. Falling-edge sections
come first in every chain.

After the timing table the report gives the scan-out hops (section 5.5), the scan
masters of the chain elements with the source of their pins (section 3.4.1), and the
set and reset pins that shift mode holds inactive (section 3.8). Each of the three is
printed only where it has a row.

5.2 Timing
----------

The timing table has one row for each mode and corner. Its columns are given in
Table 11.

.. table:: Table 11. Timing table

   =========== ================================================ =====================================================
   Column      Shift rows                                       Functional rows
   =========== ================================================ =====================================================
   Setup ns    worst setup slack over the scan inputs, the      worst setup slack of the design
               scan-out hops apart (section 5.5)
   Hold ns     worst hold slack over the scan inputs, the       worst hold slack of the design
               scan-out hops apart
   Violations  scan inputs and scan-out hops short of setup,    endpoints behind scan outputs with negative setup
               or of the guard band for hold (zero at           slack
               ``plan``, the spec's guard band at ``recheck``,
               zero at ``verify``)
   WNS, TNS    blank                                            of the whole design
   =========== ================================================ =====================================================

``plan`` adds the rows ``functional_unstitched``, timed on its input database with
placement's mirrored cells turned back to their rows' orientation, as the stitched
database has them, so the cost of the stitch can be read off directly. Before the tree, clocks are ideal and the
functional hold figure is that of the unrepaired design, which the flow's post-tree
repair handles. It is printed for comparison with the unstitched row, not as a fault
of the stitch.

5.3 Added cells and reordering
------------------------------

``Added cells`` counts the cells of this command by role, and ``report.json`` lists
each one with its master, legalized location and the link it serves. The roles are
given below.

- ``lockup``: a latch at a crossing between clock trees (``plan`` only).
- ``tie``: a tie cell that holds an extra input of a lockup latch, listed with the
  latch pin that it drives (``plan`` only, section 3.4.3).
- ``isolation``: a buffer beside a scan-in port that had none, beside a clock source
  (a flop whose output reaches a clock-tree root, such as a clock divider), or beside a
  driver whose scan load costs functional setup under the rule of section 3.6.
- ``setup``: a buffer halfway along a link that misses shift setup.
- ``delay``: delay cells on a link below the guard band, beside the capturing flop,
  or beside the driver where the driver is near-critical.
- ``hold``: delay cells of the hold pass ahead of a shift endpoint other than a scan
  input.

``recheck`` first reorders the floating sections on the built tree and then adds
delay cells for what remains. It predicts the hold slack of every candidate link from
the timer's own figures at every corner (the launcher's scan-output arrival, the load
and wire of the new link, the receiver's required time and the clock-tree credit that
the two flops share) and takes the worst over corners and transitions. A pair that the
model cannot predict counts as below the guard band. A link keeps its place, with the
flops at both its ends, where it carries cells, leaves a clock source, meets a port or
a lockup, or joins two flops that share no clock-tree pin (a half-cycle crossing). The flops between two such
links are ordered alone. A move is taken when it lowers the number of links below the
guard band, or their summed shortfall without adding wire, within the wire bound of
Table 8 (specification, section 7.5). Section boundaries, fixed last flops, ordered
sections and lockups never move, so balance and crossings stay as ``plan`` made them.

The new order is then timed in both modes. A section whose new order costs functional
setup keeps its old order, and the rest are reordered again without it and timed
again, up to six times. Each such section is listed with 0 moves and a note. Where
the sixth order still costs setup, or an order costs setup only outside the sections
that it reordered, no section is reordered at all, and every other section that was
tried is listed with 0 moves and a note saying so.

``Reordered sections`` lists each section whose order changed, with its moves and the
links that the model cleared, and a last line sets the model against the timer on the
new links. The lines below come from ``recheck`` on run 8's tree database of the full
block (run record "Post-tree reordering on the packet buffer", section 3), shortened
where marked::

    Added cells: 2168 delay.
    Reordered sections:
      chain0_s0: 30 moves, 22 links cleared by the model
      ...
      chain8_s0: 0 moves (kept its order, since the new one cost functional setup)
      model against the timer on 2421 new links: mean error -0.0 ps, worst optimism 4.1 ps,
      47 predicted clear but below the guard band

The optimism is the model's slack less the timer's, and a link predicted clear but
timed below the guard band gets its delay cells in the rounds of fixes that follow.
``recheck --no-reorder`` keeps the SCANDEF's order and fixes hold with delay cells
alone, so the two can be compared on one database. On run 8's tree database reordering
left 2,148 scan inputs below the guard band against 2,648 without it, and saved 504 of
2,672 delay cells for 2.9% more estimated scan wire.

5.4 Excluded flops
------------------

Every sequential instance is a chain element or excluded, and each excluded one is
listed as ``NAME (MASTER): REASON, DETAIL``. The reasons, in the order in which they
are tried, are given in Table 12.

.. table:: Table 12. Exclusion reasons

   ========================= =================================================================================
   Reason                    Condition and detail
   ========================= =================================================================================
   ``dont_touch``            the instance is dont-touch in the database, as synchronizer flops are
   ``excluded_by_spec``      an ``[[exclude]]`` glob matches it; the detail is the spec's reason
   ``no_scan_equivalent``    its master matches a ``[[nonscan_cell]]`` glob, or it is a latch
   ``no_shift_clock``        its clock pin has no tree root, or the shift clock does not reach the root in test
                             mode; the detail names the root
   ``set_reset_not_held``    an asynchronous set or reset pin is unconnected, tied active, held active by
                             shift mode's case analysis, or on a net that case analysis leaves free; the detail
                             names the pin, and the net or the value where there is one (Table 8a)
   ========================= =================================================================================

In the trial run of section 7 the reduced packet buffer listed 68 excluded flops at
``plan``, all synchronizer stages under ``dont_touch``, and the reduced header parser
listed its 22 synchronizer flops under ``excluded_by_spec`` (section 8.2). A count
that differs from the block's synchronizer count, or any ``no_shift_clock`` or
``set_reset_not_held`` entry, is worth a look before the flow goes on. Section 3.8
gives the remedies for a flop excluded for its reset.

5.5 Open items and functional cost
----------------------------------

``Open scan inputs and endpoints`` is the list of what the command could not fix, each
with its reason. It holds scan inputs and lockup data pins, and from the hold pass the
other shift-mode endpoints that stay below the guard band, each under its pin name.
The reasons are given in Table 13. An open item makes the status ``findings`` and the
exit status 1.

.. table:: Table 13. Open items

   ========================================================== ===========================================================
   Reason                                                     Meaning
   ========================================================== ===========================================================
   ``every fix that served it cost functional setup``         every arrangement of the link's cells cost functional setup
                                                              in the near-critical band (section 3.6), so all were
                                                              withdrawn. At an endpoint of the hold pass, its hold cells
                                                              cost setup at the endpoint or at its driver
   ``setup slack below zero after the fixes``                 a setup buffer did not close the link
   ``hold slack below the guard band after the fixes``        delay cells did not bring the input to the guard band
                                                              within three rounds
   ``functional hold slack below the floor after the fixes``  the hold pass did not bring the input's functional hold
                                                              slack to the floor of section 5.5 within three rounds
   ``the endpoint's instance is dont-touch``                  the hold pass left the endpoint alone
   ``the endpoint's net is dont-touch``                       the same, for the endpoint's net
   ``the endpoint's driver is dont-touch``                    the same, for the driver of the endpoint's net
   ``the endpoint's net has no driver``                       the same, for an undriven net
   ``shift violation after extraction``                       ``verify`` found the input short of setup or hold
   ========================================================== ===========================================================

An input open after ``recheck`` may still be fixed by the hold pass. An input that
``verify`` lists after extraction is a shift timing failure of the block, not an
entry for the unfixable list. ``Scan inputs without a shift check`` must be empty. At
``plan`` and ``recheck`` a scan input or scan-out hop without a check stops the run
with SS-108, and no database is written. At ``verify`` it is a finding.

The hop from each chain's last element into its scan-out port is timed in every pass
against the DFT spec's ``[tester]`` budgets and is fixed like any other link (section
3.9). The table headed ``Scan-out hop`` gives its setup and hold slack for each chain
and corner (``scan_out_hops`` in ``report.json``), and its ``Fixed`` column reads
``yes`` where the command put a delay cell or a setup buffer on the hop. An isolation
buffer there serves the functional rule and does not count. A hop that stays short is
listed as open under ``port/NAME``. The flow's repair of section 1.2 still treats the
scan-out ports as false paths, so the hop is the tool's alone to fix, and signoff's
shift timing judges it once more after extraction. The lines of the reduced header
parser's ``plan`` are given in section 8.2.

``Functional setup lost in the near-critical band (ns)`` lists every driver pin and
corner whose setup slack ended more than 1 ps below the unstitched design's (``plan``)
or the input database's (``recheck`` and the hold pass) and inside the band, as
``PIN CORNER: BEFORE to AFTER``. These are the losses that no arrangement removed,
chiefly the input pin that every scan link puts on its driver, whether the driver
keeps the plain scan load or drives an isolation buffer. The list does not change the
status, and the functional figures are judged against the stock flow after routing.

The hold pass also keeps the scan links from setting the block's functional hold WNS.
In the functional mode the scan enable is held low, but each scan input's hold check
is still timed. At each corner the pass times the worst functional hold slack of the
other endpoints, and where that lies above the guard band it becomes the corner's
floor. A scan input below the floor gets delay cells, and one left below it is open.
The floors are given in ``report.json`` as ``functional_floors``, and the text report
prints them under ``Scan inputs held at the other endpoints' worst functional hold
(ns)``. On run 12 of the full block they were 32.1 ps at the slow
corner and 22.0 ps at the typical one, and the fast corner had none, since its other
endpoints' worst lay at the 15 ps guard band.

5.6 report.json
---------------

``report.json`` has ``format`` (``"scanstitch-report 1"``), ``command``, ``design``,
``status``, and the keys ``chains``, ``balance``, ``groups``, ``scan_masters``,
``excluded``, ``held_pins``, ``timing``, ``scan_out_hops``, ``unchecked``, ``added``,
``reordered``, ``open``, ``functional_cost`` and ``runtime_s``, as the specification
defines them (section 9). ``error`` is added when the status is ``error``,
``reorder_check`` when ``recheck`` timed a new order, and ``functional_floors`` in
every report of the hold pass. The shift rows of ``timing`` also list the violating
scan inputs and hops by name, and give the worst hop slacks (``hop_setup_ns``,
``hop_hold_ns``).

6 Messages and exit status
==========================

The exit status of every command is given in Table 14.

.. table:: Table 14. Exit status

   ====== ======================================================================================================
   Status Meaning
   ====== ======================================================================================================
   0      done, every check clean; also ``--version`` and ``--help``
   1      done, with findings in the report; for ``replay``, some commands were skipped in drop mode
   2      bad or unsupported input, or a command line that does not parse; no database was written
   3      a tool failed (``openroad`` missing, an OpenROAD session that crashed, timed out, wrote no result or
          one that does not parse), or the tool stopped on an unexpected exception
   ====== ======================================================================================================

A command that ends with status 0 prints nothing, apart from the counts that
``replay`` prints. One that ends with findings (status 1) prints its report's first
line and where the report is, for example::

    scanstitch: scanstitch recheck of packet_buffer_small: findings (see build/guide/grt/report.txt)

and the findings themselves are read from the report. A ``replay`` in drop mode that
skipped commands prints each of them and its counts instead. Bad input prints one line
``scanstitch: error: SS-NNN: TEXT`` on standard error, where TEXT names the object.
Every input check runs before the first edit, so a database is never left half
stitched, and the scratch databases under ``sessions/`` are deleted. The codes and the
usual remedy are given in Table 15.

.. table:: Table 15. Error codes

   ======= ======================================================== ======================================================
   Code    Cause                                                    Remedy
   ======= ======================================================== ======================================================
   SS-101  a test or scan port of the spec is missing from the      correct the spec, or the block's ports
           design or has the wrong direction
   SS-102  an SDC, Liberty, RC, database or SPEF file is missing,   correct the path, set ``FLOW_HOME`` or ``PDK_ROOT``,
           a path names an unset variable, a ``--spef`` is not      give one ``--spef CORNER=FILE`` for each corner, add
           ``CORNER=FILE`` or a corner has none, or the Liberty     the delay cells' Liberty to the corner
           of the ``fast`` corner lacks a delay cell, or a
           test_cell, clear or preset that the tool needs cannot
           be read
   SS-103  a chain element is not placed                            run the stitcher on the placed database
   SS-104  a sequential master is neither a scan cell nor a         add a ``[[scan_cell]]`` or ``[[nonscan_cell]]`` glob
           nonscan cell of the spec, and has no Liberty test_cell   for it
   SS-105  fewer chain elements than chains                         check the exclusions and the scan replacement
   SS-106  the SCANDEF cannot be read, does not parse or does not   give the SCANDEF of the stage before, with the
           match the database                                       database that followed it
   SS-107  a scan pin has no finite distance to any other           remove the blockage that encloses the pin
   SS-108  a scan input, or the hop into a scan-out port, has no    check the shift SDC's clock and case analysis
           setup or hold check in shift mode
   SS-109  the spec cannot be read or is malformed, names another   correct the spec, for a latch its ``[cells]`` keys of
           design than the database's top, or its ordered           section 3.4.3
           sections cannot be packed into balanced chains, or a
           lockup latch has an input that is neither its data
           pin, its clock pin nor tied inactive, or a latch or
           tie cell does not match the first corner's Liberty
   SS-110  a change list cannot be read or holds no                 for a mismatch, replay on a database wired as the one
           ``scanstitch::begin``, a command is malformed (an        that the list was made for, or use ``--drop``. A
           unknown or missing option, an end point that is not      malformed command must be corrected in the list
           ``{INSTANCE PIN}`` or ``{port NAME}``), a command does
           not match the database or a new latch has an input
           left on no net (strict replay), or the database's top
           is not the list's design (either mode)
   SS-111  a name that the tool would create exists already         replay on a database without this list's edits
   SS-112  a ``[[scan_cell]]`` pin differs from the master's        correct the entry, or remove it and let the test_cell
           Liberty test_cell                                        give the pins
   ======= ======================================================== ======================================================

A tool failure prints ``scanstitch: error: TEXT`` and names the session and its log
under ``sessions/``. The texts are given below.

- ``openroad is not on PATH``.
- ``OpenROAD session NAME failed with status N``, ``timed out after N s``,
  ``did not start``, ``wrote no result`` or ``wrote a result that does not parse``.
- ``snapshot session failed`` or ``change-list session NAME failed``, and a snapshot
  that lacks a key or holds a value of the wrong type.
- ``clock sense differs from the clock trace at N pins``, which means that the timer's
  clock edge at a flop disagrees with the tool's structural trace.
- ``shift session of corner NAME wrote no link figures``, from ``recheck``.

An unexpected exception prints ``scanstitch: error: internal:`` and leaves its
traceback in ``sessions/traceback.txt``. A command that stops with status 2 or 3
writes ``report.json`` and ``report.txt`` with the status ``error`` where its
``--out`` folder exists, ``replay`` included.

7 Worked example: the reduced packet buffer
===========================================

The reduced packet buffer has 4 chains, two SRAMs and every clock of the full block
(core, divided core, two port clocks and the shift clock). The commands below run from
the repository root with ``FLOW_HOME`` and ``PDK_ROOT`` set, on three cores.

The figures come from two runs, and each is named where it is quoted. The trial of
this guide (run record "Trial of the user guide") followed every step at commit
01476a5, with two corners in the DFT spec. That commit predates the functional margin,
the typical corner, the change-list format of section 4.2, the reordering model of
section 5.3 and the flow's repair in one scene per corner, so its figures are not
those of the current code. The reduced block's block test at commit 0542d17 ran the
tool variant of section 7.4 with the current code, and its ``plan``, ``recheck`` and
hold pass write the same lists and reports as the commands below, run times aside.
Where a figure of the current code is given, it is that run's. The times are wall
times of the trial on a shared machine.

7.1 Branch point
----------------

The branch point is the placed and scan-swapped database that every flow variant
starts from::

    make flow-packet_buffer_small-place FLOW_THREADS=3

It took about 3 minutes in the trial. The commands below name its results folder and
the DFT spec::

    PLACE=build/flow/packet_buffer_small/results/asap7/packet_buffer_small/place
    SPEC=tests/cases/packet_buffer/dft/packet_buffer_small.toml

7.2 Plan
--------

::

    bin/scanstitch plan --spec $SPEC --db $PLACE/3_place.odb --out build/guide/plan --jobs 3
    echo $?

It took about a minute in the trial, and it prints nothing and exits with 0. A command
prints its report's first line only when it ends with findings, so the exit status and
``report.txt`` are read after each one. ``build/guide/plan/report.txt`` shows the chain
table of section 5.1 and six clock groups (19 falling-edge flops on each port root,
614 on the core root, 22 on the divided clock and 108 rising-edge flops on each port
root). Its 68 excluded flops are the synchronizer stages, all ``dont_touch``. In the
block test at commit 0542d17 it added 4 lockups, 3 delay cells and 109 isolation
buffers, one at each of the 4 scan-in ports and 105 beside drivers whose scan load
cost functional setup (section 3.6). Its timing rows read as follows::

    Mode                    Corner    Setup ns   Hold ns  Violations   WNS ns   TNS ns
    shift                   slow         0.922     0.038           0
    shift                   typical      0.935     0.021           0
    shift                   fast         0.948     0.012           0
    functional              slow         0.087     0.035           0    0.087    0.000
    functional              typical      0.132     0.009           0    0.132    0.000
    functional              fast         0.156    -0.009           0    0.156    0.000
    functional_unstitched   slow         0.093     0.033           0    0.093    0.000
    functional_unstitched   typical      0.135     0.004           0    0.135    0.000
    functional_unstitched   fast         0.159    -0.012           0    0.159    0.000

The stitch costs 5.5 ps of functional setup at the slow corner, on the output path of
port 0's ``out_valid`` flop, and every setup figure stays above zero. The functional
hold of -9 ps is that of the unrepaired design on ideal clocks (section 5.2). The
report lists 38 driver pins under ``Functional setup lost in the near-critical band``,
each at all three corners, and out_valid's line at the slow corner reads::

    u_p0.u_egress_stage.out_valid$_SDFFE_NP0P_/QN slow: 0.0929 to 0.0874

These are the scan loads that no arrangement removed (section 5.5). In the trial, with
no margin and two corners, the same ``plan`` added only the 4 port buffers, 4 lockups
and 3 delay cells and cost 12 ps at the slow corner.

7.3 Replay on a fresh copy
--------------------------

::

    bin/scanstitch replay --db $PLACE/3_place.odb --changes build/guide/plan/changes.tcl --out build/guide/replay

The list of the block test's ``plan`` holds 1,006 commands in two batches, the stitch
and its fixes. Its replay on the branch point printed
``scanstitch: applied 1006, skipped 0`` and exited with 0. The replayed database is
then compared with the one that ``plan`` wrote::

    python3 measure/replay_compare.py --replayed build/guide/replay/packet_buffer_small.odb \
        --reference build/guide/plan/packet_buffer_small.odb --spec $SPEC

In the block test the comparison read as follows, and it exited with 0::

    compared 898 scan inputs, 6854 instances (116 added cells) and 22283 pins
    replay_compare: PASS (0 differences)

The 898 are the 890 scan inputs, the 4 lockup data pins and the 4 scan-out ports. The
block test's replays of the ``recheck`` list (393 commands) and of the hold pass's
list (48) passed in the same way, on their own databases and on copies with every net
renamed.

7.4 The flow with all three passes
----------------------------------

::

    make flow-packet_buffer_small-tool FLOW_THREADS=3

This runs the sequence of section 1.1 from the branch point to GDS. In the trial,
before the flow's repair moved into the sessions of section 1.2, it took about 26
minutes, 15 of them detailed routing. Each pass prints its
report's first line, as ``tool_variant: scanstitch plan of packet_buffer_small: ok``.
The passes' folders lie under ``build/flow/packet_buffer_small/scanstitch/``
(``plan``, ``cts`` and ``grt``), and the ORFS results under the folder named below.
The variant's ``plan`` folder equals ``build/guide/plan``, run times aside::

    TOOL=build/flow/packet_buffer_small/results/asap7/packet_buffer_small/tool

7.5 Recheck by hand
-------------------

``recheck`` runs on the tree's database with the SCANDEF of ``plan``::

    bin/scanstitch recheck --spec $SPEC --db $TOOL/4_1_cts.odb \
        --scandef build/guide/plan/packet_buffer_small.scandef --out build/guide/cts --jobs 3

It took about a minute in the trial and exited with 0 in both runs. Its change list
and SCANDEF equal those of the variant. In the block test at commit 0542d17 the built
tree left 241 of the 894 scan inputs and lockup data pins below the 15 ps guard band
at some corner, 5 of them below zero. Reordering took that to 209, and two rounds of
fixes added 213 delay cells, after which the worst shift hold was 15 ps at the fast
corner. The report lists the reordered sections as follows::

    Added cells: 213 delay.

    Reordered sections:
      chain0_s0: 6 moves, 6 links cleared by the model
      chain0_s1: 5 moves, 3 links cleared by the model
      chain1_s0: 13 moves, 12 links cleared by the model
      chain2_s0: 17 moves, 16 links cleared by the model
      chain2_s1: 1 moves, 1 links cleared by the model
      chain3_s2: 10 moves, 8 links cleared by the model
      chain3_s3: 3 moves, 2 links cleared by the model
      model against the timer on 180 new links: mean error 0.2 ps, worst optimism 3.5 ps, 17 predicted clear but below the guard band

The model cleared 48 links, while the count below the guard band fell by 32, because
17 links that the model put just above the guard band came out just below. The moves
added 45 um of estimated scan wire (``wire_um`` of the ``reordered`` entries in
``report.json``). The synchronizers now read ``excluded_by_spec``, because the flow
has cleared their dont-touch (section 3.5).

7.6 Hold pass by hand
---------------------

::

    bin/scanstitch recheck --hold-only --spec $SPEC --db $TOOL/5_1_grt_repaired.odb \
        --scandef $TOOL/packet_buffer_small.scandef --out build/guide/grt --jobs 3

Its change list equals the variant's. In the block test at commit 0542d17 the flow's
repair after global routing left 10 scan inputs below the 15 ps guard band (the worst
at +12.6 ps) and 38 other shift-mode endpoints below it (the worst at +2.0 ps), none
below zero. One round of fixes added 10 delay cells on the scan links and 38 hold
cells ahead of the other endpoints, the worst shift hold was then 15 ps at the fast
corner, and the pass exited with 0 and an empty open list. Its functional rows read
as follows::

    functional              slow         0.065     0.027           0    0.065    0.000
    functional              typical      0.115     0.021           0    0.115    0.000
    functional              fast         0.144     0.015           0    0.144    0.000

The trial's hold pass took about 2 minutes and exited with 1. It added 9 delay cells
and 34 hold cells and listed one scan input as open in its report::

    u_core.spent\[1\]\[0\]$_SDFFCE_PN0P_/SI: every fix that served it cost functional setup

There the flow's global-route repair, which then timed both corners in one mode, had
already left functional setup at -0.132 ns at the slow corner (known issue 5), so
every delay cell on that link worsened a failing endpoint and was withdrawn. The input
stayed above zero hold, below the guard band, and ``verify`` judged it after
extraction.

With the current code such a run also prints the report's first line::

    scanstitch: scanstitch recheck of packet_buffer_small: findings (see build/guide/grt/report.txt)

7.7 Verify
----------

``verify`` reads the final database and the SPEF that the ORFS final report
extracted. ASAP7 has one extraction rule set, so the same SPEF serves every corner,
and one ``--spef`` is given for each corner of the DFT spec::

    bin/scanstitch verify --spec $SPEC --db $TOOL/6_final.odb \
        --scandef $TOOL/packet_buffer_small.scandef --spef slow=$TOOL/6_final.spef \
        --spef typical=$TOOL/6_final.spef --spef fast=$TOOL/6_final.spef \
        --out build/guide/verify --jobs 3

``verify`` was not run with the current code. The block test at commit 0542d17 signed
off its routed tool variant instead, with extraction, at the three corners. Its worst
slacks are given in Table 16, in ns, against those of the stock flow's base from the
same branch point.

.. table:: Table 16. Signoff of the reduced block, block test at commit 0542d17

   ======================== ============ ============ ============
   Figure                   SS           TT           FF
   ======================== ============ ============ ============
   shift setup, tool        +0.8540      +0.8863      +0.9057
   shift setup, base        +0.8370      +0.8765      +0.8976
   shift hold, tool         +0.0315      +0.0174      +0.0090
   shift hold, base         +0.0090      +0.0046      -0.0011
   functional setup, tool   +0.0710      +0.1196      +0.1471
   functional setup, base   +0.0672      +0.1168      +0.1442
   functional hold, tool    +0.0247      +0.0197      +0.0120
   functional hold, base    +0.0246      +0.0198      +0.0119
   ======================== ============ ============ ============

Signoff times every shift path, the hops into the scan-out ports among them, and no
shift figure of the tool variant is below zero. In the trial, with two corners,
``verify`` took about 30 seconds, exited with 0, and its timing rows read as
follows::

    Mode                    Corner    Setup ns   Hold ns  Violations   WNS ns   TNS ns
    shift                   slow         0.854     0.031           0
    shift                   fast         0.906     0.013           0
    functional              slow        -0.135     0.025           4   -0.135   -0.193
    functional              fast         0.140     0.010           0    0.140    0.000

No scan input missed setup or hold at either corner after extraction, the open input
of the hold pass included. The status counts the shift mode only, so the functional
setup miss at the slow corner did not change it. That miss was the flow's, from the
repair that timed both corners in one mode (known issue 5), and it is judged against
the stock flow by the project's bar 4, not by the stitcher. With the repair of section
1.2 the block test's functional setup at the slow corner is +0.071 ns against base's
+0.067 ns, and only functional hold at TT ends below base's, by 0.1 ps (Table 16).

8 Worked example: the reduced header parser
===========================================

The reduced header parser is the IHP SG13G2 block of CI. It has 2 chains, one SRAM,
the line and core clocks each behind its test clock mux, a pipeline stage clocked
behind a clock inverter, gated register banks, and synchronous resets, each sampled
by two-flop synchronizers and held inactive in test mode. The commands below run from
the repository root with ``FLOW_HOME`` and ``PDK_ROOT`` set, on two cores. The figures
come from a run of these commands at commit 912d557, and the times are its wall times
on a shared machine.

8.1 Branch point
----------------

::

    make flow-header_parser_small-place FLOW_THREADS=2

It took 38 seconds. The stage stamps hold the thread count, so another
``FLOW_THREADS`` builds the branch point again. The commands below name its results
folder and the DFT spec::

    PLACE=build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/place
    SPEC=tests/cases/header_parser/dft/header_parser_small.toml

8.2 Plan
--------

::

    bin/scanstitch plan --spec $SPEC --db $PLACE/3_place.odb --out build/guide/parser/plan --jobs 2
    echo $?

It took 27 seconds, printed nothing and exited with 0. The chain and group tables of
``build/guide/parser/plan/report.txt`` read as follows::

    973 chain elements in 2 chains of 486 to 487 flops.

    Chain             Length  Sections  Lockups    Wire um
    chain0               486         2        1    10811.4
    chain1               487         2        0    10473.7

    Group root                                   Edge  Flops
    u_core_clk_mux.u_select/X                 falling     75
    u_core_clk_mux.u_select/X                  rising    749
    u_rx_clk_mux.u_select/X                    rising    149

The 75 falling-edge flops are the table request stage. The kit has no falling-edge
flop, so the stage uses rising-edge flops behind ``u_core_clk_inv``, and the trace
reads them as falling. Three groups allow two crossings. Chain 0 holds the 149 line
flops and 337 core flops, and its crossing between the two roots gets the block's one
lockup latch. Chain 1 holds that stage and 412 core flops, and its crossing from
falling to rising on the same root is a half-cycle path with no latch.

The timing rows and the hop table read as follows::

    Mode                    Corner    Setup ns   Hold ns  Violations   WNS ns   TNS ns
    shift                   slow         1.463     0.405           0
    shift                   typical      1.659     0.247           0
    shift                   fast         1.775     0.162           0
    functional              slow         0.862     0.253           0    0.862    0.000
    functional              typical      1.995     0.152           0    1.995    0.000
    functional              fast         2.655     0.094           0    2.655    0.000
    functional_unstitched   slow         0.875     0.253           0    0.875    0.000
    functional_unstitched   typical      2.005     0.152           0    2.005    0.000
    functional_unstitched   fast         2.662     0.094           0    2.662    0.000

    Scan-out hop    Port            Corner    Setup ns   Hold ns  Fixed
    chain0          scan_out[0]     fast        11.570     0.330     no
    chain0          scan_out[0]     slow        11.041     0.777     no
    chain0          scan_out[0]     typical     11.371     0.487     no
    chain1          scan_out[1]     fast        11.764     0.180     no
    chain1          scan_out[1]     slow        11.469     0.442     no
    chain1          scan_out[1]     typical     11.659     0.274     no

The hops are timed against the spec's 8 ns output budget in a 20 ns shift period, and
none needed a cell. The scan master and held-pin tables read as follows::

    Scan master                  Elements  Clock   In      Enable  Out     Pins from
    sg13g2_sdfrbpq_1                  973  CLK     SCD     SCE     Q       spec, checked against test_cell

    Inactive set or reset pin             Tied  Case
    sg13g2_sdfrbpq_1/RESET_B               973     0

Synthesis mapped every chain element to ``sg13g2_sdfrbpq_1``, whose pins come from
the spec's second ``[[scan_cell]]`` entry and equal its test_cell's. The spec's entry
for ``sg13g2_sdfrbp_*`` matches no instance of this netlist. Every one of the 973
``RESET_B`` pins is tied high, because each reset of the RTL clears its registers
through their D logic on a clock edge, and none is held by case analysis. No flop was
excluded for its reset.

The 22 excluded instances are the synchronizer flops, ``sg13g2_dfrbpq_1`` under
``excluded_by_spec`` with the spec's reason, for example::

    u_rx_reset_sync.capture$_DFF_P_ (sg13g2_dfrbpq_1): excluded_by_spec, synchronizer stage: a scan mux ahead of it lengthens the metastability window, and the flow marks it dont-touch

At the branch point the flow marks the nets between their stages dont-touch, not the
flops, so the reason ``dont_touch`` does not come first. The synchronizers have no
reset, and their ``RESET_B`` is tied high as well, so ``snapshot.json`` gives every
one of the 995 sequential instances an ``async_case`` of ``{"RESET_B": 1}``. The
block's datasheet gives the same count of flops with ``RESET_B`` tied high.

The excluded list is followed by ``Added cells: 109 isolation, 1 lockup, 1 tie.`` Two
isolation buffers sit beside the scan-in ports and 107 beside drivers under the
functional rule. The functional cost that no arrangement removed lies on two drivers
in the near-critical band. The first loses 13.7 ps at the slow corner, where it sets
the functional WNS, and less at the other two. The second loses 9.7 ps at the fast
corner::

    u_core.comparing_valid$_SDFF_PN0_/Q fast: 2.6615 to 2.6545
    u_core.comparing_valid$_SDFF_PN0_/Q slow: 0.8753 to 0.8616
    u_core.comparing_valid$_SDFF_PN0_/Q typical: 2.0045 to 1.9946
    u_core.u_meta_fifo.count\[0\]$_SDFF_PN0_/Q fast: 2.7071 to 2.6974

The latch and its tie are the two lines below of ``changes.tcl``, in the stitch's
batch::

    scanstitch::add_lockup -name scanstitch_lockup_chain0_0 -master sg13g2_dllrq_1 -clock {u_rx_fifo.g_entry\[3\].value\[0\]$_DFF_P_ CLK} -location {117.84 262.71} -from {u_rx_fifo.g_entry\[3\].value\[0\]$_DFF_P_ Q} -to {u_core.u_extract.held_word\[29\]$_DFF_P_ SCD} -expect - -pins {D GATE_N Q}
    scanstitch::add_tie -name scanstitch_tie_0 -master sg13g2_tiehi -output L_HI -location {117.84 262.71} -to {scanstitch_lockup_chain0_0 RESET_B}

The launcher is a rising-edge line FIFO flop, so the latch is the low-transparent
``sg13g2_dllrq_1`` on its clock net, with its clock pin ``GATE_N`` from
``lockup_low_pins``, and its ``RESET_B`` is tied high by ``sg13g2_tiehi``. Both are
asked for at the launcher's point. ``report.json`` gives their legalized points, the
latch at (121.44, 255.15) and the tie at (118.08, 270.27), four rows and 18.5 um apart
by Manhattan distance (known issue 29). The SCANDEF starts the next section at the
latch, as ``+ START scanstitch_lockup_chain0_0 Q``.

8.3 Replay on the branch point
------------------------------

``replay`` writes its edits into its ``--out`` folder and never into the database
that it reads, so the branch point serves as the fresh copy::

    bin/scanstitch replay --db $PLACE/3_place.odb --changes build/guide/parser/plan/changes.tcl \
        --out build/guide/parser/replay
    python3 measure/replay_compare.py --replayed build/guide/parser/replay/header_parser_small.odb \
        --reference build/guide/parser/plan/header_parser_small.odb --spec $SPEC

The replay took 1.5 seconds, printed ``scanstitch: applied 1085, skipped 0`` and
exited with 0. The 1,085 commands are 974 links, the latch and its tie in the
stitch's batch, and 109 isolation buffers in the batch of fixes. The latch and the
tie landed at the same points as in ``plan``'s database. The comparison took
2.5 seconds, exited with 0 and printed the lines below::

    compared 976 scan inputs, 5205 instances (111 added cells) and 16711 pins
    replay_compare: PASS (0 differences)

The 976 are the 973 scan inputs, the latch's data pin and the 2 scan-out ports.

The block's ``recheck``, hold pass and ``verify`` were not run by hand for this
example. The tool variant of the reduced parser runs them in CI, where bars 2 and 4
are missed at one link into a gated bank (known issue 37).

9 Limits of this release
========================

The limits of the stitcher as released are listed below, the largest first. Where a
limit is one of the project's known issues, its number in that list is given in
parentheses.

- The first release is judged on the full packet buffer, and it does not meet every
  bar there. In run 11 shift hold missed by 4.3 ps at one link from a scan-in port,
  whose slack dropped by 21 to 26 ps from global routing to extraction, more than the
  15 ps guard band covers (3, 4). Functional setup was better than the stock flow's at
  every corner, but functional hold ended a few picoseconds lower, though positive,
  and the core clock tree's leaf slew at the typical corner was higher (1, 2).
- The second release's header parser misses bars 2 and 4 at its reduced size, at one
  link into a gated bank whose clock arrives about 1 ns later. Its scan inputs' hold
  slack falls from the hold pass to extraction by far more than the packet buffer's
  15 ps guard band, which the parser's DFT spec keeps (37). The full parser's first
  run missed the same two bars (41).
- Reordering after the tree was withdrawn on the full block, because a clock divider
  is a scan flop and a new link for it moved the divided clock. A block with a scan
  flop in a generated clock's source path will see the same until the divider's links
  are kept in place (5).
- The three commands took 10.7 minutes on the full block's databases at five sessions,
  within the 15-minute aim, but 17.6 minutes on a machine loaded to twice its cores, and
  they have not been timed inside a full flow run since (11).
- With the near-critical band 45 ps above the worst functional slack, ``plan`` isolates
  many scan branches, 888 on the full block. What no arrangement removes stays: the
  input pin that every scan link puts on its driver, listed under the functional cost.
  The isolating cell is the spec's first buffer, not one chosen by its input
  capacitance (12).
- The hold pass judges its endpoint fixes within the near-critical band on
  global-route parasitics, with detailed routing and extraction still to come (13).
- A change list names no net that it did not create, but it names the instances that
  it connects to, the drivers of the hold pass's endpoint fixes and the tie cells of
  the scan-out ports among them, so it replays only where those keep their names. At
  full size only the plan's list has been replayed (14).
- The hop into each scan-out port is judged against the DFT spec's ``[tester]``
  budgets, which nothing compares with the shift SDC's, and its hold against
  ``hold_guard_ns``, which is calibrated on scan inputs only. With propagated clocks
  the tool and signoff can count the budgets from different registers (15).
- The flow's own repair can spend functional setup on hold fixes, since the stock
  repair's setup guard is weak, and it does not time the typical corner (16).
- A seeded plan keeps the old chains only where the whole partition costs at most 3%
  more estimated wire, its report does not say whether it kept them, and no real
  netlist drop has been run (17).
- A drop-mode replay stops with SS-110 before any command when the drop's top module
  has another name than the list's design, as the packet buffer's drop has.
- Set and reset pins are judged on the snapshot session's own case values, test mode
  at its port and scan enable at the scan flops' pins. A reset released by the
  scan-enable port, or held by another case value of the shift SDC, is not seen as
  held, and its flop is excluded. Test cells and active levels come from the first
  corner's Liberty only, and no entry's clock pin is checked against Liberty (18).
- Ordering uses flop centres, not scan pin positions, and a section over 1,000 flops
  is ordered in clusters of 800 with no pass across their boundaries (19).
- ``isolation_ns``, the reorder wire bound and the number of reorder attempts are set,
  not derived (20).
- A lockup latch's tie cell is legalized at the nearest free site to the latch's
  point, which can be rows away (18.5 um on the reduced header parser), and it
  carries no dont-touch. The latch check against Liberty runs only at ``plan`` and on
  the first corner, and a drop-mode replay that skips a tie leaves the latch's reset
  unconnected with a warning in the session log alone (29).
- The project's shift simulation is zero-delay, so a wrong latch phase or a hold race
  rests on the lockup check and on timing (24). Its capture equivalence needs matching
  instance names in both netlists, so a renamed or cloned register fails the proof
  (25).
