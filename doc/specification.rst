=======================================
scanstitch: placement-aware scan stitch
=======================================

1 Function
==========

``scanstitch`` builds the scan chains of a placed block whose registers are already
scan flops with their scan inputs tied off. It decides which flops go on which chain
and in what order, across clock domains and clock edges, inserts a lockup latch at
every crossing that needs one, and writes a SCANDEF and a Tcl change list that
replays the same edits on another copy of the database. It is run four times in a
block's flow and once more to report on the routed result.

The decision logic is Python and runs outside OpenROAD. Every database read or edit
and every timing figure comes from Tcl run in OpenROAD sessions, which exchange JSON
files with the Python side. The Tcl that applies a plan to the database is the same
code that a replayed change list carries, so a direct run and a replay cannot differ.

The commands are listed in Table 1.

.. table:: Table 1. Commands

   ============================ ============================ ================================================ ==========================================
   Command                      Runs after                   Reads                                            Writes
   ============================ ============================ ================================================ ==========================================
   ``plan``                     detailed placement           placed database, DFT spec (and what it names)    snapshot, plan, SCANDEF, change list,
                                                                                                              report, stitched database
   ``recheck``                  clock-tree synthesis and     that database, the SCANDEF, the DFT spec         updated SCANDEF, change list, report,
                                its functional repair                                                         database
   ``recheck --hold-only``      global routing and its       that database, the SCANDEF, the DFT spec         change list, report, database
                                functional repair
   ``recheck --hold-only``      detailed routing and         routed database, SPEF of every corner,           change list, report, database
   ``--spef``                   extraction                   the SCANDEF, the DFT spec                        with the new cells unrouted
   ``verify``                   detailed routing and         routed database, SPEF of every corner,           report
                                extraction                   SCANDEF, DFT spec
   ``replay``                   any stage                    a database and a change list                     database, report
   ============================ ============================ ================================================ ==========================================

2 Command line
==============

Every command is ``python3 -m scanstitch COMMAND`` (or the ``bin/scanstitch``
wrapper) with the options below. Paths in the DFT spec are taken relative to the
spec file, and ``$FLOW_HOME`` and ``$PDK_ROOT`` are expanded.

.. table:: Table 2. Options

   ===================== ============================== =====================================================================
   Option                Commands                       Meaning
   ===================== ============================== =====================================================================
   ``--spec FILE``       all but ``replay``             the block's DFT spec (section 3)
   ``--db FILE``         all                            the input database (.odb)
   ``--out DIR``         all                            output folder, created if missing; existing outputs are replaced
   ``--scandef FILE``    ``recheck``, ``verify``        the SCANDEF written by the previous stage
   ``--spef CORNER=F``   ``verify``, ``recheck``        extracted parasitics of one corner; one option per corner of
                                                        the DFT spec, and with ``recheck`` only beside ``--hold-only``
   ``--hold-only``       ``recheck``                    delay cells only, on global-route parasitics, or on the
                                                        SPEF where ``--spef`` is given (section 7.8)
   ``--no-reorder``      ``recheck``                    keep the SCANDEF's order and fix hold with delay cells alone
   ``--seed FILE``       ``plan``                       an earlier SCANDEF whose chain membership seeds the partition
   ``--changes FILE``    ``replay``                     the change list to apply
   ``--drop``            ``replay``                     apply what still matches and report the rest (section 6.3)
   ``--jobs N``          all                            OpenROAD sessions run side by side (default 4)
   ===================== ============================== =====================================================================

The outputs of a command are written into ``--out`` under fixed names:
``snapshot.json``, ``plan.json``, ``DESIGN.scandef``, ``changes.tcl``,
``report.json``, ``report.txt`` and ``DESIGN.odb``. ``recheck`` writes
``changes.tcl`` with only its own edits, so that the four lists of a flow replay in
order. ``verify`` writes only the report, and ``replay`` the database and the report.

The ``--spef`` options of ``verify`` and ``recheck --hold-only`` are checked alike
before any session starts. A value that is not ``CORNER=FILE``, a corner that the DFT
spec lacks, a corner given twice, a corner of the DFT spec with no ``--spef`` and a
file that is missing or unreadable each stop the command with SS-102. ``--spef`` on
``recheck`` without ``--hold-only`` stops it with SS-113.

2.1 Exit status
---------------

The exit status of every command is given in Table 3.

.. table:: Table 3. Exit status

   ====== ======================================================================================
   Status Meaning
   ====== ======================================================================================
   0      done, every check clean
   1      done, with findings listed in the report (a shift violation left, a chain mismatch)
   2      bad or unsupported input; nothing was written to any database
   3      a tool failed (an OpenROAD session crashed, timed out or printed an unparsed result), or
          the tool itself stopped on an unexpected exception
   ====== ======================================================================================

Errors print one line ``scanstitch: error: SS-NNN: TEXT`` on standard error, where
TEXT names the object. The codes are listed in Table 4. Every input check runs before
the first edit, so a database is never left half stitched.

.. table:: Table 4. Error codes

   ======= ========================================================================================
   Code    Cause
   ======= ========================================================================================
   SS-101  a port named by the DFT spec (scan in, scan out, scan enable, test mode, shift clock) is
           missing from the design, or has the wrong direction
   SS-102  a mode, SDC, Liberty file or corner named by the DFT spec, or an input file named on the
           command line, is missing or unreadable, or a Liberty group that the tool needs (a test_cell,
           a clear or preset, a clock arc) cannot be read
   SS-103  an instance is not placed
   SS-104  a sequential instance has a master that the DFT spec neither maps to scan pins nor lists
           as having no scan equivalent, and whose Liberty cell has no test_cell
   SS-105  fewer chain elements than chains
   SS-106  the SCANDEF does not match the database (a missing instance, a link that is not wired as
           the SCANDEF says, a section whose fixed elements differ)
   SS-107  a scan pin has no finite distance to any other scan pin
   SS-108  a scan input, or the hop into a scan-out port, carries no setup or no hold check in the
           shift mode
   SS-109  the DFT spec is malformed (unknown key, wrong type, missing required key), or a lockup
           latch has an input pin that is neither its data pin, its clock pin nor tied inactive
           (section 7.3)
   SS-110  a change-list command is malformed, or does not match the database (replay without ``--drop``)
   SS-111  a name that the tool would create already exists in the database
   SS-112  a ``[[scan_cell]]`` entry names a scan pin that differs from its master's Liberty test_cell
   SS-113  options that the command does not take together (``recheck --spef`` without ``--hold-only``)
   ======= ========================================================================================

3 DFT spec
==========

The DFT spec of a block is a TOML file written before any stitching, because the
tester pinout depends on it. The tool knows no block by name and never creates a port.
An unknown key is error SS-109. Table 5 lists the keys.

.. table:: Table 5. DFT spec keys

   ================================== ========= ==========================================================================
   Key                                Type      Meaning
   ================================== ========= ==========================================================================
   ``design``                         string    top module name
   ``[ports] scan_enable``            string    scan enable port, active high
   ``[ports] test_mode``              string    test mode port, active high
   ``[ports] shift_clock``            string    shift clock port
   ``[[chain]] name``                 string    chain name, unique
   ``[[chain]] scan_in``              string    its scan-in port
   ``[[chain]] scan_out``             string    its scan-out port
   ``[shift] period_ns``              float     shift clock period
   ``[shift] uncertainty_ns``         float     clock uncertainty used before the tree is built
   ``[shift] hold_guard_ns``          float     hold guard band (section 8.2)
   ``[shift] port_hold_guard_ns``     float     hold guard band of links from a scan-in port (section 8.2);
                                                optional, ``hold_guard_ns`` when absent
   ``[shift] derate``                 float     early and late derate (0.05 gives 0.95 and 1.05)
   ``[modes] functional``             [string]  SDC files of the functional mode
   ``[modes] shift``                  [string]  SDC files of the shift mode
   ``[[corner]] name``                string    corner name (``slow``, ``typical``, ``fast``)
   ``[[corner]] role``                string    ``slow``, ``typical`` or ``fast``
   ``[[corner]] liberty``             [string]  every Liberty file of the corner, macros included
   ``[[corner]] rc``                  string    Tcl file of set_layer_rc and set_wire_rc commands
   ``[[scan_cell]] masters``          string    glob over master names (``SDFH*``)
   ``[[scan_cell]] clock``            string    clock pin
   ``[[scan_cell]] scan_in``          string    scan input pin
   ``[[scan_cell]] scan_enable``      string    scan enable pin
   ``[[scan_cell]] scan_out``         string    output used for scan
   ``[[scan_cell]] inverting``        bool      scan output is the inverse of the stored scan bit
   ``[[nonscan_cell]] masters``       string    glob over masters that have no scan equivalent
   ``[cells] lockup_high``            string    latch transparent while its clock is high (``DHLx1``)
   ``[cells] lockup_low``             string    latch transparent while its clock is low (``DLLx1``)
   ``[cells] latch_pins``             table     ``{ data, clock, output }`` pin names of both latches
   ``[cells] lockup_high_pins``       table     ``{ data, clock, output }`` of ``lockup_high`` alone; optional,
                                                ``latch_pins`` when absent
   ``[cells] lockup_low_pins``        table     the same for ``lockup_low``
   ``[cells] lockup_high_ties``       table     ``{ PIN = 0 | 1 }``, the constant of every other input pin of
                                                ``lockup_high``; optional, empty when absent
   ``[cells] lockup_low_ties``        table     the same for ``lockup_low``
   ``[cells] tie_high``               string    tie cell giving 1 (``sg13g2_tiehi``); required when a tie is 1
   ``[cells] tie_low``                string    tie cell giving 0 (``sg13g2_tielo``); required when a tie is 0
   ``[cells] tie_pins``               table     ``{ high, low }`` output pins of the tie cells; required with
                                                any tie
   ``[cells] delay``                  [string]  delay cells the tool may add, fastest first
   ``[cells] buffer``                 [string]  buffers the tool may add, weakest first
   ``[cells] buffer_pins``            table     ``{ input, output }`` pin names of delay cells and buffers
   ``[[exclude]] instances``          string    glob over instance names
   ``[[exclude]] reason``             string    written reason, copied into the report
   ``[[ordered]] instances``          string    glob; matching flops of one group form one ordered section, by name
   ``[functional] isolation_ns``      float     largest functional slack loss one scan load may cost outside the
                                                near-critical band (section 7.7)
   ``[functional] margin_ns``         float     width of the near-critical band above the worst functional slack
                                                (sections 7.7 and 8.3); optional, 0 when absent
   ``[tester] input_max_ns``          float     tester's external delay at the scan-in ports on the shift clock,
                                                for setup
   ``[tester] input_min_ns``          float     the same for hold
   ``[tester] output_max_ns``         float     tester's external delay at the scan-out ports on the shift clock,
                                                for setup
   ``[tester] output_min_ns``         float     the same for hold
   ``[stock]``                        table     settings of the stock stitch; read by the flow, ignored by the tool
   ================================== ========= ==========================================================================

