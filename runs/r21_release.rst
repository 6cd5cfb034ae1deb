.. ===========================================================================
.. r21_release.rst : both levels with the reset crossings mended
.. ===========================================================================

=====================================================================
r21 Both levels with the reset crossings mended, release 1.3
=====================================================================

r21 builds both levels from a clean clone with four changes since release
1.2 (r17): the top's reset and BIST crossings mended, the Liberty views
written as tables that each level times itself, a clock buffer at the top's
``pclk`` port, and the denser top grid of r20. It is the first run whose top
was repaired against the table views of the tile.

Changes
=======

Reset and BIST crossings
------------------------

Three defects of the crossing between ``pclk`` and ``clk`` showed at the ports
with legal input and nominal clocks. All three lay in ``srs_apb_regs`` and
``srs_config_sync``.

* The snapshot loaded its defaults while ``presetn`` was asserted and the
  synchronized ``clk_released`` still read 0, which it does for two to three
  ``pclk`` cycles after ``rst_n`` has risen. A ``presetn`` in that window,
  with no overlap of the resets at the ports, lost the committed table. The
  snapshot also changed at the edge at which ``presetn`` dropped a transfer
  request that the clk side could still take.
* Every clk-domain reset offered an abort on the BIST result channel, and the
  pclk side took it while a run was open. A start written in the first
  ``pclk`` cycles after a ``rst_n`` release read ABORTED while its run went
  on, and DONE and PASS when the run ended.
* After ``presetn`` in mid-run nothing on the pclk side showed the run in
  flight, so a second start was accepted, refused by the clk side, and then
  answered with the first run's result.

The mend (commits 70c0743 to 2bb1fcc) brings ``rst_n`` into the pclk domain
through a reset synchronizer of its own (``u_reset_sync_clk_pclk``). The
snapshot takes its defaults at the third consecutive ``pclk`` edge with both
synchronized resets asserted, and only while the transfer is idle. A COMMIT
is not taken during ``presetn``. No abort rides the result channel. A start
written while the pclk copy of ``rst_n`` is asserted is not sent and reads
ABORTED at its release, and a ``rst_n`` whose assertion the pclk side sees
after a start was sent aborts that start. A synchronized BIST-busy level from
the clk side refuses a start while a run or its result is in flight.

Three bench runs were added from the specification, each of which failed on
the RTL before the mend:

.. code-block:: text

   reset_snapshot      ERROR: swath 0 after rst_n for 25 ns, released at 976.6 ns, and presetn 1.0 ns
                       later: every residual is that of the default offset table, expected the committed table
                       (six swaths of eight)
   bist_after_reset    ERROR: BIST_STATUS reads 00000008 at 344.4 ns while a run holds s_axis_pix_tready
                       low, expected RUNNING until the run ends
                       ERROR: BIST_STATUS changed from 00000008 to 00000006 at 2894.4 ns without a new start
   bist_after_presetn  ERROR: BIST start after presetn 300 cycles into a run ended without apb_pslverr,
                       expected apb_pslverr with the run in flight

All twelve runs pass on the mended RTL. A first form of the mend carried a
"dropped" level back with the start's acknowledge. A scratch probe of short
``rst_n`` pulses after a start had been taken left RUNNING at 1 in 13 of 186
points at 9 ns. The final form decides on the pclk side alone. The same probe
(not in the repository) then ended all 665 points of pulses from 1 to 13 ns,
0 to 40 ns after the take and five ``pclk`` phases with ABORTED, and starts
written 0 to 3 ``pclk`` cycles after a release either ran to DONE and PASS or
read ABORTED with no run.

``pclk`` port buffer
--------------------

The tree stage of the top now places a BUFx16f just inside the ``pclk`` port
(``pclk_port_root``) and builds the ``pclk`` tree below it, so that the port
no longer carries the wire to the tree's root (15.2 fF on r17's database).

The run
=======

The run cloned the repository at 166e1e4 into an empty folder and built the
tile there at 8 threads (2,021 s, every read-back passed). Its inputs are the
same at 2bb1fcc, to which the clone was then moved, and ``make tile`` at
2bb1fcc ran no stage again. The steps of ``make signoff`` followed at 8
threads, with the tile's sign-off beside the top's build. After the top's
build, ``signoff-top`` ran beside the own checks that need no sign-off files
(scan, xprop, slvt, power-ratio, gates), and flat timing, ir-sum and view
correlation followed it. ``signoff run --release`` ran on the tile.

.. table:: Steps of the run, r21

   ==============  ======  =======  ==============================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==============================================================
   tile-build      PASS    2,021    synthesis to GDS and views, at 166e1e4
   signoff-tile    PASS    1,310    SIGNOFF PASS, 27 checks passed
   top-build       PASS    11,132   synthesis to GDS and views, every read-back passed
   bumps           PASS    0        feed points equal the committed file
   signoff-top     FAIL    1,769    SIGNOFF FAIL, 28 checks passed, crossings failed
   checks          FAIL    1,822    905 s beside signoff-top, 917 s after; view-correlation failed
   ==============  ======  =======  ==============================================================

The top's build took 5,308 s to route and 4,387 s for the ECO, whose
detailed route ran 1794, 964, 968, 13, 2, 2 and 0 violations.

.. figure:: images/r21_top_final.png
   :width: 30%

   r21's top after the final stage.

Results
=======

Tile
----

The tile is r17's: every stage gave the same figures, and the route stage's
second electrical repair (91db9d2) changed nothing.

