===========================================
Base and rerun of the full netlist drop
===========================================

1 Runs
======

The full drop (``packet_buffer_drop``, doc/packet_buffer.rst, section 11) was built
in a clean checkout of commit d61f8d8 with an empty build folder by ``make -j2
record-packet_buffer_drop signoff-packet_buffer_drop-rerun
tester-hold-packet_buffer_drop-base tester-hold-packet_buffer_drop-rerun
FLOW_THREADS=3 RERUN_THREADS=3 SIGNOFF_CORES=3``, beside the header parser's clean run
(runs/header_parser.rst, section 7). It ran from 08:20 to 11:12 UTC. The stages are
given in Table 1.

.. table:: Table 1. Stages of the drop, wall time at three threads

   ============ ============== ============== ============
   Stage        Base, s        Rerun, s       Peak memory
   ============ ============== ============== ============
   synth        97 (shared)                   0.8 GB
   floorplan    55 (shared)                   1.0 GB
   place        117 (shared)                  1.2 GB
   stitch       19             19             0.8 GB
   cts          753            753            1.9 GB
   route        7,184          7,775          16.3 GB
   final        141            133            2.8 GB
   ============ ============== ============== ============

2 Figures
=========

The rerun's signoff figures equal base's, so the noise band is zero, as on the first
release. The drop's base is compared with the first release's base (release 1.0.0,
runs/baseline.rst) in Table 2. The drop carries the tester hold budget in its flow
constraints, the clock transition limit in the tree step and the sign-off derate, so
its base differs from the first release's in constraints as well as in RTL.

.. table:: Table 2. Base of the drop against the first release's base

   ============================== ========================== ==========================
   Figure                         First release base         Drop base
   ============================== ========================== ==========================
   Cells, Yosys                   46,727                     47,786
   Cells, placed                  52,477                     54,415
   Functional setup SS / TT / FF  +2.2 / +65.6 / +102.0 ps   +8.7 / +83.8 / +120.0 ps
   Functional hold SS / TT / FF   +33.5 / +20.2 / +8.2 ps    +27.2 / +22.2 / +3.4 ps
   Shift setup SS                 +789.4 ps                  +813.6 ps
   Shift hold SS / TT / FF        +18.9 / +1.5 / -4.1 ps     +32.2 / +22.2 / +3.4 ps
   Clock slew, TT                 70.4 ps (4 pins)           70.5 ps (1 pin)
   Cell area                      7,055.7 um2                7,350.4 um2
   Power                          35.8 mW                    39.0 mW
   Router and deck DRC            0, 0                       0, 0
   ============================== ========================== ==========================

The first release's shift hold miss at FF (the configuration inputs' tester hold budget,
which its flow constraints did not carry) is gone. ``make
tester-hold-packet_buffer_drop-base`` found 7,398 endpoints behind tester inputs, none
below zero (worst +42.4, +24.1 and +8.9 ps at SS, TT and FF, from ``cfg_data[7]``), and
6 inputs with no hold check, as on the reduced drop. The rerun gives the same. The RTL
fixes show in signoff: crossings and gate-level simulation pass, where the first
release has pending rows for both. Signoff ends FAIL on the clock slew of one register
clock pin (``u_core.u_memory.desc_ram_read``, 70.5 ps at TT against 60), now listed in
signoff/pending like the first release's.

3 Rebuild at five threads
=========================

Base was built once more in a clean checkout of commit d15d7e7 with an empty build
folder, at the default of five threads a stage, beside the header parser's runs. Its
signoff figures, written by ``flow/run_figures.py``, equal those of
runs/packet_buffer_drop-base.figures.json in every timing and layout figure, so the
thread count changed neither routing nor timing here. The rerun was not repeated.

4 Mended RTL, commit 8b6768d
============================

The split-packet mend of the drop's writer (commit 64b4afd) and the flow fixes of
commits 89a1974 (macro columns) and 376c426 (stock chains of at most 574 flops)
change the drop's sources, so its branch point, base and rerun were built again in the
checkout of the full packet buffer's run on the mended RTL (runs/packet_buffer-tool.rst,
section 11) at five threads for base and four for the rerun. The branch point and both
tree stages were built at commit 7b39b08, and the routing and final stages at commit
8b6768d, which changes documents and records only. Detailed routing took 4,346 s for
base and 4,409 s for the rerun, at 16.7 and 16.3 GB, beside the tool variant's route.
The rerun's routed netlist, DEF and database equal base's byte for byte, and so do all
signoff figures, so the noise band stays zero.

Table 3 compares base with the base of section 1.

.. table:: Table 3. Base of the drop before and after the mend

   ============================== ========================== ==========================
   Figure                         Before (commit 87e0ec6)    Mended RTL
   ============================== ========================== ==========================
   Cells, Yosys / placed          47,786 / 54,415            47,888 / 54,619
   Functional setup SS / TT / FF  +8.7 / +83.8 / +120.0 ps   -4.6 / +57.3 / +93.5 ps
   Functional hold SS / TT / FF   +27.2 / +22.2 / +3.4 ps    +11.2 / -0.9 / -6.7 ps
   Shift setup SS                 +813.6 ps                  +797.8 ps
   Shift hold SS / TT / FF        +32.2 / +22.2 / +3.4 ps    +21.9 / +18.0 / +10.2 ps
   Clock slew, TT                 70.5 ps (1 pin)            45.8 ps (none over 60)
   Cell area                      7,350.4 um2                7,365.5 um2
   Power                          39.0 mW                    38.8 mW
   Router and deck DRC            0, 0                       0, 0
   ============================== ========================== ==========================

Functional setup at SS is set by an output port (``p1_out_valid``, 4.6 ps over its
budget); the worst register path has +22.0 ps. Functional hold misses at one pacer
credit D pin (``u_core.g_pace[0].u_pacer.credit[7]`` from ``u_core.spent[0][3]``) by
0.9 ps at TT and 6.7 ps at FF, 2 endpoints in all, and 3 of 1,328 ``p1_clk`` port
registers lie 62.9 ps from the mean arrival at SS against 62.5. Each of these stock
baseline misses has a row in signoff/pending, and the clock slew rows went, since no
clock pin is over its limit now. Base's first signoff run, before those rows, ended
FAIL; the second, after them, OPEN, and the rerun's OPEN. Shift timing has no miss.
``flow/tester_hold.py`` found 7,398 endpoints behind tester inputs on base and on the
rerun, none below zero (worst +42.2, +29.4 and +10.2 ps at SS, TT and FF), and 6
inputs with no hold check. ``flow/functional_margin.py`` gives a margin of 0.055 ns
(0.025 ns before), above the DFT spec's 0.045 ns.

The margin record was first started as ``make record-packet_buffer_drop-margin
FLOW_THREADS=3``, a thread count other than the build's, while the rerun's signoff
make was starting in the same checkout. Both makes found the branch point stale and
rebuilt it side by side, at three and five threads, into the same folder, and the
first went on to base's stitch and tree stages, where it was stopped. Base's stitched
placement, SCANDEF and tree-stage outputs were overwritten, and its stage stamps from
the tree on were lost. Its routed and final files and both signoff runs were not
touched. The restitched placement and SCANDEF equal the rerun's byte for byte, so the
branch point came out the same. The margin, the tester hold of the rerun and the tool
variant's records were then run by their make recipes by hand, outside make, so that
base is not routed again.

5 Not run
=========

The drop's measurements of base (``measure-packet_buffer_drop-base``), which fail on
the stock stitch's own faults, were not run on the mended RTL. A make target that
depends on base's flow would now rebuild base from its tree stage.