Globs use ``*`` and ``?`` and match the whole name. Liberty paths of the first corner
give units and cell functions to every session. Every sign-off corner is listed, since
each one is timed in both modes in every pass, and the tool assumes no count.

The ``[tester]`` budgets are those that ``set_input_delay`` and ``set_output_delay``
would give, ``-max`` for setup and ``-min`` for hold, so a tester that needs the data
held after its strobe has a negative ``output_min_ns``. Each must lie within one shift
period either side of zero, and a minimum must not exceed its maximum. A tie value is the
integer 0 or 1, and a tied pin must not be the latch's data, clock or output pin. The
two latches' pins must be three different pins each. For IHP SG13G2 the latch keys
are given in Table 5a.

.. table:: Table 5a. Lockup latch keys for IHP SG13G2

   ====================== ==================================================
   Key                    Value
   ====================== ==================================================
   ``lockup_high``        ``sg13g2_dlhrq_1``
   ``lockup_low``         ``sg13g2_dllrq_1``
   ``latch_pins``         ``{ data = "D", clock = "GATE", output = "Q" }``
   ``lockup_low_pins``    ``{ data = "D", clock = "GATE_N", output = "Q" }``
   ``lockup_high_ties``   ``{ RESET_B = 1 }``
   ``lockup_low_ties``    ``{ RESET_B = 1 }``
   ``tie_high``           ``sg13g2_tiehi``
   ``tie_low``            ``sg13g2_tielo``
   ``tie_pins``           ``{ high = "L_HI", low = "L_LO" }``
   ====================== ==================================================

3.1 Scan pins
-------------

The scan pins of a master are taken from its ``[[scan_cell]]`` entry or from the
``test_cell`` group of its cell in the first corner's Liberty files, as Table 5b shows.
The first matching entry is used. The report names the source of every master
that holds a chain element (section 9).

.. table:: Table 5b. Source of a master's scan pins

   =============================== =============================== =========================================================
   ``[[scan_cell]]`` entry         Liberty test_cell               Scan pins
   =============================== =============================== =========================================================
   matches                         present                         the entry's, which must equal the test_cell's, otherwise
                                                                   SS-112 (``spec, checked against test_cell``)
   matches                         absent (ASAP7)                  the entry's (``spec``)
   none, no ``[[nonscan_cell]]``   present                         the test_cell's, with the clock pin of the cell's edge
                                                                   arcs (``test_cell``)
   none, no ``[[nonscan_cell]]``   absent                          none, error SS-104 for a would-be chain element
   =============================== =============================== =========================================================

The test_cell gives the scan input (``signal_type : test_scan_in``), the scan enable
(``test_scan_enable``) and the scan outputs (``test_scan_out`` and
``test_scan_out_inverted``). An entry with ``inverting = false`` must name the
``test_scan_out`` pin and one with ``inverting = true`` the ``test_scan_out_inverted``
pin. A master that takes its pins from the test_cell uses ``test_scan_out`` where the
cell has one, not inverting, and otherwise ``test_scan_out_inverted``, inverting. The
map is checked for the master of every sequential instance in the design, excluded
ones included, so that a wrong entry stops the run before any edit. A test_cell that
lacks a scan input, a scan enable or a scan output, or has more than one pin of a
kind, is error SS-102 when a design instance uses its cell. IHP SG13G2 scan flops carry a test_cell
(``sg13g2_sdfrbp_1`` gives ``SCD``, ``SCE``, ``Q`` and ``Q_N``), and ASAP7 scan flops
do not.

4 Snapshot
==========

The snapshot is a JSON file written by ``scanstitch/tcl/snapshot.tcl`` from the
placed database. Its top level has the keys of Table 6. Coordinates are in microns,
as ``[x, y]`` points and ``[x0, y0, x1, y1]`` boxes.

.. table:: Table 6. Snapshot, top level

   ==================== ===================================================================================
   Key                  Value
   ==================== ===================================================================================
   ``format``           ``"scanstitch-snapshot 1"``
   ``design``           top module name
   ``die``, ``core``    boxes
   ``row_height``       standard-cell row height
   ``site_width``       placement site width
   ``ports``            list of ``{name, direction, location, net}``
   ``scan_enable``      ``{port, net}``
   ``chains``           list of ``{name, scan_in, scan_out}`` hookups, described below
   ``instances``        list of sequential instances (Table 8)
   ``clock_gates``      list of ``{name, master, location, clock_in_net, clock_out_net, test_enable_net}``
   ``macros``           list of ``{name, master, box, halo, obstructed_layers}``
   ``blockages``        list of ``{box, kind, layers}``; kind ``placement`` or ``routing``
   ``path_cells``       cells already on scan paths (the tool's own, and buffers that the flow's
                        repair put there), so that ``recheck`` can trace a link through them
   ``routing_layers``   list of layer names from bottom to top
   ==================== ===================================================================================

A chain hookup names where the chain attaches. ``scan_in`` is
``{port, net, location, buffered}``, the net that the scan-in port drives (after its
input buffer, if the flow added one, in which case ``buffered`` is true). ``scan_out`` is ``{port, location, pin, tie}``:
``pin`` is ``[instance, pin]`` of the input that feeds the port (an output buffer's
input), or ``null`` when the port's own net is the hookup, ``tie`` is
``[instance, pin]`` of the tie cell that drives it now, or ``null``, and ``driver`` is
the hookup net's driver as a change-list end point, or ``null``.

.. table:: Table 8. Snapshot, one sequential instance

   ====================== =========================================================================================
   Key                    Value
   ====================== =========================================================================================
   ``name``               instance name
   ``master``             master name
   ``location``           centre of the instance
   ``placed``             false for an unplaced instance (error SS-103 if it is a chain element)
   ``dont_touch``         the database's dont-touch flag
   ``kind``               ``flop`` or ``latch``
   ``pins``               ``{clock, scan_in, scan_enable, scan_out, data}`` pin names (section 3.1), ``null``
                          where absent
   ``pin_locations``      ``{PIN: point}`` for the scan input and the scan output
   ``scan_in_net``        net on the scan input now (a tie net), or ``null``
   ``scan_in_driver``     driver of that net as ``[instance, pin]`` or ``["port", name]``, or ``null``
   ``scan_enable_net``    net on the scan enable pin, or ``null``
   ``scan_out_net``       net on the scan output, or ``null``
   ``scan_out_loads``     functional loads on that net (``[instance, pin]`` pairs and port names)
   ``scan_out_inverting`` from the DFT spec
   ``clock_net``          net on the clock pin
   ``clock_root``         ``"INSTANCE/PIN"`` or ``"port:NAME"`` of the tree root, or ``null``
   ``liberty_edge``       ``rising`` or ``falling``: the cell's own trigger edge in Liberty
   ``inversions``         number of inverting cells between the root and the clock pin
   ``edge``               the active edge seen from the root (section 5.1)
   ``clock_gates``        clock gates on the way from the root, nearest first
   ``async_pins``         ``{PIN: net}`` of asynchronous set and reset pins, with ``"1'b0"``/``"1'b1"`` for ties
                          and ``null`` for an unconnected pin
   ``async_case``         ``{PIN: 0, 1 or null}``: the constant that shift mode's case analysis gives each pin of
                          ``async_pins``, ``null`` where it is not constant
   ``shift_clock``        true when the shift clock reaches the clock pin with test mode active
   ``clock_source``       true when the output reaches a clock-tree root cell through at most eight
                          combinational cells, and through a clock gate only by its clock input (a clock
                          divider feeding a clock mux); optional, false when absent
   ====================== =========================================================================================

