# dereham-dft

`scanstitch` is a placement-aware scan stitcher for OpenROAD databases, written in
Python and Tcl. It runs after placement, puts the flops of a block on a fixed number
of balanced chains across clock domains and edges, inserts lockup latches where a
chain crosses trees, times the shift mode at every corner, reorders inside its own
SCANDEF's sections after clock-tree synthesis, and writes a SCANDEF and a replayable
Tcl change list. Its interfaces are defined in the specification (doc/specification.rst),
and a block owner's guide to running it in a flow is doc/user_guide.rst.

The project proves the tool on test blocks that it writes itself. The first is a
two-port packet buffer in ASAP7 (doc/packet_buffer.rst), whose netlist drop, a second
revision of its RTL with a new port, is described in section 11 of the same document.
The second is a header parser in IHP SG13G2 (doc/header_parser.rst), whose reduced size
runs in CI.

## 1 Layout

| Folder | Contents |
|---|---|
| scanstitch/ | the stitcher: Python decision logic, Tcl for OpenROAD sessions |
| bin/scanstitch | command wrapper for a checkout |
| measure/ | bar measurement scripts and the replay comparison, independent of the stitcher |
| flow/ | block flows on OpenROAD-flow-scripts: stage driver, scan replacement, stock stitch, tool variant |
| tests/cases/ | the project's own test inputs: the packet buffer and its drop (rtl_drop/, tb_drop/), the header parser, the tiny block, unit cases |
| tests/ | pytest suites: unit, core, measure, smoke, block, planted faults |
| signoff/ | sign-off configurations and limits of the blocks |
| doc/ | specification, design review, user guide, block specification |
| runs/ | records of full-size runs: figures, report excerpts, placement pictures |

## 2 Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs every pytest suite: the stitcher's unit tests, the measurement scripts' tests,
the smoke benches of the packet buffer, its netlist drop and the header parser on both
sizes, the planted faults, and the reduced
packet buffer and the reduced header parser, each through the stock flow and the tool
variant to a routed layout, judged by the measurement scripts and signoff. Both
blocks' flow and signoff jobs share the `BLOCK_JOBS` slots of `FLOW_THREADS` threads
(tests/block/conftest.py), and each block's test module names the bars that it misses
as strict expected failures with their figures.

The stitcher itself is run as `bin/scanstitch COMMAND --spec DFT.toml --db IN.odb --out DIR`
(commands `plan`, `recheck`, `verify`, `replay`; section 2 of the specification). The
user guide's worked example runs each command on the reduced block
(runs/user_guide_trial.rst records a run of it).

Full-size runs are outside CI:

| Target | Result |
|---|---|
| `make flow-packet_buffer-place` | the branch point: synthesis, floorplan, scan replacement, placement |
| `make -j2 flow-full` | base and rerun variants side by side, each with signoff |
| `make -j2 flow-parser` | the header parser's reduced base, and its full base and rerun side by side, each with signoff |
| `make -j2 results-header_parser` | every header parser result: branch point, base and rerun, tool variant, signoff of each, the bar measurements, the three change lists replayed, and the records in runs/ |
| `make flow-packet_buffer-tool` | the tool variant from the branch point |
| `make signoff-packet_buffer-tool` | signoff of the tool variant |
| `make measure-packet_buffer-tool` | the bar measurements of the tool variant against base |
| `make record-packet_buffer-tool` | the tool variant's figures, bar 4 and the guard band in runs/ |
| `make replay-packet_buffer-plan` | the plan's change list replayed on the branch point and compared with the stitched database |
| `make flow-packet_buffer_drop-base` | the netlist drop's branch point and base variant at full size, with pins fixed at the first release's positions (flow/README.rst, section 8) |
| `make signoff-packet_buffer_drop-base` | signoff of the full drop's base; `record-packet_buffer_drop` freezes its sources in runs/packet_buffer_drop.sources.txt |
| `make signoff-packet_buffer_drop_small-base` | the reduced drop's base variant and signoff, about 20 minutes at three threads (runs/packet_buffer_drop_small-base.rst) |
| `make replay-packet_buffer-recheck`, `make replay-packet_buffer-hold` | the first release's tool variant up to its recheck or hold pass, whose change list is replayed strictly on the pass's own input database and compared with the database that the pass wrote; also for `packet_buffer_small` |
| `make check-packet_buffer_drop-plan-input` | `measure/plan_input.py` on the drop's branch point: every scan input tied and no lockup latch; every tool variant runs it before `plan` |
| `make flow-packet_buffer_drop-tool` | the drop's tool variant, whose `plan` is seeded by the first release's plan-stage SCANDEF |
| `make flow-packet_buffer_drop-tool_unseeded` | the drop's plan without the seed, routed as the reference for the seed's wire cost |
| `make replay-drop-packet_buffer_drop-plan` | the first release's plan list replayed in drop mode on a scratch copy of the drop's branch point; `-recheck` and `-hold` replay the other two lists on the drop tool variant's databases of the same stage (flow/README.rst, section 8.3) |
| `make record-packet_buffer_drop-replay`, `make record-packet_buffer_drop-seed` | the three replays counted by reason, and the seeded plan against the unseeded one, in runs/ |
| `make -j2 results-packet_buffer_drop_small` | every result of the reduced drop from committed files: branch point, base, rerun, both tool variants, signoff, bar measurements, tester hold, the first release's strict replays, the drop-mode replays, the seed record and the records in runs/ |
| `make -j2 results-packet_buffer_drop` | the same for the full drop; its targets have run, but not in one make to its end (runs/packet_buffer_drop-tool.rst, section 10) |
| `make -j2 results` | every result above, from committed files, in about 4 hours 15 minutes from an empty build folder; it fails while a bar's check fails, after writing every record, and reports base's failing measurements (the stock stitch's faults) without stopping. Three full-block detailed routes take about 50 GB, and at `-j3` on a 48 GiB machine base's route was killed for memory (runs/packet_buffer-tool.rst, section 9), so detailed routing now waits for one of `ROUTE_SLOTS` slots (default 2) whatever the job count. Run it at `-j2`, as the release rebuild was; `-j3` under the slots has not been run |

build/ may be a link to a folder elsewhere. Every stage is redone when the content of
its inputs changes, so one command rebuilds every result from committed files.

## 3 Status

### 3.1 Mended RTL

Four faults of the test blocks' RTL were mended (section 4, item 60), and the header
parser's resets then gained the handshake of item 63, so every block is laid out again.
Table A gives each layout of the mended RTL that has been made, with its bars. The
header parser's rows come from its RTL with the handshake. Every other figure of this section comes from the RTL before the mends, in the
runs that it names.

Table A. Layouts of the mended RTL

| Block | Run | Bar 1 | Bar 2 | Bar 3 | Bar 4 |
|---|---|---|---|---|---|
| reduced packet buffer | CI run of commit cb74202 | met | met, shift hold +0.013 ns at FF | met, path 1.030 | met |
| reduced header parser | block test of commit 17e1f8d, the reset handshake, in a checkout of its own, and the CI run of commit 01a0687 with the same figures (runs/header_parser_small-tool.rst, section 4) | met | met, shift hold +0.038 ns at fast | met, path 0.953 | not met: functional setup +1.896/+2.654 ns at typical and fast against base's +1.951/+2.683, functional hold +0.033/+0.030 ns against +0.042/+0.042, all on paths with no stitcher cell (item 65) |
| reduced drop | clean checkout of commit 64b4afd (runs/packet_buffer_drop_small-tool.rst, section 7) | met | met, shift hold +0.015 ns at FF | met, path 1.035 | not met: functional hold at SS +26.18 against +26.50 ps, 20 of 21 figures no worse |
| full header parser | clone of commit 17e1f8d, the reset handshake, signed off at commit 9ff5305 (runs/header_parser.rst, section 18) | met: 8 chains of 430 or 431 traced and shifted, lockup check, capture logic proved equal, four change lists replayed strictly | not met by 0.5 ps: every scan input above zero (+0.015 ns at FF), the output `rx_ready` at -0.0005 ns of shift-mode hold at FF (base +0.051 there); base misses at every corner | met, path 0.822, nets 0.961 | not met: 17 of 21 figures; functional setup -2.631/+1.065/+2.219 ns against base's -2.859/+1.191/+2.233, TNS -167.8 against -132.7 ns and 331 misses against 237 at SS, on paths with no stitcher cell; functional hold +0.008/+0.020/-0.0002 ns against base's -0.151/-0.073/-0.026; area 1.0123 |
| full packet buffer | clean checkout of commit 64b4afd with the flow fixes of commits 89a1974 and 376c426 (runs/packet_buffer-tool.rst, section 11) | met: 16 chains of 452 or 453 traced and shifted, lockup check, capture logic proved equal, plan list replayed strictly | met: shift hold +0.039/+0.025/+0.015 ns, no miss; base misses at TT and FF | met: path 17,330 um against 20,643 (0.840), nets 0.889 | met: 21 of 21 figures no worse at a zero noise band (functional setup +13.6/+75.0/+110.6 ps against +0.6/+73.3/+109.2, hold +39.0/+24.7/+14.8 against +20.7/+13.1/+8.0), area 0.990; clock slew 113.6 ps against base's 138.9, both over the 60 ps limit |
| full drop | checkout of the full packet buffer's run at commit 8b6768d, with branch point and tree stages of commit 7b39b08 (runs/packet_buffer_drop-tool.rst, section 10; runs/packet_buffer_drop-base.rst, section 4) | met: 16 chains of 453 or 454 traced and shifted, lockup check, capture logic proved equal | met: shift hold +39.9/+24.2/+14.3 ps, no miss, none below zero behind tester inputs | met: path 17,720 um against 20,422 (0.868), nets 0.907 | not met: 19 of 21 figures no worse at a zero noise band; functional setup at TT and FF 0.14 and 0.53 ps below base's at the output p1_out_valid (+57.16/+92.96 against +57.30/+93.49 ps, item 66); functional hold +39.7/+24.2/+14.8 ps against base's +11.2/-0.9/-6.7; area 0.985; p1_clk port skew at SS 65.5 ps against base's 62.9, both over the 62.5 ps limit |

### 3.2 First release

The full-block figures below come from run 12 of the tool variant
(runs/packet_buffer-tool.rst, section 8), made in a clean checkout of commit 69f3f3e
against base and its rerun of run 11, rebuilt with the flow's repair in scene sessions
(runs/baseline.rst, section 9), whose stamps stayed current. `make results` recorded
them in the same checkout at commit 2323abf, which changed tests and documents only.
`make -j2 results` then rebuilt every full-block figure below but the stitcher's run
time from a clean checkout of commit 6fb5db6 with an empty build folder, and each
generated file of runs/ came out equal to the committed one. It was resumed twice in
the same checkout, at commits 64a55d7 and 7a5ccd8, which fixed the order of two make
targets, with every stage current (runs/packet_buffer-tool.rst, section 10). These
figures are those of release 1.0.0 (code of commit 7a5ccd8). The work of the second
release since then changes the stitcher (tester budgets and scan-out hops, scan pins
and resets read from Liberty and case analysis, latch ties, run time), and the RTL mends
of section 4, item 60, change the block's sources, so a `make results` at a later
commit rebuilds every stage. The first release is judged on the full packet buffer. Its
state on the RTL before the mends is given below.

| Item | State |
|---|---|
| Specification and review table | written (doc/specification.rst, doc/design_review.rst); findings 7 (netlist drop), 17, 18, 21, 29 and 30 still open in part |
| Packet buffer RTL, smoke test | 35,700 cells by Yosys, 47,600 placed, 12 SRAMs, 7,243 scan flops in 6 clock and edge groups; bench passes all eight tests on both sizes |
| Stock flow and baseline | branch point rebuilt from the frozen sources (runs/packet_buffer.sources.txt); base and rerun rebuilt with the repair in scene sessions and signed off; the rerun equals base byte for byte (routed netlist, DEF and database; SPEF and GDS differ in their time stamps only), so the noise band is zero |
| Bar measurement scripts | written and unit-tested (measure/), bar 4 included; run on both bases and both tool variants |
| Stitcher | plan, recheck, hold pass, verify and replay written and unit-tested; runs end to end on both blocks at three corners |
| Bar 1, full block | met: 16 chains of 452 or 453 match the SCANDEF, every chain shifts in simulation, lockup check passes, capture logic proved equal to the unstitched netlist by measure/capture_equiv.py and by signoff's equiv check |
| Bar 2, full block | met: shift setup +0.763 ns; shift hold +0.026 (SS), +0.019 (TT), +0.012 ns (FF), no miss at any corner (base misses at 0, 0 and 1) |
| Bar 3, full block | met: routed scan path 17,360 um against 20,525 (0.846), scan nets 31,535 um against 35,053 (0.900) |
| Bar 4, full block | not met at a zero noise band after three routed attempts (runs 8, 11, 12): functional setup better than base at every corner (+5.1 against +2.2 ps at SS), functional hold better at FF (+11.6 against +8.2 ps) but 7.9 and 1.1 ps lower at SS and TT (+25.6 and +19.1 ps, at scan inputs), clock slew at TT 82.9 ps at 8 pins against 70.4 ps at 4; DRC 0, no functional violation, cell area 0.986 of base, scan enable slew within limit |
| Post-tree reordering, full block | 251 of 2,003 inputs below the guard band cleared by 373 moves in 16 sections; 1,777 delay cells against 2,026 with `--no-reorder` on the same tree database, for 2.6% more estimated scan wire |
| Change lists, full block | the plan's list of run 12 replays strictly on the rebuilt branch point and gives the stitched database's connectivity (7,263 scan inputs, 50,874 instances with 896 added, 175,403 pins, no difference; run 11's did so too) |
| Tool run time, full block | plan 114 s, recheck 284 s, hold pass 244 s at three corners and five sessions: 10.7 minutes on the rebuild's databases outside a flow run, against 21.5 minutes for the same inputs at commit 5aa445e (run record of the stitcher's run time, section 4), and against the 15-minute aim; 17.6 minutes without the profiler in a later run while other runs held the machine's load average at 25 to 33. Before these changes, 20.6 minutes in run 12 and 16.9 minutes in the rebuild of section 10 of its record |
| Planted faults in CI | eight rows, all caught: F07 in the second kit's Liberty reader, F08 in the reduced header parser's functional SDC |
| CI time | 23 minutes 32 seconds for `.ci/run` on a clean checkout of commit 01a0687 with an empty home folder, with no other run on the machine: 1,143 passed and 6 expected failures (the reduced header parser's functional setup and hold at typical and fast among them). The run of commit 3a84489 took 29 minutes 48 seconds alone, that of commit d67d3e5 32 minutes 12 seconds beside the full packet buffer's tool variant and its signoff (load average 15 to 25), and that of commit cb74202 36 minutes 19 seconds beside three full-size runs, against the 20-minute aim. Later commits change the README, one run record and the text of the parser's datasheet only, which no test reads |

On the reduced block (4 chains, 894 scan flops) the tool variant gave the figures below
against base in the CI run of commit cb74202, on the mended RTL (section 4, item 60),
both routed from the same branch point and judged by the measurement scripts and
signoff.

| Bar | Reduced block | Verdict |
|---|---|---|
| 1 chains and SCANDEF | 4 chains of 223 or 224 match the SCANDEF, shift a pattern end to end, lockups pass the structural check, capture logic proved equal; each of the three change lists replays strictly on a rebuilt database and on a copy with renamed nets with the stitcher's connectivity | met |
| 2 shift timing | setup +0.852 ns; hold +0.038 (SS), +0.024 (TT), +0.013 ns (FF); base misses at FF (-0.7 ps) | met |
| 3 scan wire | path 2,221 um against 2,156 (1.030); nets 4,114 um against 4,127 (0.997) | met |
| 4 nothing worse | functional setup +0.068/+0.116/+0.143 ns against base's +0.047/+0.102/+0.135; hold +38.9/+24.3/+15.0 ps against +26.1/+19.4/+12.2 ps; grid and electrical pass | met |

On the reduced header parser (2 chains, 974 scan flops, one SRAM) the tool variant, with
the routed hold pass, gave the figures below against base, both routed from the same
branch point by the block test of commit 17e1f8d (the reset handshake of section 4,
item 63) in a checkout of its own, and judged by the measurement scripts and signoff.
The CI run of commit 01a0687 gave the same figures.

| Bar | Reduced header parser | Verdict |
|---|---|---|
| 1 chains and SCANDEF | 2 chains of 487 match the SCANDEF and shift a pattern end to end; the one lockup latch (sg13g2_dllrq_1, its RESET_B tied high) passes the structural check; capture logic proved equal; each of the three change lists replays strictly on a rebuilt database and on a copy with renamed nets | met |
| 2 shift timing | setup +1.179 ns (slow); hold +0.061 (slow), +0.048 (typical), +0.038 ns (fast), no miss | met |
| 3 scan wire | path 25,669 um against 26,924 (0.953); nets 87,348 um against 89,968 (0.971) | met |
| 4 nothing worse | functional setup +0.542/+1.896/+2.654 ns against base's -0.913/+1.951/+2.683; hold +0.046/+0.033/+0.030 ns against base's +0.027/+0.042/+0.042; setup and hold at typical and fast lower on paths with no stitcher cell (section 4, item 65), listed in the block test as strict expected failures; both variants miss the slew limit at 3 pins at SS (tool 2.669 ns, base 2.749, limit 2.507) | not met |
| resets in shift mode | no flop excluded for its reset by any pass; every RESET_B of the 974 chain elements is tied high, since every reset acts synchronously, and the plan's constants equal those of the shift session on the final netlist | met |

### 3.3 Second release

The second release is judged on the header parser and on the packet buffer's netlist
drop, and neither meets all four bars yet. This part gives their runs on the RTL before
the mends; Table A gives those of the mended RTL. The code carries version 2.0.0 (`bin/scanstitch --version`) for the second
release's full-size runs, but the release is not made: bar 4 on the drop has
missed twice (attempt 2 misses it by functional setup and one clock pin's slew), and
once more on the mended RTL by functional setup at TT and FF (Table A), and the drop's `make results-packet_buffer_drop` has not yet run from
a clean checkout with an empty build folder. The full parser's figures come from its
clean-checkout run of commit d61f8d8 (runs/header_parser.rst, section 7), which gave the
same figures as its first run in working trees, from two trials of the routed hold
pass on that layout (sections 6 and 8 of the same record), and from a clean-checkout
run of commit e2d38cf (section 9), whose base and rerun gave the same figures once
more. The latest full parser figures come from the clean-checkout run of commit 87e0ec6
(section 10), whose stitcher is that of commit 655c3f2, with the scan wire script of
commit 3c6da1e run by hand on its layouts, and from attempt 1 at functional setup in a
checkout with the stitcher of commit c3c8909 (sections 11 and 12), and from attempt 2
in the same checkout as section 10 moved to commit b95fb99, with base and rerun current
(section 13), and attempt 3 at commit 83dae18 (section 14), whose `make
results-header_parser` ran to its end. A clean checkout of commit 72d2834 with an
empty build folder then ran `make -j2 results-header_parser` to its end, and every
generated file of runs/ came out equal to attempt 3's (section 16); the plan of
commit 87a3f62 gives the same change list and SCANDEF on that branch point. The full drop's base
and rerun come from the clean checkout of commit d61f8d8, rebuilt with the same figures
at commits d15d7e7 and 87e0ec6 (runs/packet_buffer_drop-base.rst), and its tool
variant from the checkout of commit 87e0ec6 moved to commit b95fb99, with its eco
stage and signoff (runs/packet_buffer_drop-tool.rst, section 7); section 6 holds the
earlier run whose eco stage stopped.

| Item | State |
|---|---|
| Tool changes for the second kit | written and unit-tested: scan pins from the DFT spec's map checked against the Liberty test_cell (SS-112), set and reset pins judged by the shift mode's case analysis with their active level from Liberty, lockup latches with extra pins tied by the change list's own tie cells (`add_tie`), the DFT spec's tester budgets in every shift session and each chain's scan-out hop timed and fixed; tests written from the interface decisions apart from the code (specification, sections 3 to 9) |
| Header parser RTL, smoke test | 18,462 cells by the flow's Yosys on the RTL with the reset handshake (17,805 on the mended RTL before it, 17,452 before the mends; estimate about 24,000), 3,479 flops, 2 SRAMs, 3,441 scan flops in 3 clock and edge groups; the bench passes its 8 tests on both sizes on RTL and on the synthesized netlist from all-zero, all-ones and random starts |
| Header parser stock flow | branch point, base and rerun on ihp-sg13g2, rebuilt from a clean checkout with the same figures; the rerun equals base; base fails functional setup at SS by 1.81 ns, shift hold by 0.45 ns and three electrical limits (item 35), listed in signoff/pending as stock baseline misses |
| Header parser tool variant | clean-checkout run of commit 87e0ec6 with the back-site version and the eco stage (runs/header_parser.rst, section 10): bar 1 met (8 chains of 430 traced against the SCANDEF and shifted, lockup check with the latch tie passes, capture logic proved equal); bar 3 met by the scan wire script of commit 3c6da1e on its layouts (scan path 116,296 um against 113,980, 1.020; nets 1.016), while that commit's own script failed one link of each variant (items 50 and 56); bar 2 missed at SS by 22 ps at two `u_meta_fifo` D pins that the routed hold pass saw at +36 ps before the incremental route (TT and FF no miss; base misses 9/10/16); bar 4 missed on functional setup (-2.445 against -1.814 ns at SS, +0.990 against +1.222 at TT, +2.151 against +2.259 at FF) and on the antenna net `rx_data[2]` (item 55), functional hold better than base's at every corner, area 1.0122, DRC 0; the four change lists (plan 4,054 commands, recheck 213, hold pass 95, routed hold pass 134) replay strictly at full size with no difference. Earlier clean runs of commits d61f8d8 and e2d38cf gave the same base and rerun figures (sections 7 and 9) |
| Routed hold pass with back sites on the parser | attempt 3 at bar 2: as a trial on the routed database of commit d15d7e7 (section 8) bar 2 was met (shift hold +0.013/+0.029/+0.009 ns, no miss); in the flow from a clean checkout of commit 87e0ec6 (section 10) the pass fixed 17 `held_word` pins at their back sites and left nothing open, and signoff still finds two D pins 22 ps under at SS after the incremental route (item 48) |
| Functional setup on the parser, attempt 1 | the tree step's input differed from base's because the plan kept placement's mirroring (7,652 cells, 313 flops, 29 clock gates; item 47); the plan now puts mirrored cells back in row orientation (commit c3c8909, section 11), which gives base's tree and `request_address` clock arrivals (3.359 to 3.968 ns against base's 3.346 to 3.833); before its eco stage, by the trace's extraction and timing at SS, which gives base's signoff figure exactly: WNS -2.620 ns (set by the `cfg_ready` port) against -1.814, TNS -300 against -275 ns, 547 D pins below zero against 560 (section 12); not met |
| Functional setup on the parser, attempt 2 | the plan times its unstitched reference with the cells turned (commit b95fb99, section 13) and adds 594 isolation buffers (attempt 1: 1,154); signoff: functional setup -2.237 ns at SS against -1.814 (TNS -167.5 against -222.3 ns, 424 endpoints against 489), +1.231 against +1.222 at TT, +2.2568 against +2.2586 at FF, functional hold better than base's at every corner, area 1.0179, antenna pass, 19 of 21 figures no worse; bar 1 met; bar 2 missed at 3/4/7 `held_word` D pins that the routed hold pass left open (worst -0.098 ns at FF); bar 3 missed on scan nets (1.0555, path 1.038) because the tree step's placement moved 154 isolation buffers more than 30 um from their drivers (item 58); the four lists (4,043, 136, 181 and 200 commands) replay strictly; not met |
| Header parser, attempt 3 | isolation buffers LOCKED through the tree step (commit 83dae18, runs/header_parser.rst, section 14), base and rerun current: bar 1 met (8 chains of 430 traced and shifted, lockup check, capture logic proved equal); bar 2 met (shift hold +0.041/+0.055/+0.001 ns, no miss at any corner; base misses 9/10/16); bar 3 met (scan path 94,953 um against 113,980, 0.833; nets 317,467 against 322,257, 0.985); bar 4 missed by functional setup at SS alone (WNS -1.864 against -1.814 ns at `cfg_rdata[0]` on a path with no stitcher cell, TNS -229.8 against -222.3 ns, 493 endpoints against 489), TT +1.265 against +1.222 and FF +2.282 against +2.259 ns, functional hold better than base's at every corner, area 1.0159, DRC 0, antenna pass, 18 of 21 figures no worse; the four change lists (4,043, 135, 121 and 164 commands) replay strictly with no difference; the same figures from a clean checkout of commit 72d2834 with an empty build folder (section 16); bar 4 stays missed after three attempts, its 58 ps at the worst endpoint traced to one long functional net's route (section 15, item 47) |
| Reduced header parser in CI | bars 1 to 4 met with the routed hold pass, which clears the link that missed before (item 37), no flop excluded for its reset and the reset constants equal a shift session's |
| Netlist drop | RTL, bench and datasheet section written (doc/packet_buffer.rst, section 11); the full drop's base and rerun built from a clean checkout and signed off (runs/packet_buffer_drop-base.rst), base rebuilt with the same figures at commit 87e0ec6: the rerun equals base, shift hold +32.2/+22.2/+3.4 ps with no miss behind a tester input, functional setup +8.7 ps at SS, one clock pin at 70.5 ps of slew against 60; the reduced drop's `results-packet_buffer_drop_small` run in a working tree (runs/packet_buffer_drop_small-tool.rst): bars 1, 2 and 3 met (scan path 1.024 of base), bar 4 not met (item 42), the three lists replayed in drop mode, the seeded plan 2.1% above the unseeded one in routed scan path; the full drop's tool variant with its eco stage at commit b95fb99 (runs/packet_buffer_drop-tool.rst, section 7): bars 1, 2 and 3 met (16 chains traced, balanced, shifted, lockup check, capture logic proved equal; shift hold +31.3/+22.8/+14.1 ps with no miss and no tester-input path below zero; scan path 0.852 and nets 0.898 of base); bar 4 missed by functional setup at SS (-14.3 against +8.7 ps, three clock-gate enables with no stitcher cell) and FF (0.9 ps), functional hold at TT (8.0 ps) and FF (1.5 ps) and the clock pin over its slew limit (78.2 against 70.5 ps), area 0.983; the eco route needed three DRT-1231 retries; the seed kept 3,451 flops on their chain against 919 unseeded, for 0.4% more routed scan path and 0.3% more scan nets than the unseeded reference (runs/packet_buffer_drop-seed.txt, measured by hand before the eco stage, since the seed target read a file that the unseeded variant never writes); the first release's recheck and hold-pass lists replayed strictly on that release's rebuilt databases with no difference, and the three lists replayed in drop mode (plan 6,868 of 8,105 commands applied, recheck 155 of 3,092, hold pass 1 of 134; section 8); every worse figure of bar 4 lies on a path with no stitcher net, where the stock repair steps left the endpoint (section 8); attempt 2 at bar 4, with the smallest-tree section order of commit 1519dbe (section 9, item 59): the divided clock kept base's tree and the stock repair after the tree fixed every hold endpoint, and the eco stage routed clean after two DRT-1231 retries, and signoff gave functional hold above base's at every corner (+32.9/+22.7/+11.1 ps against +27.2/+22.2/+3.4), shift hold +32.9/+22.7/+14.3 ps with no miss, area 0.983, DRC 0; bar 4 still missed by functional setup at SS (-12.5 against +8.7 ps, the same clock-gate enable cone) and FF (1.1 ps) and the clock pin's slew (76.3 against 70.5 ps); its bar measurements and replays were still running at the time of this README; earlier, from a clean checkout of commit 87e0ec6 (section 6): plan input check passed, the seed kept 3,451 of 6,282 named flops on their chain in the compact partition (keeping all would have cost 18% more estimated wire), no pass left an item open, detailed route done, and the eco stage stopped on DRT-1231 at scan-enable pins (item 57), so there is no final database from the flow; signed off as a trial without the eco stage: bars 1, 2 and 3 hold on that layout (16 chains traced and shifted, capture logic proved equal, shift hold +27.2/+20.9/+8.7 ps with no miss, scan path 0.856 and nets 0.900 of base), bar 4 missed by functional setup at TT and FF (2.9 and 8.7 ps) and hold at TT (1.3 ps); the unseeded reference not routed (item 54) |
| Stitcher run time, full packet buffer | 10.7 minutes on the first release's databases (runs/stitcher_runtime.rst); in flow runs on a loaded machine 19.5 minutes on the first release, and 22.7 and 21.4 minutes on the drop (item 11) |
| Functional margin script | sets aside generated-clock and repair-lengthened paths by rule; 0.040 ns on the packet buffer's base and 2.035 ns on the header parser's, set by the SRAM band's detours (item 47) |

## 4 Known issues

Each entry says what was seen and why it stands.

1. **Bar 4 missed on the full block after three attempts, on the RTL before the mends.** On the
   mended RTL with the stitcher of the second release, bar 4 is met (Table A).
   Runs 8, 11 and 12 each
   missed it at a zero noise band. Run 12's functional setup is better than base's at
   every corner and its hold is better at FF, but hold is lower at SS (+25.6 against
   +33.5 ps) and TT (+19.1 against +20.2 ps), at scan inputs timed in the functional
   mode (worst ``u_core.g_queue[11].u_state.deficit[6]`` SI). The hold pass held every
   scan input at the worst functional hold slack of the other endpoints (32.1 ps at SS,
   22.0 ps at TT on global-route parasitics), and that input then dropped by about
   7 ps to extraction. The floor has no band, because one as wide as the drop would
   put delay cells on thousands of links at TT, and the non-scan endpoint that set it
   at SS (``u_p0.packet_open`` D, +31.2 ps) lies below base's +33.5 ps itself after
   extraction, on a path with no stitcher cell (runs/packet_buffer-tool.rst, section 8).
2. **Clock slew at TT worse than base, on the RTL before the mends.** On the mended RTL
   (Table A) the tool variant's worst clock slew is 113.6 ps at TT at 4 pins against base's 138.9 ps at 4, both
   over the 60 ps limit, which signoff fails for the tool variant and lists as pending
   for base; both are about twice release 1.0.0's, at writer flops (the new `continuing`
   flag among them), and this has not been traced. The tool variant's core tree reaches 82.9 ps
   at 8 register clock pins at TT against the 60 ps limit (base 70.4 ps at 4, listed in
   signoff/pending as a stock baseline miss). The tree is the stock clock-tree step's on
   the tool's placement, and the flow has no repair step for clock leaf slew.
   The tree builder reads no clock transition limit from the SDC (the same tree came
   out with and without one on the reduced block), so the netlist drop bounds its leaf
   clusters to 10 sinks within 25 um instead (flow/README.rst, section 8.2). That has
   been judged on the reduced drop only, at 25.3 ps against 28.8 ps with the tree
   builder's own clusters, where the first release met the limit already (33.2 ps),
   and it cost the reduced drop 82 ps of functional setup on a core to divided clock
   path (item 16).
3. **Port links' drop not traced.** Links from scan-in ports lose 16 to 26 ps of hold
   slack from the hold pass to extraction, against at most 8 ps for flop-to-flop links
   (runs 8, 11 and 12). They take a guard band of their own, 30 ps, which met bar 2 on
   run 12 (least port-link slack 21.4 ps at FF); the cause of the larger drop has not
   been traced (design review, finding 29).
4. **Guard band.** Run 12 calibrates 10 ps for flop-to-flop links and 20 ps for port
   links, so the bands stay at 15 and 30 ps. ``flow/guard_band.py --plan`` fails when
   no port link lies below twice its band, ignores ``--port-guard`` without ``--plan``,
   and does not check that the plan belongs to the run that it calibrates.
5. **Reordering clears a small share.** With the clock divider's scan branch isolated
   and its link kept in place (design review, finding 28), run 12 reordered 16 sections
   and cleared 251 of the 2,003 scan inputs below the guard band after the tree; two
   sections kept their order because the new one cost functional setup. 113 links that
   the model predicted clear were timed below the guard band and got delay cells.
6. **Bar 4 on the reduced block met only since commit 83dae18.** In the CI run of
   commit c1437a9 functional hold at SS was 0.6 ps below base's (+23.96 against +24.60
   ps) and at TT 0.7 ps below (+19.19 against +19.84 ps), both at the ingress FIFO word
   D pin ``u_p0.u_ingress_fifo.storage[2][13]`` behind port ``p0_in_data[13]``, on an
   input path with no stitcher cell, whose data path was 0.2 ps faster than base's, so
   the loss lay in the clock arrival at that flop. With the isolation buffers held
   LOCKED through the tree step (item 58) the CI run of commit 83dae18 gives +27.2,
   +21.9 and +14.5 ps against base's +24.6, +19.8 and +11.9 ps, and the block test has
   no expected failure left. That endpoint's clock arrival was not traced, so a later
   change to the tree's input can bring the loss back.
7. **Zero noise band.** The rerun of the full block at four threads gave base's routed
   netlist, DEF and database byte for byte again (runs/baseline.rst, sections 8 and
   9.3), so bar 4 allows no loss at all, and a few tenths of a picosecond of hold slack
   count as worse.
8. **Stock stitch misses the inverter-behind-clock edge.** execute_dft_plan counts the
   port 1 flops behind the clock inverter as rising and interleaves them with rising
   flops, so base chain 11 (full) and chain 3 (reduced) do not shift. Base still serves
   as the wire reference, since that is what the stock flow gives.
9. **Base misses shift hold at FF** on one configuration input path of the full block
   (-4 ps at cfg_data[6]) and two of the reduced block (-1 ps), which the stock repair
   never sees, because the flow SDC times those inputs against core_clk only. The flow
   SDC also feeds synthesis, so bringing the tester budgets into repair would rebuild
   the frozen branch point. The tool variant's hold pass fixes such endpoints itself.
   The netlist drop rebuilds its branch point, so its flow SDC gives every tester input
   the shift budgets on scan_clk. On the reduced drop's base, `make
   tester-hold-packet_buffer_drop_small-base` found 632 endpoints behind tester inputs,
   none below zero (worst +16.7 ps at FF, +17.8 ps behind the configuration inputs,
   +17.9 ps at a pause register, in the run of commit 64b4afd). On the full drop's base of the
   mended RTL, 7,398 endpoints lie behind tester inputs, none below zero
   (runs/packet_buffer_drop-base.rst, section 4).
10. **Base's functional setup fell with the repair fix.** The new base's functional
    setup at SS is +2 ps against the old base's +16 ps, at port 1's out_valid output,
    a path with no repair cell, after the repair began fixing hold at 3,014 endpoints
    (runs/baseline.rst, section 9.3). The old database was lost, so the cause was not
    traced pin by pin.
11. **Tool run time over the aim in a flow run.** In the full drop's tool variant, the
    first flow run timed at this size, the three commands took 329.8 s, 513.1 s and
    519.5 s (22.7 minutes) on a machine loaded to once or twice its cores
    (runs/packet_buffer_drop-tool.rst, section 4), and on the first release's packet
    buffer in the same run 331.0 s, 505.4 s and 335.1 s (19.5 minutes, section 5 of the
    same record). On copies of the rebuild's databases
    the three commands took 10.7 minutes at five sessions, against 21.5 minutes at commit
    5aa445e, with the same outputs byte for byte (run record of the stitcher's run time).
    These were single runs under cProfile on a machine shared with other flow runs. A later run without the profiler took
    17.6 minutes while other runs held the machine's load average at 25 to 33, so the aim
    is missed on a machine loaded to twice its cores. A timing round of six sessions still
    takes about two session lengths on five slots, and each session reads its database
    and one corner's Liberty again (about 7 s of 25 to 35 s). The fan-in trace of failing
    functional endpoints has not been timed on a design with thousands of them.
12. **Plan isolates many scan branches.** With the near-critical band 45 ps above the
    worst functional slack, plan put isolation buffers on 889 scan branches in run 12 of the full
    block (109 on the reduced one). Cell area stayed 1.2% below base's. What no
    arrangement removes is the input pin that every scan link puts on its driver, which
    the report lists under ``functional_cost``; the tool does not yet choose the
    isolating cell by input capacitance.
13. **Endpoint fixes judged on global-route parasitics.** The hold pass's cells ahead of
    non-scan endpoints are kept only when they cost neither the endpoint nor its driver
    more than 1 ps within 45 ps of the worst functional slack, on global-route
    parasitics. An endpoint that a further cell would push into that band is left short
    of the guard band and listed as open (design review, finding 18). On run 11 none was
    left open, and none in run 12.
14. **Change lists name the flow's instances.** A change list names no net that it did
    not create (design review, finding 23). It still names instances that it did not
    create, the drivers of endpoint fixes and the tie cells of scan-out ports among
    them, so it replays only where those cells keep their names. At full size the
    packet buffer's plan list replays on the rebuilt branch point, and its recheck and
    hold-pass lists, written by the stitcher of commit e2d38cf, replay strictly on their
    passes' own input databases, each with no difference (runs/packet_buffer_drop-tool.rst,
    section 5), and again with the plan of commit b95fb99 in a full drop run (section 8
    of the same record); the header parser's four lists, the routed hold pass's included, replay likewise (runs/header_parser.rst, section 9).
15. **Scan-out hops.** Each chain's hop into its scan-out port is timed by the stitcher
    at every corner against the DFT spec's tester budgets and fixed like any other link
    (specification, section 7.4). Its hold is judged against ``hold_guard_ns``, which
    ``flow/guard_band.py`` calibrates from scan inputs only. With propagated clocks the
    budgets count from the chain element whose clock arrives nearest the elements' mean,
    while signoff picks its reference from every register of the clock, so the two can
    count from different registers; they were compared only on the tiny block. Replacing
    an SDC budget that names a reference pin has not been run on a full block.
16. **The stock repair's setup guard is weak.** With the shift mode in the repair
    constraints, its hold fixes on shift paths can spend functional setup down to zero
    (``repair_timing -setup_margin 0``). The repair sessions do time the 5% derate,
    which reaches them through each corner's budget SDC: on the reduced block's tree
    database their worst setup slack was +86.2 ps with it and +92.8 ps with its lines
    removed. The typical corner is not in the flow's repair (ORFS ``CORNERS`` is slow
    and fast). On the reduced drop, functional setup at SS fell to +23.9 ps (first
    release +67.2 ps), on a core to divided clock path through 12 hold buffers. The
    drop's leaf cluster bound causes it, not the tester budgets: with the tree
    builder's own clusters the same path had +105.6 ps and the worst was +54.3 ps
    (runs/packet_buffer_drop_small-base.rst, section 5). The full first release met
    setup at SS by 2.2 ps only, so the full drop may miss it.
17. **Seeded plans may cost wire.** Keeping every seeded flop on its old chain cost 6 to
    8% more estimated wire on synthetic drops, so a seed is dropped when keeping it costs
    more than 3%. No real netlist drop has been run.
18. **Asynchronous set and reset pins** are judged on the snapshot session's case
    analysis, with test mode at 1 on its port and scan enable at 1 only on the scan
    flops' own pins, so that clock-gate test pins stay free. A reset released through the
    scan-enable port (``rst_n | scan_en``) is therefore not seen as held, and its flop is
    excluded. Test cells and reset levels are read from the first corner's Liberty only,
    a map entry's clock pin is not checked against Liberty, and only clear and preset
    expressions that name a single pin are read.
19. **Ordering uses flop centres**, not the scan pin positions, and sections over 1,000
    flops are ordered in clusters of 800 with no pass across cluster boundaries.
20. **Settings not derived.** ``isolation_ns`` (10 ps), the reorder wire bound (3%), which the
    smallest-tree section order shares (specification, section 7.2), and
    the six reorder attempts are set, not derived in the specification. The functional
    margin is measured by ``flow/functional_margin.py``, which sets aside by rule the
    paths launched on generated clocks and those that the flow's hold repair lengthened
    with delay cells after placement. On the first release's rebuilt base it writes
    0.040 ns (35.7 ps of excess at SS; 0.080 ns on the mended RTL, 78.9 ps of excess at
    p1_out_data[23], against the DFT spec's 45 ps), on the drop's base 0.025 ns and on the header
    parser's base 2.035 ns, which the SRAM band's detours set (item 47), and every DFT
    spec keeps 45 ps (runs/*-base.margin.json, written by the results targets).
21. **Tiny-block link prediction.** ``test_tiny_link_figures_predict_a_swap`` is a strict
    expected failure: since the functional rule, the model's prediction of a swapped
    link at the slow corner is off by 2.4 ps against its 2 ps tolerance. Not traced.
22. **Packet buffer RTL.** The first release's gate-level bench fails from an all-ones or
    random start on both the synthesized and the final netlist. The cause is the bench:
    it takes the word that such a start leaves in an egress register, before the first
    reset has reached it through the reset synchronizer, as a packet. Under the netlist
    drop's bench, which waits for that reset, the first release's synthesized netlists
    passed every run from all four starts (RTL before the mends of item 60). The first
    release's bench keeps its start, so the rows stay in signoff/pending. The core moves
    at most one word every four core
    cycles per port, below the port rate. The 4-cycle reset delay that keeps ports from
    accepting during a core reset holds only for port periods up to 5/3 of the core
    period. The design files and the bench use the frozen periods, with the port clocks
    at 1.253 and 1.259 ns so that their phase drifts against the 1.5 ns core. Period,
    power (35.8 mW) and IR drop pass on both full-size variants of run 11.
23. **Packet buffer size.** 35,700 cells by Yosys and 47,600 after placement, against the
    estimate of about 45,000; nothing was padded or cut.
24. **Shift simulation is zero-delay**, so it cannot show a wrong latch phase or a hold
    race; those rest on the lockup check and signoff timing.
25. **Capture equivalence needs matching instance names** between the two netlists; a
    renamed or cloned register fails the proof rather than passing silently.
26. **Header parser size.** 13,335 cells and 3,479 flops by Yosys against the estimate of
    about 24,000 cells and 3,500 flops (doc/header_parser.rst), because fields are
    captured as the words pass rather than stored; nothing was padded. Its reduced
    configuration has 1,000 flops and a 4-word line FIFO, below the pointer round trip of
    6, so it cannot run at line rate. Synthesis merges the class table's write-data flops
    into the route table's, so one flop drives both SRAMs' data inputs. The bench never
    raises test_mode or scan_en, and mutants that alter scan_clk at a test clock mux,
    the word-count saturation or the SRAM read enable survived it (RTL before the mends
    of item 60).
27. **Branch point not compared byte for byte.** The frozen branch point's database was
    lost with its build folder. The rebuilt one matches the frozen input hashes and
    Table 2 of runs/baseline.rst, and the placement picture drawn from it with base's
    chains is identical to the old one byte for byte. Every stage stamp holds the thread count, so a make
    target run with another ``FLOW_THREADS`` builds the branch point and every variant
    again.
28. **Signoff stamps.** ``flow/signoff_run.py`` hashes what signoff reads: the
    configuration with its includes, the block's pending rows, the design file, every
    project file that these name together with the other files of its folder, the files
    that the SDCs source, and the variant's results. The DFT spec and another revision's
    folders no longer repeat a signoff run. A file that signoff reads without any of
    these naming it, such as one an SDC builds from a variable, would not count. The new
    hashing changes every existing stamp, so the first release's signoff runs are
    repeated once by the next `make results`.
29. **Tie cells of lockup latches.** A latch's tie cell is asked for at the latch's own
    point and legalized with it among locked cells; on the IHP unit case it ends 14.2 um
    from its latch, beyond two rows (``test_tie_is_placed_beside_its_latch``, a strict
    expected failure). Tie cells carry no dont-touch, like their latches. The latch
    check against Liberty runs only at ``plan`` and on the first corner, and a drop-mode
    replay that skips a tie leaves the latch's reset unconnected with a warning only.
30. **Clock-source search.** The snapshot marks a flop as a clock source where its
    output reaches a clock-tree root cell within eight combinational cells, and follows a
    clock gate by its clock input only. A deeper clock-generating path is not found, and
    only the reduced and tiny blocks were checked against a separate netlist walk.
31. **Routing slots not tried at -j3.** After base's detailed routing was killed for
    memory at `make -j3 results` (runs/packet_buffer-tool.rst, section 9), detailed
    routing takes one of `ROUTE_SLOTS` lock-file slots (default 2). The unit tests show
    that a third route waits, but no full-block run has been made at `-j3` since, and
    the slot count is set, not derived from the machine's memory.
32. **Scan pins from a test_cell alone.** The measurement scripts and the tool variant
    read scan pins from the DFT spec's map only, so a master that takes its pins from its
    Liberty test_cell alone is unknown to them; the IHP DFT specs map every scan master.
33. **Packet buffer netlist drop.** The reduced drop has been placed,
    routed and signed off (base variant, OPEN on the record row alone, gate-level bench
    passing on its synthesized and final netlists); the full drop has been laid out too
    (section 3.1).
    The pause check bounds how late a packet may start, not its exact latency.
34. **Flow scripts copied for the second kit.** ``flow/stock_stitch_cells.tcl`` and the
    hooks of ``flow/orfs/ihp/`` repeat much of ``flow/stock_stitch.tcl`` and
    ``flow/orfs/*.tcl`` with the kit's cells as settings. The first release's scripts are
    left unchanged because its stages hash them, and its rebuild takes four hours; they
    can be folded into one when the packet buffer is rebuilt for its netlist drop.
35. **Header parser base misses.** On the RTL with the reset handshake
    (runs/header_parser.rst, section 18) the stock flow's base of the full parser fails
    functional setup at SS by 2.86 ns at 237 endpoints (worst into `u_core.waiting`),
    functional hold by up to 0.151 ns at 21 endpoints at SS, shift hold by up to
    0.597 ns and the port skew, slew and capacitance limits. On the mended RTL before
    the handshake (section 17) it failed functional setup at SS by 2.31 ns at 110
    endpoints, functional hold by up to 0.211 ns at 79 endpoints at SS and shift hold by
    up to 0.196 ns. The reduced parser's base now misses functional setup at SS by
    0.913 ns at one endpoint behind two unbuffered nets, and the slew limit at their 3
    pins (runs/header_parser_small-tool.rst, section 4). The rest of this item describes
    the RTL before the mends. The stock flow's base of the full parser fails
    functional setup at SS by 1.81 ns at 476 endpoints, shift hold by up to 0.45 ns, reset
    recovery by 0.39 ns and three electrical limits (signoff/pending gives each cause).
    The root of the first two is about 1 ns of skew between the rx and core trees under
    scan_clk: the tree builder balances each clock root alone, so post-route repair put
    delay cells on the line FIFO's read path into the core for the scan_clk hold paths.
    Its rerun equals base byte for byte. The reduced parser's base misses hold by 18 ps
    at one scan input and two clock limits, and moves by tens of picoseconds with the
    router's settings.
36. **Netlist drop flow.** The drop's flow (flow/README.rst, section 8) has run at the
    reduced size only. The full drop's stock-stitch `max_length` of 574 rests on flop
    counts taken from its RTL and the reduced drop, not from its own branch point. The
    pin tables are generated from the first release's branch points, which the
    repository does not hold, and the die grows with the drop's cell area, so the pins
    of the top and right edges move out with their edge (0.328 um at the reduced
    size); reduced port 0's pause pin is three pitches (0.288 um) from its ready pin,
    the nearest free slot. The reduced drop is not in CI. `flow/tester_hold.py` has no unit test of its own: it was checked
    against signoff on the first release's reduced base, whose two misses it finds
    (-1.13 ps at FF).
37. **Bars 2 and 4 on the reduced header parser met only by the routed hold pass.** In the CI run
    of commit 2219556 the eco stage cleared the miss below, so the block meets every bar. Before it, shift hold was -90 ps at the
    slow corner and -9 ps at typical, at one link (``u_core.cfg_rdata[31]`` into
    ``u_core.u_meta_fifo.g_entry[1].value[51]`` SCD) that crosses from the core
    register tree into the gated bank ``g_entry[1]``, whose clock arrives about 1 ns
    later. The hold pass timed that link at +94 ps on global-route parasitics with one
    delay cell on it. Over all 974 scan inputs the slack falls from the hold pass to
    extraction by a median of 13 ps at the slow corner, but by more than 132 ps at 1% of
    them and by 217 ps at most, so the packet buffer's guard band of 15 ps, which the
    parser's DFT spec keeps, does not cover this kit. The same link sets functional hold
    at every corner (-105, -24 and +35 ps against base's -18, +59 and +46 ps), and the
    next scan input is below base's too at typical and fast. The bank's clock pins miss
    signoff's slew limit in both variants (188 ps in the tool variant and 209 ps in base
    at typical, against 150 ps), and base misses shift hold at the slow corner by 2 ps at
    the same bank. All of it stays in the block test as strict expected failures. It has
    had one attempt, and neither the parasitics of that clock net nor a calibrated guard
    band have been looked at.
38. **Signoff records no constant at reset pins.** Its shift session keeps the case
    analysis commands and the constants at ports and register clock pins only. The
    reduced parser's reset test (design review, finding 31) therefore compares the
    plan's snapshot with an OpenSTA session of its own (tests/block/reset_case.tcl),
    which reads signoff's shift SDC as signoff's session does, on the final netlist with
    the slow corner's Liberty. It is not signoff's own session.
39. **Shift simulation of an IHP block needs two model folders.** The kit's cell models
    are built from user-defined primitives and its SRAM models from a core module that
    lies in the PDK alone. ``measure/shift_sim.py`` now writes every primitive and module
    that a model instantiates, but only from the folders it is given, so the parser's
    block test passes the ORFS and PDK folders with ``--cell-models``, as the parser's
    make targets do; those targets have not been run at full size.
40. **The parser's fault check judges constraints, not timing.** Rows of the ``parser``
    pool are checked by a plan on the reduced parser's branch point and signoff's early
    constraint checks on the stitched database (tests/faults/plan_check.py). A fault
    that only moves slack, such as a port budget that stays within the specification's
    limits, passes both, and only the block test, which no fault row runs, would see it.
41. **Bars 2 and 4 missed on the full header parser's first run.** Five of the tool's
    own scan inputs at SS and three at TT miss shift hold (worst -79 ps), each above
    30 ps at the hold pass: the guard band is the packet buffer's 15 ps, and
    ``flow/guard_band.py`` calibrates only from inputs below twice the band, of which
    there were none. D pins miss shift hold in both variants under the 1 ns skew between
    the two trees, 41 in the tool variant against 6 in base at SS. Functional setup at
    SS is -2.40 ns against base's -1.81 ns, at the counters and the configuration read
    mux, and had fallen to -0.37 ns in the stitcher's own sessions after the tree,
    before any of its cells were on those paths. Neither loss has been traced to its
    cells; this was the first attempt (runs/header_parser.rst, section 5).
42. **Bar 4 missed on the reduced drop.** On the mended RTL (clean checkout of commit
    64b4afd, runs/packet_buffer_drop_small-tool.rst, section 7) functional hold of the
    seeded tool variant at SS is +26.18 ps against base's +26.50 ps at a zero noise
    band, at an ingress FIFO D pin behind `p0_in_data` with no stitcher cell; every
    other figure of bar 4 is no worse. The earlier run (section 5) was 0.3, 1.0 and
    0.5 ps below base at SS, TT and FF. Not traced further.
43. **The seed matches flops by name.** 138 of the reduced drop's flops gained a reset
    and changed their synthesis suffix, so the seed does not name them and the plan
    places them as new flops. The seeded plan took the compact partition (keeping
    every seeded flop cost 12.6% estimated wire), kept 514 of the seed's 894 flops on
    their chain and cost 4.2% routed scan path against the unseeded plan (run of
    commit 64b4afd; 547 and 2.1% in the earlier run). The comparison is
    measured on both variants' `5_route.odb`, and the unseeded variant is routed only.
44. **Old change lists carry the old runtime.** A change list holds the runtime that
    applies it, so a list written before drop mode accepted another top (release
    1.0.0's among them) still stops with SS-110 on the drop. The reduced drop's replays
    used lists rebuilt by the current stitcher. Most commands of the recheck and hold
    lists meet another driver on the drop (363 of 385 and 96 of 96 skipped on the
    reduced drop in the run of commit 64b4afd, 2,971 of 3,126 and 165 of 166 on the full
    one before the mends), so those replays show
    only that the lists are read and checked.
45. **Plan-input check by name and master.** `measure/plan_input.py` finds lockup
    latches by the DFT spec's latch masters and cells by the `scanstitch_` prefix, so a
    functional latch of a lockup master fails it and a renamed stitcher cell of another
    master passes. A scan input tied through a buffer counts as not tied. `plan` itself
    does not check its input for an earlier stitch (design review, finding 34).
46. **Drop trial settings.** The reduced drop's results ran at `-j2` with three threads
    a job, so up to six threads at once, with `RERUN_THREADS=2` and `ROUTE_SLOTS=1`,
    under which a variant waiting for the slot holds a make job. A run of
    `flow/tool_variant.py --until` rewrites `build/flow/BLOCK/tool.json` with its own
    stages only, and the drop's recheck and hold replays wait for the drop's whole tool
    variant rather than its tree and global-route stages. The seed's stage hash holds
    the seed file's resolved path, so a build folder elsewhere replans the drop.
47. **The SRAM band sets the parser's timing in both variants.** Nets that cross the
    band are detail-routed 2.7 to 3.9 times their span (a clock net of 289 um span is
    770 um long and extracts to 0.203 pF against 0.107 pF on global-route parasitics),
    so no estimate before routing shows their delay, and the scan inputs' hold slack
    falls by 168 ps at the 99th percentile at SS from the hold pass to extraction, so no
    guard band calibrates; the functional margin by the DFT spec's rule is 2.035 ns
    against the spec's 0.055 ns. Every routed tool variant of the parser misses bar 4
    on functional setup at SS (best -2.402 against base's -1.814 ns). The trace of
    runs/header_parser.rst, section 11, found why the tree step built another tree
    for the tool: the plan kept placement's mirroring of 7,652 cells, which the stock
    stitch's own placement undoes, so the tree clustered other clock pin positions and
    put weaker repeaters across the band. Attempt 1, the plan putting those cells back
    in row orientation (commit c3c8909), gives base's tree, and still misses: WNS
    -2.620 ns at SS before the eco stage (TNS -300 against -275 ns), now set by the
    `cfg_ready` port and by data nets across the band, whose cells the tree step's own
    placement puts elsewhere around the isolation buffers (1,199 cells moved around
    605 of them in the trace, one net 599 against 558 um). Attempt 1 itself added
    1,154 isolation buffers against 605, because the plan costs scan loads against the
    unstitched design timed mirrored while its own lists turn the cells. A few microns
    of placement move the worst slack by about 0.5 ns on this block, and the rerun
    shows no noise only because the flow is deterministic. Attempt 2 (commit b95fb99)
    times the unstitched reference with the cells turned as the plan's list turns them
    (specification, section 7.7), which brings the parser's plan to 594 isolation
    buffers. In its run (runs/header_parser.rst, section 13) functional setup at SS
    is -2.237 ns, on base's own worst path (``read_binary[1]`` to ``held_word[35]``,
    base -1.771 ns), whose data path is 0.59 ns slower than base's on the line FIFO's
    read-select fanout (101 against 53 fF on one buffer's net); TNS and the count of
    failing endpoints are better than base's, and FF is 1.9 ps worse. Attempt 3 (the
    plan's cells kept beside their drivers through the tree step, item 58, and scan
    loads kept off the read-select nets) holds the isolation buffers LOCKED through
    the tree step (commit 83dae18, section 14): the read paths into ``held_word`` then
    gain 0.76 to 1.18 ns over base's, and the worst slack at SS is -1.864 ns at
    ``cfg_rdata[0]`` from ``request_address[6]``, base's second-worst endpoint
    (-1.806 ns there), on a path with no stitcher cell. TT and FF are better than
    base's. That is the third attempt; bar 4 on the parser stays missed by 50 ps of
    WNS (TNS 7.5 ns, 4 endpoints) at SS. The worst endpoint, 58 ps below its own
    figure in base, was traced (runs/header_parser.rst, section 15): the same path in
    both variants, 131 ps slower in its data path, 120 ps of it at
    one NOR2 whose net spans 333 um and is routed three to four times that length,
    with 27 fF more extracted capacitance in the tool variant, and 79 ps better in its
    capture clock; no stitcher pin lies on it. On the mended RTL (section 17 of the
    same record) the tool variant misses bar 4 at every corner by functional setup
    (-2.862 against -2.313 ns at SS, 211 endpoints against 110), on the configuration
    read paths from ``request_address`` into ``cfg_rdata``, with no stitcher cell or scan
    pin on the ten worst paths of either variant; the routed hold pass timed -2.857 ns
    at SS before and after its edits, so the loss arises between the hold pass's
    global-route estimates (-0.466 ns) and the extraction after detailed routing, and it
    has not been traced further.
48. **Routed hold pass in a flow.** The eco stage (`recheck --hold-only --spef`,
    extraction, incremental route) has run inside the parser's tool variant in clean
    checkouts of commits d15d7e7, e2d38cf and 87e0ec6, the last with the back-site
    version that met bar 2 as a trial (runs/header_parser.rst, sections 8 and 10). In
    that run the pass left nothing open and saw every shift endpoint at +23 ps or more
    on its own extraction, and signoff found two `u_meta_fifo` D pins 22 ps under at
    SS, after the incremental route had changed the wire of 301 nets that the list did
    not touch (130 clock nets, design review, finding 40); nothing checks timing after
    that route, and the nets that cost those 58 ps have not been found. The pass times
    rewired nets on placement estimates, which cannot see a detour across the band, and
    back sites are sought 100 ps above the band for that reason (item 52).
    `flow/guard_band.py` still calibrates the global-route sessions against a signoff
    that includes the routed pass's cells. The stage took 24 to 63 minutes on the
    parser on a loaded machine, most of it in the incremental route and its antenna
    rounds. On the full drop it stopped (item 57); there the DFT spec's 15 and 30 ps
    bands, set from estimates to extraction, applied to extracted parasitics, made it
    add 80 cells to a layout that has no shift miss without them.
49. **The stage hash holds the thread count.** Each stage's hash includes the make
    settings, `NUM_CORES` among them, so a target run with another `FLOW_THREADS`
    than the build rebuilds the branch point and every variant. The parser's clean
    run met this in its replay targets (runs/header_parser.rst, section 7), and the
    full drop's run on the mended RTL met it once more in its margin record
    (runs/packet_buffer_drop-base.rst, section 4). `flow/stage.py` also takes no lock
    on a variant, so two makes in one checkout that reach the same stale stage run
    it side by side into the same folder, as happened there.
50. **Scan links routed across a pin's metal.** `measure/scan_wire.py` found no routed
    path from `u_core.comparing[1]` to the stock stitch's `chain7_scan_out_buffer` on the
    parser's base. Traced on base's layout rebuilt at commit 87e0ec6: the router joins
    the net's two wire pieces, from the flop and to the buffer, through the Metal1 shapes
    of the antenna diode `ANTENNA_15`'s pin on the same net, which the script did not
    count as metal. It now joins the route points on any one pin of the net by their
    Manhattan distance, finds that link's path and passes on base (routed scan path
    113,980 um with that link, against 113,134 um without it). On a pin whose metal bends,
    the Manhattan join is shorter than the metal, so such a path reads a little short.
51. **Smaller weaknesses of the second kit's tool changes.** A latch's tie cell can be
    placed 18.5 um and four rows from its latch. Nothing compares the DFT spec's
    `[tester]` table with the shift SDC's budgets. Set and reset pins are classified
    with test mode and scan enable alone, not with other case values of the shift SDC.
    The parser's synchronizers read as excluded by the DFT spec at the reduced block's
    branch point, since the IHP flow marks only the nets between their stages
    dont-touch. `plan` itself does not check its input for an earlier stitch.
52. **Back sites.** The hold pass seeks back sites (specification, section 7.6) for every
    endpoint that it reads, on shift-mode hold paths up to 100 ps above the guard band
    and at most 10,000 paths an endpoint. The 100 ps comes from one path of the full
    header parser that a rewired net's placement estimate moved by 27 ps, and is not
    derived. Each site takes cells of its own, so an endpoint behind a wide mux takes
    many (165 hold cells for 20 ``held_word`` D pins on the parser's trial). A launching
    cell is found by its register clock pin, so a macro output launches as a register
    does, and a path through a latch's transparent phase is cut at the latch. The
    functional rule judges a site by the worst path through its pin, which on the
    parser is the crossing from the rx domain, bounded by one core period; no unit test
    covers a site whose own path is near-critical at one corner only.
53. **The stock repair leaves the stitcher's nets alone.** Every session of the tool
    variant holds the nets of the stitcher's dont-touch cells dont-touch for the length
    of each repair (design review, finding 42), 4,630 nets on the full drop. A slew or
    capacitance fault on such a net is therefore not repaired by the flow, and only
    signoff's electrical checks judge it; the stitcher itself times these nets but does
    not check their slew. On the reduced packet buffer the change moved functional hold
    at SS 0.2 ps below base's (item 6).
54. **Full drop's tool variant: final database since commit b95fb99.** The run of
    runs/packet_buffer_drop-tool.rst, section 7, has one, signed off with bars 1 to 3
    met and bar 4 missed (status table), the seed's routed cost and the replay record
    (section 8), and it predates the isolation lock of commit 83dae18. On that layout
    every worse figure of bar 4 lies on a path whose nets carry no stitcher cell: the
    stock repair after global routing left the worst clock-gate enable at +0.4 ps on
    global-route parasitics, and extraction took it to -14.3 ps, while base's repair
    had rebuffered the same enable after the tree; the hold losses at TT and FF lie at
    divided-clock `credit` D pins that the stock hold repair buffered less than in base
    (section 8 of the same record). The isolation buffers of that plan stayed within
    5 um of their drivers through the tree step, so the lock is not expected to change
    these figures. In the earlier run of commit 87e0ec6 (section 6)
    the eco stage stopped (item 57); that layout before the eco stage, signed off as a
    trial, held bars 1, 2 and 3 and missed bar 4 by 2.9 and 8.7 ps of functional setup
    at TT and FF and 1.3 ps of hold at TT, so the eco stage cost functional setup at SS
    (+10.0 ps there, -14.3 ps after it).
55. **Antenna net left by the eco stage.** In the parser's clean runs of commits e2d38cf
    and 87e0ec6 the eco stage's incremental route ran its five antenna rounds and still
    left ``rx_data[2]`` on Metal3 at ``input2624/A`` (ratio 243.26 against 200), which
    signoff's antenna check fails and base passes. Since commit e084a9a the stage routes
    every net that the rounds leave over a ratio afresh from its guides and repairs once
    more with a 10% margin on the ratios (`flow/orfs/eco_antennas.tcl`). The reduced
    parser's block test sees the check pass on the routed tool variant and fail once
    the kit's partial ratios are cut to 0.001. In attempt 1 (runs/header_parser.rst,
    section 12) the rounds left ``u_rx_fifo.g_entry[11].value[35]`` over its ratio at
    the input of the hold cell ``scanstitch_grt_hold_54`` (Metal2 cumulative ratio 280
    against 200). Each of six rounds placed a diode whose diffusion (2.0 um2) would lift
    the limit above 3,200, so the router never joined the diode to the gate's Metal2
    piece. The stage stopped then, so that variant has no final database. Since commit
    b95fb99 a net left over a ratio is written to ``5_eco_antennas.log`` and warning
    FLW-0996, and the layout goes on to signoff, whose antenna check fails it. A remedy
    that joins the diode below the violating layer (a jumper, or a diode routed by
    hand) has not been written.
56. **Scan wire failure on the parser's tool variant.** ``measure/scan_wire.py`` found no
    routed path for one scan link of the tool variant (``u_core.hash_seed[3]`` to
    ``u_core.u_route_table.read_data[22]`` SCD) in the clean runs of commits e2d38cf and
    87e0ec6. In the second, the net's wire reaches the antenna diode ``ANTENNA_24``'s pin
    and leaves it on another of its rectangles, the case of item 50; the script of
    commit 3c6da1e finds the link and passes on that layout (runs/header_parser.rst,
    section 10). Inside ``make results-header_parser`` it traced every link of both
    variants in attempts 2 and 3 (sections 13 and 14).
57. **Eco stage on the full drop.** In the drop's tool variant (runs/packet_buffer_drop-tool.rst,
    section 6) the routed hold pass added 53 delay and 27 hold cells, and its
    incremental route stopped with DRT-1231: the scan-enable pin
    ``u_p0.u_egress_fifo.storage[16][3]`` SE, on a net that the list did not touch,
    had no access point. The stage's one retry destroyed that net's wire (``net701``,
    a branch of the scan-enable tree) and stopped again at two other flops' SE pins
    of other scan-enable branches (``net782``, ``net823``), so the drop's tool variant
    has no final database from the flow. Every pin of that layout has an access point
    after the eco list, and none of the three lies within 3 um of an added cell, so the
    cause inside the router is not known. The router stops at the first such pins it
    meets. With the wires of all three nets destroyed, the incremental route of that
    layout ran two iterations without DRT-1231 (a probe stopped for memory). Since
    commit b95fb99 the stage routes again with every pin named so far, up to four
    more times, and since commit b4c6510 it destroys the wires of every net on a pin
    of the same master and name as well (148 scan-enable nets on that layout). The
    drop's run at commit b95fb99 (runs/packet_buffer_drop-tool.rst, section 7) needed
    three retries, each naming one SE pin of another net, and then routed clean; the
    wider rule has not yet run at full size.

58. **The tree step moves the plan's cells.** The stock tree step legalizes every cell
    after inserting its buffers, and on the full parser it moved 154 of the 586 plan
    isolation buffers that a cell drives more than 30 um from their drivers (10,353 um in all, up to
    305 um), mostly in the line FIFO (runs/header_parser.rst, section 13). The plan had
    legalized all of them within 30 um. The driver-to-buffer hops then add about
    13,200 um of scan net, which missed bar 3 on scan nets (1.0555 of base) in attempt
    2, and the same wire loads the functional drivers that the buffers were meant to
    isolate. Since commit 83dae18 every list sets its isolation cells LOCKED, so that
    later legalization leaves them where the list put them (specification, section
    6.3); on the reduced parser no buffer then moves more than 30 um, against 10
    before, and the reduced packet buffer meets bar 4 (item 6). Its full-size run is
    attempt 3 at the parser's functional setup. On the full drop's run of commit
    b95fb99, without the lock, no isolation buffer lay more than 5 um from its driver
    after the tree step, so the lock changes nothing there.

59. **Section order by clock tree.** Since commit 1519dbe the group on the smallest
    clock tree ends each edge's part of a chain, so that it clocks no lockup latch
    (design review, finding 48), and since commit 87a3f62 only where that costs at most
    3% more estimated chain wire. The tree is judged by the chain elements on its root,
    not by the sinks of the clock net that a latch would load, so a latch can still
    land on a small gated net behind a large root (the reduced header parser keeps its
    latch on a gated net of 36 sinks, because moving it cost 14% of a chain's wire). On
    the full drop the rule moved the divided clock's flops to the end of chain 13, for
    1.3% less estimated wire there, and the tree builder then gave the divided clock
    base's tree (28 sinks, two leaf buffers), after which the stock repair after the
    tree fixed every hold endpoint to its margin with 39 buffers (with the latch it had
    ended with RSZ-0064 at the divided reset synchronizer, 17 buffers for 414
    endpoints). This is attempt 2 at bar 4 on the
    drop (runs/packet_buffer_drop-tool.rst, section 9): functional hold is now above
    base's at every corner, and bar 4 stays missed by functional setup at SS (-12.5
    against +8.7 ps) and FF (1.1 ps) and by one clock pin's slew.

60. **Test blocks' RTL mended after their layouts.** Four faults of the blocks' RTL were
    mended in commits 64b4afd and d216ddc. Both packet writers took the next word after
    a stored packet cut at the length limit as a new packet's first, so the tail of a
    long packet could leave on another queue or output, out of order with its head; a
    continuation flag now keeps the first word's destination (`long_dest` in both
    benches fails without it). The first release decoded each port's core-active flag
    from two state bits ahead of its synchronizer; it is now registered as in the drop.
    The header parser cleared its closing stage and its SRAM enables with asynchronously
    asserted resets while registers and macro pins outside those resets sampled them (an
    rx reset and a core reset); every reset of the parser now acts synchronously, every
    RESET_B is tied, and each reset pin must be held low for at least 60 ns
    (doc/header_parser.rst, section 7). The figures of section 3 come from layouts of
    the RTL before the mends unless a row names a later run. The mended RTL has been
    laid out as section 3 says. The full drop's base, rerun and seeded tool variant were
    laid out in one checkout, where its unseeded variant, replays and base measurements
    were not run.
61. **Reset crossing check.** `tests/rtl/reset_crossings.py` works on the elaborated
    RTL, not on the netlist, and structurally: it traces arithmetic cells and Liberty
    gates from every input to every output, so it can report a path that no value
    sensitizes; it compares reset sources without polarity and does not tell assertion
    from release; it finds synchronizers by their `_sync` names and does not check
    their two stages; and it leaves data crossing between clocks out of its scope.
    Its table of each top's files repeats the flow configurations. It fails the RTL
    before the mends on both sizes of the first release and the header parser, and
    passes every top now.
62. **The header parser exercises no reset bypass.** With every RESET_B tied, the
    reduced parser's block tests of the reset rule (design review, finding 31) meet
    only tied pins, so a reset held by case analysis through a mux or an OR gate is
    covered by the unit cases alone.
63. **rx_ready across a reset.** The parser's core side enters reset only once it sees
    the line side's own synchronizer of the pin low, so `rx_ready` is low on every
    `rx_clk` edge at which any part of the core side is in reset, and the bench's
    `reset_ready` test checks this on both pins and both sizes from the design's own
    reset nets (doc/header_parser.rst, sections 7.2 and 11). Signoff's bench may not
    read inside the design, so there `reset_ready` judges `rx_ready` against the pin
    model alone, and that form was not run on the RTL before the mend. The core now enters reset up to
    53.8 ns after a pin falls, and the minimum pin low time stays 60 ns because the
    line side waits to see the read side in reset before it raises `rx_ready` again.
    A pin must now also stay high for 60 ns between two resets (section 7.1): an event
    model of the reset network and an Icarus run with delays on the synchronizer inputs
    took a word with the core in reset after high gaps of 19.7 and 28.8 ns. The same
    model found that a pulse which reaches the line side and not the core leaves
    `rx_ready` low until the next reset that meets the rules, and that when `core_rst_n`
    falls within about 25 ns before `rx_rst_n` rises, the read side can leave reset for
    one core cycle between the two resets; in about one of 10,000 of those runs a
    metastable edge then let `rx_ready` rise for one line cycle while the core ran. The
    bench drives neither case. The 0.7 ns by which the read side enters reset ahead of
    its first use of a cleared write pointer (section 7.1) holds for a line period
    above 9.3 ns. No table write across a core reset is simulated, so Table 10's
    statement that an entry holds its old or its new value rests on the reset scheme
    and the reset check.
64. **Gate-level bench of the first release's final base netlist.** On the mended RTL,
    signoff's gate-level runs of base's final netlist from its first random start fail
    on the first packet of port 0 queue 0, at 58.5 to 8,350 ns (the bench prints
    picoseconds), on packet lengths that do not match. The cause was traced in a copy
    of signoff's build of the full block. It is the start-up word of the pending row:
    that start leaves port 0's egress register valid with `last` low, and the bench
    takes the word at 2.16 ns, before the first reset has acted, and adds it to the
    first real packet. With only that register's valid bit forced low at the start the
    same runs pass, and forcing every other flop, latch and SRAM bit to zero does not
    change the failure. The tool variant's start happens to leave `last` high, so its
    runs fail at 2.16 ns instead. A bench that drives, samples and judges no port until
    its reset sequence has ended, as the netlist drop's does, passed 18 runs of base's
    and the tool variant's final netlists from random and all-ones starts in that copy.
    The first release's bench is one of the block's frozen sources and keeps its start
    (packet buffer datasheet, section 11.3).

65. **Bar 4 on the reduced header parser.** On the reset handshake (commit 17e1f8d,
    runs/header_parser_small-tool.rst, section 4) the tool variant misses four figures
    at a zero noise band. Functional setup at typical and fast (+1.896 and +2.654 ns
    against +1.951 and +2.683) is set by `u_core.comparing_valid` into
    `u_core.u_route_table.address[*]`, a half-cycle path into the table request stage.
    In the tool's layout the core_clk input's wire buffer drives 168 fF against base's
    138 fF, so the launch clock arrives 60 ps later and the capture clock 44 ps later,
    and a NAND on the data path drives 68 fF against 57 fF (86 ps). Functional hold at
    typical and fast (+0.033 and +0.030 ns against +0.042 and +0.042) is set by
    `u_core.comparing[62]` into the gated bank `u_core.u_meta_fifo.g_entry[0]`, with no
    miss. No stitcher cell lies on either path. Functional setup at slow is far above
    base's (+0.542 against -0.913 ns, where base misses at one unbuffered net) and hold
    at slow too (+0.046 against +0.027). The four stay in the block test as strict
    expected failures. No fix was tried. The tool variant's signoff fails its clock
    check at the bank's register `g_entry[0].value[42]`, 0.511 ns past the core_clk port
    registers' mean at SS against base's 0.504 (limit 0.5), and at 208 ps of clock slew
    at TT against base's 248 (limit 150), and its electrical check at the 3 pins that
    base also has over the slew limit (2.669 against 2.749 ns). On the RTL before the handshake (CI run of
    commit cb74202) the misses were functional hold at slow and typical instead, at
    `u_core.comparing[70]`, traced to the launch flop's lighter Q net and two clock
    nets that the stitcher does not touch.

66. **Bar 4 on the full drop of the mended RTL.** The seeded tool variant misses 2 of 21
    figures at a zero noise band, functional setup WNS at TT (+57.16 against +57.30 ps)
    and FF (+92.96 against +93.49 ps), both at the output `p1_out_valid` from
    `u_p1.u_egress_stage.out_valid`. At FF the flop's clock arrives 2.3 ps later than in
    base through the same leaf buffer, and its lighter load gains 1.2 ps back, since the
    plan put an isolation buffer on the flop's scan branch. The loss thus lies in the
    clock tree's leaf, which the stitcher does not build. Functional hold is
    better than base's at every corner, where base misses at TT and FF, and area is 0.985
    of base. The `p1_clk` port skew at SS is 65.5 ps (33 registers over) against base's
    62.9 ps (3 over), with a limit of 62.5. The eco stage's incremental route stopped on
    DRT-1231 once more and routed clean on its second try (item 57). No fix was tried
    (runs/packet_buffer_drop-tool.rst, section 10).

67. **Bars 2 and 4 on the full header parser with the reset handshake.** In its run of
    commit 17e1f8d (runs/header_parser.rst, section 18) every scan input of the tool
    variant has positive shift hold, but the functional output `rx_ready` has
    -0.0005 ns of hold in the shift mode at FF, from
    `u_rx_fifo.u_read_pointer_sync.data_out[4]`, where base has +0.051 ns. The routed
    hold pass times scan inputs and scan-out hops alone, so it does not see a functional
    output in the shift mode, and bar 2 is missed by 0.5 ps at a port that is on no
    chain. One functional hold miss of 0.2 ps at FF (`u_core.request_address[0]` SCD)
    is left where base has 13. Bar 4 is missed by functional setup at TT and FF on the
    table request stage's half-cycle paths, where the launching `request_address[5]`
    stays `sg13g2_sdfrbpq_1` that base's repair upsized, and by setup TNS and misses at
    SS, while setup WNS at SS is 0.228 ns better than base's. None of these was traced
    further or fixed. The tool variant also has one fanout of 9 at
    `u_rx_fifo.read_binary[0]` against the limit of 8, which base does not have.

## 5 Release notes

### 1.0.0

The first release of `scanstitch` (`bin/scanstitch --version` prints `scanstitch 1.0.0`).
It is judged on the full packet buffer by run 12 (commit 69f3f3e), whose figures are in
section 3. Bars 1, 2 and 3 are met there. Bar 4 is not met at the zero noise band after
three routed attempts (runs 8, 11 and 12), and stays open with its best figures and
cause (section 4, items 1 and 2): functional setup, area, DRC and violation counts are
no worse than base's, functional hold is better at FF and up to 7.9 ps lower (still
positive) at SS and TT, and clock slew at TT is 82.9 ps at 8 pins against base's
70.4 ps at 4. `make results` rebuilds every full-block figure of section 3 from
committed files. Run in run 12's checkout at commit 2323abf after the run, with `-j3`,
it found every stage current, repeated base's and the rerun's signoff (item 28 of
section 4), measured the tool variant and recorded again, and wrote the generated files
of runs/ that are committed. It exits with an error while bar 4's comparison
(measure/nothing_worse.py) fails. From a clean checkout of commit 73ed598 with an empty
build folder, `make -j3 results` rebuilt the rerun and the tool variant byte for byte
but lost base's routing to the memory limit. From a clean checkout of commit 6fb5db6
with an empty build folder, `make -j2 results` rebuilt every full-block figure of
section 3 but the stitcher's run time, each generated file of runs/ equal to the
committed one, after two fixes to
the order of make targets (runs/packet_buffer-tool.rst, section 10). The release's code
and make targets are those of commit 7a5ccd8, which adds the stage driver's
detailed-routing slots (section 4, item 31) to the code of the rebuild. The slots
change no stage's hash.

| Area | In this release |
|---|---|
| Commands | `plan` after detailed placement, `recheck` after the tree and its repair, `recheck --hold-only` after global-route repair, `verify` on extracted parasitics, `replay` of a change list on a fresh database or after a netlist drop |
| Chains | a fixed number of chains balanced to one flop across clock domains and edges, lockup latches where a chain crosses trees or edges, ordered by placement, seeded from an earlier SCANDEF |
| Timing | both modes at every corner of the DFT spec, in a session per corner, with the timer's own propagated clocks after the tree; hold fixed by post-tree reordering and then by delay cells on scan-only branches, against a guard band of its own for links from scan-in ports, and scan inputs held at the block's other endpoints' worst functional hold in the hold pass |
| Functional slack | a near-critical band of 45 ps above the worst functional slack at each corner, in which scan loads are isolated and no delay cell loads a net |
| Outputs | SCANDEF with reorderable sections, a Tcl change list that names instances, pins and masters and only the nets it creates, and a JSON and text report |
| Flow | a stage driver that redoes a stage only when its inputs' content changes, the stock flow's repair after the tree and after global routing in one scene per corner, and signoff runs that are repeated only when their inputs change |
| Documents | specification, user guide with a worked example on the reduced block, design review, run records |

Changes since the last full-size run before this release (run 8, commit 434be03):
the flow's repair times each corner in a scene of its own (design review, finding 25);
the DFT spec and the stitcher time the typical corner (finding 26); the functional rule
protects a near-critical band (finding 22); change lists name no net of another run
(finding 23); post-tree reordering predicts links from the timer's figures (finding 24)
and retries without the sections that cost setup (finding 27); placement-estimated
sessions read the SDC after the tree flag and the estimate; signoff runs are repeated
only when their inputs change. Since run 11 (commit fca9d10): links from scan-in ports
take a guard band of their own (finding 29); the hold pass holds scan inputs at the
block's other endpoints' worst functional hold (finding 30); a clock source's scan
branch is isolated at plan and kept in place by reordering (finding 28).
