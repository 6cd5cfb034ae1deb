.. ===========================================================================
.. r05_tile_final.rst : tile through clock tree, routing and sign-off
.. ===========================================================================

==========================================
r05 Tile to GDS and its first sign-off run
==========================================

The tile was taken from placement through the clock tree, routing, fill,
extraction, GDS and views with ``make THREADS=8 tile`` on the flow of commit
96ba1b7 (24 min 36 s, of which 15 min detailed routing at a peak of 11.7 GB).

.. table:: Tile by stage (SS, OCV and uncertainty included)

   ========================  =====================  ============  =========  =========  ==================
   Stage                     Cells, area            Setup WNS ps  Hold SS    Hold FF    Clock latency, skew
   ========================  =====================  ============  =========  =========  ==================
   place, ideal clock        26,259, 4,102.5 um2    +158.2        +16.4      --         --
   cts                       29,248, 4,383.5 um2    +96.6         +11.4      -0.2       204 to 286, 83 ps
   global route and repair   +1,386 hold buffers    +68.5         +11.3      +9.9       212 to 300 ps
   final, extracted          30,634, 4,484.6 um2    +107.8        +14.7      +3.1       191 to 281, 90 ps
   ========================  =====================  ============  =========  =========  ==================

Global routing had no overflow, with M2 at 49.7% and M3 at 48.2% of their
tracks. The detailed router's violations fell from 6,543 to 0 over its
iterations, and no antenna violation remained. The clock tree has 387 buffers
over 5,625 sinks.

The first sign-off run failed ``structure`` on two items. ``scan_out[0]`` and
``scan_out[1]`` each had two drivers, because stitching moved the port to the
chain's end and left the buffer and tie cell that synthesis had put on the
tied-off port. flow/cts.tcl now removes buffers and ties that drive nothing
(four cells), and the item passed. The 49 unread inputs (slice pixels 10 to
15, which only a tile with E = 4 or 5 reads, and ``test_mode``) are now
listed under ``[[allow]]`` with that reason.

Two points stay open. The worst FF hold slack is +3.1 ps, on a scan-input
path, short of the 5 ps margin that the flow aims at for flat timing. The two
hold repairs added 3,884 buffers in all, mostly on scan-input paths, and a
chain order that follows the clock tree's leaves is expected to cut that.
A post-route hold repair tried on a copy broke the connectivity of many nets
and was dropped.

.. table:: Sign-off figures of the tile

   ==========================  ==========  ===========
   Figure                      Value       Limit
   ==========================  ==========  ===========
   Setup slack                 +107.8 ps   0
   Hold slack                  +3.1 ps     0
   Register clock skew         49.8 ps     --
   Port skew                   27.7 ps     50 ps
   Clock slew at TT            40.4 ps     60 ps
   IR drop                     0.25%       0.5%
   Power, workload             7.47 mW     --
   Router and DRC markers      0           0
   ==========================  ==========  ===========

.. image:: images/r05_tile_final.png
   :width: 300

After the ``[[allow]]`` entries, a whole run of ``signoff run
signoff/srs_tile.toml -j 6 --record`` on the same database ended::

   SIGNOFF PASS srs_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv. The FF hold slack of +3.1 ps is the one
figure that sign-off passes and the flow's own margin does not.
