==========================================
Tool variant of the reduced packet buffer
==========================================

1 Run
=====

The block test (``tests/block``) was run by ``.ci/run`` from a clean checkout of
commit 346a683 with an empty home folder, on the shared machine while two full-size
runs were routing beside it. Base and tool variants were built side by side at five
threads each. Table 1 gives the wall time of each step.

.. table:: Table 1. Step times

   ============================ ========= ============================ =========
   Step                         Seconds   Step                         Seconds
   ============================ ========= ============================ =========
   branch point                 200       tool plan                    43
   base stitch                  9         tool tree                    100
   base tree                    132       tool recheck                 86
   base routing                 1,104     tool global route            202
   base finish                  62        tool hold pass               63
   trace of chains              11        tool detailed route          847
   shift simulation             52        tool finish                  58
   lockup check                 11        capture equivalence          24
   scan wire, each variant      20        signoff timing               76
   ============================ ========= ============================ =========

2 Figures
=========

The bar figures of the tool variant are given in Table 2, against base where the bar
compares the two.

.. table:: Table 2. Bars on the reduced block

   ================================ ======================= ======================
   Figure                           Tool                    Base
   ================================ ======================= ======================
   chains, flops                    222 to 223              22 to 614
   chains against the SCANDEF       match                   match
   shift simulation                 every chain passes      chain 3 fails
   routed scan path, um             2,473.1                 2,642.1
   routed scan nets, um             4,478.5                 4,713.1
   shift setup worst, ns (SS)       +0.850                  +0.838
   shift hold worst, ns (SS/TT/FF)  -0.069/-0.059/-0.056    +0.016/+0.008/+0.002
   functional setup worst, ns (SS)  -0.023                  +0.049
   functional hold worst, ns (FF)   +0.010                  +0.011
   ================================ ======================= ======================

The shift hold misses are 30 endpoints that are not scan inputs: synchronizer first
stages and SRAM write data from the ingress FIFO, which capture while the chains
shift. The tool variant's repair SDC keeps the stock repair off every path between
shift clocks, so nothing repairs them. No scan input misses. The functional setup
loss at SS has not been traced to its cause, and without a rerun of base there is no
noise band to judge it in.
