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

4 Not run
=========

The drop's tool variant beyond its routed hold pass's input, with its signoff and the
bars, has not been run (runs/packet_buffer_drop-tool.rst). ``make -j2
results-packet_buffer_drop`` runs all of it; on the reduced drop it is recorded in
runs/packet_buffer_drop_small-tool.rst.
