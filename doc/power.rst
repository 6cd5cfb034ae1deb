.. ===========================================================================
.. power.rst : power and static IR drop of both levels
.. ===========================================================================

==============================
Macaw-SRS power and IR drop
==============================

1. Design
=========

The power of the block is drawn by the eight tiles, the 16 banks and the
spine's own cells. The collector gates each tile's clock, and each bank's
clock is gated by its own enable inside ``srs_bank``, so a tile or a bank
draws clock power only in the cycles that use it. Every gate is forced on
while ``rst_n`` is asserted.

Power and static IR drop are judged by the ``power`` and ``ir`` checks of
``signoff`` at the SS corner (0.63 V, 100 C). The activity of every pin comes
from the workload run of the testbench on the final netlist, without cell
delays, so glitches are not counted. At the top, each tile counts with the
power of the tile's own run. The tile's grid is fed at its M6 supply pins,
and the top's at the bump feed points on M9.

The top's figures below come from the routed top of run r07 (commit
3afe0aa, runs/r07_top_route.rst), before its first whole sign-off run. The
first whole sign-off run (r08, runs/r08_signoff_first.rst) read 98.108 mW for
the top over the whole run and 1.935% of drop on VSS, and the run of r09
(runs/r09_top_signoff.rst) 98.244 mW, 1.797% on VDD and 1.922% on VSS, with
2.56% and 2.71% for both levels added at 1.25 times full load. The run of
r10 (runs/r10_top_keep_registers.rst), with 557 more registers kept apart,
read 99.20 mW and 1.744% of drop, and 2.49% for both levels added. In the r07
database 92
clock-line buffers carry the name of the net that they drive, which Verilator
and the timer's SPEF reader do not accept, so for these runs they were
renamed in a copy of the database. No connection was changed.

2. Workload
===========

Activity is taken from the run ``+test=workload`` of tb/srs_tb.sv. It loads
one swath of 1,024 x 48 random pixels (six block rows) at the power-up
defaults, with E = 3 and the default offset table, and checks every residual
against the model. The tile's activity is that of tile 0 (``dut.u_tile0``) in
the same run.

.. table:: Workload windows

   ==============  =====================  ===========  ==================================
   Window          Time                   clk cycles   Content
   ==============  =====================  ===========  ==================================
   whole run       0 to 24,363.6 ns       24,363       fill of the first block rows,
                                                       search, drain
   steady          7,736 to 20,722 ns     12,986       search at 2.52 pixels per cycle
   ==============  =====================  ===========  ==================================

The steady window is the throughput window that the run prints as
``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``. It is full load in
the sense of the requirement, with every tile searching a random image, and
every tile's clock runs in every cycle of it. The whole run averages in the
fill and the drain, in which the tiles are mostly gated off, and reads about
20% below full load at both levels. The sign-off configurations count the
whole run at present, because their ``[power]`` tables set no window.

.. table:: Runs that give the figures

   ===================  ========  ==========================================  ============
   Run                  Level     Command                                     Window
   ===================  ========  ==========================================  ============
   tile sign-off (r05)  srs_tile  ``signoff run signoff/srs_tile.toml``       whole run
   tile, steady         srs_tile  the same, ``--only power,ir``, with         steady
                                  ``from_ns`` and ``to_ns`` on the FIGURE
                                  lines
   top, whole run       srs_top   the top's configuration on the first        whole run
                                  routed top, ``--only power,ir``, with the
                                  bank addition of section 3.1
   top, steady          srs_top   the same, with the steady window and each   steady
                                  tile at the steady tile figure
   ===================  ========  ==========================================  ============

3. Bank model
=============

3.1 Liberty and the estimates
-----------------------------

The kit's ``fakeram_256x64`` Liberty has a typical view only (0.7 V). It
charges 1.345 pJ on each edge of the bank's clock pin, which is 2.69 pJ for
every enabled cycle, and 128.9 uW of leakage. A bank clocked in every cycle
would read 2.82 mW, and a stopped one 0.129 mW. The switching power of the
bank's read-data nets is charged to the bank as well. The requirement
estimates 3 mW for a bank enabled and 0.2 mW for one deselected. For a bank
enabled in a fraction f of the cycles the estimate is

    P_estimate = 3 mW x f + 0.2 mW x (1 - f)

The difference between the estimate and the Liberty power is added to every
bank by the top's sign-off configuration:

.. code-block:: toml

   [power]
   macro_mw.fakeram_256x64 = 0.10

Every figure that includes bank power therefore rests on the typical-only
Liberty and on the requirement's estimates, and is an estimate.

3.2 Enable counts
-----------------

Each bank's enabled cycles are counted from the toggles of its clock pin in
the workload's activity. They include the cycles of the power-up reset, in
which the gates are forced on. With the default offsets at E = 3, group g
reads words 8g-2 to 8g+10, so banks 11 to 13 are not read in even groups and
banks 3 to 5 not in odd groups. These six banks are enabled least. The
per-bank figures of the first routed top over the whole run are given below.

