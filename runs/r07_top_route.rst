.. ===========================================================================
.. r07_top_route.rst : the top's balanced clock tree, routing and final stage
.. ===========================================================================

==================================================
r07 Top clock tree by register group, route, final
==================================================

The top was built again from its placement with flow/srs_top.cts.tcl of
commit 3afe0aa and the scan stitching of commit 3d7fdaf, then routed and
taken to the final stage (stages run one at a time, at 8 threads). The build
folder of this run is not kept; the figures below were read from its stage
reports.

Clock tree
==========

The tree script of r06 left 196 ps of skew and missed setup by 280 ps. This
run changed three things:

* Both kinds of clock gate, the tiles' and the banks', are placed beside the
  clock pin of the macro that they drive, and each drives a buffer at the
  pin.
* The spine's registers are balanced by group. A group is the registers
  behind one clock gate, whose delay buffers go ahead of the gate's CLK pin,
  or the registers on one leaf net of the free tree, which are first moved
  behind a BUFx12f buffer of their own. One BUFx4 delay buffer is added per
  group per round, up to 16 rounds, until each group's mean arrival is within
  ``group_step_ps`` of the latest group's.
* The tiles are balanced on the middle of the shortest and longest rising
  clock tree path that the tile's Liberty gives (208.9 ps at SS), in place of
  its longest.

The functional constraints of the flow now hold ``test_mode`` at 0, and
``scan_en`` stays free so that shift paths get hold repair.

.. table:: Top after the clock tree, r06 and r07

   ====================  ============  ============
   Figure                r06 second    r07
   ====================  ============  ============
   Setup WNS, SS         -280.1 ps     +11.1 ps
   Hold, SS              +5.4 ps       +7.1 ps
   Hold, FF              -3.7 ps       -2.1 ps
   ====================  ============  ============

Routing
=======

Global routing ended with no overflow, and detailed routing with no
violation. After the repair at global route, setup at SS was +21.1 ps, and
hold +11.1 ps at SS and +8.4 ps at FF, on global-route parasitics.

The global router's usage per GCell after the clock tree is drawn below
(scripts/congestion_map.tcl and scripts/congestion_map.py, from this run's
cts.odb). No GCell is over capacity. The busiest places are the vertical
channels beside the tiles, where a 5 um window reaches 99% of the vertical
tracks, and M2 in the middle of the spine. The spine's vertical wires of
review finding R15 fit.

.. image:: images/r07_top_congestion.png
   :width: 600
   :alt: srs_top global-route usage by GCell, horizontal and vertical layers

Final stage
===========

The final stage, on parasitics extracted from the routed database, read
setup +14.7 ps at SS, and hold -28.6 ps at SS and -48.4 ps at FF. The worst
hold endpoints are the banks' inputs. Extraction put the routed clock lines
to the banks later than global routing had estimated them, so hold at the
banks lost up to 57 ps from the global route's figure, and at the spine's
registers up to 40 ps.

ECO
===

flow/eco.tcl repairs hold on the routed database from its own extraction. In
its one run it found 1,259 hold endpoints, inserted 36 hold buffers, and
destroyed the wires of 3,900 nets on new, resized or moved cells. The
detailed router then printed ``bp.y() >= ep.y()`` errors and stopped with a
segmentation fault. The stage is kept as ``make top-eco``, off the way to the
final stage.

Fixes carried into the next build
=================================

* Hold at global route is repaired with an allowance of 30 ps for the top,
  and the banks' clock pins get a hold uncertainty 25 ps over the
  specification's for that repair alone (flow/srs_top.cfg.tcl).
* The final stage starts from the routed database.
