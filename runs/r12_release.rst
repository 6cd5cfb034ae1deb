.. ===========================================================================
.. r12_release.rst : both levels from an empty build, sign-off and checks
.. ===========================================================================

=====================================================================
r12 Both levels from an empty build folder: sign-off and own checks
=====================================================================

Both levels were built from an empty build folder in a clean checkout, at 8
threads, by the steps of ``make signoff``: ``make tile``, then ``make top
top-bumps`` beside ``make signoff-tile``, then ``make signoff-top`` and ``make
-k checks``. The flow files are those of commit 6d9a14d for the tile and of
9f664cf for the top (the later commit changes only flow/eco.tcl, which the
tile does not run), and the checks ran at 5bdcd2b. This is the first build
of the top that carries the clock wire estimate, the free track beside the
trunk and lines, and the scan chains stitched along the clock leaves, which
r11 ran only up to the clock tree stage.

Changes since r11
=================

Reference register of the port budgets
--------------------------------------

Port budgets count from the register nearest the mean clock arrival, and the
SDC chooses that register when it is read (``at_mean_arrival``). Every stage
after the tree read the SDC before its parasitics were in place: the clock
tree stage before the placement estimate, the global route stage before the
global route estimate, and the ECO and final stages before the SPEF. On r11's
routed top, read so, the reference arrived at 354.5 ps at FF against a mean
of 342.0 ps (SS: 553.3 against 539.0 ps), so that the flow read every input
port's hold about 12 ps better than sign-off, which reads the SPEF first. That
is why r11's ECO left ``s_axis_pix_tuser`` to ``error_user`` at +4.3 ps in its
own session and sign-off read -1.4 ps. Each of those stages now reads the SDC
again once its parasitics are set, and sets them again after it
(``reread_constraints`` in flow/common.tcl). On r11's final database with
both corners loaded, hold at that endpoint then reads -1.23 ps, against
sign-off's -1.4 ps.

Slew on the extracted parasitics
--------------------------------

The ECO's ``repair_design`` warned ``EST-0027 no estimated parasitics. Using
wire load models``: on a routed database it judges slew on wire load models,
not on the SPEF that the stage reads. It repaired 32 nets there and left the
three slice drivers that extraction and sign-off read at up to 335.4 ps.
The ECO now reads, after ``repair_design``, the slew of every cell pin of
each signal net on the extracted parasitics, and sizes the net's driver up
one drive strength at a time until the worst is under the limit less 10%
(288 ps). On r11's routed database this sized 30 drivers (the three slice
pins among them, 335.4 to 229.1 ps) and left two nets between 288 and 320 ps
with no larger cell (a scan flop, and a BUFx24 at 310.9 ps). A tile's pins
carry no slew limit in its Liberty view and sign-off judges none there; on
r11 the ``test_mode`` lines reached the far tiles' pins at up to 683 ps, a
static net in every mode.

Reference of the flat check
---------------------------

Read flat, the SDC's mean arrival takes in the tiles' registers too, 53 ps
later at SS in r11 than the top's own registers. That mean is not the
reference that the top's sign-off uses or that doc/integration.rst gives the
chip, and it cost r11's flat ``scan_in[7]`` path those 53 ps. Commit 5bdcd2b
cut the cells that drive the tiles' clock pins while the flat check read the
SDC, and joined them again before timing. On r12's files that left the
tiles' nets with other loads than before: ``u_tile2/copy_window``'s net read
17.8 fF against 10.7 fF, and its path -64.8 ps against +180.0 ps with the
SDC read normally. The change was reverted at 5022cf9.

Results
=======

Tile
----

The tile's sign-off gave SIGNOFF PASS with 26 checks passed.

