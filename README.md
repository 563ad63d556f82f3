# dereham-dft

`scanstitch` is a placement-aware scan stitcher for OpenROAD databases, written in
Python and Tcl. It runs after placement, puts the flops of a block on a fixed number
of balanced chains across clock domains and edges, inserts lockup latches where a
chain crosses trees, times the shift mode at every corner, reorders inside its own
SCANDEF's sections after clock-tree synthesis, and writes a SCANDEF and a replayable
Tcl change list. Its interfaces are defined in the specification (doc/specification.rst).

The project proves the tool on test blocks that it writes itself. The first is a
two-port packet buffer in ASAP7 (doc/packet_buffer.rst).

## 1 Layout

| Folder | Contents |
|---|---|
| scanstitch/ | the stitcher: Python decision logic, Tcl for OpenROAD sessions |
| bin/scanstitch | command wrapper for a checkout |
| measure/ | bar measurement scripts, independent of the stitcher |
| flow/ | block flows on OpenROAD-flow-scripts: stage driver, scan replacement, stock stitch, tool variant |
| tests/cases/ | the project's own test inputs: the packet buffer, the tiny block, unit cases |
| tests/ | pytest suites: unit, core, measure, smoke, block, planted faults |
| signoff/ | sign-off configurations and limits of the blocks |
| doc/ | specification, design review, block specification |
| runs/ | records of full-size runs: figures, report excerpts, placement pictures |

## 2 Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs every pytest suite: the stitcher's unit tests, the measurement scripts' tests,
the packet buffer's smoke bench on both sizes, the planted faults, and the reduced
packet buffer through the stock flow and the tool variant to a routed layout, judged
by the measurement scripts and signoff.

The stitcher itself is run as `bin/scanstitch COMMAND --spec DFT.toml --db IN.odb --out DIR`
(commands `plan`, `recheck`, `verify`, `replay`; section 2 of the specification).

Full-size runs are outside CI:

| Target | Result |
|---|---|
| `make flow-packet_buffer-place` | the branch point: synthesis, floorplan, scan replacement, placement |
| `make flow-full` | base and rerun variants, each with signoff |
| `make flow-packet_buffer-tool` | the tool variant from the branch point |
| `make signoff-packet_buffer-tool` | signoff of the tool variant |

build/ may be a link to a folder elsewhere. Every stage is redone when the content of
its inputs changes, so one command rebuilds every result from committed files.

## 3 Status

Figures come from the runs recorded in runs/ (runs/baseline.rst for the stock flow,
runs/packet_buffer-tool.rst and runs/packet_buffer_small-tool.rst for the stitcher),
made with the flow and stitcher of commit 346a683. The first release is judged on the
full packet buffer. Its state is given below.

| Item | State |
|---|---|
| Specification and review table | written (doc/specification.rst, doc/design_review.rst); three review findings still open |
| Packet buffer RTL, smoke test | 35,700 cells by Yosys, 47,600 placed, 12 SRAMs, 7,243 scan flops in 6 clock and edge groups; bench passes all eight tests on both sizes |
| Stock flow and baseline | branch point frozen (runs/packet_buffer.sources.txt); base routed and signed off (runs/baseline.rst): functional setup +16 ps and hold +4 ps worst, shift hold -24 ps at FF on 16 input paths, no DRC; rerun not finished, so no noise band yet |
| Bar measurement scripts | written and unit-tested (measure/); run on both bases |
| Stitcher | plan, recheck, hold pass, verify and replay written and unit-tested; runs end to end on the reduced block in CI |
| Bar 1, full block | 16 chains of 452 or 453 match the SCANDEF, pass the lockup check, and capture logic is proved equal to the unstitched netlist (runs/packet_buffer-tool.rst, section 3); the shift simulation had not finished at this commit |
| Bar 2, full block | not met: shift setup +0.771 ns worst; shift hold misses at 28 (SS), 32 (TT) and 142 (FF) endpoints, worst -0.085 ns at SS on a synchronizer's first stage; whether any scan input is among them was not read out |
| Bar 3, full block | met: routed scan path 17,485 um against base 20,749 (0.843), scan nets 31,553 um against 35,124 (0.898) |
| Bar 4, full block | area met (OpenROAD design area 11,191 um2 against 11,304); functional setup +7 ps at SS against base +16, hold +7 ps at FF against +4; DRC not run on the tool variant; no noise band, so not judged |
| Tool run time, full block | plan 132 s, recheck 331 s, hold pass 112 s (under 10 minutes, against the 15-minute aim) |
| Planted faults in CI | six rows, all caught |

On the reduced block (4 chains, 890 scan flops), a CI run from a clean checkout
(runs/packet_buffer_small-tool.rst) gave the figures below for the tool variant
against base, both routed from the same branch point and judged by the measurement
scripts and signoff.

