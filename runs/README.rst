===============
Nueces-MJU runs
===============

Each run that decided something is listed in the following table, with a
record of its own. Slack is worst setup (WNS), total negative setup (TNS)
and worst hold, at SS for setup and FF for hold, in ps. A dash means that
the run did not measure the figure.

===== ========================= ============ ====== ===== ====== ======== ===== ============== =====================
Run   Stage reached             Commit       WNS    TNS   Hold   Overflow DRC   Area (um2)     Record
===== ========================= ============ ====== ===== ====== ======== ===== ============== =====================
r01   synthesis, LANES 3/4/6    8ac966f      --     --    --     --       --    15,954 (L3)    r01_trial_synthesis
r02   RTL testbench, mutants    494e90d      --     --    --     --       --    --             r02_function
r03   placement, before fix     d5526d5      -228   -563  --     --       --    11,435 cells   r03_placement
r03   placement, repaired       d5526d5      +98    0     -12    --       --    17,953         r03_placement
r04   detailed placement        9a98acb      +50.6  0     --     --       --    18,079         r04_detail
r05   clock tree, tree 1        f70c129      --     --    -157.5 --       --    --             r05_clock_tree
r05   clock tree, tree 4        f70c129      +40.6  0     -25.9  --       --    18,716         r05_clock_tree
r06   route and full sign-off   b7d72c4      +35.7  0     -51.5  0        1     18,611         r06_first_signoff
r07   repair stage, sign-off    508ef4e      +26.1  0     -18.3  --       1     18,661         r07_eco
r08   clock tree, variants      45a8a84      +25.6  0     -38.8  --       --    --             r08_clock_tree
r09   hold repair, trial        45a8a84      +37.3  --    +5.0   --       --    --             r09_hold
r10   transition swaps, trial   45a8a84      +26.1  --    -21.0  --       --    --             r10_transition
r11   FIFO gap                  45a8a84      --     --    --     --       --    --             r11_router
r12   grid and IR drop          45a8a84      +11.7  0     +5.0   0        --    --             r12_ir_drop
r13   route (clean, cut off)    45a8a84      +26.5  0     -5.1   0        12    --             r13_clean_run
r14   full run and sign-off     7f25459+     +24.8  0     -2.8   0        0     18,489         r14_signoff
r15   full run and sign-off     35deb11+     +27.0  0     +7.3   0        0     18,598         r15_signoff
r16   repair stage, sign-off    3fd904f      +25.4  0     +7.3   0        0     18,598         r16_signoff
r17   route, clock trials       7593e64      +15.2  0     +5.1   0        0     --             r17_clock_layers
r18   full run and sign-off     e0e6aa1      +10.5  0     +0.6   0        0     18,570         r18_signoff
r19   repair stage, sign-off    9d6f4cb      +10.5  0     -0.7   0        0     18,570         r19_hold_copies
r20   clock tree, trials        e2a5a29      +21.3  --    +5.0   0        --    --             r20_clock_split
r21   repair stage, sign-off    c751d21      +10.5  0     +6.6   0        0     18,570         r21_signoff
r22   clean run and sign-off    7e34a26      +10.5  0     +6.6   0        0     18,570         r22_clean_signoff
r23   clock tree, trials        9c3e881      +5.5   0     +5.1   0        --    --             r23_clock_copies
r24   clean run, release        b3942c3      +20.8  0     +5.8   0        0     18,559         r24_release_signoff
r25   two builds to global      e44724c,     +5.5   0     +5.1   0        --    --             r25_repeatability
      route, repeatability      0e6ceeb
r26   clean run, release 1.0.1  0e6ceeb      +20.5  0     +5.8   0        0     18,566         r26_release_signoff
r27   1 GHz grade, G0 tree      0e6ceeb+     +5.7   0     +4.8   0        --    19,324 cells   r27_fast_first
r27   1 GHz grade, G2 tree      cb6aff0      -40.5  -163  +4.3   0        --    19,282 cells   r27_fast_first
r28   1 GHz grade, G3 tree      664705a      +5.0   0     +5.0   0        --    19,352 cells   r28_fast_signoff
r28   1 GHz grade, route        c80c00b      +1.9   --    -29.6  0        0     --             r28_fast_signoff
r28   1 GHz grade, sign-off     c80c00b      -23.9  -952  +6.6   0        0     19,369         r28_fast_signoff
r29   1 GHz grade, G4 tree      c294ca8      +6.1   0     +5.0   0        --    19,306 cells   r29_fast_signoff
r29   1 GHz grade, route        c294ca8      +7.1   --    -13.9  0        0     --             r29_fast_signoff
r29   1 GHz grade, sign-off     c294ca8      +11.3  0     +8.4   0        0     19,278         r29_fast_signoff
r30   A and B, to global route  d3698a5      +5.5   0     +5.1   0        --    --             r30_release_ab
r30   A, sign-off               d3698a5      +20.5  0     +5.8   0        0     18,566         r30_release_ab
r30   B, sign-off               d3698a5      +21.0  0     +1.4   0        0     18,646         r30_release_ab
r31   1 GHz grade, clean, grt   d3698a5      +6.1   0     +5.0   0        --    19,306 cells   r31_fast_clean
r32   A, repaired RTL, grt      4998400      +7.7   0     +5.1   0        --    --             r32_handshake_repair
r32   A, repaired RTL, sign-off 4998400      +5.5   0     +4.8   0        0     18,630         r32_handshake_repair
r33   A, grt                    b1dad78      +9.2   0     +5.1   0        --    --             r33_release_1_0_2
r33   A, repair stage           b1dad78      -7.2   --    +5.7   --       0     --             r33_release_1_0_2
r33   A, swap stage             1ebf8da      +14.3  0     +5.7   --       0     --             r33_release_1_0_2
r33   A, sign-off               1ebf8da      +14.3  0     +5.6   0        0     18,631         r33_release_1_0_2
r33   B, sign-off               1ebf8da      +42.6  0     +5.1   0        0     18,704         r33_release_1_0_2
r34   RTL benches, fault        e744821      --     --    --     --       --    --             r34_reset_sweep
===== ========================= ============ ====== ===== ====== ======== ===== ============== =====================

