.. ===========================================================================
.. r22_release.rst : the top at the registered BIST-busy level, release 1.3
.. ===========================================================================

=====================================================================
r22 The top at the registered BIST-busy level, release 1.3
=====================================================================

r22 lays out the top again at the RTL of commit 88c9f95, which registers the
BIST-busy level that failed r21's crossings check, with the ``pclk`` port
buffer held beside its pin. The tile is r21's: none of its inputs changed.
Both levels gave SIGNOFF PASS, also in their release runs, and every one of
the project's own checks passed.

Changes
=======

BIST-busy level
---------------

In r21 the BIST-busy level that refuses a start was an OR of four ``clk``
registers fed straight into the pclk synchronizer, and sign-off's crossings
check failed on it, since the OR can glitch at a run's end. Commit 88c9f95
registers the level on ``clk`` ahead of the synchronizer.

``pclk`` port buffer
--------------------

r21's tree stage placed ``pclk_port_root`` beside the ``pclk`` pin, and the
buffer ended 96 um away in the stage's database. Commit 0ae41c5 prints the
buffer's place after ``clock_tree_synthesis``, which shows that the tree
builder moved it:

.. code-block:: text

   cts: pclk port buffer at 79.69 2.16
   cts: pclk port buffer left at 113.80 64.53 by the tree builder
   cts: pclk port buffer at 79.70 2.16, 0.01 um from its place

The stage now sets the buffer back at its place, legalizes it with the next
detailed placement, stops if that moves it more than 5 um, and then holds
it (FIRM). The final database has it at (79.704, 2.16) um, FIRM.

The run
=======

The run used a clone of the repository at 0ae41c5. Its build folder started
from a build at 88c9f95 that holds r21's tile (every stage, views and
read-backs) and the top's stages up to placement. The inputs of all those
stages are the same at 0ae41c5, and make ran none of them again: the top's
build began at the tree stage, at 8 threads. The tile's sign-off and its
release run ran beside the top's build at 4 threads. After the build, the
top's sign-off ran beside the own checks that need no sign-off files, and
flat timing, ir-sum and view correlation followed.

The first sign-off of the top failed only on its pending row: crossings
passed every item, and signoff reported that nothing failed under the row
``srs_top:crossings``. The rows of signoff/pending were then removed
(7f47231), and the top's sign-off ran again, beside the release runs of both
levels at that commit. The three runs at once ran out of memory, the kernel
stopped the top's release run, and that run was made again alone.

.. table:: Steps of the run, r22

   ==============  ======  =======  ==============================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==============================================================
   tile-build      PASS    0        r21's tile, no stage ran again
   signoff-tile    PASS    1,094    SIGNOFF PASS, 27 checks passed
   release-tile    PASS    1,117    SIGNOFF PASS, 28 checks passed (at 0ae41c5)
   top-build       PASS    9,972    tree stage to GDS and views, every read-back passed
   bumps           PASS    0        feed points equal the committed file
   signoff-top     FAIL    1,588    28 checks passed, crossings failed only on its pending row
   checks          PASS    1,644    820 s beside signoff-top, 824 s after
   signoff-top     PASS    2,562    at 7f47231: SIGNOFF PASS, 29 checks passed
   release-tile    PASS    1,405    at 7f47231: SIGNOFF PASS, 28 checks passed
   release-top     FAIL    --       at 7f47231, beside the two above; killed by the kernel for
                                    lack of memory (its last check had ended at 147 s)
   release-top     PASS    2,128    at 7f47231, alone: SIGNOFF PASS, 30 checks passed
   ==============  ======  =======  ==============================================================

The top's tree stage took 326 s, route 5,517 s and the ECO 3,636 s. Detailed
routing ran 10,276, 1,061, 507, 43, 9, 3, 3 and 0 violations, and the ECO's
1,472, 808, 807, 2, 1, 1 and 0.

.. figure:: images/r22_top_final.png
   :width: 30%

   r22's top after the final stage.

Results
=======

Tile
----

The tile is r21's, and its sign-off gave the same figures:

.. code-block:: text

   SIGNOFF PASS srs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=9.3447 setup_slack_ns=0.10849 hold_slack_ns=0.003907
   release: SIGNOFF PASS srs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   cts:          SS WNS 5.9 TNS 0.0 hold 12.6, FF WNS 201.0 hold 3.1 ps
   route.global: SS WNS -11.8 TNS -20.3 hold -7.2, FF WNS 188.4 hold -12.8 ps, overflow 0
   route.repair: SS WNS -13.9 TNS -25.5 hold 15.0, FF WNS 185.8 hold 12.4 ps
   eco.before:   SS WNS 28.0 TNS 0.0 hold 12.7, FF WNS 227.3 hold 8.2 ps
   eco:          26 drivers sized under their targets, 13 still over; 1 added, 38 resized, 122 nets routed again
   final:        40615 cells, 6342.5 um2, 8815 scan flops, 269 clock gates, SLVT 2351 (5.8%)
   final:        SS WNS 27.8 TNS 0.0 hold 12.6, FF WNS 227.1 TNS 0.0 hold 7.9 ps
   first:        SIGNOFF FAIL srs_top (not signed off): 28 passed; failed: crossings
                 fail pending/*: nothing fails under the pending row srs_top:crossings: remove the row
   figures:      power_mw=123.31 setup_slack_ns=0.026502 hold_slack_ns=0.007905
   ir:           VDD 0.723 %, VSS 0.680 % (limit 1.9 %)
   mutants:      all 27 of 30 caught (1 proved equivalent, 1 set aside), control 19 of 20

After the pending rows were removed, the top's sign-off at 7f47231 passed:

.. code-block:: text

   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=123.31 setup_slack_ns=0.026502 hold_slack_ns=0.007905
   setup/func/SS:   +26.5 ps, scan_in[7] to u_tile3/scan_in[1]
   hold/func/FF:    +7.9 ps, u_collector.bus_data[260] to u_collector.bus_data[188]
   setup/shift/SS:  +3.929 ns, apb_paddr[3] to u_apb_regs.offsets[20]
   port_skew/SS:    clk 24.1 ps (at most 50), pclk 8.0 ps
   crossings:       8 of 8 items, synchroniser/transfer_request 8 crossings
   electrical:      0 pins over; worst slew 275.3 ps at _45284_/A (at most 320)
   release:  SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults


.. table:: Hold buffers by kind, r22 (scripts/hold_buffers.tcl on the final database)

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  871     221    650         0
   srs_top   4,020   888    2,794       338
   ========  ======  =====  ==========  ==========

The tile's row is r21's, whose database this is.

Own checks
----------

.. table:: Own checks, r22 (on the sign-off files)

   ================  ======  ===========================================================
   Check             Result  Figures
   ================  ======  ===========================================================
   scan              PASS    tile 2 of 2 chains, top 19 of 19, 8,815 of 8,815 top scan flops
   xprop             PASS    no control output unknown after both resets (rtl and netlist, 0 of 11)
   slvt              PASS    tile 6.6%, top 5.8%
   flat-timing       PASS    setup +25.3 ps, hold +6.6 ps, clk skew 80.9 ps, 0 pins over slew limits
   ir-sum            PASS    VDD 1.29%, VSS 1.23% at 1.25 times full load, tiles at 9.345 mW
   power-ratio       PASS    idle 8.2%, 512-pixel swath 59.4%, every pin simulated
   gates             PASS    12 of 12 bench runs
   view-correlation  PASS    every pin group within 5 ps; worst 2.3 ps (m_axis_res_tready, SS)
   ================  ======  ===========================================================

With the port buffer beside the pin, the edge at the ``pclk`` pin fell from
r21's 51.6 ps to 19.7 ps at SS, and the top view's optimism at the APB
inputs from 5.7 to 2.1 ps and at ``scan_in[18]`` from 5.5 to 2.0 ps:

.. code-block:: text

   insertion clk SS:  219 port registers at 499.8 to 544.4 ps, mean 514.6 ps; through the view 501.0 to 545.6 ps
                      (9.4 ps to the pin, then its arcs at a 26.8 ps edge)
   insertion pclk SS: 567 port registers at 126.5 to 140.8 ps, mean 134.5 ps; through the view 127.6 to 141.9 ps
                      (5.1 ps to the pin, then its arcs at a 19.7 ps edge)
   top view, func SS setup: apb in 2.1 ps (apb_pwdata[13]), scan_in 2.0 ps (scan_in[18]),
                      m_axis_res_tready 2.3 ps, s_axis_pix 1.7 ps
   tile views, func SS setup: res_row 1.7 ps, slice_pixels 1.5 ps, scan_in 1.5 ps, ctl 1.4 ps

The clock skew over both levels is 80.9 ps (r21 87.9 ps, r17 57.3 ps),
between a tile register at the earliest and a top register at the latest.
Its rise since r17 was not looked into.

Tile from an empty folder
-------------------------

A clone at 5eb2d4f built the tile again in an empty build folder at 8
threads (1,871 s, every read-back passed). Its route and final databases,
final DEF, LEF, netlist view and the three Liberty views are byte for byte
those that r22 used. The SPEF differs only in its date line. The GDS has
the same size and differs in 1,264 bytes, which were not traced to their
records.

Not checked
-----------

Whether the top's detailed routing and ECO repeat from one tree database has
not been checked; r22's figures are this build's.
