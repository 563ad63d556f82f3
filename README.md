# dereham-dft

`scanstitch` is a placement-aware scan stitcher for OpenROAD databases, written in
Python and Tcl. It runs after placement, puts the flops of a block on a fixed number
of balanced chains across clock domains and edges, inserts lockup latches where a
chain crosses trees, times the shift mode at every corner, reorders inside its own
SCANDEF's sections after clock-tree synthesis, and writes a SCANDEF and a replayable
Tcl change list. Its interfaces are defined in the specification (doc/specification.rst),
and a block owner's guide to running it in a flow is doc/user_guide.rst.

The project proves the tool on test blocks that it writes itself. The first is a
two-port packet buffer in ASAP7 (doc/packet_buffer.rst).

## 1 Layout

| Folder | Contents |
|---|---|
| scanstitch/ | the stitcher: Python decision logic, Tcl for OpenROAD sessions |
| bin/scanstitch | command wrapper for a checkout |
| measure/ | bar measurement scripts and the replay comparison, independent of the stitcher |
| flow/ | block flows on OpenROAD-flow-scripts: stage driver, scan replacement, stock stitch, tool variant |
| tests/cases/ | the project's own test inputs: the packet buffer, the tiny block, unit cases |
| tests/ | pytest suites: unit, core, measure, smoke, block, planted faults |
| signoff/ | sign-off configurations and limits of the blocks |
| doc/ | specification, design review, user guide, block specification |
| runs/ | records of full-size runs: figures, report excerpts, placement pictures |

## 2 Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs every pytest suite: the stitcher's unit tests, the measurement scripts' tests,
the packet buffer's smoke bench on both sizes, the planted faults, and the reduced
packet buffer through the stock flow and the tool variant to a routed layout, judged
by the measurement scripts and signoff.

The stitcher itself is run as `bin/scanstitch COMMAND --spec DFT.toml --db IN.odb --out DIR`
(commands `plan`, `recheck`, `verify`, `replay`; section 2 of the specification). The
user guide's worked example runs each command on the reduced block
(runs/user_guide_trial.rst records a run of it).

Full-size runs are outside CI:

| Target | Result |
|---|---|
| `make flow-packet_buffer-place` | the branch point: synthesis, floorplan, scan replacement, placement |
| `make flow-full` | base and rerun variants, each with signoff |
| `make flow-packet_buffer-tool` | the tool variant from the branch point |
| `make signoff-packet_buffer-tool` | signoff of the tool variant |
| `make measure-packet_buffer-tool` | the bar measurements of the tool variant against base |
| `make record-packet_buffer-tool` | the tool variant's figures, bar 4 and the guard band in runs/ |
| `make replay-packet_buffer-plan` | the plan's change list replayed on the branch point and compared with the stitched database |
| `make results` | every result above, from committed files |

build/ may be a link to a folder elsewhere. Every stage is redone when the content of
its inputs changes, so one command rebuilds every result from committed files.

## 3 Status

The full-block figures below come from run 8 of the tool variant
(runs/packet_buffer-tool.rst, section 4), made from a clean checkout of commit 434be03,
against base and its rerun (runs/baseline.rst). The stitcher then changed once, in
commit 01476a5, which loads routed parasitics before the SDC in its timing sessions.
That change was tried on run 8's global-route database but has not been through a
full routed run. The functional slack rule (specification, section 7.7) changed after
it and has been run on the tiny block and in plan on the reduced block only. The
reduced-block figures come from a CI run on a clean checkout of commit 01476a5
(runs/packet_buffer_small-tool.rst), before that rule. The post-tree reordering changed after both and was measured on run 8's tree
database alone (runs/packet_buffer-reorder.rst). The first release is judged on the
full packet buffer. Its state is given below.

