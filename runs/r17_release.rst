.. ===========================================================================
.. r17_release.rst : both levels with the tile's scan inputs held for 0 ps
.. ===========================================================================

=======================================================================
r17 Both levels with the tile's scan inputs held for 0 ps, release 1.2
=======================================================================

In r15 the only miss was flat timing: setup -2.4 ps at SS in func mode from
``scan_in[13]`` into ``u_tile6``. r17 changes the tile's hold budget at its
scan inputs, builds both levels from a clean clone, and passes sign-off at
both levels and every own check.

Cause and change
================

Every tile pin was held for a minimum delay of -30 ps, which
doc/floorplan.rst (section 3.2) derives for a pin that faces a register in
the spine. The scan inputs face none: each comes straight from a top port
in the spine's stretch of the south edge, across the top's wires. At -30 ps
the tile placed eight hold buffers between ``scan_in[1]`` and its first flop,
``res_row[2]``, on the free tree, whose clock arrives 56 ps after the tile's
reference register at FF (tree stage of the tile, placement parasitics):

.. code-block:: text

   min FF   -30.0  104.2 v input external delay
                   195.3   data arrival time (hold2130 ... hold1823, eight buffers)
                   190.3 ^ res_row[2]$_SDFFE_PN0P_/CLK, hold 5.5, uncertainty 8.0
                    -8.5   slack (VIOLATED), before the stage's hold repair

Those buffers cost about 28 ps each at SS on the setup path of a chain
that runs up from the south edge to the farthest tiles, which was the
binding path read flat.

05a9811 holds ``scan_in`` for 0 ps in both of the tile's SDC files. A tile
near the ports then needs hold delay from the top, which the top's hold
repair adds against the tile's hold values at those pins in its view. The
tile's view moved by the two buffers it no longer places:

.. code-block:: text

   scan_in[1], SS    setup rise/fall    hold rise/fall
   r15               1.0 / 23.8 ps      38.3 / 21.8 ps
   r17               -46.8 / -30.5 ps   84.1 / 74.7 ps

A second trial with the inputs held for -15 ps ran beside r17 at 6 threads,
with the tree stage at SS WNS -15.1 ps against r17's +9.5 ps and the repair
at global route at -6.5 ps against +10.4 ps. Its detailed routing was killed
by the kernel for lack of memory (22 GB, beside r17's ECO and a flat timing
probe), and it was not run again.

The run
=======

The run cloned the repository at 9882496 into an empty folder and applied
the SDC change, which was then committed unchanged as 05a9811. It ran the
steps of ``make signoff`` at 8 threads: ``make tile``, then ``make top
top-bumps`` beside ``make signoff-tile``, the bump file's comparison, ``make
signoff-top`` and ``make -k checks``. The tile's synthesis, floorplan and
grid stages were taken from a build of 9882496 made earlier in the session,
whose inputs to those stages are the same; the same three stages built
afresh at 05a9811 in an empty folder gave byte-identical ``synth.v``,
``floorplan.odb`` and ``pdn.odb``. Every later stage ran in the run. Both
levels' ``signoff run --release`` followed, each with its own output folder.

.. table:: Steps of the run, r17

   ==============  ======  =======  ==================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==================================================
   tile-build      PASS    1,581    placement to GDS and views, every read-back passed
   signoff-tile    PASS    951      SIGNOFF PASS, 26 checks passed
   top-build       PASS    7,523    synthesis to GDS and views, every read-back passed
   bumps           PASS    0        feed points equal the committed file
   signoff-top     PASS    1,561    SIGNOFF PASS, 29 checks passed
   checks          PASS    1,344    all seven checks passed
   ==============  ======  =======  ==================================================

The top's sign-off compared the lock (29 checks, against 28 in r15, where
the clone's lock was not found). The tile's sign-off ran beside the top's
build at 4 jobs.

Tile
====

.. code-block:: text

   cts:          SS WNS 98.9 TNS 0.0 hold 15.3, FF WNS 457.3 hold 1.1 ps
   route.repair: SS WNS 71.2 TNS 0.0 hold 24.5, FF WNS 422.3 hold 9.4 ps
   final:        27623 cells, 4265.1 um2, 5604 scan flops, 21 clock gates, SLVT 1823 (6.6%)
   final:        SS WNS 108.5 TNS 0.0 hold 22.6, FF WNS 436.7 TNS 0.0 hold 3.7 ps
   pin_slew_limits: 91 input pins limited, 311.3 to 319.8 ps      (SS)
   SIGNOFF PASS srs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27155 die_area_um2=7481.5 cell_area_um2=4265.1 power_mw=7.3724
            setup_slack_ns=0.10849 hold_slack_ns=0.003907 timed_endpoints=22606

Setup fell from +109.6 to +108.5 ps and hold at FF from +4.8 to +3.9 ps in
sign-off; the worst hold is not on a scan path
(``slice_pixels[49]`` to ``g_engine[0].u_engine.candidate_pixels[49]``).

Top
===