Areas of r01 include the 6,609 um2 of macros. The r03 rows ran on the
LANES 3 netlist at the commit that adds the scan enable tree; the area
after repair includes macros, taps, scan flops and repair buffers. The r05
rows rest on placement parasitics (hold before repair for tree 1, after
repair for tree 4). The r06 and r07 figures are the sign-off command's, on
extracted parasitics: setup at SS in the functional mode, hold as the worst
of every mode and corner, DRC as the router's markers,
area as cells plus macros.

Rows r08 to r12 are the trials behind the fixes of one closure round, each
with its own record. Their slack figures come from the flow's own sessions:
r08 after the clock tree stage on placement parasitics (before hold
repair), r09 from the repair stage's steps before its reroute on the routed
database of r07, r10 from the transition swaps on the final database of
r07, and r12 from the global route stage with the new grid. The r13 figures were read on the routed database before the repair
stage, whose run a machine restart ended, and its area was not read.
The r14 figures are the sign-off command's (setup at SS, hold worst of
every mode and corner, DRC as the router's markers; the deck found two),
area as cells plus macros. The r15 and r16 figures are read the same way
(the deck found no marker). Run r16 reused r15's stages up to detailed
routing, whose inputs were unchanged. The r17 slack figures come from its
global route stage, and its DRC figure from the router. Run r18 reused
r17's stages up to the post-tree repair, and its figures are the sign-off
command's, read as for r15.

The r25 figures come from the global route stage of both builds, which
were equal. The r26 figures are the sign-off command's, read as for r15.
The r27 rows come from the grade's global route stage on its own
estimate, with the area as cells alone. The G0 row ran on commit 0e6ceeb
with the grade's configuration added and revision A's tree, before commit
cb6aff0 gave the grade its cursor branch.

The picture ``layout_placed.png`` shows the repaired placement of r03 (cell
and macro outlines only), and ``layout_routed.png`` the final database of
revision A in r33 with its macros, clock wires and M8/M9 straps, both made by
``scripts/layout_picture.py``. ``ir_vss.png`` is the VSS drop map of r15,
made by ``scripts/ir_map.py``. ``layout_fast.png`` is the final database of the 1 GHz
grade in r29, drawn the same way, and ``layout_r32.png`` revision A's
final database of r32.

``signoff.csv`` holds the main figures of the full sign-off runs, as
written by ``signoff run signoff/mju.toml --record`` (revision A) and
``signoff run signoff/mju_b.toml --record`` (revision B), both from r33,
and by ``signoff run signoff/mju_fast.toml --record`` (the 1 GHz grade)
from r29.

Run r19 reused r18's stages up to detailed routing, and run r21 r19's,
both by content. Run r22 built every stage from an empty build folder. The
r20 and r23 figures come from the global route stage of their last trial
(setup and hold as that stage reports them, with the width credit).
Run r24 built every stage from an empty build folder, and its figures are
the sign-off command's for revision A, read as for r15.

The r27 rows and r28's first row are the global route stage's own figures
at its end. r28's second row is read by the repair stage on the routed
database with extracted parasitics, before its repairs, in the flow's
view, where the scan enable is left free so that shift paths take hold
repair, and its marker count is the detailed router's. Its third row is
the sign-off command's, read as for r24, with area as cells plus macros.
The r29 rows are read as r28's. The flow chose the port budgets'
reference register before any parasitics in r27 and r28, so their setup
figures before sign-off are against another register than sign-off's
(run r29's record). r29's are against sign-off's. The first r30 row is revision A's global route
stage, whose database equals release 1.0.1's (run r30's record); its
other rows are the sign-off command's, read as for r24. The r31 row is
the grade's global route stage, whose database equals r29's. The r32 rows
are revision A from the repaired RTL, read as r30's. Its sign-off failed
the die-area goal only (run r32's record). The r33 rows read as r32's,
except the repair stage's, whose setup figure comes from
``scripts/paths_report.tcl`` on extracted parasitics at SS and whose hold
is the stage's own, and the swap stage's, which are the stage's own on
extracted parasitics.
