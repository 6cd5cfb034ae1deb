.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

====
Runs
====

Every run of the flow that decided something is listed below, failed ones
too, with the commit that it ran on. Setup and hold slack are at the SS corner
with 5% OCV and the specification's uncertainty. Before the clock tree they
use ideal clocks. Overflow is the global router's, and DRC is the detailed
router's violation count. A record of each run is in the file named in the
first column.

.. table:: Runs

   ==============================  ==========  ========  =========  ========  =========  ========  =====  ==========
   Record                          Level       Commit    Stage      WNS ps    TNS ps     Hold ps   DRC    Cell area
                                                                                                          um2
   ==============================  ==========  ========  =========  ========  =========  ========  =====  ==========
   r01_first_synthesis.rst         both        8c935ec   synthesis  --        --         --        --     --
   r02_top_place_e4.rst            srs_top     d1cb0d6   placement  -178.4    -476.5     --        --     4,981
   r03_tile_place.rst              srs_tile    a0d638b   placement  +158.2    0.0        +16.4     --     4,103
   r04_top_place.rst               srs_top     a0d638b   placement  +29.8     0.0        +11.9     --     5,170
   r05_tile_final.rst              srs_tile    96ba1b7   final      +107.8    0.0        +3.1      0      4,485
   r06_top_cts.rst                 srs_top     c8f97a9   cts        -280.1    -3,221     -3.7      --     6,075
   r07_top_route.rst               srs_top     3afe0aa   final      +14.7     --         -48.4     0      --
   r08_signoff_first.rst           both        4ffcc26   sign-off   --        --         -34.2     --     --
   r09_top_signoff.rst             srs_top     914cd18   sign-off   +29.2     0.0        -18.0     0      6,506
   r10_top_keep_registers.rst      srs_top     2afd9bc   sign-off   +39.4     0.0        -21.8     0      6,799
   r11_top_clock_tree.rst          srs_top     c4ebaa9   sign-off   +47.6     0.0        -1.5      0      6,564
   r12_release.rst                 srs_tile    6d9a14d   sign-off   +109.6    0.0        +4.8      0      4,265
   r12_release.rst                 srs_top     9f664cf   sign-off   +9.3      0.0        +6.6      0      6,291
   r13_release.rst                 srs_tile    211331c   sign-off   +109.6    0.0        +4.8      0      4,265
   r13_release.rst                 srs_top     211331c   sign-off   +9.3      0.0        +6.6      0      6,291
   r14_top_tile_pin_slew.rst       srs_top     dc34449   sign-off   +11.6     0.0        +6.6      0      6,298
   r15_release.rst                 srs_tile    ca36b81   sign-off   +109.6    0.0        +4.8      0      4,265
   r15_release.rst                 srs_top     9720b52   sign-off   +28.6     0.0        +5.7      0      6,318
   r15_release.rst (r16)           srs_top     3144544   route      -136.8    -399.1     +15.0     --     --
   r17_release.rst                 srs_tile    05a9811   sign-off   +108.5    0.0        +3.9      0      4,265
   r17_release.rst                 srs_top     05a9811   sign-off   +27.3     0.0        +6.4      0      6,296
   r17_release.rst (r18)           srs_top     9882496   route      -6.5      -6.5       +15.0     --     --
   r19_route_repeat.rst            srs_top     9b449cb   route      +10.5     0.0        +15.0     --     --
   r20_top_grid.rst                srs_tile    3a42f2a   sign-off   +108.5    0.0        +3.9      0      4,265
   r20_top_grid.rst                srs_top     3a42f2a   sign-off   +8.1      0.0        +5.9      0      6,298
   r21_release.rst                 srs_tile    2bb1fcc   sign-off   +108.5    0.0        +3.9      0      4,265
   r21_release.rst                 srs_top     2bb1fcc   sign-off   +34.1     0.0        +9.6      0      6,349
   r22_release.rst                 srs_tile    0ae41c5   sign-off   +108.5    0.0        +3.9      0      4,265
   r22_release.rst                 srs_top     0ae41c5   sign-off   +26.5     0.0        +7.9      0      6,342
   r23_release.rst                 srs_tile    b989732   sign-off   +108.5    0.0        +3.9      0      4,265
   r23_release.rst                 srs_top     b989732   sign-off   +34.4     0.0        +7.7      0      6,385
   ==============================  ==========  ========  =========  ========  =========  ========  =====  ==========

Overflow is not given before global routing. The cell area counts standard
cells only, without the banks and tiles. For r07 the hold figure is at FF;
for r08 to r17 it is the sign-off hold slack at FF in func mode. r16, on the
branch view-checks, was stopped after the repair at global route, whose
figures (SS) it gives; its record is in r15_release.rst. r18 held the tile's
scan inputs for -15 ps on 9882496, an SDC change that was not committed; its
detailed routing was killed for lack of memory, and it gives the figures
(SS) after the repair at global route. Its record is in r17_release.rst.
r19 built the top's tree stage with the stage's own mirroring in place of
optimize_mirroring and ran the route stage twice up to detailed routing,
with identical results. It gives the figures (SS) after the repair at global
route. r20's tile is r17's, signed off again with power in the steady window,
and its top was built with the new grid. r21 built both levels with the reset
crossings mended and the table views; its top failed sign-off on one
crossing only. r22's tile is r21's, signed off again at 0ae41c5, and its top
was built again from the tree stage at that commit. r23's tile is r21's too,
signed off again at dea697f, and its top was built from synthesis at
b989732.

Hold buffers are counted on the final databases by scripts/hold_buffers.tcl,
by the pin that each chain of them serves.

.. table:: Hold buffers by kind

   ====  ========  ======  ======  ==========  ==========
   Run   Level     All     Scan    Functional  Macro pins
   ====  ========  ======  ======  ==========  ==========
   r09   srs_top   13,125  7,179   5,025       921
   r11   srs_tile  4,102   3,439   663         0
   r11   srs_top   7,573   4,368   2,300       905
   r12   srs_tile  872     224     648         0
   r12   srs_top   3,962   871     2,604       487
   r13   srs_tile  872     224     648         0
   r13   srs_top   3,962   871     2,604       487
   r15   srs_tile  872     224     648         0
   r15   srs_top   4,084   849     2,815       420
   r17   srs_tile  871     221     650         0
   r17   srs_top   3,718   859     2,573       286
   r20   srs_top   3,719   862     2,573       284
   r21   srs_tile  871     221     650         0
   r21   srs_top   4,439   898     3,106       435
   r22   srs_top   4,020   888     2,794       338
   r23   srs_top   4,416   921     2,853       642
   ====  ========  ======  ======  ==========  ==========
