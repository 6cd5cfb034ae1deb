.. ===========================================================================
.. r04_top_place.rst : top placement at E = 3
.. ===========================================================================

============================
r04 Top placement at E = 3
============================

The top was placed with ``make top-place`` on commit a0d638b, against the
placed tile's early abstract (r03). Tiles 0 to 3 sit west in R0 and tiles 4
to 7 east in MY, 10 um from a 95 um spine. Banks 0 to 7 are MY and banks 8 to
15 R0, so that their pins face the central column. The tool lines read::

   floorplan: core 251.856 x 437.400 um, die 254.016 x 439.560 um
   place: 32305 cells, 5170.0 um2, 8175 scan flops, 0 plain flops, 124 clock gates, 24 macros,
          LVT 10661, RVT 19413, SLVT 2231 (6.9%)
   place: WNS 29.8 ps, TNS 0.0 ps, target -50 ps, 0 failing unit pairs

The closest path runs from ``m_axis_res_tready`` into the collector's output
register. The worst hold slack with an ideal clock is +11.9 ps. A few slew
misses of about 9 ps remained on the ``scan_en`` buffer tree, which the
repair after the clock tree is to take.

.. table:: Placed top, before and after

   ========================  ==========  ==========
   Item                      r02 (E=4)   r04 (E=3)
   ========================  ==========  ==========
   Setup WNS                 -178.4 ps   +29.8 ps
   Setup TNS                 -476.5 ps   0.0 ps
   Cells, own logic          31,029      32,305
   SLVT share                7.9%        6.9%
   ========================  ==========  ==========

.. image:: images/r04_top_place.png
   :width: 300
