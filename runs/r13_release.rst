.. ===========================================================================
.. r13_release.rst : release 1.0, both levels from a clean checkout
.. ===========================================================================

=================================================================
r13 Release 1.0: both levels from a clean checkout and sign-off
=================================================================

Both levels were built from an empty build folder in a clean checkout at
commit 211331c, at 8 threads, by the steps of ``make signoff`` in its order:
``make tile``, then ``make top top-bumps`` beside ``make signoff-tile``, the
comparison of the bump file with the committed one, ``make signoff-top`` and
``make -k checks``. The only difference from one ``make signoff`` command is
that the top's build and the tile's sign-off ran side by side. Then
``signoff run --release`` ran on both levels. The flow is that of r12, and
every stage's figures equal r12's where both were read.

.. table:: Steps of the release run, r13

   ==============  ======  =======  ==================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==================================================
   tile-build      PASS    1,246    synthesis to GDS and views, every read-back passed
   signoff-tile    PASS    721      SIGNOFF PASS, 26 checks passed
   top-build       PASS    6,827    of which route 3,629 s and ECO about 2,400 s
   bumps           PASS    0        feed points equal the committed file
   signoff-top     PASS    1,286    SIGNOFF PASS, 28 checks passed
   checks          FAIL    1,179    flat-timing failed, the six other checks passed
   ==============  ======  =======  ==================================================

The release runs followed: ``signoff run signoff/srs_tile.toml --release``
(939 s) and ``signoff run signoff/srs_top.toml --release`` (1,690 s), each
with its own output folder. Both gave SIGNOFF PASS, the tile with 27 checks
passed and the top with 29, the record among them.

Tile
====

The tile's build took 1,246 s and its sign-off run 721 s, with SIGNOFF PASS
(26 checks passed). The figures equal r12's.

.. code-block:: text

   figures: synth_cells=27155 die_area_um2=7481.5 core_area_um2=7102.2 cell_area_um2=4265.1
            power_mw=7.3706 setup_slack_ns=0.10955 hold_slack_ns=0.004767 timed_endpoints=22606
   SIGNOFF PASS srs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its release run (``signoff run signoff/srs_tile.toml --release``, 939 s)
gave SIGNOFF PASS with 27 checks passed, the record among them.

Top
===

The top's stages gave the same figures as r12's at every stage report.

.. code-block:: text

   cts: Found 601 endpoints with hold violations. Inserted 744 hold buffers.
   route.repair: SS WNS -24.7 TNS -33.0 hold 15.1, FF WNS 183.1 hold 13.8 ps (2,779 endpoints, 1,203 buffers)
   eco.before: SS WNS 9.8 TNS 0.0 hold 24.7, FF WNS 228.3 TNS 0.0 hold 2.7 ps
   eco: 27 drivers sized under 288.0 ps, 0 still over it
   eco: 3 cells added, 27 resized, 0 moved, 122 nets routed again
   eco: round 1, violations by iteration: 1449 873 873 8 6 6 0
   final: 40435 cells, 6291.3 um2, 8810 scan flops, 265 clock gates, 24 macros, SLVT 2142 (5.3%)
   final: SS WNS 9.6 TNS 0.0 hold 24.6, FF WNS 228.5 TNS 0.0 hold 6.6 ps

The top's sign-off gave SIGNOFF PASS with 28 checks passed, among them
slack, electrical, gatesim, drc, lvs, ir, mutants, levels and goals.

.. code-block:: text

   figures: synth_cells=33316 die_area_um2=1.1172e+05 cell_area_um2=6291.3 power_mw=98.445
            setup_slack_ns=0.009265 hold_slack_ns=0.006552 timed_endpoints=39798 throughput_vs_specified=1.0185
   SIGNOFF PASS srs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The gatesim check of both levels ran every bench run, the BIST run among
them, on the synthesized and on the final netlist, from three random starts
and from all ones (18 of 18 items at each level).

Hold buffers were counted on the final databases by scripts/hold_buffers.tcl.

.. table:: Hold buffers by kind, r13

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  872     224    648         0
   srs_top   3,962   871    2,604       487
   ========  ======  =====  ==========  ==========

Own checks
==========

``make -k checks`` ran at 211331c on the sign-off files. Scan shift passed
through every chain of both levels (tile 2 of 2, top 19 of 19, 8,810 of
8,810 top scan flops on a traced chain).

