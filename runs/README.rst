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
===== ========================= ============ ====== ===== ====== ======== ===== ============== =====================

Areas of r01 include the 6,609 um2 of macros. The r03 rows ran on the
LANES 3 netlist at the commit that adds the scan enable tree; the area
after repair includes macros, taps, scan flops and repair buffers. Overflow
and DRC need global and detailed routing, which no run has reached yet.

The picture ``layout_placed.png`` shows the repaired placement of r03 (cell
and macro outlines only), made by ``scripts/layout_picture.py``.