.. code-block:: text

   final:        27623 cells, 4265.1 um2, 5604 scan flops, 21 clock gates, SLVT 1823 (6.6%)
   final:        SS WNS 108.5 TNS 0.0 hold 22.6, FF WNS 436.7 TNS 0.0 hold 3.7 ps
   SIGNOFF PASS srs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=9.3447 setup_slack_ns=0.10849 hold_slack_ns=0.003907
   release: SIGNOFF PASS srs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   cts:          pclk port buffer at 79.69 2.16; 597 pclk sinks
   cts:          SS WNS -27.2 TNS -27.2 hold 10.1, FF WNS 186.5 hold 3.7 ps
   route.global: SS WNS -21.2 TNS -35.0 hold -2.8, FF WNS 178.5 hold -12.8 ps, overflow 0
   route.repair: SS WNS -10.6 TNS -10.6 hold 15.0, FF WNS 197.0 hold 12.8 ps
   eco.before:   SS WNS 33.9 TNS 0.0 hold 21.6, FF WNS 229.3 hold 9.3 ps
   eco:          31 drivers sized under their targets, 10 still over; 40 resized, 140 nets routed again
   final:        40901 cells, 6348.7 um2, 8814 scan flops, 276 clock gates, SLVT 2533 (6.2%)
   final:        SS WNS 34.1 TNS 0.0 hold 22.2, FF WNS 229.3 TNS 0.0 hold 9.6 ps
   SIGNOFF FAIL srs_top: 28 passed; failed: crossings
   figures: power_mw=123.27 setup_slack_ns=0.034096 hold_slack_ns=0.00956 ir VDD 0.776 %, VSS 0.730 %

The tree stage and global route now read the path from ``scan_in[7]`` into
``u_tile3/scan_in[1]`` (-27.2 ps at the tree, -10.6 ps after the repair at
global route), which r20's top had read +8.1 ps through the tile's old
views and flat timing -60.6 ps. Detailed routing and extraction put it
above the worst slack of +34.1 ps.

Crossings failed:

.. code-block:: text

   fail synchroniser/transfer_request: logic ahead of u_apb_regs.status_sync.stage1[6] joins
        bist_result_request, u_config_sync.bist_state[0], u_config_sync.bist_state[1] and 3 more
        and can glitch

The BIST-busy level was an OR of four ``clk`` registers fed straight into the
pclk synchronizer. At a run's end one term falls as the next rises, and the
synchronizer can sample the glitch between them. 88c9f95 registers the level
on ``clk``. Sign-off's crossings check on the new RTL's grid-stage database
(``--only crossings`` on a scratch configuration pointed at ``pdn.odb``)
passed with 8 of 8 items, and the same check on r21's ``pdn.odb`` failed as
on the final one. The top has not been laid out again at 88c9f95.

.. table:: Hold buffers by kind, r21 (scripts/hold_buffers.tcl on the final databases)

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  871     221    650         0
   srs_top   4,439   898    3,106       435
   ========  ======  =====  ==========  ==========

Own checks
----------

.. table:: Own checks, r21 (on the sign-off files)

   ================  ======  ===========================================================
   Check             Result  Figures
   ================  ======  ===========================================================
   scan              PASS    tile 2 of 2 chains, top 19 of 19, 8,814 of 8,814 top scan flops
   xprop             PASS    no control output unknown after both resets (rtl and netlist, 0 of 11)
   slvt              PASS    tile 6.6%, top 6.2%
   flat-timing       PASS    setup +34.1 ps, hold +6.7 ps, clk skew 87.9 ps, 0 pins over slew limits
   ir-sum            PASS    VDD 1.36%, VSS 1.30% at 1.25 times full load, tiles at 9.345 mW
   power-ratio       PASS    idle 8.2%, 512-pixel swath 59.4%, every pin simulated
   gates             PASS    12 of 12 bench runs
   view-correlation  FAIL    tile views within 1.5 ps; top view 5.7 ps optimistic at its pclk ports
   ================  ======  ===========================================================

The clock skew over both levels rose from r17's 57.3 ps to 87.9 ps, inside
the 100 ps bound. Its cause was not looked into.

The ``pclk`` port buffer took the top view's optimism at the APB inputs from
8.2 ps (r17's databases) to 5.7 ps, and at ``scan_in[18]`` from 8.0 to
5.5 ps, against the 5 ps bound:

.. code-block:: text

   insertion clk SS:  219 port registers at 506.7 to 529.2 ps; through the view 507.8 to 530.3 ps
                      (9.4 ps to the pin, then its arcs at a 26.9 ps edge)
   insertion pclk SS: 567 port registers at 146.6 to 161.1 ps; through the view 152.0 to 166.4 ps
                      (22.7 ps to the pin, then its arcs at a 51.6 ps edge)  FAIL

The edge at the ``pclk`` pin is still twice that at ``clk``. The port
buffer, placed by the tree stage at (79.7, 2.2) um beside the pin, lies at
(110.9, 66.2) um in the stage's database and in every later one, about
96 um of wire from the pin, while ``clock_trunk_start`` stayed 14 um from
the ``clk`` pin. Both cells have the same input capacitance (2.18 fF). The
detailed placements of the stage moved no cell by more than 8 um, so the
likely mover is the tree builder, whose recent versions move the driver of a
clock net to the middle of the net's box (OpenROAD pull request 8881, clock
gaters). That was not confirmed. Setting the buffer back beside the port
after ``clock_tree_synthesis`` is the next step.

Not run
-------

``signoff run --release`` was not run on the top, because its sign-off
failed. The top at 88c9f95 is the next run.