| Item | State |
|---|---|
| Specification and review table | written (doc/specification.rst, doc/design_review.rst); findings 7 (netlist drop), 17, 18, 21 and 24 still open in part |
| Packet buffer RTL, smoke test | 35,700 cells by Yosys, 47,600 placed, 12 SRAMs, 7,243 scan flops in 6 clock and edge groups; bench passes all eight tests on both sizes |
| Stock flow and baseline | branch point frozen (runs/packet_buffer.sources.txt); base and rerun routed and signed off; the rerun is identical to base, so the noise band is zero |
| Bar measurement scripts | written and unit-tested (measure/), bar 4 included; run on both bases and both tool variants |
| Stitcher | plan, recheck, hold pass, verify and replay written and unit-tested; runs end to end on both blocks |
| Bar 1, full block | met: 16 chains of 452 or 453 match the SCANDEF, every chain shifts in simulation, lockup check passes, capture logic proved equal to the unstitched netlist |
| Bar 2, full block | not met: shift setup +0.774 ns; shift hold misses by up to 10 ps at 3 (SS), 5 (TT) and 20 (FF) endpoints, all on paths from ports (base misses at 0, 7 and 16); the fix is in commit 01476a5, not yet routed |
| Bar 3, full block | met: routed scan path 17,044 um against 20,749 (0.822), scan nets 31,023 um against 35,124 (0.883) |
| Bar 4, full block | not met at a zero noise band: functional setup at SS +8.3 ps against +16.3 ps, two other figures 0.1 and 0.2 ps worse; DRC 0, no functional violation, cell area 0.989 of base |
| Tool run time, full block | plan 118 s, recheck 252 s, hold pass 224 s with two corners (under 10 minutes, against the 15-minute aim); the typical corner now adds a third session to each timing round |
| Planted faults in CI | six rows, all caught |

On the reduced block (4 chains, 890 scan flops) the tool variant gave the figures below
against base, both routed from the same branch point and judged by the measurement
scripts and signoff.

| Bar | Reduced block | Verdict |
|---|---|---|
| 1 chains and SCANDEF | 4 chains of 222 or 223 match the SCANDEF, shift a pattern end to end, lockups pass the structural check, capture logic proved equal | met |
| 2 shift timing | setup +0.852 ns; hold +0.031 (SS), +0.019 (TT), +0.010 ns (FF) | met |
| 3 scan wire | path 2,498 um against 2,642 (0.946); nets 4,506 um against 4,713 (0.956) | met |
| 4 nothing worse | functional setup -0.135 ns at SS against base +0.049; hold about 1 ps below base at TT and FF; grid and electrical pass (DRC, LVS and area 0.997 of base in the run of cf734a1) | not met |

## 4 Known issues

Each entry says what was seen and why it stands.

1. **Bar 2 missed on the full block at port paths.** Run 8 misses shift hold by up to
   10 ps at 3, 5 and 20 endpoints (SS, TT, FF), every one from a port: configuration
   inputs into the rate and quantum registers and two scan-in links. The stitcher's
   sessions read the SDC before the global-route parasitics, so the port budgets'
   reference register was chosen without wire delay and the hold pass saw those paths
   above the guard band. Commit 01476a5 fixes the order; on run 8's global-route
   database the hold pass then adds 78 hold cells and leaves nothing open. No routed
   run has confirmed it yet.
