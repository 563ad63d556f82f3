==========================================
Header parser: branch point, base and tool
==========================================

1 Runs
======

The header parser (doc/header_parser.rst) was taken through the stock flow on the ORFS
ihp-sg13g2 platform at full size and at its reduced size, and the stitcher's variant
was run once at full size from the same branch point. These runs were made in working
trees while the flow was written, not from a clean checkout of one commit, so they
decide the flow and the tool's settings but do not yet stand as the block's record.
The branch point was built from the RTL, constraints and flow settings of
commit 2c88d49 (runs/header_parser.sources.txt lists their hashes), and rebuilt once
more in a second working tree, where it came out equal byte for byte. The tool
variant ran with the stitcher of commit 20a8df8, before the run-time changes of
commit 20b6b65.

2 Branch point
==============

The branch point's figures are given in Table 1 against the estimates of the
requirements. Nothing was padded or cut.

.. table:: Table 1. Size of the full header parser

   ============================ ============ ===========
   Figure                       Estimate     Branch point
   ============================ ============ ===========
   Cells, Yosys                 about 24,000 17,452
   Cells, placed                             21,353
   Cells, final (base)                       23,881
   Flops                        about 3,500  3,474
   Scan flops                                3,440
   Synchronizer flops                        34
   Utilization at the floorplan about 65%    66%
   Core                                      1,063.7 x 740.9 um
   ============================ ============ ===========

The stock stitch (execute_dft_plan) sees two groups, core_clk with 2,277 flops and
rx_clk with 1,163, because it counts the 86 flops behind ``u_core_clk_inv`` as rising.
The smallest ``max_length`` that gives the DFT spec's 8 chains, 456, gives chains of
456, 456, 456, 456 and 453 on the core tree and 388, 388 and 387 on the rx tree.

3 Base and rerun
================

Base ran at four threads and its rerun at two, side by side, in 93 minutes with the
branch point. The rerun's routed netlist, DEF and database equal base's byte for byte,
so the noise band is zero, as on the packet buffer. Signoff's figures of base are
given in Table 2 (the rerun's are the same).

.. table:: Table 2. Signoff of base, full header parser

   ======================== ================ ================ ================
   Figure                   slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
   ======================== ================ ================ ================
   Functional setup WNS     -1.814 ns (489)  +1.222 ns        +2.259 ns
   Functional hold WNS      -0.052 ns (5)    -0.032 ns (3)    -0.034 ns (3)
   Shift setup WNS          +5.371 ns        +7.277 ns        +8.318 ns
   Shift hold WNS           -0.447 ns (9)    -0.336 ns (10)   -0.255 ns (16)
   ======================== ================ ================ ================

Router and deck DRC are clean, power is 16.2 mW and clock slew at TT 118.6 ps. Base
fails functional setup, shift hold, reset recovery (-0.391 ns at 13 counter resets),
port skew and three electrical limits, each listed with its cause in signoff/pending.
The setup and shift hold misses have one root. Under scan_clk the core tree reaches
``u_core.u_extract.held_word`` about 1 ns after the rx tree reaches the line FIFO,
because the tree builder balances each clock root alone. The flow constraints leave
scan_en free, so post-route repair fixed those scan_clk hold paths into the word
register's D pins with four ``sg13g2_dlygate4sd3_1`` after the FIFO's read mux, which
lies on the core's own path from ``read_binary`` and cost it 1.8 ns at SS. Signoff's
shift mode still times those D pins and finds them 0.45 ns short.

Two earlier attempts decided the floorplan and placement settings. With placement
driven by wire length alone, post-tree repair started at -5.0 ns of setup at SS and
stopped at -0.6 ns after 670 iterations; timing-driven placement, once the
synchronizers' dont-touch moved from the flops to the nets between their stages,
started it at -1.46 ns and met setup there. A core of aspect ratio 0.8 overflowed
global routing at the corners of the SRAM band (96 overflows); 0.7 with a Metal2
adjustment of 0.55 routed.

4 Reduced size
==============

The reduced parser (973 scan flops, one SRAM) went from RTL to GDS in 9.3 minutes at two
threads (routing 469 s), and its signoff took 7.6 minutes on two cores. Its base misses
functional hold by 18 ps at one scan input of the metadata FIFO, and port skew and clock
slew at two pins of that FIFO's gated registers; an earlier run at another Metal2
adjustment had passed slack, so its figures move by tens of picoseconds with the
router's inputs.
