=============================
scanstitch: design review
=============================

1 Findings
==========

The plan of the stitcher was read against its requirements by readers who had no part
in it. Each finding below was shown on a concrete case, and the plan was changed as the
fix column says. The covering column names the test or run that shows the fix. A row
marked open has no such test or run yet.

.. table:: Table 1. Review findings

   == ============================================================ ========= ======================================================= ====================================================
   #  Failing case                                                 Severity  Fix                                                     Covered by
   == ============================================================ ========= ======================================================= ====================================================
   1  The shift SDC holds scan enable at 1, which reaches the       serious   The tool's own timing sessions put the scan-enable      open: unit test of a gated flop's scan input in the
      ASAP7 clock gate's SE pin. OpenSTA then passes no rising                value on the flops' SE pins and the test-mode value     tool's shift session; comparison of timed scan
      edge, so gated flops get no clock and no scan-input check.              on the root muxes' selects, leaving gate test enables   inputs against signoff's on the reduced block
                                                                              free. An unchecked scan input stops the run (SS-108).
   2  A native falling-edge flop (SDFL) on a buffered clock has     serious   The edge is the Liberty trigger edge flipped by odd     open: unit tests of SDFL and of SDFH behind an
      inversion parity 0 and was read as rising. After a rising               inversion parity.                                       inverter; shift simulation of the routed block
      flop on the same tree it captures the bit launched half a
      cycle earlier, and the chain shifts one bit short.
   3  A falling-to-falling crossing launched by SDFH behind an      serious   The phase is chosen on the net the latch is wired to:   open: unit tests of each launcher kind; lockup
      inverter got a transparent-high latch on the inverted net,              closed in the half cycle after the launcher's active    structural check; shift simulation across such a
      which opens on the launch edge and adds no hold margin.                 edge at its own pin.                                    crossing
   4  The SCANDEF could not express a section boundary without a    moderate  The last flop of every section is fixed, and the next   open: SCANDEF round-trip unit test; SCANDEF read
      latch, because START and STOP must name fixed elements.                 section starts at its scan output.                      back by OpenROAD
   5  The lockup check compared clock nets that the tree builder    moderate  The launcher is the fixed last flop of its section,     open: lockup structural check on the routed block
      splits, and reordering could put another flop in front of               and the check compares tree root and clock sense.
      the latch.
   6  After the last recheck the flow's global-route repair still   serious   ``recheck --hold-only`` after that repair, delay cells  open: full-size run record with hold slack at each
      resized launchers and rebuffered scan outputs, so a hop made            only, as the last netlist edit.                         tool stage and after extraction
      faster there failed shift hold with no repair left.
   7  A netlist drop that adds a port broke balance and wire:       serious   Drop-mode replay only shows that the old list stays     open: drop-mode replay test; the second release's
      keeping the replayed chains and spreading about 600 new                 valid. The new stitch is a full plan on the new         run on the packet buffer after the drop
      flops over 16 chains added 16 crossings and 13 to 20% wire.             placement, seeded by the old SCANDEF.
   8  Macros were walls, but fakeram7 obstructs only M1 to M4.      moderate  A grid square under a macro costs a penalty from its    open: unit tests of a macro crossing and a closed
      Two flops either side of an 84 um SRAM were charged about               obstructed layers, full blockages are walls, and a      pocket
      127 um for a 43 um route, and a pin in a pocket got no                  pin with no finite distance stops the run (SS-107).
      finite distance and no clear message.
   9  The scan wire measure broke at inserted cells. A hold buffer  serious   Per-link routed path length from scan output through    open: scan wire unit test on a hand-made routed
      moves the scan load off the flop's output net, and a link               every added cell to the next scan input.                case; bar 3 figures for base and tool
      through a delay cell beside the capture flop read 0.5 um for
      a 20 um route.
   10 The full run did not fit 1.5 hours: about 45,000 cells take   moderate  Budget 2.5 hours, base and tool side by side, the       open: run records with wall time and peak memory
      about 65 minutes to GDS on 8 cores, so three variants side              rerun's routing after them.
      by side need 2 to 2.5 hours and about 43 GB.
   11 Sections of one chain shared a PARTITION. DEF treats entries  serious   Every SCANCHAINS entry gets its own partition, the      open: SCANDEF unit test that no two entries share a
      of one partition as swappable, so another tool could swap a             section's name.                                         partition
      port-clock flop with a core-clock flop across a lockup and
      put an unlatched crossing inside a section.
   12 Bar 3 judged only path length. A link whose next scan input   serious   The total routed length of the nets on the scan paths   open: scan wire unit test with a far functional
      lies on the far side of the driver from its functional load             is a pass/fail figure at 1.05 times the stock stitch,   load; bar 3 figures for base and tool
      passes the path ratio (50 against 51 um) while the net                  beside the path length.
      doubles (100 against 51 um).
   13 Shift-hold fixes after the tree were kept on hold and wire    serious   Both rechecks time the functional mode at every corner  open: unit test of a delay cell that would cost
      alone. A delay cell 20 um from a launcher with 2 ps of                  and undo any move or cell that creates or worsens a     functional setup; functional slack before and after
      functional setup slack loads its output and turns that                  functional setup violation, then try another order,     each recheck in the full-size run record
      slack negative, with no repair after it.                                site or an isolation buffer.
   == ============================================================ ========= ======================================================= ====================================================