| Bar | Reduced block | Verdict |
|---|---|---|
| 1 chains and SCANDEF | 4 chains of 222 or 223 match the SCANDEF, shift a pattern end to end, lockups pass the structural check, capture logic proved equal | met |
| 2 shift timing | setup +0.850 ns worst (SS); hold -0.069 ns (SS), -0.059 (TT), -0.056 (FF) at 30 endpoints that are not scan inputs | not met |
| 3 scan wire | path 2,473 um against 2,642 (0.936); nets 4,479 um against 4,713 (0.950) | met |
| 4 nothing worse | functional setup -0.023 ns at SS against base +0.049; no noise band measured | not judged |

The stitcher's own figures on the full block (16 chains of 452 or 453 flops, four
lockup latches, zero shift violations at placement) are in runs/packet_buffer-tool.rst.
Of the four bars on the full block, bar 3 is met; the others are only partly measured,
so none of them is claimed.

## 4 Known issues

Each entry says what was seen and why it stands.

1. **Full-size bars partly measured.** The tool variant of the full packet buffer
   reached its final database in its fifth run (runs/packet_buffer-tool.rst). Chains,
   lockups, capture equivalence, scan wire and signoff timing were measured on it; the
   shift simulation and signoff's layout and deck checks had not finished or were not
   run at this commit. Its shift hold misses as on the reduced block (item 15), at up to
   142 endpoints at the fast corner.
2. **No noise band.** The rerun of the stock flow was stopped twice while the branch
   point was rebuilt, so bar 4 has no band to be judged in.
3. **Stock stitch misses the inverter-behind-clock edge.** execute_dft_plan counts the
   port 1 flops behind the clock inverter as rising and interleaves them with rising
   flops, so base chain 11 (full) and chain 3 (reduced) do not shift. Base still serves
   as the wire reference, since that is what the stock flow gives.
4. **Base misses shift hold at the typical and fast corners** on 16 input-to-D paths
   (cfg_data into the rate registers, -24 ps worst), which the stock repair never sees.
   Two attempts to bring them into repair were reverted (runs/baseline.rst, section 5).
5. **Recheck adds many delay cells.** On the full block after the tree, 2,656 of 7,247
   scan inputs lie below the 15 ps guard band but only 227 below zero, and recheck adds
   2,738 delay cells (160 um2, about 1.5% of the block's cell area). Reordering clears
   few of them, because its hold model is coarse. The guard band has not been
   calibrated from a routed run yet (specification, section 8.2).
6. **Seeded plans may cost wire.** Keeping every seeded flop on its old chain cost 6 to
   8% more estimated wire on synthetic drops, so a seed is dropped when keeping it costs
   more than 3%. No real netlist drop has been run.
7. **Asynchronous set and reset pins** are excluded whenever they sit on a net, since
   the Python side does not see case analysis. This will exclude too much on a kit whose
   scan flops have asynchronous resets.
8. **Ordering uses flop centres**, not the scan pin positions, and sections over 1,000
   flops are ordered in clusters of 800 with no pass across cluster boundaries.
9. **Packet buffer RTL.** The gate-level bench fails from an all-ones start on both the
   synthesized and the final netlist, so some state is not reset. One crossing (each
   port's core-active flag) is decoded from two register bits ahead of its synchronizer.
   The design files still give 1 ns targets against the frozen 1.5 ns and 1.25 ns
   periods. Each is listed in signoff/pending. The core moves at most one word every four
   core cycles per port, below the port rate. The 4-cycle reset delay that keeps ports
   from accepting during a core reset holds only for port periods up to 5/3 of the core
   period.
10. **Packet buffer size.** 35,700 cells by Yosys and 47,600 after placement, against the
    estimate of about 45,000; nothing was padded or cut.
11. **Shift simulation is zero-delay**, so it cannot show a wrong latch phase or a hold
    race; those rest on the lockup check and signoff timing.
12. **Capture equivalence needs matching instance names** between the two netlists; a
    renamed or cloned register fails the proof rather than passing silently.
13. **signoff's own equiv check was not tried** against the stitched netlist; the
    project's capture_equiv script (yosys and abc) stands in.
14. **Header parser** (second release) is not started. The change-list runtime's lockup
    insertion assumes a latch with one clock and one data pin, which IHP's latch with a
    reset pin does not have.
15. **Shift hold on the reduced block (bar 2) misses** at 30 endpoints that are not scan
    inputs: synchronizer first stages and SRAM write data, worst -0.069 ns. The tool
    variant's repair SDC keeps the stock repair off every path between shift clocks, so
    nobody repairs them. A version that excluded only the scan flops' data pins passed
    all ten block tests on the reduced block, but its 7,243-pin exception stalled
    post-tree repair on the full block for over half an hour (runs/packet_buffer-tool.rst).
    The test stays in as a strict expected failure.
16. **CI takes about 45 minutes**, against the 20-minute aim. Detailed routing of the
    reduced block is about 10 minutes a variant at 72% utilization.
17. **Unit tests of the stitcher's timing modules** (fixes, recheck) are few: the
    functional rule of a recheck edit (review finding 13) has no test yet.