The session matches masters against the entries that its job carries, which are the
spec's ``[[scan_cell]]`` entries first, then one entry for every Liberty cell whose pins
come from its test_cell alone. Before it reads ``async_case`` it sets test mode to 1 on
its port and scan enable to 1 on the scan-enable pin of every scan flop. Scan enable is
kept off its port, so that the test pins of clock gates stay free. The constant is the
timer's logic value at the pin (OpenSTA's ``sta::pin_sim_logic_value``), which is
carried through combinational cells from the case values and from tie cells. A reset
released by the scan-enable port alone (``rst_n | scan_en``) is therefore not constant,
and its flop is excluded.

5 Classification
================

5.1 Clock trace
---------------

The tree root of a clock pin is found by walking upstream from it. A buffer, an
inverter or a clock gate (through its clock input) is passed, and the walk stops at
the first other cell output or at a port. On the test blocks that cell is the
test-clock mux of the domain. The number of inverters passed is counted. The edge
seen from the root is the Liberty trigger edge, flipped when the count is odd, so a
native falling-edge flop on a buffered net and a rising-edge flop behind a clock
inverter both read ``falling``. Two flops are in the same domain when they share a
tree root, and in the same group when they share root and edge. The timer's clock
sense at each clock pin is compared with the trace in every shift-mode session, and
a difference is a tool failure (exit 3).

5.2 Exclusions
--------------

Every sequential instance is either a chain element or excluded, and the report
lists each excluded instance with its master and reason. The first reason of Table 9
that applies is given.

.. table:: Table 9. Exclusion reasons

   ========================= ===================================================================================
   Reason                    Condition
   ========================= ===================================================================================
   ``dont_touch``            the instance is dont-touch (the synchronizers)
   ``excluded_by_spec``      it matches an ``[[exclude]]`` glob; the spec's reason is copied
   ``no_scan_equivalent``    its master matches a ``[[nonscan_cell]]`` glob, or it is a latch
   ``no_shift_clock``        its clock pin has no tree root, or the root is not reached by the shift clock with
                             test mode at its active value
   ``set_reset_not_held``    an asynchronous set or reset is not tied inactive or held inactive in shift mode
   ========================= ===================================================================================

The active level of an asynchronous pin comes from the ``clear`` and ``preset``
expressions of its cell's ``ff`` or ``latch`` group (``"RESET_B'"`` is active low on
RESET_B, ``"SET"`` active high), never from the pin name. An expression that names more
than one pin is error SS-102 when a constant on that pin has to be judged. Each pin of
``async_pins`` is judged in name order, and the first that fails gives the detail of
Table 9a. A tie is judged before the case-analysis constant.

.. table:: Table 9a. Set and reset pins in shift mode

   ==================================== ================== =================================================================
   Pin                                  Result             Detail
   ==================================== ================== =================================================================
   tied at its inactive level           chain element
   case constant at its inactive level  chain element
   tied at its active level             excluded           ``pin RESET_B is tied active (0)``
   case constant at its active level    excluded           ``pin RESET_B is held active (0) in shift mode``
   on a net with no constant            excluded           ``pin RESET_B on net N is not held in shift mode``
   unconnected                          excluded           ``pin RESET_B is unconnected, so not held in shift mode``
   ==================================== ================== =================================================================

Clock gates are not storage elements and are recorded in the snapshot only.

6 Plan, SCANDEF and change list
===============================

6.1 Plan
--------

A chain is an ordered list of sections between its scan-in and scan-out ports. A
section holds flops of one group and is either floating (any order) or ordered (fixed
order, from an ``[[ordered]]`` glob). The last flop of every section but the chain's
last is fixed, whether or not a latch follows it, so a latch always keeps its
launching flop and the next section starts at a fixed scan output. ``plan.json`` has
the keys of Table 10.

.. table:: Table 10. Plan

   ============================== ====================================================================================
   Key                            Value
   ============================== ====================================================================================
   ``format``                     ``"scanstitch-plan 1"``
   ``design``                     top module name
   ``chains[]``                   ``{name, scan_in, scan_out, length, sections[]}``
   ``chains[].sections[]``        ``{name, group, root, edge, kind, elements[], lockup}``; ``elements`` in shift order,
                                  the fixed last flop last; ``kind`` is ``floating`` or ``ordered``
   ``...sections[].lockup``       ``null`` or ``{name, master, clock_net, clock, location}`` of the latch after the
                                  section; ``clock`` is the launching flop's clock pin as ``[instance, pin]``
   ``excluded[]``                 ``{name, master, reason, detail}``
   ``added[]``                    ``{name, master, role, location, from, to}`` of every cell the tool added;
                                  role ``lockup``, ``delay``, ``setup``, ``isolation`` or ``hold``
   ============================== ====================================================================================

Section names are ``CHAIN_sN`` with N from 0 along the chain, and lockups are named
``scanstitch_lockup_CHAIN_N``. Delay, setup, isolation and hold cells are named
``scanstitch_STAGE_ROLE_K`` with STAGE ``plan``, ``cts`` or ``grt``.

6.2 SCANDEF
-----------

The SCANDEF is the SCANCHAINS section of DEF 5.8 with the header lines ``VERSION``,
``DIVIDERCHAR``, ``BUSBITCHARS`` and ``DESIGN``, and ``END DESIGN``. Each section of
the plan is one SCANCHAINS entry named after it, in chain order.

- ``+ START`` names the previous fixed element with its output pin: ``PIN`` and the
  scan-in port for a chain's first section, otherwise the previous section's fixed
  last flop with its scan output, or the lockup latch with its output when one
  follows that flop. A START on a latch means that the latch's data input is driven
  by the scan output of the previous entry's STOP element.
- ``+ FLOATING`` (or ``+ ORDERED`` for an ordered section) lists the other flops of
  the section as ``NAME ( IN SI ) ( OUT QN )`` with the DFT spec's pin names. Readers
  also accept the older form ``( NAME IN SI OUT QN )``.
- ``+ STOP`` names the fixed last flop with its scan input, or ``PIN`` and the scan-out
  port for the chain's last section.
- ``+ PARTITION`` gives every entry its own partition name, the section's name, so
  that no other tool moves a flop between sections. Two entries never share a
  partition, since DEF treats entries of one partition as swappable, and a swap across
  a lockup would put a crossing inside a section.

``recheck`` and ``verify`` read the SCANDEF back and stop with SS-106 when it does not
match the database.

6.3 Change list
---------------

The change list is one Tcl file for a plain OpenROAD session. It begins with the
runtime procedures of ``scanstitch/tcl/changelist.tcl``, copied verbatim, followed by
one command a line. A command names instances, pins, ports and masters, and the nets
and cells that the list itself creates. Every other net is reached through a pin on
it and read when the list is applied, so that a list applies to any copy of the
database whose pins are wired alike, whatever its nets are called. The commands are
given in Table 11.