.. table:: Tile, r12 against r11

   ==========================================  ==============  ==============
   Figure                                      r11             r12
   ==========================================  ==============  ==============
   setup slack at SS, sign-off                 +90.3 ps        +109.55 ps
   hold slack at FF, sign-off                  +4.3 ps         +4.77 ps
   power, sign-off                             7.51 mW         7.371 mW
   standard cell area                          --              4,265.1 um2
   cells after routing                         30,854          27,624
   SLVT share of cells (final)                 5.9%            6.6%
   hold buffers: all, scan, functional         4,102, 3,439,   872, 224, 648
                                               663
   ==========================================  ==============  ==============

The scan chains stitched along the clock leaves took the hold buffers on
scan paths from 3,439 to 224. Hold repair inserted 725 buffers at the tree
stage and 147 at global route.

Top
---

.. table:: Top, r11 against r12

   ==========================================  ==================  ==================
   Figure                                      r11                 r12
   ==========================================  ==================  ==================
   hold endpoints and buffers, tree stage      1,929 and 2,265     601 and 744
   hold endpoints and buffers, global route    4,337 and 5,308     2,779 and 1,203
   setup WNS after repair at global route, SS  --                  -24.7 ps
   cells after routing                         44,185              40,432
   overflow, routing violations                0, 0                0, 0
   setup and hold before the ECO, SS and FF    --                  +9.8 ps, +2.7 ps
   setup, hold at SS and hold at FF, final     --                  +9.6, +24.6, +6.6 ps
   hold buffers: all, scan, functional,        7,573, 4,368,       3,962, 871,
   macro pins                                  2,300, 905          2,604, 487
   ==========================================  ==================  ==================

The worst setup path after repair at global route ran from ``scan_in[7]`` to
``u_tile3``'s ``scan_in[1]`` in func mode. The ECO stage found the following,
and its detailed route ended clean after 2,348 s:

.. code-block:: text

   eco: repair_design repaired 29 nets (wire load models, EST-0027)
   eco: 27 drivers sized up on the extracted slew
   eco: 1 hold buffer, 3 cells added, 122 nets rerouted
   detailed route violations by iteration: 1449 873 873 8 6 6 0

The top's build took 6,770 s. Its first sign-off run (1,413 s) gave SIGNOFF
FAIL with 26 checks passed, among them drc, lvs, ir, mutants, levels and goals.
The only failure was that the two rows of signoff/pending for the top's slack
and electrical checks had nothing under them, so they were removed at
211331c.

.. table:: Top sign-off figures, r12

   ==========================================  ==================
   Figure                                      r12
   ==========================================  ==================
   setup slack at SS                           +9.265 ps
   hold slack at FF                            +6.552 ps
   power                                       98.445 mW
   standard cell area                          6,291.3 um2
   die area                                    111,720 um2
   cells in files.synth                        33,316
   throughput figure                           1.0185
   ==========================================  ==================

Own checks
----------

``make -k checks`` ran at 5bdcd2b on the sign-off files.

.. table:: Own checks, r12

   ===========  ======  ===============================================================
   Check        Result  Figures
   ===========  ======  ===============================================================
   scan         PASS    tile 2 of 2 chains, top 19 of 19
   xprop        PASS
   slvt         PASS    tile 6.6%, top 5.3%
   ir-sum       PASS    VDD 2.20%, VSS 2.32%
   power-ratio  PASS    idle 9.2%, 512-pixel swath 58.3%
   gates        PASS
   flat-timing  FAIL    setup -64.8 ps with the reference of 5bdcd2b (see above),
                        hold +3.8 ps, clk skew 66.5 ps
   ===========  ======  ===============================================================

What was not run
================

The build machine stopped while the second sign-off run of the top (at
211331c), the flat check with the reverted reference and the tile's
``signoff run --release`` were running, and their results were lost. r13
repeats the whole build from an empty folder. The ECO's first detailed
routing iteration met about 1,450 violations and cost about 35 minutes of the
stage.

.. figure:: images/r12_top_final.png
   :width: 60%

   The routed top, r12.

.. figure:: images/r12_tile_final.png
   :width: 40%

   The routed tile, r12.