.. table:: Banks over the whole run (top, whole run)

   ====  ==============  ========  ===========  ===========  ==========
   Bank  Enabled cycles  Fraction  Liberty mW   Estimate mW  Added mW
   ====  ==============  ========  ===========  ===========  ==========
   0     12,681          52.05%    1.570        1.657        0.088
   1     12,633          51.85%    1.550        1.652        0.102
   2     10,617          43.58%    1.312        1.420        0.108
   3     9,273           38.06%    1.156        1.266        0.110
   4     9,273           38.06%    1.156        1.266        0.110
   5     9,273           38.06%    1.156        1.266        0.110
   6     11,577          47.52%    1.418        1.531        0.112
   7     13,113          53.82%    1.624        1.707        0.083
   8     13,497          55.40%    1.667        1.751        0.084
   9     13,113          53.82%    1.611        1.707        0.096
   10    10,809          44.37%    1.331        1.442        0.112
   11    9,273           38.06%    1.156        1.266        0.110
   12    9,273           38.06%    1.158        1.266        0.108
   13    9,273           38.06%    1.160        1.266        0.105
   14    11,289          46.34%    1.408        1.497        0.090
   15    12,537          51.46%    1.583        1.641        0.058
   ====  ==============  ========  ===========  ===========  ==========

The means over the 16 banks are given below for both windows.

.. table:: Bank means (top)

   ==========  ==============  ========  ===========  ===========  ==========
   Window      Enabled cycles  Fraction  Liberty mW   Estimate mW  Added mW
   ==========  ==============  ========  ===========  ===========  ==========
   whole run   11,094          45.5%     1.376        1.475        0.099
   steady      7,288           56.1%     1.671        1.771        0.101
   ==========  ==============  ========  ===========  ===========  ==========

The steady fraction is near the 57% that the specification gives for full
load at E = 4 (section 3.2), and the same count at E = 3 gives 57.1%. ``macro_mw`` is one value for every instance, so the
mean of the 16 differences is taken, rounded to 0.10 mW. The banks' total
then equals the estimate summed over all banks (23.60 mW over the whole run,
against 22.01 mW of Liberty and 1.60 mW added). The differences lie between
0.04 and 0.12 mW in both windows, so no bank is charged more than 0.02 mW
below its own estimate, which does not move the IR figures. The mean hardly
depends on the window, because the difference grows only by 0.11 mW per unit
of f.

4. Power and density
====================

The power of each level is given below, with the bank addition included at
the top. Density is the total over the die (7,481.5 um2 for the tile and
254.016 x 439.830 um for the top).

.. table:: Power at SS

   ========  ==========  =========  ========  ========  =========  ===========
   Level     Window      Cells mW   Banks mW  Tiles mW  Total mW   mW per mm2
   ========  ==========  =========  ========  ========  =========  ===========
   srs_tile  whole run   7.471      --        --        7.471      999
   srs_tile  steady      9.480      --        --        9.480      1,267
   srs_top   whole run   13.84      23.61     59.77     97.22      870
   srs_top   steady      17.21      28.33     75.84     121.38     1,086
   ========  ==========  =========  ========  ========  =========  ===========

The top's cell power at full load is 5.19 mW of clock tree, 5.77 mW of
registers and 6.25 mW of logic. Without the bank addition the top reads
95.62 mW over the whole run.

5. IR drop
==========

5.1 Each level
--------------

The worst static drop of each rail is given below, in percent of the 0.63 V
supply, with the share of each level from the floorplan document
(section 2.4).

.. table:: Static IR drop at SS

   ========  ==========  ===============  ===============  =====
   Level     Window      VDD              VSS              Share
   ========  ==========  ===============  ===============  =====
   srs_tile  whole run   0.249%, 1.6 mV   0.247%, 1.6 mV   0.5%
   srs_tile  steady      0.311%, 2.0 mV   0.307%, 1.9 mV   0.5%
   srs_top   whole run   1.856%, 11.7 mV  1.873%, 11.8 mV  1.9%
   srs_top   steady      2.016%, 12.7 mV  2.018%, 12.7 mV  1.9%
   ========  ==========  ===============  ===============  =====

At full load the top misses its share by 0.12%. Its worst point on both rails
lies where the root and the first buffers of the 24 bank and tile clock lines
are placed together beside the ``clk`` port (x 111.5 to 114.4 um, y 1.35 um),
at the south edge below the first row of bumps. The tiles' supply pins read
at most 1.52% over the whole run and 1.91% at full load, and the banks at
most 1.27% and 1.54%. Without the bank addition the top reads 1.829% and
1.847% over the whole run.

5.2 Both levels
---------------

The drops of the two levels add. The project's check scripts/check_ir_sum.py
reads both sign-off reports, adds the worst drop of each level for each rail
and scales the sum by 1.25, because a static drop grows in proportion to the
current. The sum must stay within 3% of the supply on each rail. Adding the
two worst points is conservative, because the top's worst point lies outside
every tile.

.. table:: Summed drop at 1.25 times the power

   ==========  ==========  ==========  =====
   Window      VDD         VSS         Limit
   ==========  ==========  ==========  =====
   whole run   2.63%       2.65%       3%
   steady      2.91%       2.91%       3%
   ==========  ==========  ==========  =====

The summed check passes in both windows, with 0.09% left at full load.
