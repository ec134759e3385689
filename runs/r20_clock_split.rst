==========================================
Run r20: clock tree for revision B's slews
==========================================

Revision B keeps revision A's clock tree and allows 90 ps at every pin. In
run r18, 13 of its 19 pins above 90 ps at SS were clock buffer inputs on
the trunk, the register root, the ring root and
``clknet_5_1__leaf_clk_regs``. This run tried tree changes at the global
route stage, each from r18's detailed placement with the clock tree, post-
tree repair and global route stages, and read the global route estimate.
Since run r17 the trunk rule's width is known to earn no credit at
extraction, so every trial used a rule of double spacing alone, and the
estimate is read without the width. On r18's own global route that
estimate was pessimistic by 10 to 20 ps against the routed tree. The
trials ran in scratch folders with four threads. The last one is the tree
of commit e2a5a29, which was taken to routing in a clean checkout and
stopped there.

Trials
======

The trials are given in the following table. The slowest clock input and
the sink arrivals are the global route estimate at SS.

====== ============================================== =============== ============ ============
Trial  Change                                         Slowest inputs  Sinks, max   Setup, hold
                                                      (ps)            mean (ps)    (ps)
====== ============================================== =============== ============ ============
r18    as run r18                                     trunk 119.4,    349.9,       --
                                                      5_1_leaf 115.3  301.3
C      BUFx24 repeater halfway on the trunk           root 105.5,     355.5,       +5.3, +4.9
                                                      ring root 99.9  308.5
H      C, with tree buffers at most 50 um apart       ring root 100.8, 359.7,      +5.2, +5.0
                                                      root 95.1       321.0
I      C, a BUFx24 that misses 60 ps split in two,    trunk far 257.2 447.5,       +4.0, +5.0
       copies at the centres of their halves                          362.9
K      I, copies halfway to their halves, ring        trunk 90.8,     383.3,       +5.0, +5.0
       repeater, repeaters placed for their slews     others <= 68.3  316.7
r20    K, repeater placement weighted, gates tapped   gated leaf      384.8,       +21.3, +5.0
       again (commit e2a5a29)                         100.1, trunk    316.1
                                                      83.2
M      r20, clock gates also on the trunk's far net   trunk 102.6,    380.3,       +11.0, +5.1
                                                      far 101.0       319.9
====== ============================================== =============== ============ ============

The splits (trials I to r20) cleared every upper net but the trunk, and
the ring root went from 99.9 to under 52 ps. They cost insertion delay
in two ways. The repeater adds a stage to every sink (mean 301.3 to about
316 ps). Splitting the root of a gated tree hangs two BUFx24 on the clock
gate's output, 60 um apart, and the right normalizer's gate (ICGx3) then
took 59 ps, so its 1,964 registers came last::

   clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)                          171.7
   u_right_normalizer.u_clock_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)    230.8
   clkbuf_0_u_right_normalizer.g_lane[0].u_lane.clk_split3/Y         271.9
   ...
   u_right_normalizer.pack_row_id[4]$_DFF_P_/CLK                     384.8

On r18's tree the estimate read 349.9 ps for 329.5 ps routed, so 384.8 ps
would have routed near 365 ps, above the 350 ps cap. The route of r20 was
stopped, and the tree was set back to r18's (commit 29151ba). Trial M
tapped the normalizers' gates from the trunk's far net, one stage earlier,
which moved the slowest sink to a staging gate and slowed the trunk to
102.6 ps.

What was not run: routing and sign-off of any of these trees. A tree that
meets both the cap and B's 90 ps needs the gated roots left whole and the
trunk repeater placed for the routed wire, and is still open.