.. table:: Own checks, r13

   ===========  ======  ===========================================================
   Check        Result  Figures
   ===========  ======  ===========================================================
   scan         PASS    tile 2 of 2 chains, top 19 of 19
   xprop        PASS    no control output unknown after either reset
   slvt         PASS    tile 6.6%, top 5.3%
   ir-sum       PASS    VDD 2.20%, VSS 2.32% at 1.25 times full load
   power-ratio  PASS    idle 9.2%, 512-pixel swath 58.3%
   gates        PASS    9 of 9 bench runs
   flat-timing  FAIL    setup -67.4 ps, hold 0.0 ps, clk skew 55.3 ps
   ===========  ======  ===========================================================

Flat timing
===========

The worst flat setup path runs from ``scan_in[7]`` to
``u_tile3/res_row[2]``'s scan input in func mode at SS. The top's own
sign-off times the same path to the tile's pin at +9.3 ps:

.. code-block:: text

   top, tile view:  place5136/Y  1.1060   u_tile3/scan_in[1] (srs_tile) slew 0.3105  1.2080 ns
                    library setup time -0.0238   slack 0.0093 (MET)
   flat:            place5136/Y  1106.2   u_tile3/hold2149/Y  1291.8  (185.6 ps)
                    8 further hold buffers to res_row[2]/SI  1517.1 ps   slack -74.3 (VIOLATED)

The top's wire brings 310.5 ps of slew to the tile's pin. At that slew the
tile's view gives 23.8 ps of setup time, while read flat the tile's first hold
buffer takes 185.6 ps with the wire, against about 30 ps for the buffers
behind it, and the 5% derate acts on the tile's own data and clock paths as
well. Together the flat path reads 83.6 ps worse than the top's. The tile's
view sets no slew limit at its pins, so neither the top's repair nor its
sign-off holds these wires to the kit's 320 ps. Read
with the tile's view at SS on the flow's final files, 91 tile input pins see
more than 288 ps, up to 661.6 ps (``u_tile7/test_mode``) and 573.6 ps
(``u_tile4/slice_pixels[17]``).

Three changes to the flat check followed, run on r13's sign-off files. The
port budgets now count from the register that the top alone chooses when it
is timed with the tile's view, as sign-off times it, in place of the mean
over both levels. The check reports every pin over its slew limit. And the
parasitics are read only once: read a second time with ``read_spef -path``,
with no delays computed in between, the tiles' nets carried more
capacitance (``u_tile2/copy_window`` 17.8 fF against 10.7 fF), which moved
the tiles' clock arrivals 16 to 26 ps later and made a path inside
``u_tile2`` read -64.8 ps. That was also the fault of the reverted attempt
of 5bdcd2b, which computed no delays while its SDC was read. Read so, the
check gives:

.. code-block:: text

   func  SS  setup  all   -74.3 ps  scan_in[7] to u_tile3/res_row[2]$_SDFFE_PN0P_/SI  FAIL
   func  FF  hold   all     6.6 ps  gen_bank[12].u_bank.pending[59]$_DFF_P_/QN to gen_bank[12].u_bank.ram_write$_DFF_P_/SI
   func  SS  skew   clk    55.3 ps  53057 pins
   func  SS  slew   33 pins over their limit, worst 573.7 ps against 320.0 ps at u_tile4/hold2094/A  FAIL
   func  FF  slew   15 pins over their limit, worst 503.6 ps against 320.0 ps at u_tile4/hold2094/A  FAIL
   func  SS  latency  tiles 44832 pins 484.7 to 539.2 ps, top 8225 pins 499.1 to 540.0 ps
   func  SS  budgets  clk from u_collector.bus_data[135]$_DFF_P_/CLK

The top-alone session in sta chose ``u_collector.bus_data[135]`` at SS,
while sign-off's own session chose ``u_aligner.segment_register[430]``;
both arrive at 561 ps there. The flat mean lies earlier than the top's own,
because the tiles' registers arrive earlier, so the miss grew from the
-67.4 ps that the check of 211331c read to -74.3 ps. The late-tile-clock
fault case of the check still fails, on skew (287.0 ps).

The fix is a slew limit at the tile's pins in the top's repair: each top
net that ends on a tile pin is held to 320 ps less margin there, by sizing
and buffering, which takes in the ``test_mode`` lines and the slice nets of
``u_tile4``. That changes the top's ECO and later stages and was not run in
this build (r14 ran it on this build's route database). The flat check
stays open in signoff/pending.

What was not run
================

A top build from a clean checkout with a slew limit at the tile's pins (r14
ran the top's ECO and later stages only).

.. figure:: images/r13_top_final.png
   :width: 60%

   The routed top, r13.

.. figure:: images/r13_tile_final.png
   :width: 40%

   The routed tile, r13.