.. table:: Table 11. Change-list commands

   ============================================================= =========================================================
   Command                                                       Effect
   ============================================================= =========================================================
   ``scanstitch::begin -design D -stage S``                      starts a list; the database's top must be D, except in
                                                                 drop mode
   ``scanstitch::link -from EP -to EP -expect EX``               moves the input ``-to`` from its present net, which
                                                                 must be the net of EX, onto the net of ``-from``
   ``scanstitch::add_lockup -name N -master M -clock EP``        creates a latch at point P whose clock pin joins the net
   ``  -location P -from EP -to EP -expect EX [-pins PL]``       of ``-clock`` (the launching flop's clock pin), its data
                                                                 input on the net of ``-from``, its output on a new net
                                                                 ``N_q`` that takes the input ``-to``; PL is
                                                                 ``{DATA CLOCK OUTPUT}``
   ``scanstitch::add_tie -name N -master M -output P``           creates tie cell N at point XY whose output P is on a new
   ``  -location XY -to EP``                                     net ``N_z`` that takes the input ``-to``, a pin of a latch
                                                                 that the same list creates and that is on no net yet
   ``scanstitch::insert -role R -name N -master M -location P``  creates a buffer or delay cell whose input is on the net
   ``  -from EP -to EP -expect EX``                              of ``-from`` and whose output, a new net ``N_z``, takes
                                                                 the input ``-to``; R is delay, setup, isolation or hold
   ``scanstitch::commit``                                        runs both passes and legalizes the new cells
   ============================================================= =========================================================

Without ``-pins`` a latch's data and clock pins are told apart by the LEF's ``USE CLOCK``
on the clock pin, which serves a latch with exactly two inputs. The tool writes
``-pins`` for a latch whose pins or ties the DFT spec gives, and an ``add_tie`` after
its latch for every tied pin. Tie cells are named ``scanstitch_tie_K``, numbered over
the plan, and are placed at the latch's point and legalized with the other new cells.

An end point EP is ``{INSTANCE PIN}`` or ``{port NAME}``. A ``-from`` port is an input
port, whose hookup net is used (the scan-in port of a link, or the functional input
that drives a ``hold`` cell); a ``-to`` port is a scan-out port, whose hookup input
is moved, or whose net is handed to the new driver with its tie cell removed. A
``-from`` pin on no net gets a new net whose name begins with ``scanstitch_net_``. New cells
added by ``recheck`` carry dont-touch.

The expectation EX is the end point that drives the net on ``-to`` when the command
runs, or ``-`` when nothing drives it. The tool writes the driver that its snapshot
found: a tie cell for a scan input that is still tied, the old scan output for a
reordered link, and the ``-from`` pin itself for an inserted cell, since that cell
goes between ``-from`` and the input it drove. A ``-from`` or EX port is read through
its input buffer, as for the hookup.

``commit`` runs in two passes. The first checks every command against the database as
it will be when the commands before it have been applied: the top, every instance,
master and pin, that ``-to`` is on the net of EX (or on no driven net for ``-``), that
the ``-clock`` pin is on a net, and name clashes. An ``add_tie`` master must have no
signal input and an output P, and its ``-to`` must be an input of a latch added by an
earlier ``add_lockup`` of the same list that no command has put on a net. Every input
of such a latch other than its data and clock pins must then be on a net, and a latch
left with an input on no net stops a strict replay with SS-110. A drop replay prints
it as a warning, and a tie whose latch was skipped is skipped too. In strict mode the
database is touched only when all pass, and otherwise the first failure stops the
session with SS-110 or SS-111, naming the command. A command with an unknown or
missing option stops it with SS-110 in either mode. In drop mode (``--drop``, or
``set ::scanstitch_drop 1`` before sourcing) the commands that pass are applied and
each one that fails is printed with its reason; a link whose ``-from`` flop has gone is
reported and its scan input is left on its tie. A drop may rename the top, so in drop
mode a top other than D is printed as a note and every command is checked as usual.
The runtime at the head of a list is the one that applies it, so a list written
before this rule still stops on another top. After applying, every other instance
is set LOCKED, the new cells are legalized by ``detailed_placement``, and the old
placement status is restored. A list of stage ``plan`` then puts every PLACED core
cell that lies mirrored about the vertical axis of its row (MY in an R0 row, R180 in
an MX row, as placement's mirroring leaves it) back in its row's orientation at the
same lower-left corner, and prints ``scanstitch: N cells put back in their row's
orientation`` when N is not zero. A cell is on a row when the lower-left corner of its
box lies at the height of a row's origin. Cells placed FIRM (a DEF FIXED component),
LOCKED or COVER, cells whose master is not of a core class (tie, antenna and other
core subclasses count as core) and cells on no row keep theirs; the old placement
status is restored before the turn, since the database does not turn a LOCKED cell. A plain ``detailed_placement`` after a netlist edit, as
the stock stitch ends, does the same, and the tree step clusters clock pins where
they lie, so without it the tree is built on other pin positions than on the stock
stitch. Lists of later stages leave orientations alone. Every cell of role
``isolation`` is then set LOCKED, in the list of any stage, so that the legalization
of later flow steps (the tree step places every movable cell again around its new
buffers) leaves it beside the driver it isolates. ``commit`` prints ``scanstitch: applied N, skipped M``
and, if ``::scanstitch_result`` names a file, writes the same counts, the list's design
and the database's top, each skipped command with its reason, every latch pin left
on no net, each added cell with its legalized centre (``added``) and the names of
the nets that gained or lost a pin and still exist (``rewired_nets``) as JSON.
``scanstitch::rewired_nets`` returns the same names in the session. ``replay`` keeps
that file as ``sessions/replay.result.json`` and writes its report from it (section 9).
The report gives each skipped command's reason with a kind named after the check
that failed, for example ``instance gone`` for a ``-to`` or ``-from`` instance that
the database lacks, or ``input on another driver's net`` for a ``-to`` pin that is
not on the net of its ``-expect``. A reason of no known kind is ``unclassified``. The
status is ``findings`` when a command was skipped or a latch pin was left on no net.

The tool applies a list in a session of its own. On a database with global routes
and no detailed routes, it starts an incremental global route before the list and
ends it after, so that the timer's global-route parasitics cover the new nets. A
database with detailed routes is not routed at all. Its new cells are placed, its new
nets get neither guides nor wire, and its rewired nets keep their old wire, for the
flow to route.

The tool is deterministic: the same inputs give the same files byte for byte.

6.4 A later netlist drop
------------------------

A drop is placed afresh, so every flop moves and new flops may bring a new domain.
The old change list replays in drop mode, which shows what still matches. The stitch
of the new netlist comes from a full ``plan`` on its own placement with ``--seed`` set
to the old SCANDEF, so that chain membership stays where it costs no wire.

The seed maps every flop that an entry of the old SCANDEF names to the chain of that
entry, by instance name. ``plan`` builds two partitions: one that keeps every seeded
flop on its chain as far as balance and crossings allow, and the compact one of
section 7.2 with its chains named after the seed. It takes the kept one unless its
estimated wire exceeds the compact one's by more than 3%. The report's ``seed`` key
says which was taken, with both wire figures, how many chain elements the seed named
and how many of those are on their seed chain. A flop that the drop renamed, for
example a register whose synthesis cell name changed when it gained a reset, is not
named by the seed and is placed as a new one.

7 Algorithms
============

7.1 Distance
------------

Distance between two pins is the cheapest rectilinear path on a grid of about 2 um
squares over the core, which equals the Manhattan distance when the box between them
is free. A grid square under a macro is not a wall, because the router can cross a
macro above its obstructed layers. It costs a penalty per micron of 1 + 0.5 x (number
of obstructed routing layers) / (number of routing layers). A blockage on every routing layer, or a
macro that obstructs every routing layer, is a wall. A scan pin with no finite distance to any other stops the
run with SS-107. Partitioning and ordering use this one distance.

7.2 Partition and order
-----------------------

Balance is a hard rule: each chain holds the floor or the ceiling of N/C flops, where
N counts chain elements and C the chain count. Crossings come next. Each group fills
whole chains, and the remainders are joined into mixed chains, so a chain set has at
most G - 1 group crossings for G groups. Within those counts a balanced spatial
partition (recursive bisection on the distance) makes each chain a compact region,
and chains are matched to scan-port pairs by a minimum-cost assignment.

Falling-edge sections come before rising-edge sections in every chain. Among the
chain's groups of each edge, the one whose clock tree holds the fewest chain elements
of the block (all groups on its root counted) ends that edge's part of the chain, so
that it clocks no lockup latch (its exit is the scan-out port or, for the falling
part, a half-cycle crossing). Where several trees tie, any of them may end it. A latch
is a sink of the launching tree, and on a small tree one more sink can add a level to
the stock tree builder's H-tree, which splits a region until each part holds fewer
than 15 sinks. On the full drop (run record of the drop's tool variant, section 8) a
latch behind the divided clock's last flop gave that tree 29 sinks against base's
28, and four leaf buffers against two, and the five worst functional hold endpoints
at TT, core-to-divided-clock paths, then had 20 to 138 ps less slack than in base. The best order that keeps
this rule is taken where its estimated chain wire (the distance of section 7.1 from
the scan-in port through every flop's centre to the scan-out port, without latches)
is at most 3% above that of the best order without the rule, and the best order
without it otherwise. The bound is that of post-tree reordering (section 7.5): on the
reduced header parser the rule's order cost 14% more wire on one chain to move a
latch from a gated clock net of 36 sinks onto one of 482, and that layout's functional
setup at the slow corner came out 6.7 ps below base's. Each best order is taken by exhaustive search up to 5,040 arrangements
of groups and sections, for the least estimated wire, and by greedy construction (the
nearest next group, then its nearest section) beyond. Each floating
section is ordered as an open path between its fixed entry and exit by greedy
construction followed by 2-opt and Or-opt on a nearest-neighbour list.

7.3 Lockup latches
------------------

Table 12 gives the latch rule. Edges are those seen from the tree root.

.. table:: Table 12. Lockup latch rule

   ============ ============ ========================= =========================
   Launch       Capture      Same tree root            Different tree root
   ============ ============ ========================= =========================
   rising       rising       none                      latch
   falling      falling      none                      latch
   falling      rising       none, half-cycle path     none, half-cycle path
   rising       falling      never produced            never produced
   ============ ============ ========================= =========================

The latch is wired to the launching flop's own clock net, so the tree is built through
it on the launching side, and it is placed beside that flop. Its phase is chosen on
that net. It must be closed in the half cycle that follows the launching flop's active
edge at its own clock pin, and open in the other half. A launcher whose Liberty edge
is rising (SDFH, also behind an inverter) gets the latch transparent while its net is
low (``lockup_low``), and one whose Liberty edge is falling (SDFL) gets the latch
transparent while its net is high (``lockup_high``). A falling-to-rising crossing
gets no latch, since a latch there would open on the capture edge and race it.

A latch master may have inputs beyond data and clock, such as the asynchronous reset
of the IHP latches (RESET_B on ``sg13g2_dlhrq_1`` and ``sg13g2_dllrq_1``). Each such pin
is tied to the constant that the DFT spec gives it, by a tie cell of the change list's
own placed beside the latch, so that no stage of the flow can share or move the tie.
``plan`` reads the latch masters in the Liberty files of the first corner before it
snapshots the database. Every input pin of each latch must be its data pin, its clock
pin or a tied pin. A tied pin that is the latch's ``clear`` or ``preset`` must be tied
to its inactive level (1 for ``RESET_B'``), and each tie cell must have no input and
give its constant on its output pin. Any other case stops the run with SS-109, naming
master and pin. A Liberty ``clear`` or ``preset`` that is not a single pin, inverted or
not, is SS-109 as well.

The half-cycle margin of a falling-to-rising crossing is derived as follows, with T
the shift period, S the largest skew between the two trees (either sign), and t_cq,
t_setup and t_hold the flop figures at the slow corner for setup and the fast corner
for hold. The launch is T/2 after the capture edge that must not see the data and
T/2 before the one that must. Setup holds when T/2 > t_cq + t_wire + t_setup + S, and
hold when T/2 + t_cq + t_wire > t_hold + S. With T = 10 ns, t_cq + t_setup under
0.1 ns and S under 0.5 ns, setup has more than 4 ns of margin and hold more than 4.5
ns, so these crossings are never the limit. ``recheck`` times them all the same.

7.4 Shift timing at placement
-----------------------------

After stitching, parasitics are estimated from placement and the shift mode is timed
at every corner, one corner to an OpenROAD session, with ideal clocks, the spec's
pre-tree uncertainty and derates of 1 - d early and 1 + d late on cells and nets.
OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held
high, so a plain read of the shift SDC leaves every gated flop without a clock. The
tool's sessions therefore remove the case analysis on the scan-enable and test-mode
ports, put the scan-enable value on every chain element's scan-enable pin and the
test-mode value on the select of every tree root that is a cell, and leave the gates'
test enables free. Every scan input must then carry a setup and a hold check, and an
unchecked one stops the run with SS-108.

The tester's budgets of the DFT spec replace whatever the shift SDC put on the chains'
scan-in and scan-out ports, so a shift session checks the hop from each scan-in port
to the first element, and from each chain's last element or latch into its scan-out
port, against the tester. Every shift session of the stitcher times the hop into
each scan-out port at every corner, for setup and hold, and a hop without either
check stops the run with SS-108, as a scan input does. The hop is a link like any
other. A setup miss there gets a buffer on the scan-only branch, and a hold miss gets
delay cells placed beside the port end, or beside the driver when the driver is
near-critical. Where the port is driven by a buffer of its own, the cells go ahead of
that buffer.

The pre-tree uncertainty is applied to setup only. Hold before the tree is judged
against zero, because the ideal clocks carry none of the skew that the guard band is
meant to cover, and the guard band applies from ``recheck`` on.

A scan-in port that drives no buffer of its own, because the port had no load before
stitching, gets one beside the port, with the role ``isolation``, so that no port
meets a flop directly. The scan branch of a clock source (Table 8) gets an isolation
buffer beside the flop as well, a link into a lockup latch included. Its output load
then stays one buffer input whatever the link's length, order or delay cells, so the
clock that it makes does not move. The buffer is judged by the functional rule like any
other isolation buffer (Table 13), and reordering keeps the link in place even where
the rule withdraws it. A setup miss on a long scan wire gets a buffer on the
scan-only branch, and a hold miss gets delay cells there, chosen from the spec's lists
and placed at the nearest free site beside the capturing flop, or beside the driver
when the driver is near-critical (section 7.7). The functional mode is
timed at every corner before and after stitching, and scan loads and added cells are
judged by the functional rule of section 7.7.

7.5 Recheck after clock-tree synthesis
--------------------------------------

``recheck`` times the shift mode at every corner with clocks propagated through the
built tree and placement-estimated parasitics, and the functional mode likewise. A
scan input whose hold slack lies below the guard band is first fixed by reordering
inside its floating section, judged on the timer's own figures at every corner. Delay
cells on the scan-only branch fix what remains. Section boundaries, fixed last flops,
ordered sections and lockups never change, so balance and crossings stay as planned.
``--no-reorder`` leaves the order alone, so that the two can be compared on one
database. The hop into each scan-out port is held to ``hold_guard_ns`` like a link
between flops, since ``port_hold_guard_ns`` is calibrated on links from a scan-in port.
It is never reordered, because its receiver is the port.

The hold slack of a link from flop D to flop R is predicted at each corner and for
each transition at the scan input as::

    S(D, R) = A(D) + k (L - L0(D)) + w(L) - Q(R) + C(D, R)

and the worst value over corners and transitions is taken. A link that exists keeps
the slack that the timer reported for it. The terms are listed in Table 12a, and all of
them come from the shift sessions' link figures (section 8.1).

.. table:: Table 12a. Terms of the hold model

   ========== ===========================================================================================
   Term       Meaning
   ========== ===========================================================================================
   A(D)       earliest arrival at the scan output of D: its early clock arrival plus clock-to-output
              with its present scan wire
   L, L0(D)   Manhattan length from the scan output of D to the scan input of R, and of the present link
              of D
   k          clock-to-output per micron of scan wire, fitted over the present flop-to-flop links by
              least squares and held at zero or more
   w(L)       wire delay, a quadratic in L fitted over the same links
   Q(R)       hold required time at the scan input of R, less the reconvergence credit of its present
              launcher
   C(D, R)    reconvergence credit of the pair: late less early arrival at the deepest clock-tree pin
              that the capturing clock paths of D and R share, with the same transition
   ========== ===========================================================================================

A link keeps its place, with the flops at both its ends, where it carries cells, where
its driver is a clock source, where it meets a port or a lockup latch, and where either flop lacks figures or the two
flops share no clock-tree pin with the same transition (a half-cycle crossing between
sections). A new pair that the model cannot predict counts as below the guard band.
The flops between two such links form a run with fixed ends. Within a run,
each link below the guard band is offered these moves within 16 positions: reverse a
segment that starts at its receiver or ends at its driver, move either of its flops
elsewhere, or bring another flop in between. A move is taken when it lowers the
number of links below the guard band, or lowers their summed shortfall without adding
wire, and of those the move that clears the most for the least estimated wire is
taken. A section may lengthen its estimated scan wire by 3% or by two of its median
links, whichever is more. The reordered database is then timed in both modes, and the
report compares the predicted slack of every new link with the timer's.

Shift-hold fixes must not cost functional setup. Every move and every added cell is
timed in the functional mode at every corner before it is kept, under the functional
rule of section 7.7. A reordered section whose new order costs setup keeps its old
order, and the other sections are reordered and timed again without it, in up to six
attempts. When the sixth still costs setup, or an attempt costs it only outside the
sections that it reordered, no section is reordered.

7.6 Hold pass after global routing
----------------------------------

The flow's functional repair after global routing can resize a launching flop,
rebuffer its output or move flops, and none of that is in the guard band.
``recheck --hold-only`` therefore times both modes again on global-route parasitics and
adds delay cells on scan-only branches, the hops into the scan-out ports included, as
the last netlist edit before detailed routing, under the functional rule of section 7.7.
A setup miss on a link or hop is listed as open there, since the pass adds no buffer.

Shift paths that end elsewhere than at a scan input are repaired by the flow, as in a
stock flow, but some reach the hold pass unrepaired. An input port that the flow
times against its functional clock alone, while the tester drives it on the shift
clock, is one such case. The hold pass therefore also reads every shift-mode hold
endpoint whose slack lies below the guard band at any corner, apart from scan inputs
and output ports. An endpoint whose instance, net or driver is dont-touch, or whose net
has no driver, is left alone. Each other one gets delay cells directly ahead of its
pin, on a new net from the same driver, chosen as for a scan link and placed at the
pin. These cells have the role ``hold``. The functional rule is judged at the endpoint
itself and at its driver, whose net the cells load: a fix that costs either of them
setup is withdrawn with all its cells, and the endpoint is listed as open under its
pin name. No isolation buffer is tried, because the delay lies on the functional path.
Endpoints that the pass leaves alone are listed as open with their reason.

An endpoint's own setup slack is that of its worst path, while its hold misses may
lie on other paths into it: a word register behind a FIFO's read mux sets its setup
slack on the read pointer's path through the mux select, and misses hold on the paths
from the FIFO entries, which the functional mode bounds by a crossing's own budget.
Since a hold cell can push any endpoint into the near-critical band (section 7.7), the
pass therefore also finds fix sites further back for every endpoint that it reads.
Every shift-mode hold path into the endpoint whose slack lies less than 100 ps above
the guard band at some corner, at most 10,000 paths an endpoint, is followed back to the register or macro that launches it, and the pin that the
launching output drives on that path is a back site. The 100 ps reach beyond the band covers the nets that each round
rewires and times on placement estimates, which moved one path of the full header
parser by 27 ps from its extracted slack. A path launched from a port gives
none, and neither does one whose register drives the endpoint directly. A site whose
instance, net or launching cell is dont-touch is left alone. A site on the paths of two
endpoints belongs to the first by name.
The back sites are timed with the endpoint pins in both modes, in a round of their
own before any fix. They serve only once the functional rule has withdrawn the
endpoint's own cells: the endpoint is then not listed as open for that, and each back
site whose worst shift-mode hold slack, through its pin and without fixes, lies below
the guard band, or falls below it in a later round, gets delay cells directly ahead
of its pin, on a new net from the
launching output, with the role ``hold``, sized for that slack and placed at the pin,
and topped up in later rounds as any other fix. An endpoint whose own cells are
withdrawn in the last round still gets one round at its back sites. The sites left
alone are then listed as open with their reason. The functional rule is judged at the site's pin, whose setup slack is
that of the worst path through it, and at the launching output: a site whose cells
cost either is withdrawn with all its cells and listed as open under its pin name.
After the last round the endpoint is listed as open if its hold slack still lies
below the guard band, and so is each of its back sites below the band; the back sites
of an endpoint that kept its own fix are not. The report lists each endpoint for which
back sites were sought, with the sites found and whether it was fixed there
(``back_sites``).

The pass also keeps the scan links from setting the block's functional hold WNS. In the
functional mode the scan enable is held low, but the scan input's hold check is still
timed, so a link that meets the guard band in the shift mode can be the block's worst
functional hold endpoint. At each corner the pass times the worst functional hold slack
of every endpoint other than a scan input (lockup latches' data inputs count as scan
inputs), and where that lies above the guard band it becomes the corner's floor
(``functional_floors`` in the report). A scan input whose
functional hold slack lies below the floor gets delay cells as for a guard-band miss,
sized for the larger of the two shortfalls. The floor carries no band of its own,
because at the fast corner one would put a delay cell on nearly every link (6,744 of
7,263 scan inputs on run 11 of the full packet buffer lay within 30 ps). A scan input
left below the floor is listed as open.

7.7 Functional slack rule
-------------------------

The stitcher keeps its loads and cells off near-critical functional paths. At each
corner, an endpoint is near-critical when its setup slack lies no more than
``margin_ns`` above the worst functional setup slack W of the block, or no more than
``margin_ns`` above zero when W is negative. A driver pin stands for the worst endpoint
that it reaches. W is the unstitched design's at ``plan``, timed with its cells in the
orientation that the plan's list leaves them (section 6.3: mirrored cells put back in
their row's orientation), so that every slack loss is measured between two databases
with the same pin positions; it is the slack of the
pass's own input database in ``recheck`` and the hold pass, since neither has an
unstitched design with the same clocks and parasitics. A scan load, a move or an added
cell costs setup when it lowers the slack of a driver or endpoint by more than 1 ps,
taken as timer noise, and leaves it near-critical, at any corner. Such a cost is removed
wherever an arrangement of the link removes it. What remains, at least the input pin
that every scan link puts on its driver, is listed in the report
(``functional_cost``). Outside the band, a scan load that costs an endpoint more than ``isolation_ns`` is
isolated as well, to bound what any one scan wire adds to a functional path.

The remedies are given in Table 13 in the order in which they are tried. A link
counts as isolable when its driver is a cell and neither the tool's isolation buffer
nor a buffer of the flow's repair sits on it yet.

.. table:: Table 13. Remedies of the functional rule

   ====================== ========================= ==============================================================
   Case                   Pass                      Remedy
   ====================== ========================= ==============================================================
   scan load costs setup  ``plan``                  isolation buffer beside the driver, kept where it gains more
                                                    than 1 ps on the plain load at some corner
   near-critical driver,  ``recheck``               isolation buffer beside the driver, kept where it gains more
   no cell needed                                   than 1 ps, since the load cannot be costed without an
                                                    unstitched design
   hold fix on a link of  every pass                delay cells beside the driver, so that their input alone, at
   a near-critical driver                           most a buffer's, loads its net and the scan wire hangs on
                                                    their output
   delay or setup cells   every pass                delay cells moved beside the driver, then placed behind an
   cost setup                                       isolation buffer, then withdrawn with the input listed as open
   isolation buffer that  every pass                the buffer alone is withdrawn and not tried again, and the
   costs setup, with no                             plain scan load stays
   other cell
   hold cell costs setup  hold pass                 withdrawn; fixed at its back sites where it has any, else
                                                    listed as open (section 7.6)
   back site's cells      hold pass                 withdrawn, site listed as open (section 7.6)
   cost setup
   reordered section      ``recheck``               old order kept
   costs setup
   ====================== ========================= ==============================================================

The hold pass adds no isolation buffer of its own accord, because it adds delay cells
only. Without ``margin_ns`` the band ends at W, or at zero on a failing block, so a
scan load that leaves an endpoint a few picoseconds above the worst is kept, and the
step from estimated to extracted parasitics can make it the new worst. On the full
packet buffer that cost 8 ps of functional setup at the slow corner.

7.8 Hold pass after detailed routing
------------------------------------

Nets that cross a macro band can be detailed-routed far longer than their global
route. Where a clock net does so, the leaves beyond it arrive later than the hold pass
saw, on the full header parser by up to 0.35 ns relative to the rest of the tree (run
record "Header parser: branch point, base and tool", section 6). No estimate made
before detailed routing shows such a detour, and no guard band of a useful size covers
it. ``recheck --hold-only --spef CORNER=FILE`` therefore runs the hold pass once more
on the detail-routed database, as the last netlist edit, and the flow routes its cells
incrementally.

With ``--spef``, the pass reads the routed database and times every corner with that
corner's SPEF in place of global-route parasitics. It does exactly what the hold pass
of section 7.6 does, with the same guard bands from the DFT spec: scan links, scan-out
hops and the other shift-mode hold endpoints below their guard band, the functional
rule of section 7.7 with its floors, delay cells only, legalized with every other cell
locked, and dont-touch on every added cell. Its stage name is ``route``. The change
list's ``scanstitch::begin``, the report's ``stage``, the tags of its timing rounds
(``route_roundN``) and the names of its cells (``scanstitch_route_ROLE_N``) carry it,
where the earlier passes carry ``plan``, ``cts`` and ``grt``. A name that exists
already stops the pass with SS-111, as in any stage.

The pass never routes. Its cells are placed and legalized, their new nets have no
wire, and each net that lost or gained a pin keeps its old wire (section 6.3). The
flow routes them from the change list ("Block flow: stock flow and variants", section
7.1). The list replays strictly, and in drop mode, on the pass's input database, the
routed database before the pass.

After an edit a rewired net no longer matches its SPEF entry, which describes wire to
pins that the net has lost and none to the pins that it has gained. The pass times such
nets as Table 13a gives.

.. table:: Table 13a. Parasitics of the routed hold pass

   =============================================== ===============================================================
   Net                                             Parasitics timed
   =============================================== ===============================================================
   in the SPEF and untouched by the pass's edits   the corner's SPEF
   rewired by the edits being timed (a driver's    placement estimate from the corner's RC file, for the whole
   net that a delay cell now loads, the cell's     net, in place of any SPEF entry
   new output net, a net that lost a pin)
   with a load, but missing from the SPEF or       placement estimate from the corner's RC file, and listed in
   missing some of its loads there                 the report (``missing_from_spef``)
   =============================================== ===============================================================

The estimate of a rewired net follows a Steiner tree over its present pins, so it
does not see a detour that its route will take. A delay cell is placed next to the pin
that it serves, so its own nets are short, but the net from the driver to the cell
keeps the span of the link. Every session checks after reading its parasitics that
each driver with a load carries parasitics that reach all its loads (OpenSTA's
``report_parasitic_annotation``), and lists every net that does not
(``unannotated_nets``). A net missing from the SPEF or left without parasitics makes
the pass's status ``findings``. ``verify`` makes the same check on its SPEF.

8 Timing figures
================

8.1 Sessions
------------

Each timing session is one ``openroad`` process started by the Python side with a
JSON job (database, Liberty files of one corner, RC file, SDC files, mode, case
values, parasitics source, derate, pins to report). It writes a JSON result with, for
every requested scan input, the worst setup and hold slack and whether each check
exists, for every chain element the clock arrival at its clock pin, and in the
functional mode the slacks at the scan outputs and at every endpoint behind them
with negative setup slack (``failing_endpoints``). Each endpoint that misses setup
is traced back through its fan-in to a scan output, since a fan-out search from
every scan output of the full block takes about 25 s a session. A job may also name
endpoint pins, whose setup and hold slack is reported in either mode (the hold pass
names its endpoints and their drivers), and a hold
limit, below which every other shift-mode hold endpoint is reported with its driver,
net, location and dont-touch flags. A shift session may also be given endpoint pins and
a limit for back sites (``back_endpoints``, ``back_limit_ns``); for each such endpoint it
reports every back site of section 7.6 on its hold paths below the limit, with the
worst path slack through the site, the launching output, net, location and dont-touch
flags (``back_sites``). A functional session of the hold pass also reports
the worst hold slack, and its pin, of the endpoints other than the scan inputs, timed
with the scan inputs' hold checks set aside. The shift sessions of ``recheck`` before reordering
also report link figures: for every scan input and transition the hold check's data
arrival, required time and late clock arrival, for every chain element the earliest
arrival at its scan output and its early clock arrival, and the clock-tree driver pins
on the capturing clock paths with their parents and early and late arrivals. A session
on SPEF reads the corner's file, notes the nets that it lacks or covers in part,
estimates every net from placement, reads the SPEF again over the estimates and
estimates each net that the job names as rewired anew (section 7.8). Its result names
the SPEF, the rewired nets (``rewired_nets``), the nets that the SPEF lacks
(``spef_gaps``) and those left without parasitics (``unannotated_nets``), and a
session that cannot count them fails. A session with propagated clocks sets the Tcl
variable ``::clock_tree_built`` before it reads the SDC, as the flow and signoff do
after the tree, because SDC that places port budgets at the clocks' mean arrival reads
it.

A shift session then applies the DFT spec's ``[tester]`` budgets with
``set_input_delay`` on every scan-in port and ``set_output_delay`` on every scan-out
port, on the clock whose source is the ``shift_clock`` port. With ideal clocks the
budgets count from the clock's edge. With propagated clocks they count from the chain
elements' mean clock arrival, as signoff counts port budgets, through the element
whose rising clock arrival lies nearest that mean as ``-reference_pin`` (the first by
name among equals). The mean is taken over the chain elements' clock pins that the
shift clock reaches, each at its active edge and midway between its early and late
latency. The result names that pin (``budget_reference``, null with ideal clocks) and
gives the setup and hold slack at each scan-out port (``scan_out_ports``). A session
whose shift SDC defines no clock on the ``shift_clock`` port, or in which the shift
clock reaches no chain element, fails. A session that fails or prints a result that
does not parse is a tool failure.

The sessions of one timing round run side by side in ``--jobs`` slots, the mode and
corner that took longest in the command's previous round first (functional sessions
first in its first round). Once every session of the round has started, the slots of
the finished ones are shared out among those still running as timer threads, which a
session takes up before its next timing update. Neither the order nor the thread
count changes a result.

8.2 Hold guard band
-------------------

The guard band covers the step from estimated to extracted parasitics. Its starting
value on ASAP7 is 15 ps: the estimated wire of a short scan link is within a few
microns of the routed one, and the fast-corner delay of a few microns of M2 and M3 with
its vias is under 10 ps.

It is calibrated from a routed run. The drop of a scan input is its hold slack at
``recheck --hold-only`` less its hold slack after extraction, at the corner of the
same Liberty. The calibrated value is the largest drop over the inputs whose slack at
the hold pass lies below twice the guard band, rounded up to the next 5 ps, since
those are the inputs that the guard band governs. Inputs with more slack are left out
because their drop grows with their wire, and a long link does not end near the guard
band. The guard band is raised to the calibrated value where that is larger and is
otherwise kept, because one run says nothing of the spread between runs.
``flow/guard_band.py`` computes the figures from the hold pass's sessions and
signoff's shift timing.

On the full packet buffer the first routed tool run gave a largest governed drop of
9.7 ps at the fast corner and 5.9 ps at the slow one, so the calibrated value is
10 ps and the guard band stays at 15 ps. The largest drop over all inputs was 22.3 ps,
on a link with 62 ps of slack at the hold pass.

Links from a scan-in port drop further than links between flops, and are calibrated
apart, by the same rule over the governed links whose driver is a scan-in port
(``flow/guard_band.py --plan``). Their drops are given in Table 14b, over the port links
below 60 ps and the other links below 30 ps at the hold pass, twice their bands. Run 11's port link
into chain 1 missed by 4.3 ps at the fast corner with 17.0 ps at the hold pass. The
calibrated value is 30 ps (``port_hold_guard_ns``), and flop-to-flop links keep 15 ps.
The cause of the larger drop has not been traced.

.. table:: Table 14b. Largest governed drops, full packet buffer, ps

   ====== ============= =================================== ==============================
   Run    Corner        links from a scan-in port           flop-to-flop links
   ====== ============= =================================== ==============================
   8      FF            21.5 and 19.6                       9.4 or less
   11     FF            21.3, then 12.8 and 10.6            8.1
   11     TT            25.3, then 12.9 and 12.0            5.9
   11     SS            26.2, then 14.2 and 12.1            4.6
   ====== ============= =================================== ==============================

8.3 Functional margin
---------------------

The margin covers how far the worst functional endpoints move from placement to
extraction. An endpoint left outside the band at ``plan`` must still end at or above
the worst extracted slack, so the margin must cover each endpoint's drop in excess of
the drop of the worst slack itself. With P and E an endpoint's setup slack on
placement estimates with ideal clocks and after extraction, and W_P and W_E the worst
of each, the margin is the largest (P - E) - (W_P - W_E) over the 20 worst endpoints
of either side at every corner, rounded up to the next 5 ps.

It was measured on the full packet buffer's base: its stitched placement timed one
corner to a session on placement parasitics, against signoff's extracted figures of
the same run. ``flow/functional_margin.py`` computes it. Paths launched on the divided
core clock are set aside, because ideal clocks give a generated clock none of its
divider's latency. Two of them, into a clock gate's enable and an SRAM address, drop by
375 and 321 ps at the slow corner, all of it the clock model's. They are seen from
``recheck`` on, whose clocks are propagated. The figures are given in Table 14.

.. table:: Table 14. Functional margin from base, full packet buffer

   ======= ========= ========= ================ ====================== ===================
   Corner  W_P, ps   W_E, ps   W_P - W_E, ps    largest excess, ps     at endpoint
   ======= ========= ========= ================ ====================== ===================
   SS      +25.6     +16.3     9.2              42.0                   p1_out_data[5]
   TT      +91.9     +75.1     16.9             27.1                   p1_out_data[5]
   FF      +129.8    +108.6    21.2             17.7                   p1_out_data[5]
   ======= ========= ========= ================ ====================== ===================

The largest excess, 42.0 ps at the slow corner, gives a margin of 45 ps. The output
ports of port 1 move most, by 42 to 51 ps at the slow corner, while the worst slack
moves by 9 ps. The figure comes from one run, so, like the guard band, it is raised
when a later run measures more and is otherwise kept. ``make
record-packet_buffer-margin`` measures it again from a rebuilt base.

It was measured again on the base rebuilt with the repair in scene sessions (baseline
record, section 9), whose figures are given in Table 14a
(``runs/packet_buffer-base.margin.json``).

.. table:: Table 14a. Functional margin from the rebuilt base, full packet buffer

   ======= ========= ========= ================ ====================== ==================================
   Corner  W_P, ps   W_E, ps   W_P - W_E, ps    largest excess, ps     at endpoint
   ======= ========= ========= ================ ====================== ==================================
   SS      +25.6     +2.2      23.4             555.9                  SRAM write data from port 0's FIFO
   TT      +91.9     +65.6     26.4             21.8                   p1_out_valid
   FF      +129.8    +102.0    27.9             13.3                   p1_out_valid
   ======= ========= ========= ================ ====================== ==================================

At the slow corner the largest excesses, 505 to 556 ps, are paths from port 0's
ingress FIFO words (p0_clk) into the write data of the data SRAMs (core_clk). The
repair after the tree put six HB4xp67 hold cells on each of them for the fast corner,
which costs about 0.6 ns at the slow one, so their drop is the repair's and no placement
estimate can foresee it. They are set aside for the same reason as the divided clock's
paths. Without them the largest excess is 35.7 ps, at p1_out_valid, which calls for
40 ps, so the margin stays at 45 ps.

``flow/functional_margin.py`` applies both rules itself. A path is set aside when it is
launched on a generated clock, or when its extracted worst setup path, read on the
routed database with signoff's parasitics and constraints, holds a delay cell of the
DFT spec's ``[cells] delay`` list that the placed database does not have. Each one set
aside is listed with its reason. On the rebuilt base it sets aside the 16 SRAM
write-data endpoints above at the slow corner and writes 0.040 ns.

9 Report
========

``report.json`` has ``format`` (``"scanstitch-report 1"``), ``command``, ``design``,
``status`` (``ok``, ``findings`` or ``error``), and the results of Table 15.
``report.txt`` says the same in lines for a reader.

.. table:: Table 15. Report contents

   ====================== ===================================================================================
   Key                    Value
   ====================== ===================================================================================
   ``chains``             ``{name, length, sections, lockups, estimated_wire_um}`` per chain
   ``balance``            ``{elements, chains, shortest, longest}``
   ``groups``             ``{group, root, edge, flops}`` per group
   ``scan_masters``       ``{master, source, clock, scan_in, scan_enable, scan_out, inverting, elements}`` per
                          master of the chain elements; source ``spec``, ``spec, checked against test_cell`` or
                          ``test_cell`` (section 3.1)
   ``held_pins``          ``{master, pin, tied, case}`` per master and set or reset pin of the chain elements: the
                          number of elements that tie it inactive and that hold it inactive by case analysis
   ``excluded``           ``{name, master, reason, detail}`` per excluded instance
   ``timing``             per mode and corner: setup and hold worst slack, violation count (a scan input
                          or scan-out hop below its own guard band counts), the violating
                          scan inputs and hops (``port/NAME``), the worst hop slacks (``hop_setup_ns``,
                          ``hop_hold_ns``), and for the functional mode WNS, TNS and worst hold, and in the
                          hold pass the worst hold at other endpoints (``other_hold_ns``, ``other_hold_pin``)
   ``scan_out_hops``      ``{chain, port, corner, setup_ns, hold_ns, fixed}`` of the hop into every scan-out
                          port at every corner, with ``fixed`` true where the command put a delay cell or a
                          setup buffer on it
   ``unchecked``          scan inputs and hops (``port/NAME``) without a setup or hold check (must be empty)
   ``back_sites``         in the hold pass, ``{endpoint, sites, moved}`` of every endpoint for which back sites
                          were sought (section 7.6), with ``moved`` true where it was fixed at them
   ``added``              cells added by this command, lockup latches and their tie cells (role ``tie``)
                          included; a cell on a link names the link by its receiver (``link``)
   ``reordered``          ``{section, moves, cleared, wire_um}`` of every section that ``recheck`` reordered,
                          with the links that the model cleared and the estimated wire that the moves added,
                          and ``{section, moves, note}`` with 0 moves of every section that kept its order
                          because of functional setup
   ``reorder_check``      predicted against timed hold slack of the new links: ``links``, ``mean_error_ns``,
                          ``worst_optimism_ns``, ``worst_pessimism_ns`` and ``cleared_but_below``
   ``open``               scan inputs and hops still below the guard band, below the functional floor or
                          short of setup, and endpoints of the hold pass left below the guard band, with the
                          reason no fix served
   ``functional_floors``  ``{corner, floor_ns}`` of the hold pass's functional hold floors (section 7.6), in
                          every report of the hold pass and empty where no corner has a floor
   ``parasitics``         ``{mode, corner, spef, estimated_nets, missing_from_spef, unannotated_nets}`` of
                          every session on SPEF (``verify`` and the routed hold pass): the rewired nets timed on
                          placement estimates, the other nets that the SPEF lacks or covers in part, and the
                          nets with no parasitics at all. Either of the last two makes the status ``findings``
   ``functional_cost``    ``{pin, corner, before_ns, after_ns}`` of every driver whose functional setup slack
                          ended more than 1 ps below the unstitched design's (``plan``) or the input's
                          (``recheck``) in the near-critical band of section 7.7
   ``stage``              the stage name of a ``recheck`` (``cts``, ``grt`` or ``route``)
   ``seed``               ``plan --seed`` only: ``{file, partition, elements, seeded, kept, kept_wire_um,
                          compact_wire_um, margin}``, the partition taken (``kept`` or ``compact``), the chain
                          elements, those named by the seed and those on their seed chain, and the estimated
                          wire of both partitions (section 6.4)
   ``replay``             ``replay`` only: ``{changes, mode, list_design, top, applied, skipped, batches,
                          reasons, skipped_commands, open_latch_pins}``, with ``{command, reason, kind}`` per
                          skipped command and ``{command, kind, count}`` per reason kind (section 6.3)
   ``runtime_s``          seconds per step
   ====================== ===================================================================================

10 Verification of a stitched block
===================================

A block is judged on its routed and extracted layout by scripts that import nothing
from the tool (``measure/``) and by signoff, as Table 16 shows.

.. table:: Table 16. Bars and their measures

   =============================== ========================================================================================
   Bar                             Measure
   =============================== ========================================================================================
   1 Chains and SCANDEF agree      chains traced in the final netlist equal the SCANDEF; a simulation of the routed
                                   netlist shifts a distinct pattern through every chain at once; every chain is within
                                   one flop of N/C; capture-mode logic is proved equal to the unstitched netlist with scan
                                   enable held low; each lockup latch sits between the two elements of its crossing, is
                                   clocked from the launcher's tree root with the phase of section 7.3 and drives only the
                                   next scan input
   2 Shift timing is clean         no shift setup or hold violation at any sign-off corner
   3 Scan wire is shorter          both the routed scan path length (for each link, the wire from the scan output through
                                   every added cell to the next scan input, summed) and the total routed length of the nets
                                   on those paths are at most 1.05 times the stock stitch's on the same placement
   4 Nothing else is worse         functional WNS, TNS, hold and DRC counts within the noise band of an unedited rerun of
                                   the stock flow; cell area at most 1.02 times the stock flow's
   =============================== ========================================================================================

11 Python interface
===================

The Python modules below are the interface that unit tests use. Snapshots, plans and
reports are plain dictionaries in the formats above.

.. table:: Table 17. Python interface

   ======================================================= =================================================================
   Call                                                    Result
   ======================================================= =================================================================
   ``scanstitch.errors.InputError(code, text)``            raised for every SS-1NN condition; ``.code`` is ``"SS-104"``
   ``scanstitch.spec.load(path)``                          the DFT spec as a ``Spec`` object, paths resolved
   ``scanstitch.liberty.read(paths)``                      a ``Library`` of plain or gzipped Liberty files; ``.cell(name)``
                                                           gives ``.scan_pins()``, ``.clock_pin()``, ``.active_level(pin)``
                                                           and ``.tie``, or ``None`` for a cell that none of them holds
   ``scanstitch.snapshot.take(spec, database, out,``       runs the snapshot session and returns the path of its JSON
   ``work, library=None)``
   ``scanstitch.snapshot.load(path)``                      the snapshot dictionary, checked against section 4
   ``scanstitch.classify.classify(snapshot, spec,``        ``(elements, excluded)``: element dictionaries with ``group``,
   ``library=None)``                                       ``pin_source`` and ``held`` (``{PIN: "tied" or "case"}``), and
                                                           exclusion records ``{name, master, reason, detail}``; the
                                                           library defaults to the first corner's Liberty
   ``scanstitch.lockup.rule(launch, capture, same_root)``  ``"none"``, ``"latch"``, ``"half_cycle"`` or ``"forbidden"``
   ``scanstitch.lockup.phase(liberty_edge)``               ``"low"`` for a rising launcher, ``"high"`` for a falling one
   ``scanstitch.lockup.latch(chain, number, launcher,``    the latch record of a plan section: ``name``, ``master``, ``pins``,
   ``spec)``                                               ``ties`` (``{pin, value, master, output}``), and ``pin_option``
                                                           where the change list names its pins
   ``scanstitch.latches.check(spec)``                      the plan-time check of section 7.3; raises SS-109 or returns
                                                           ``{master: {inputs, outputs, asynchronous, function}}``
   ``scanstitch.timing.scan_slacks(results)``              ``{pin: {corner: (setup, hold)}}`` of the scan inputs and of the
                                                           scan-out hops, keyed ``port/NAME``
   ``scanstitch.timing.hop_table(results, chains,``        the ``scan_out_hops`` rows of Table 15
   ``added)``
   ``scanstitch.distance.Grid(snapshot)``                  grid with ``.distance(point, point)``, ``inf`` when unreachable
   ``scanstitch.plan.build(snapshot, spec, seed=None,``    the plan dictionary of section 6.1, without timing fixes
   ``library=None)``
   ``scanstitch.scandef.write(plan)``                      SCANDEF text
   ``scanstitch.scandef.read(text)``                       list of entries ``{name, partition, start, stop, kind,
                                                           elements}``; ``start`` and ``stop`` are ``[INSTANCE_or_PIN, PIN]``
   ``scanstitch.changelist.write(design, stage, edits)``   change-list text; ``edits`` are the commands of Table 11 as
                                                           dictionaries ``{cmd, ...options}``
   ``scanstitch.changelist.plan_edits(plan, snapshot)``    the edits that wire a plan into its database
   ``scanstitch.recheck.HoldModel(results, links)``        hold model of section 7.5 from shift results with link figures;
                                                           ``.slack(driver, receiver, length)`` is the worst over corners
   ``scanstitch.recheck.reorder(plan, links,``             ``(edits, links, records, predicted)``: link edits, the new
   ``snapshot, model, guard)``                             links, the ``reordered`` records and each new link's slack
   ======================================================= =================================================================