2. **Bar 4 missed on the full block.** At a zero noise band, functional setup at SS is
   +8.3 ps against base's +16.3 ps, on the output path from the port 0 egress stage's
   out_valid flop, whose scan load cost it about 16 ps at plan. Run 8's stitcher
   isolated a scan branch only when the cost left the endpoint below ``margin_ns``,
   which the DFT spec left at zero. The rule now protects a band 45 ps above the worst
   functional slack of each corner, a margin measured from base's placement and
   extraction (specification, sections 7.7 and 8.3), and keeps delay cells off the nets
   in it. It has been run on the unit cases, on the tiny block and in plan on the
   reduced block, all with three corners (runs/functional_margin.rst), not on the full
   block: neither plan nor a routed run. An earlier plan run with an absolute margin of
   0.1 ns isolated four more branches (both ports' out_valid flops and two egress words)
   and lifted the plan-time functional WNS at the slow corner from +30 to +40 ps,
   against +46 ps unstitched. The DFT spec now carries the margin and a typical corner,
   which the stage driver leaves out of base's stamps. Functional hold at SS is 0.1 ps
   worse at a scan input (u_core.g_queue[11].u_state.deficit[6] SI, +22.8 against +22.9
   ps at another scan input in base), a scan link timed in the functional mode, which
   the rule does not judge. Setup at TT is 0.2 ps worse at p1_out_valid
   (runs/packet_buffer-tool.endpoints.txt).
3. **Scan enable and clock slew worse than base.** Signoff's electrical checks fail on
   both variants. The tool variant's scan enable tree reaches 0.78 ns at 142 pins
   (base 0.50 ns at 69), and its core tree 87 ps at 8 clock pins at TT (base 74 ps at 5).
   The cause has not been traced.
4. **Guard band not settled.** Run 5 calibrated it at 10 ps, so it stays at 15 ps. On
   run 8 the largest governed drop is 21.5 ps, on scan-in links misjudged through the
   fault of item 1, and 9.4 ps without them (runs/packet_buffer-tool.rst, section 5).
5. **Bar 4 missed on the reduced block.** Functional setup at SS is -0.135 ns at four
   endpoints against base's +0.049, and functional hold is about 1 ps below base's at
   TT and FF (still positive). The setup loss comes from the flow's global-route
   repair, not from the stitcher: its hold repair puts 23 buffers on the core-clock to
   divided-clock paths into the pacers' credit registers, whose hold misses its
   multi-corner session inflates with the divided clock's latency. Base's repair put 5
   there. The three comparisons stay in the block test as strict expected failures
   (runs/packet_buffer_small-tool.rst). The flow's own fix would change base too, so it
   waits for a rebuild of both variants.
6. **Zero noise band.** The rerun of the full block gave base's layout byte for byte
   (runs/baseline.rst, section 8), so bar 4 allows no loss at all, and a few tenths of
   a picosecond of hold slack count as worse.
7. **Stock stitch misses the inverter-behind-clock edge.** execute_dft_plan counts the
   port 1 flops behind the clock inverter as rising and interleaves them with rising
   flops, so base chain 11 (full) and chain 3 (reduced) do not shift. Base still serves
   as the wire reference, since that is what the stock flow gives.
8. **Base misses shift hold at the typical and fast corners** on 16 configuration
   input paths (-24 ps worst), which the stock repair never sees, because the flow SDC
   times those inputs against core_clk only. Two attempts to bring them into repair
   were reverted (runs/baseline.rst, section 5). The tool variant's hold pass fixes such
   endpoints itself.
9. **Recheck still adds many delay cells.** After the tree, 2,648 of the 7,247 scan
   inputs of the full block lie below the 15 ps guard band (217 below zero). Reordering
   now predicts each link from the timer's own figures at every corner and tries every
   floating section, and on run 8's tree database it leaves 2,148 below the guard band,
   so recheck adds 2,168 delay cells against 2,672 without it, for 2.9% more estimated
   scan wire (runs/packet_buffer-reorder.rst). Run 8's recheck, with the old model,
   cleared 13 and added 2,659. Of the links still short, 642 join flops on one leaf
   buffer and have no skew to trade, and the rest cross leaves where the 3% wire bound
   stops the search. A looser bound clears more by the model (1,051 links at 25%) but
   was not timed. Recheck takes 2 to 3.5 minutes longer, and the change has not been
   through a routed run.
10. **Endpoint fixes judged on global-route parasitics.** The hold pass's cells ahead of
    non-scan endpoints are kept only when they cost neither the endpoint nor its driver
    more than 1 ps within 45 ps of the worst functional slack, on global-route
    parasitics, with detailed routing and extraction still to come. The margin was
    measured from placement to extraction, a larger step than the hold pass's. An
    endpoint that a further cell would push into that band is left short of the guard
    band and listed as open (design review, finding 18). Not run on a routed block.
11. **Change lists name the flow's instances.** A change list names no net that it
    did not create (design review, finding 23), and each of the reduced block's three
    lists replays strictly on its rebuilt database and on a copy with every net renamed,
    with the connectivity of the stitcher's own run. A list still names instances that
    it did not create, the drivers of endpoint fixes and the tie cells of scan-out ports
    among them, so it replays only where those cells keep their names. At full size only
    run 8's plan list was replayed, which predates the new format, on the branch point.
    The comparison found no difference over 7,263 scan inputs, 50,001 instances (23
    added) and 173,657 pins, and four when two of the list's links had swapped drivers.
    No list in the new format and no recheck or hold-pass list has been replayed at full
    size.
12. **Placement-estimated sessions read the SDC before parasitics.** Port budgets at
    the clocks' mean arrival choose their reference register when the SDC is read. The
    hold pass and verify load their routed parasitics first, but plan and recheck
    estimate theirs after the SDC, since the estimate needs the clocks for the clock
    nets' wire RC, so their port paths can be off by a few picoseconds (item 1).
13. **The stock repair's setup guard is weak.** With the shift mode in the tool
    variant's repair constraints, as in base's, its hold fixes on shift paths can spend
    functional setup down to zero, and further while setup is already failing. Item 5 is
    a case of it. The stitcher's own cells keep out of the near-critical band, but the
    flow's repair is unchanged.
14. **A scan load of one pin stays.** Isolation buffers are now withdrawn alone where
    they cost setup or gain nothing, and delay cells move beside a near-critical driver
    or behind a buffer before a link is given up. What no arrangement removes is the
    input pin that every scan link puts on its driver, and the report lists it under
    ``functional_cost``. At plan on the reduced block the out_valid flop of port 0 loses
    5.5 ps at SS against the unstitched design behind its buffer (8.0 ps without), and
    on the tiny block the worst endpoint 6.5 ps. The stock stitch carries a pin there
    too. The isolating cell is the DFT spec's first buffer (BUFx2, 0.52 fF); with
    HB1xp67 (0.30 fF) in its place the reduced block's loss was 3.3 ps, but the tool does
    not yet choose the cell by input capacitance and the drive a link needs.
15. **Seeded plans may cost wire.** Keeping every seeded flop on its old chain cost 6 to
    8% more estimated wire on synthetic drops, so a seed is dropped when keeping it costs
    more than 3%. No real netlist drop has been run.
16. **Asynchronous set and reset pins** are excluded whenever they sit on a net, since
    the Python side does not see case analysis. This will exclude too much on a kit whose
    scan flops have asynchronous resets.
17. **Ordering uses flop centres**, not the scan pin positions, and sections over 1,000
    flops are ordered in clusters of 800 with no pass across cluster boundaries.
18. **Packet buffer RTL.** The gate-level bench fails from an all-ones start on both the
    synthesized and the final netlist, so some state is not reset. One crossing (each
    port's core-active flag) is decoded from two register bits ahead of its synchronizer.
    Both are listed in signoff/pending. The core moves at most one word every four core
    cycles per port, below the port rate. The 4-cycle reset delay that keeps ports from
    accepting during a core reset holds only for port periods up to 5/3 of the core
    period. The design files and the bench now use the frozen periods, with the port
    clocks at 1.253 and 1.259 ns so that their phase drifts against the 1.5 ns core.
    On the reduced block's tool variant signoff's period targets, workload power
    (5.8 mW) and IR drop (0.38%) then pass, so their pending rows were dropped for both
    sizes. The full block's power and IR drop have not been run at these periods.
19. **Packet buffer size.** 35,700 cells by Yosys and 47,600 after placement, against the
    estimate of about 45,000; nothing was padded or cut.
20. **Shift simulation is zero-delay**, so it cannot show a wrong latch phase or a hold
    race; those rest on the lockup check and signoff timing.
21. **Capture equivalence needs matching instance names** between the two netlists; a
    renamed or cloned register fails the proof rather than passing silently.
22. **signoff's own equiv check was not tried** against the stitched netlist; the
    project's capture_equiv script (yosys and abc) stands in.
23. **Header parser** (second release) is not started. The change-list runtime's lockup
    insertion assumes a latch with one clock and one data pin, which IHP's latch with a
    reset pin does not have.
24. **CI takes about 25 to 45 minutes**, against the 20-minute aim, most of it the
    reduced block's detailed routing, about 10 minutes a variant at 72% utilization.