.. code-block:: text

   cts:          SS WNS 9.5 TNS 0.0 hold 11.0, FF WNS 209.0 hold 2.7 ps          (r15: SS WNS -20.1)
   route.global: SS WNS -3.1 TNS -7.2 hold -7.3, FF WNS 212.7 hold -7.4 ps      (r15: -22.0, -15.4)
   route:        Found 68 slew violations. ... Inserted 1069 hold buffers.
   route.repair: SS WNS 10.4 TNS 0.0 hold 15.1, FF WNS 196.1 hold 13.3 ps       (r15: -8.6, 12.9)
   route:        global route overflow 0, 0 antenna nets, 0 routing violations
   eco.before:   SS WNS 26.6 TNS 0.0 hold 21.5, FF WNS 236.9 hold 4.9 ps        (r15: 45.4, 1.9)
   eco:          36 drivers sized under their targets (10% under each pin's limit), 7 still over
   eco:          3 cells added, 43 resized, 0 moved, 156 nets routed again
   eco:          round 1, violations by iteration: 1895 897 883 6 1 1 0
   final:        40385 cells, 6296.4 um2, 270 clock gates, SLVT 2147 (5.3%)
   final:        SS WNS 26.8 TNS 0.0 hold 20.6, FF WNS 237.0 TNS 0.0 hold 6.4 ps
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=33316 die_area_um2=1.1172e+05 cell_area_um2=6296.4 power_mw=98.62
            setup_slack_ns=0.027256 hold_slack_ns=0.00643 timed_endpoints=39808 throughput_vs_specified=1.0185

The scan inputs no longer bind the top's tree stage, and the repair at global
route needed 1,069 hold buffers against r15's 3,319. The seven drivers left
over their ECO targets drive tile pins that carry no limit, as in r15.

.. table:: Hold buffers by kind, r17 (scripts/hold_buffers.tcl on the final databases)

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  871     221    650         0
   srs_top   3,718   859    2,573       286
   ========  ======  =====  ==========  ==========

Own checks
==========

.. table:: Own checks, r17 (make -k checks on the sign-off files)

   ===========  ======  ===========================================================
   Check        Result  Figures
   ===========  ======  ===========================================================
   scan         PASS    tile 2 of 2 chains, top 19 of 19, 8,810 of 8,810 top scan flops
   xprop        PASS    no control output unknown after either reset (0 of 11)
   slvt         PASS    tile 6.6%, top 5.3%
   flat-timing  PASS    setup +10.1 ps, hold +6.4 ps, clk skew 57.3 ps, 0 pins over slew limits
   ir-sum       PASS    VDD 2.20%, VSS 2.48% at 1.25 times full load
   power-ratio  PASS    idle 9.2%, 512-pixel swath 58.3%
   gates        PASS    9 of 9 bench runs
   ===========  ======  ===========================================================

The summed VSS drop rose from 2.22% to 2.48%: the top's own VSS drop reads
1.734% (10.9 mV) against 1.526% in r15 and 1.609% in r13, worst at a clock
buffer in the channel between the west tiles and the banks (x 72.1 um,
y 151.2 um), where r13's worst point also lay. VDD is unchanged at 1.515%.
The cause was not looked into further.

Flat timing
===========

.. code-block:: text

   func  SS  setup  all    10.1 ps  scan_in[15] to u_tile7/res_row[2]$_SDFFE_PN0P_/SI
   func  FF  hold   all     6.4 ps  u_collector.request_granule[2]$_SDFFE_PP0P_/QN to request_busy$_SDFFE_PN0P_/D
   func  SS  skew   clk    57.3 ps  53057 pins
   func  SS  slew   0 pins over their limit

A probe on the same files (check_flat_timing.py with a Tcl file of its own
as ``--extra``) read the worst path through each tile's scan inputs in func
mode. Setup at SS is worst into the tiles farthest from the ports, hold at
FF into the nearest:

.. table:: Flat slack through each tile's scan inputs, func mode, r17

   =======  ==============  =============
   Tile     Setup, SS (ps)  Hold, FF (ps)
   =======  ==============  =============
   u_tile0  195.9           46.1
   u_tile1  148.6           73.0
   u_tile2  75.1            113.8
   u_tile3  25.4            142.9
   u_tile4  255.9           9.8
   u_tile5  142.3           67.7
   u_tile6  59.2            104.6
   u_tile7  10.1            157.2
   =======  ==============  =============

The path that missed in r15 (``scan_in[13]`` into ``u_tile6``) now has
+59.2 ps. The closest scan hold, +9.8 ps into ``u_tile4``, lies above the
worst hold of the whole design.

Release runs
============

.. code-block:: text

   SIGNOFF PASS srs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The gatesim check of both levels ran every bench run, the BIST run among
them, on the synthesized and on the final netlist, in sign-off and in the
release run. r17 is release 1.2.

.. figure:: images/r17_top_final.png
   :width: 60%

   The routed top, r17.

.. figure:: images/r17_tile_final.png
   :width: 40%

   The routed tile, r17.

What was not run
================

The views' setup and hold values at the input pins are still written for an
ideal edge and without the derate (runs/r15_release.rst); the flat check
passes with them, but the top still reads paths into the tiles some 70 ps
more optimistically than flat timing does. No second run from an empty
build folder was made at 05a9811.
