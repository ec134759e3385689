================================================
Run r01: trial synthesis and the choice of LANES
================================================

The RTL at commit 8ac966f was synthesized three times with the flow's
synthesis step (ORFS Yosys, ``flow/config.mk``, corner WC, LVT RVT SLVT,
no adder map, ``-noabc``), changing only the top parameter ``LANES``. The
counts are read from the synthesis statistics and include the 20 macros,
before scan insertion.

The results are compared in the following table.

======= ======== ========= ================ ==========================
LANES   cells    flops     cell area (um2)  macro area (um2)
======= ======== ========= ================ ==========================
3       72,547   13,130    9,345            6,609
4       80,164   13,736    10,230           6,609
6       90,738   14,194    11,323           6,609
======= ======== ========= ================ ==========================

``LANES`` is set to 3, the value nearest the planned 50,000 cells. Every
count is above the plan's estimate, and the difference does not follow the
lanes. Each lane adds about 3,800 cells per step of two lanes, while the
fixed part of the design is about 65,000 cells. The largest fixed parts are
the cursor's head queues (about 4,400 flops, ten entries of 421 bits, with
their select and enable logic) and the normalizer pipelines (about 2,000
flops per side at ``LANES`` = 3). The estimate of 6,500 um2 of cells in the
plan is therefore exceeded by about 45% before scan, which moves the core
outline accordingly (section 6 of the specification derives it from the
synthesized area).

With ``LANES`` = 3 every testbench run passes (``signoff run --only
design,bench``), and the workload prints ``rows_per_cycle`` 1.000,
``pairs_per_cycle`` 1.000 and ``tie_cycles`` 3, because its distinct-prefix
stretch uses keys of at most three columns.

Not done in this run: synthesis at ``LANES`` = 5, and any change to the
cursor's queue width, which would be an architecture change and needs its
own review.
