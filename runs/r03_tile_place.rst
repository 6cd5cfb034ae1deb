.. ===========================================================================
.. r03_tile_place.rst : tile placement at E = 3
.. ===========================================================================

=============================
r03 Tile placement at E = 3
=============================

The tile was placed with ``make tile-place`` at E = 3 on commit a0d638b,
with scan flops, 21 clock gates, 5% OCV and the clock uncertainty, and an
ideal clock. The outline was sized from the synthesized cell area of
3,746.5 um2 plus 10% for scan, tree and repair, at 58% utilization and an
aspect ratio of 1.6. The tool lines read::

   floorplan: synthesized cells 3746.5 um2, core 66.258 x 107.190 um, die 68.418 x 109.350 um
   place: 26259 cells, 4102.5 um2, 5604 scan flops, 0 plain flops, 21 clock gates, 0 macros,
          LVT 6665, RVT 17807, SLVT 1787 (6.8%)
   Design area 4141 um^2 58% utilization.
   place: WNS 158.2 ps, TNS 0.0 ps, target -50 ps, 0 failing unit pairs

The closest path runs from an engine's restart register to the SSD
accumulators of all three engines. Synthesis merged the restart register of
the three engines into one, so it drives their accumulators together. The
floorplan check (``make check-floorplan``) passed every item, and its fault
case with two pins swapped failed as it must.

.. table:: Placed tile

   ======================  ===================
   Item                    Value
   ======================  ===================
   Die                     68.418 x 109.350 um
   Utilization             58.3%
   Cells                   26,259
   Scan flops              5,604
   SLVT share              6.8%
   Setup WNS               +158.2 ps
   Hold WNS, ideal clock   +16.4 ps
   ======================  ===================

.. image:: images/r03_tile_place.png
   :width: 300
