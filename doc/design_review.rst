=============================
scanstitch: design review
=============================

1 Findings
==========

The plan of the stitcher was read against its requirements by readers who had no part
in it. Each finding below was shown on a concrete case, and the plan was changed as the
fix column says, unless that column says none. Findings 11 and later came after that
review. Findings 14 to 16 and 19 to 30 were found by tests and runs, and findings 17
and 18 by a review of the changes made for finding 15. The last column names the test
or run that shows the fix, and says open where none exists yet. Findings 31 to 34
came from a review of the plan for the second kit and the netlist drop, read against
both kits' Liberty and LEF, and finding 35 from the reduced drop's first replays.
Findings 36 to 41 came from a review of the routed hold pass, which adds a hold pass
after detailed routing on extracted parasitics and an incremental route, read against
the first full header parser tool run's databases. Finding 42 came from the full
drop's tool variant, and findings 43 to 46 from the runs and traces of both full
blocks in clean checkouts of commit 87e0ec6. Finding 47 came from the full parser's
attempt 2 and finding 48 from the trace of the full drop's run of commit b95fb99.
Table 1 lists the findings.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The shift SDC holds scan enable at 1, which reaches the ASAP7 clock gate's SE pin. OpenSTA then passes no rising edge, so gated flops get no clock and no scan-input check.
     - serious
     - The tool's own timing sessions put the scan-enable value on the flops' SE pins and the test-mode value on the root muxes' selects, leaving gate test enables free. An unchecked scan input stops the run (SS-108).
     - Unit test ``test_tiny_gated_flop_checked``. The reduced block's comparison of the scan inputs that the tool times with those that signoff times (``test_scan_inputs_timed_alike``).
   * - 2
     - A native falling-edge flop (SDFL) on a buffered clock has inversion parity 0 and was read as rising. After a rising flop on the same tree it captures the bit launched half a cycle earlier, and the chain shifts one bit short.
     - serious
     - The edge is the Liberty trigger edge, flipped by odd inversion parity.
     - Unit tests ``test_edge_sdfl_native_reads_falling`` and ``test_edge_sdfh_behind_one_inverter_reads_falling``. Shift simulation of the routed reduced block.
   * - 3
     - A falling-to-falling crossing launched by SDFH behind an inverter got a transparent-high latch on the inverted net, which opens on the launch edge and adds no hold margin.
     - serious
     - The phase is chosen on the net the latch is wired to: closed in the half cycle after the launcher's active edge at its own pin.
     - Unit tests ``test_lockup_case``, ``test_lockup_inverted_launcher_gets_low_latch_on_inverted_net`` and ``test_lockup_native_falling_launcher_gets_high_latch``. Lockup structural check of the routed reduced block.
   * - 4
     - The SCANDEF could not express a section boundary without a latch, because START and STOP must name fixed elements.
     - moderate
     - The last flop of every section is fixed, and the next section starts at its scan output.
     - Unit tests ``test_scandef_round_trip``, ``test_scandef_start_stop_rules`` and ``test_tiny_scandef_read_by_openroad``.
   * - 5
     - The lockup check compared clock nets that the tree builder splits, and reordering could put another flop in front of the latch.
     - moderate
     - The launcher is the fixed last flop of its section, and the check compares tree root and clock sense.
     - Lockup structural check of the routed reduced block and of the full block's tool variant (run record of the tool variant, section 4).
   * - 6
     - After the last recheck the flow's global-route repair still resized launchers and rebuffered scan outputs, so a hop made faster there failed shift hold with no repair left.
     - serious
     - ``recheck --hold-only`` after that repair, delay cells only, as the last netlist edit.
     - Run record of the tool variant, sections 3 to 5: the scan inputs' hold slack at each stage and after extraction on runs 5 and 8. Run 8 still missed at two scan-in links, through the session fault of finding 21.
   * - 7
     - A netlist drop that adds a port broke balance and wire: keeping the replayed chains and spreading about 600 new flops over 16 chains added 16 crossings and 13 to 20% wire.
     - serious
     - Drop-mode replay only shows that the old list stays valid. The new stitch is a full plan on the new placement, seeded by the old SCANDEF.
     - Unit tests ``test_tiny_drop_replay`` and ``test_seed_after_drop``. The full drop's run of commit b95fb99: the seeded plan kept 3,451 flops on their chain against 919 unseeded, for 0.4% more routed scan path, and the first release's three lists replayed in drop mode with each skip counted by reason (run record of the drop's tool variant, sections 7 and 8).
   * - 8
     - Macros were walls, but fakeram7 obstructs only M1 to M4. Two flops either side of an 84 um SRAM were charged about 127 um for a 43 um route, and a pin in a pocket got no finite distance and no clear message.
     - moderate
     - A grid square under a macro costs a penalty from its obstructed layers, full blockages are walls, and a pin with no finite distance stops the run (SS-107).
     - Unit tests ``test_distance_macro_crossing`` and ``test_distance_closed_pocket_is_ss107``.
   * - 9
     - The scan wire measure broke at inserted cells. A hold buffer moves the scan load off the flop's output net, and a link through a delay cell beside the capture flop read 0.5 um for a 20 um route.
     - serious
     - Per-link routed path length from the scan output through every added cell to the next scan input.
     - Scan wire test ``test_known_lengths`` on a hand-made routed case. Bar 3 on the reduced block and on the full block (run record of the tool variant, section 4).
   * - 10
     - The full run did not fit 1.5 hours: about 45,000 cells take about 65 minutes to GDS on 8 cores, so three variants side by side need 2 to 2.5 hours and about 43 GB.
     - moderate
     - Budget 2.5 hours, base and tool side by side, the rerun's routing after them.
     - Run records of base and of the tool variant, with wall time and peak memory of each stage. Base and the tool variant ran side by side only in part, and the rerun's routing took 1 h 45 min at four threads.
   * - 11
     - Sections of one chain shared a PARTITION. DEF treats entries of one partition as swappable, so another tool could swap a port-clock flop with a core-clock flop across a lockup and put an unlatched crossing inside a section.
     - serious
     - Every SCANCHAINS entry gets its own partition, the section's name.
     - Unit test ``test_scandef_unique_partitions``.
   * - 12
     - Bar 3 judged only path length. A link whose next scan input lies on the far side of the driver from its functional load passes the path ratio (50 against 51 um) while the net doubles (100 against 51 um).
     - serious
     - The total routed length of the nets on the scan paths is a pass/fail figure at 1.05 times the stock stitch, beside the path length.
     - Scan wire test ``test_base_limit``. Net length bar on the reduced block (``test_scan_net_length``) and on the full block (0.883 of base, run 8).
   * - 13
     - Shift-hold fixes after the tree were kept on hold and wire alone. A delay cell 20 um from a launcher with 2 ps of functional setup slack loads its output and turns that slack negative, with no repair after it.
     - serious
     - Both rechecks time the functional mode at every corner and undo any move or cell that costs functional setup in the near-critical band of finding 22. A reordered section keeps its old order. Delay cells of a link move beside the driver, then behind an isolation buffer, and failing both the link loses every cell added for it and is listed as open.
     - Unit tests of ``test_functional_rule.py``, among them ``test_fragile_driver_is_isolated``, ``test_no_fix_serves_withdraws_cells_and_opens_input``, ``test_delay_cell_that_costs_setup_moves_beside_the_driver`` and ``test_delay_cells_go_behind_an_isolation_buffer_when_both_sites_cost``. The functional slack before and after each recheck of run 8 (run record of the tool variant, Table 6).
   * - 14
     - A link that no fix served kept its cells. Delay cells turn a driver's slack from +4 to -16 ps, the isolation buffer added next leaves it at -10 ps, and the withdrawal removed only the last round's cells, which were none, so the input was listed open with both cells still on it.
     - serious
     - A withdrawal removes every cell added for the link.
     - Unit test ``test_no_fix_serves_withdraws_cells_and_opens_input``.
   * - 15
     - The tool variant's stock repair was kept to the functional mode, so shift paths that end elsewhere than at a scan input were repaired by no one. On the full block these are synchronizer first stages and SRAM write data fed from port-domain FIFO storage, asynchronous in functional mode but timed across trees on scan_clk: 142 endpoints missed shift hold at FF, worst -85 ps at SS.
     - serious
     - The stock repair reads the flow SDC with both modes, as in base, with the scan inputs, lockup data pins and scan-out ports as false paths. The hold pass puts hold cells ahead of any other shift endpoint still below the guard band, under the functional rule judged at that pin (specification, section 7.6).
     - Unit tests of ``test_endpoint_hold.py``. Signoff shift hold of the reduced block in CI (``test_shift_hold_clean``) and of the full block's tool variant (run record of the tool variant).
   * - 16
     - The tool's timing sessions read the SDC before the clocks were propagated. Port budgets that the SDC places at the clocks' mean arrival then fell back to the ideal edge, so every port path after the tree was off by the insertion delay: about 3,000 false shift-hold misses of 120 to 330 ps on the full block's global-route database.
     - serious
     - Sessions with propagated clocks set the flag that such SDC reads before reading it.
     - Session tests ``test_propagated_session_reads_sdc_after_the_tree`` and ``test_ideal_session_reads_sdc_before_the_tree``.
   * - 17
     - After the tree, the last hop of a chain into its scan-out port may carry the stitcher's dont-touch delay cells. The stock repair then times that hop for hold, finds only a dont-touch load to move and can stop the stage (RSZ-3009).
     - moderate
     - The scan-out ports are false paths in the tool variant's repair constraints, as the scan inputs are.
     - Not seen in a run; no test.
   * - 18
     - The hold pass judges its endpoint fixes against functional setup at zero margin on global-route parasitics. A cell that buys 18 ps of fast-corner hold costs about 38 ps of slow-corner setup, and detailed routing and extraction follow. A fix can also leave an endpoint short of the guard band when a further cell would cost setup.
     - moderate
     - The fix is judged in the near-critical band of finding 22, at the endpoint and at its driver, whose other loads the cell shares. The margin was measured from placement to extraction, which covers the step from global routing. An endpoint left short of the guard band is listed as open, and signoff judges what remains.
     - Unit tests of ``test_endpoint_hold.py``. Open: a routed run.
   * - 19
     - Cells that the tool added after the tree had no supply connection. The runtime set dont-touch on each new cell before its global connect, which skips dont-touch instances, so 300 cells of the reduced block had VDD and VSS on no net.
     - serious
     - Dont-touch is set after the global connect.
     - Signoff's grid check of the reduced block in CI (``test_added_cells_on_supplies``).
   * - 20
     - A scan-in port with no load at the branch point has no input buffer, so a chain whose first link needs no cell wired the port straight to a flop's scan input, five chains on the full block. The stock stitch buffers every scan-in port.
     - moderate
     - Plan puts a buffer beside every scan-in port that has none.
     - Signoff's electrical check of the reduced block in CI (``test_ports_buffered``).
   * - 21
     - The hold pass read the SDC before its global-route parasitics. Port budgets placed at the clocks' mean arrival then chose their reference register with no wire delay, and the pass saw configuration-input paths and scan-in links above the guard band that signoff found missing by up to 10 ps (run 8, 28 endpoints over three corners).
     - serious
     - Sessions load routed and extracted parasitics before the SDC. Placement estimates still follow it, because they need the clocks.
     - Session test ``test_spef_session_measures_arrivals_with_wire`` (extracted parasitics). The hold pass run again on run 8's global-route database found those endpoints and fixed them. Run 11, routed, met shift hold at every configuration input, but a scan-in port link still dropped by 21 to 26 ps to extraction and missed by 4.3 ps (run record of the tool variant, section 6). Open: the port links' drop, and a session test with global-route parasitics, which the tiny block lacks.
   * - 22
     - A hand-set margin gave functional slack away at a zero noise band. The rule isolated a scan load only when it left the endpoint below ``margin_ns``, which the DFT spec left at zero. On run 8 the scan load on port 0's out_valid flop cost its output path 16 ps at plan and left it positive, so it stayed, and signoff found functional setup at SS +8.3 ps against base's +16.3 ps.
     - serious
     - An endpoint is protected when its slack lies within ``margin_ns`` of the block's worst functional slack at any corner, and a load or cell that costs it more than 1 ps is isolated, moved or withdrawn. The margin, 45 ps, is measured from base's placement and extraction (specification, section 8.3). Every pass times both modes at every corner of the DFT spec, which now lists the typical corner.
     - Unit tests ``test_near_critical_driver_gets_its_delay_cells_beside_it``, ``test_zero_margin_gives_the_same_slack_away`` (the failing case), ``test_isolation_candidates_at_plan``, ``test_isolation_that_serves_nothing_is_withdrawn_alone`` and ``test_every_pass_times_both_modes_at_every_corner``. Tiny block test ``test_tiny_plan_times_every_corner``. Run 11 of the full block: functional setup above base's at every corner (run record of the tool variant, section 6).
   * - 23
     - A change list that names another run's nets. Each command expected the net on its input pin by name, and a lockup named its clock net, so a list failed in strict mode on any copy whose nets were named otherwise. The hold pass's endpoint fixes expected nets that the flow's repair had named on that run, and the tiny block's plan list stopped at its first link on a copy with renamed nets.
     - moderate
     - A command names instances, pins, ports and masters, and only the nets it creates. The expectation is the pin that drives the input's net (``-`` for none) and the lockup's clock is the launching flop's clock pin, both read at replay in the first pass. A list's result is compared with the stitcher's own database by drivers, never by net names.
     - Unit tests ``test_changelist_names_no_net``, ``test_changelist_refuses_a_net_name``, ``test_tiny_strict_replay_rejects_a_planted_list``, ``test_tiny_replay_gives_the_direct_connectivity`` and ``test_tiny_compare_fails_on_an_altered_list``. Block test ``test_change_list_replays`` of the reduced block (all three lists, on rebuilt databases and on copies with renamed nets). The full-size replay of run 11's plan list on the rebuilt branch point (``make replay-packet_buffer-plan``), with no difference over 7,263 scan inputs, 50,873 instances and 175,401 pins. The first release's recheck and hold-pass lists replayed strictly at full size on that release's rebuilt databases, with no difference, in the drop's run of commit b95fb99 (run record of the drop's tool variant, section 8).
   * - 24
     - Post-tree reordering cleared few links because of its hold model. It predicted a new link from one median offset and the fast corner's clock latencies, without the reconvergence credit of the pair (about 34 ps at the fast corner for two flops on one leaf buffer, against a 15 ps guard band), and it passed over every section with a cell on any link, which the scan-in port buffer puts in the first section of every chain. On run 8's tree database it cleared 13 of the 2,648 scan inputs below the guard band, and recheck added 2,659 delay cells.
     - moderate
     - The model takes every corner's figures from the timer: the launcher's scan-output arrival, the load and wire delay of the new link, the receiver's hold required time and the credit at the deepest clock-tree pin that the pair shares. Links with cells, ports, latches or half-cycle crossings keep their place and split a section into runs that are ordered alone.
     - Unit tests of ``test_reorder.py``, among them ``test_model_predicts_every_candidate_link_at_every_corner`` and ``test_reorder_keeps_sections_fixed_last_flops_and_lockups``, and the tiny-block test ``test_tiny_link_figures_predict_a_swap``. Recheck with and without reordering on run 8's tree database (run record of post-tree reordering): 2,148 inputs below the guard band and 2,168 delay cells, against 2,648 and 2,672. Run 12 of the full block, routed, whose recheck cleared 251 of 2,003 inputs below the guard band and added 1,777 delay cells against 2,026 with ``--no-reorder`` on the same tree database (run record of the tool variant, section 8).
   * - 25
     - The flow's repair session loaded both corners into one mode, and OpenSTA keeps one set of generated-clock source paths for each mode, so the divided clock took the slow corner's latency up to its divider at the fast corner too. On the reduced block the divided reset synchronizer's hold slack read -159 ps at the fast corner against +65 ps with that corner alone. The stock repair chased the phantom miss and gave up early (RSZ-0064), which left base with no hold buffers on the full block, failed both attempts to bring tester budgets and a slew margin into repair, and put 23 hold buffers on the reduced tool variant's core-to-divided-clock paths at the cost of functional setup.
     - serious
     - Repair after the tree and after global routing runs in a session of its own with one scene and mode per corner. Each mode reads its corner's port budgets, written by a session of that corner alone, before its scene is defined. Base and its rerun were rebuilt from the frozen branch point (baseline record, section 9).
     - Unit test ``test_divided_clock.py``, which times a divider, its test mux and a core-to-divided path in one-mode, single-corner and scene sessions and fails on the one-mode setting; the rebuild of base and its rerun (baseline record, section 9).
   * - 26
     - Shift timing was judged at two corners while signoff judges three. The DFT spec listed the slow and fast corners only, so the stitcher never timed the typical corner, and run 8 missed shift hold at five endpoints there.
     - serious
     - The DFT spec lists every sign-off corner, the typical one included, and plan, recheck and the hold pass time each corner of the spec in a session of its own.
     - ``test_tiny_plan_times_every_corner`` on the tiny block with three corners; run 11 of the full block, timed by the stitcher and signed off at SS, TT and FF, with no shift hold miss at TT apart from the port link of finding 21.
   * - 27
     - Recheck gave up reordering altogether after two attempts. Where the first new order cost functional setup in some sections, the second attempt left them out, and where that one cost setup in another section no section was reordered at all. The report named only the sections that cost setup, so the others' lost order went unseen. On the full block, where the tree left the slow corner 17 ps short of setup at nine endpoints, recheck made no move in any section.
     - moderate
     - Each attempt leaves out the sections that it reordered and that cost setup, and the rest are reordered and timed again, in up to six attempts. A cost found outside the reordered sections stops the attempts. When no attempt succeeds, every section tried is listed with its reason.
     - Unit tests of ``test_reorder_attempts.py``. Run 11 of the full block, whose recheck left out the three sections that cost setup in its first attempt and stopped after the second, whose cost lay outside the reordered sections (finding 28; run record of the tool variant, section 6).
   * - 28
     - A reordered link of a clock divider moves its generated clock. The divided core clock is generated by a scan flop (``divider``) whose output feeds the test clock mux, and its scan output carries a scan link like any other. On run 11's tree database a new order lengthened that link, the flop's output load rose from 1.34 to 1.90 fF, and the divided clock arrived 5.8 ps later at every divided-clock flop. Functional setup of a pacer credit flop in a section that had not moved fell from +16.9 to +11.1 ps at SS, inside the near-critical band, so the rule charged the cost to no reordered section and recheck withdrew reordering altogether. The stitcher's functional rule looks only at each moved link's own driver.
     - serious
     - The snapshot marks every flop whose output reaches a clock-tree root cell through combinational cells as a clock source. Plan puts an isolation buffer on its scan branch beside it, so that its output load stays one buffer input, and reordering keeps its link and the flops at both ends in place.
     - Unit tests of ``test_clock_source.py``, among them ``test_plan_command_buffers_the_clock_source_from_the_start`` and ``test_reorder_never_moves_a_clock_source_link``. Block test ``test_divider_is_the_only_clock_source`` on the reduced block. Run 12 of the full block, whose recheck reordered 16 sections with the divider's link in place and cleared 251 inputs (run record of the tool variant, section 8).
   * - 29
     - Links from a scan-in port lose more hold slack from the hold pass to extraction than the guard band covers. On run 11 the link from scan_in[1] into its chain's first flop had 17.0 ps at the fast corner at the hold pass and -4.3 ps after extraction, and the port links' largest governed drops were 21.3 to 26.2 ps against 4.6 to 8.1 ps for flop-to-flop links. Run 8's two largest drops were port links too.
     - serious
     - Links from a scan-in port take a guard band of their own (``port_hold_guard_ns``), calibrated apart from the others, 30 ps on the full packet buffer (specification, section 8.2). The cause of the larger drop has not been traced.
     - Unit tests of ``test_port_guard.py``, among them ``test_one_guard_band_for_every_link_fails_the_port_link_check`` (the failing case), and the port-link calibration tests of ``test_record_scripts.py``. Run 12 of the full block, with no shift hold miss and at least 21.4 ps at every port link after extraction (run record of the tool variant, section 8). Open: the cause of the drop.
   * - 30
     - The stitcher's own links set the block's functional hold WNS. In the functional mode the scan input's hold check is still timed, and a link held at the guard band in the shift mode is as short in the functional mode. On run 11 the worst functional hold at SS and TT was a scan input, +23.6 ps against base's +33.5 ps, while the worst other endpoint was +32.4 ps.
     - moderate
     - The hold pass times the worst functional hold slack of the other endpoints at every corner and gives every scan input below it delay cells, as for a guard-band miss (specification, section 7.6).
     - Unit tests of ``test_functional_floor.py``, among them ``test_repair_without_the_floor_fails_the_floor_check`` (the failing case), and the tiny-block sessions that report the other endpoints' worst hold. Run 12 of the full block: functional hold at FF above base's, but scan inputs held at the floor dropped about 7 ps to extraction and stayed below base's worst at SS and TT (run record of the tool variant, section 8). Open: the floor carries no band.
   * - 31
     - Reset pins read as free. The tool's sessions put the test-mode value on clock mux selects only, so a reset bypass that synthesis builds as an OR gate (the synchronized reset ORed with test mode) left every sg13g2_sdfrbp_1 RESET_B on a net with no constant. Nearly every flop of the header parser was excluded as not held, and plan stopped with more chains than flops.
     - serious
     - Asynchronous set and reset pins are classified by the constant that the shift mode's case analysis gives them, in a session that applies test mode at its port and the scan-enable value at the scan flops, with clock-gate test pins left free. The active level comes from Liberty. A pin held inactive leaves the flop an element; held active or not held excludes it with that reason.
     - Unit tests of ``test_resets_block.py`` and ``test_reset_rules.py``, which run real snapshot sessions on IHP netlists with a reset held through a mux and through an OR gate (elements), held active and left free (excluded), each with its reason in the report. The reduced header parser's block tests ``test_no_flop_excluded_for_reset`` (no flop excluded for its reset by any pass) and ``test_reset_constants_match_signoff`` (the plan's 987 reset pins held constant equal those of an OpenSTA session of the final netlist that reads signoff's shift SDC as signoff does, since signoff records no constant at register reset pins). Since the header parser's resets act synchronously, every RESET_B of the block is tied, so these block tests no longer meet a pin held by case analysis, and only the unit tests exercise the bypass; with the asynchronous resets before, the second test failed with the shift SDC's test-mode case analysis removed, and a plan on the full parser's branch point excluded no flop for its reset (2,175 RESET_B pins tied, 1,265 held by case analysis).
   * - 32
     - Scan pins taken from Liberty alone. ASAP7's sequential Liberty has no test_cell, so SDFHx1 and SDFLx1 gave no scan input or enable, and every packet buffer flop would read as having no scan equivalent.
     - serious
     - Scan pins come from the DFT spec's map of each scan master, checked against the Liberty test_cell where one exists (SS-112 on a difference). A master with neither stops the run with its name (SS-104).
     - Unit tests of ``test_liberty.py``, ``test_scan_pins.py`` and ``test_scan_pin_rules.py``, which read both kits' Liberty and check SS-112, SS-104 and pins taken from a test_cell alone; the reduced packet buffer keeps its flop count in CI with the map alone.
   * - 33
     - A tester hold budget in the flow constraints alone. With the configuration inputs' hold budget on scan_clk only in the drop's flow SDC, base's stock repair buffers those inputs while the tool variant's repair, which times the functional mode, never sees them, so either the tool variant misses shift hold there or the miss ships unreported.
     - moderate
     - The tester budgets go into the shift SDC that signoff reads as well, so both variants are judged on them, and the hold pass fixes those non-scan endpoints in the shift mode.
     - ``flow/tester_hold.py`` (``make tester-hold-BLOCK-VARIANT``) times shift hold at every endpoint behind a tester input on the signoff run's layout, and finds the first release's two misses on its reduced base (-1.13 ps at FF). The reduced drop's base, with the budgets in its flow constraints, has none below zero at 632 endpoints (worst +19.5 ps at FF). On the full drop of commit b95fb99 none of 7,398 endpoints lies below zero in base, rerun or tool variant (run record of the drop's tool variant, section 7).
   * - 34
     - A drop-mode replay on the database that plan then stitches. Most flop names survive a drop, so the replay reconnected old links and placed old lockup latches at old coordinates, and plan stitched over them or stopped on scan inputs that were no longer tied.
     - moderate
     - The replay runs on a scratch copy of the drop's database and only its report is kept. Plan runs on the untouched database, and the make target checks that plan's input has every scan input tied and no lockup latch.
     - ``measure/plan_input.py``, run by ``check-BLOCK-plan-input`` before every tool variant, and its tests ``test_plan_input_passes_the_placed_block`` and ``test_plan_input_fails_a_stitched_block``. On the reduced drop it passed the branch point (894 scan inputs tied) and failed the scratch copy on which the first release's plan list was replayed (666 scan inputs not tied, 4 lockup latches, 90 other stitcher cells), as ``replay-drop-DROP-plan`` requires. On the full drop it passed the branch point (7,249 scan inputs tied) and failed the replayed scratch copy (1,044 of 7,249 tied, 3 lockup latches, 663 other stitcher cells) in the run of commit b95fb99.
   * - 35
     - A drop-mode replay that stops on the top's name. The drop's top is ``packet_buffer_drop_small`` and the first release's lists name ``packet_buffer_small``, so ``commit`` stopped every list with SS-110 before checking a command, in drop mode too. A replay that did run kept only printed lines, and a latch whose tie was skipped was warned about in the session log alone.
     - moderate
     - In drop mode another top is noted and every command checked as usual; strict mode keeps the check. ``replay`` writes a report with the list's design, the database's top, every skipped command with its reason and the reason's kind, and every latch pin left on no net. A list carries its own runtime, so a list written before the fix still stops.
     - Unit tests ``test_tiny_drop_replay_on_a_renamed_top``, ``test_tiny_drop_replay_reports_an_open_latch_pin`` and ``test_tiny_drop_replay_report_sorts_reasons_by_kind``. The reduced drop's three replays (run record of the reduced drop's tool variant).
   * - 36
     - Wrong parasitics scale. signoff extracts once and scales the SPEF's capacitance per corner (1.12 at SS, 0.88 at FF on IHP). Timed with the unscaled SPEF, the parser's SS shift mode showed 30 misses instead of 46, and 5 real misses read above the 15 ps band.
     - serious
     - The eco stage writes each corner's SPEF with signoff's scale, and on ASAP7 with the cut and metal resistances that signoff sets.
     - Trial on the full header parser: the pass's first timing found exactly signoff's misses (46, 46 and 33). Open: a committed check that compares the two SPEF.
   * - 37
     - New nets without guides. An edit made before ``global_route -start_incremental`` left its new nets with no guides.
     - serious
     - The route script replays the list on the routed database before the pass between the two incremental calls, destroys the rewired nets' wires there and fails on unrouted nets or router violations. The pass runs no global route on a database with detailed wires.
     - Trial on the full header parser: 51 new nets routed, router and deck DRC 0. Open: the failure checks have not run in a flow.
   * - 38
     - Edited nets timed with no wire. After an edit on a routed database, the new net read 0 pF of wire and the old net kept its full capacitance, so setup and the functional rule read optimistic.
     - moderate
     - Rewired nets are estimated from placement after the SPEF is read, and the pass fails on a driver without parasitics beyond those of the unedited database.
     - Unit tests of ``test_spef_gaps.py``. Open: a placement estimate cannot see a detour across a macro band.
   * - 39
     - The functional rule withdraws the fixes of 20 ``held_word`` D pins, whose own setup at SS is below the smallest delay cell's delay.
     - serious
     - Where an endpoint's own setup slack, or its driver's, is near-critical, the hold pass also finds back sites: the pins that the launching registers drive on its failing hold paths (the line FIFO's entry outputs into the read mux, which the functional mode bounds by one core period). They take the endpoint's cells once the functional rule has withdrawn them (specification, section 7.6).
     - Unit tests of ``test_back_sites.py``, written from the specification, with real shift sessions on the tiny block. A trial of the eco stage on the full header parser's routed database (commit 655c3f2) fixed all 20 pins at their back sites, and signoff found no shift-mode miss at any corner. Open: that version in a flow from a clean checkout; the clean run of commit e2d38cf, with a first version that sought fewer sites, left 5, 5 and 8 of the pins below zero.
   * - 40
     - The incremental route reworks untouched nets. 382 nets that the pass did not rewire were rewired, 147 of them clock nets, and four functional endpoints fell below zero at SS.
     - moderate
     - None yet: after the route the stage is to extract and time both modes again and list the untouched nets whose length changed.
     - Open: the trial's signoff shows the loss (runs/header_parser.rst, section 6).
   * - 41
     - Memory and time. The eco route ran outside the routing slots, and at full size takes about 16 minutes on the parser and up to 17 GB on the packet buffer.
     - moderate
     - The eco stage holds a routing slot for its detailed route. Its time is recorded per stage.
     - The eco stage ran in the full header parser's tool variant in clean checkouts of commits d15d7e7 (24 minutes) and e2d38cf (40 minutes, five antenna rounds), on a loaded machine, with its route inside a slot, and in the full drop's of commit b95fb99 (95 minutes with three DRT-1231 retries, run record of the drop's tool variant, section 7).
   * - 42
     - The stock repair stops on the stitcher's cells. After the tree, the stitcher's cells carry dont-touch so that the flow's repair leaves them, and repair_design stopped the full drop's tool variant with RSZ-3006 where it would buffer the net from a port link's isolation buffer to a delay cell 160 um away.
     - serious
     - Every session of the tool variant sources a hook as PLATFORM_TCL, after the platform's own file, which holds every net that a dont-touch stitcher cell drives or loads dont-touch for the length of each repair. The repair then leaves those nets to the stitcher.
     - The global-route repair of the full drop's tool variant, run again on the failing database with the hook: it held 4,630 nets and ended with its database written. Open: no check judges the slew of the nets that the repair left alone beyond signoff's electrical checks.
   * - 43
     - The plan kept placement's mirroring. Legalizing with every other cell locked left 7,652 cells of the full header parser mirrored about their row's axis, which the stock stitch's own placement undoes, so the tree step clustered other clock pin positions and put weaker repeaters across the SRAM band than on base.
     - serious
     - A list of stage ``plan`` puts every placed core cell that lies mirrored back in its row's orientation at the same corner (specification, section 6.3).
     - Unit tests of ``test_row_orientations.py``, written from the specification. The tree step on the tool's database with row orientations gave base's tree (runs/header_parser.rst, section 11). Attempt 1 on the full parser still missed bar 4's functional setup (section 12), and the plan then costed scan loads against the unstitched design timed mirrored, so it isolated 1,154 loads against 605. Since commit b95fb99 the unstitched reference is timed with the cells turned (specification, section 7.7), with unit tests of ``test_plan_reference.py`` written from the specification, three of which fail on the earlier plan; the full parser's plan then isolated 594 loads. Open: bar 4 on the parser.
   * - 44
     - The scan wire measure did not see a route through a pin. The router joined two pieces of a scan net through the metal of an antenna diode's pin on the same net, and ``scan_wire.py`` reported no routed path (one link of each variant on the full parser).
     - moderate
     - Route points on any one pin of the net are joined by their Manhattan distance.
     - Tests of ``test_scan_wire.py`` with hand-made routes through a pin of the net, of another net, of an unconnected pin and of a sibling pin; both links found on the full parser's layouts. Open: a bent pin's metal is longer than the join.
   * - 45
     - The eco stage passed an antenna violation. Its five antenna rounds left ``rx_data[2]`` over its ratio in two clean runs, and the stage went on.
     - moderate
     - Nets left over a ratio are routed afresh from their guides and repaired with a 10% margin. A net still over is reported (warning FLW-0996, ``5_eco_antennas.log``) and left to signoff's antenna check, which fails it.
     - Block test on the reduced parser: the check passes on the routed variant and fails once the ratios are cut. Open: on the full parser's attempt 1 the recovery did not clear the one net left, because the diodes it placed were not joined to the gate's Metal2 piece (runs/header_parser.rst, section 12), and no remedy below the violating layer is written.
   * - 46
     - The eco stage's access retry does not serve a large net. On the full drop the incremental route lost the access point of a scan-enable pin; destroying that net's wire and routing again lost two others.
     - serious
     - The route is run again with the wires of every pin's net named so far destroyed, and those of every net on a pin of the same master and name, up to four more times while each run names a new pin. Unit tests of ``test_eco_retry.py`` written from the flow's documentation.
     - A probe of the failing layout with the three named pins' nets destroyed routed two iterations without DRT-1231. Open: the stage in a flow on the full drop.
   * - 47
     - The tree step moves the plan's cells. Its legalization after inserting the tree's buffers moved 154 of the full parser's 586 cell-driven isolation buffers more than 30 um from their drivers, adding about 13,200 um of scan net and loading the drivers that they isolate.
     - serious
     - Every list sets its isolation cells LOCKED, so that later legalization leaves them beside their drivers (specification, section 6.3).
     - Unit tests of ``test_isolation_locked.py``, written from the specification. On the reduced parser no isolation buffer moved more than 30 um through the tree step (10 before). On the full parser with the lock (runs/header_parser.rst, section 14) no buffer moved more than 30 um and bar 3 was met (scan nets 0.985 of base). Open: the drop with the lock.
   * - 48
     - A lockup latch changed a small clock tree. On the full drop a chain ran from the divided clock's 26 flops into the core clock's, so its latch was clocked by the divided tree, which then had 29 sinks against base's 28. The stock tree builder's H-tree, which splits a region until each part holds fewer than 15 sinks, went one level deeper (four leaf buffers against two), and the core-to-divided-clock paths came out of the stock repair with 20 to 138 ps less hold slack at TT than in base.
     - serious
     - Among a chain's groups of each edge, the one on the clock tree with the fewest chain elements of the block ends that edge's part of the chain, so it clocks no latch, where that costs at most 3% more estimated chain wire than the best order without it (specification, section 7.2).
     - Unit tests of ``test_section_tree_order.py``, written from the specification, nine of whose 17 fail on the earlier order and four without the wire bound. The full drop's plan then put the divided clock's flops at the end of chain 13 with no latch behind them, for 1.3% less estimated wire on that chain, and the reduced packet buffer's and the full header parser's plans came out unchanged. Without the wire bound the reduced header parser's plan moved its latch for 14% more wire on one chain, and that CI run's functional setup at the slow corner fell 6.7 ps below base's. The full drop's run with the rule (run record of the drop's tool variant, section 9): the divided clock kept base's tree and functional hold came out above base's at every corner.
