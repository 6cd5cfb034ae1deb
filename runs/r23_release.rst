.. ===========================================================================
.. r23_release.rst : the top with the BIST-busy level mended, release 1.4
.. ===========================================================================

=====================================================================
r23 The top with the BIST-busy level mended, release 1.4
=====================================================================

r23 lays out the top again at the RTL of commit b989732, whose BIST-busy
level falls once the ``pclk`` side has taken a run's result. The tile is
r22's: none of its inputs changed. Both levels gave SIGNOFF PASS, also in
their release runs, and every one of the project's own checks passed.

Changes
=======

BIST start after the last outcome
---------------------------------

Up to r22 a BIST start written in the first ``pclk`` cycles after
BIST_STATUS showed DONE ended with ``apb_pslverr`` and started nothing. The
level that refuses a start held the inverse of the result channel's idle
state, so it fell only after the whole return to zero of the result
handshake. With its register and the two-flop synchronizer, its copy on the
``pclk`` side fell at the fifth ``pclk`` edge after the result was taken,
while DONE can be read from the second. A start written back to back with
the read that shows DONE fires at the fourth edge, and one written after an
idle cycle at the fifth, and both were refused.

Commit b989732 puts the result request in place of the idle state. The
level is now high from the start's take until the ``pclk`` side has taken
the result, and its copy falls at the second ``pclk`` edge after the take.
A start after ``presetn`` in mid-run is still refused until the result has
been taken. Specification section 6.3 gives the level's fall.

The bench's runs ``bist`` and ``bist_after_presetn`` gained starts written
in the access after the read that shows DONE, back to back and after one
idle cycle, and after the DONE of a run that ``presetn`` met (commit
5bb4c62). With the RTL of 713ddf3 both runs fail:

.. code-block:: text

   ERROR: BIST start ending at 16174.4 ns right after the read that showed DONE, PASS had apb_pslverr 1 and 0 wait states, expected a run
   ERROR: BIST start ending at 18894.4 ns one idle pclk cycle after the read that showed DONE, PASS had apb_pslverr 1 and 0 wait states, expected a run
   ERROR: BIST start ending at 5844.4 ns right after the read that showed the DONE of the run that presetn met had apb_pslverr 1 and 0 wait states, expected a run

At b989732 all twelve runs pass. A start after a read that shows REFUSED
is checked too, but it does not show the fault. A REFUSED result comes only
from a start that met a swath's first beat, and the swath holds the data
path, so that STATUS bit 2 reads 1, far longer than the old level lasted.
The start is then refused for the busy data path, and once the data path is
idle a start right after a read of REFUSED runs, on either RTL.

The run
=======

The run used a clone of the repository at b989732. Its build folder started
with the tile of a build at 5eb2d4f in an empty folder, whose inputs are
those of r21's and r22's tile and whose databases and views are theirs byte
for byte (runs/r22_release.rst). make ran none of the tile's stages
again. The top was built from synthesis at 8 threads. The tile's sign-off and its release run
ran beside the top's build at 4 threads, at dea697f, which adds the bench's
new checks and the specification's text to b989732. After the build, the
top's sign-off wrote its figures to runs/signoff.csv beside the own checks
that need no sign-off files, and the top's release run followed, beside
flat timing, ir-sum and view correlation, at 14d2c42, which commits those
figures.

.. table:: Steps of the run, r23

   ==============  ======  =======  ==============================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==============================================================
   tile-build      PASS    24       no stage ran again, every read-back passed
   signoff-tile    PASS    829      SIGNOFF PASS, 27 checks passed (at dea697f)
   release-tile    PASS    828      SIGNOFF PASS, 28 checks passed (at dea697f)
   top-build       PASS    9,256    synthesis to GDS and views, every read-back passed
   bumps           PASS    0        feed points equal the committed file
   signoff-top     PASS    1,574    SIGNOFF PASS, 29 checks passed, figures written
   checks          PASS    1,672    875 s beside signoff-top, 797 s beside release-top
   release-top     PASS    1,562    SIGNOFF PASS, 30 checks passed (at 14d2c42)
   checks-fault    PASS    1,322    each own check failed on its bad input, at 6 threads
   ==============  ======  =======  ==============================================================

The top's tree stage took 290 s, route 4,583 s and the ECO 3,604 s. Detailed
routing ran 10,326, 1,171, 580, 11 and 0 violations, and the ECO's 1,980,
938, 933, 7, 3, 3 and 0.

.. figure:: images/r23_top_final.png
   :width: 30%

   r23's top after the final stage.

Results
=======

Tile
----

The tile is r22's, and its sign-off at dea697f gave the same figures:

.. code-block:: text

   SIGNOFF PASS srs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=9.3447 setup_slack_ns=0.10849 hold_slack_ns=0.003907
   release: SIGNOFF PASS srs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   cts:          SS WNS 10.5 TNS 0.0 hold 11.6, FF WNS 201.2 hold 2.6 ps
   route.global: SS WNS 7.9 TNS 0.0 hold -2.7, FF WNS 225.8 hold -13.8 ps, overflow 0
   route.repair: SS WNS 3.3 TNS 0.0 hold 15.1, FF WNS 206.8 hold 13.9 ps
   eco.before:   SS WNS 34.0 TNS 0.0 hold 17.9, FF WNS 241.4 hold 7.5 ps
   eco:          47 drivers sized under their targets, 21 still over; 1 added, 68 resized, 220 nets routed again
   final:        41392 cells, 6384.9 um2, 8815 scan flops, 276 clock gates, SLVT 2472 (6.0%)
   final:        SS WNS 34.4 TNS 0.0 hold 17.8, FF WNS 241.4 TNS 0.0 hold 7.6 ps
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures:      power_mw=123.6 setup_slack_ns=0.034381 hold_slack_ns=0.007716 synth_cells=33453
   setup/func/SS:   +34.4 ps, u_aligner.request[30] to u_aligner.word_register[233]
   hold/func/FF:    +7.7 ps, slice_pixels[512] to gen_bank[12].u_bank.expect_pipe[2] (scan input)
   setup/shift/SS:  +3.900 ns, apb_paddr[7] to snapshot_offsets[82]
   port_skew/SS:    clk 23.0 ps (at most 50), pclk 7.0 ps
   crossings:       8 of 8 items
   electrical:      0 pins over; worst slew 279.2 ps at _51865_/ENA (at most 320)
   ir:              VDD 0.740 %, VSS 0.863 % (limit 1.9 %)
   mutants:         28 of 30 caught (1 proved equivalent, 2 set aside), control 19 of 20
   release:  SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's synthesis gave 33,453 cells, 423 more than r22's 33,030. The
mapping changed across many cell types (for example 80 fewer ``OA21x2`` and
65 fewer ``AND3x1`` cells), not only around the level, and the rise was not
traced further.

.. table:: Hold buffers by kind, r23 (scripts/hold_buffers.tcl on the final database)

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  871     221    650         0
   srs_top   4,416   921    2,853       642
   ========  ======  =====  ==========  ==========

The tile's row is r21's, whose database this is. The top has 396 more hold
buffers than r22's, 304 of them at the banks' pins. This was not looked into.

Own checks
----------

.. table:: Own checks, r23 (on the sign-off files)

   ================  ======  ===========================================================
   Check             Result  Figures
   ================  ======  ===========================================================
   scan              PASS    tile 2 of 2 chains, top 19 of 19, 8,815 of 8,815 top scan flops
   xprop             PASS    no control output unknown after both resets (rtl and netlist, 0 of 11)
   slvt              PASS    tile 6.6%, top 6.0%
   flat-timing       PASS    setup +34.4 ps, hold +6.7 ps, clk skew 60.7 ps, 0 pins over slew limits
   ir-sum            PASS    VDD 1.31%, VSS 1.46% at 1.25 times full load, tiles at 9.345 mW
   power-ratio       PASS    idle 8.6%, 512-pixel swath 59.4%, every pin simulated
   gates             PASS    12 of 12 bench runs
   view-correlation  PASS    every pin group within 5 ps; worst 2.3 ps (m_axis_res_tready, SS)
   ================  ======  ===========================================================

Top layout from an empty folder
-------------------------------

A clone at 5eb2d4f built both levels again in an empty build folder at 8
threads, to see whether r22's top repeats. Its synthesized netlist and its
placement, tree, routed, ECO and final databases, final DEF and final
netlist are r22's byte for byte (the same SHA-256). Detailed routing ran
the same violation counts, 10,276, 1,061, 507, 43, 9, 3, 3 and 0, and so
did the ECO's, 1,472, 808, 807, 2, 1, 1 and 0. The ECO and final stages
ran in a second make call after the first had been stopped during the ECO,
and they took 3,563 and 110 s.

Not checked
-----------

The ECO left 21 drivers over its slew targets (r22 13), and sign-off's
electrical check passes with no pin over the limit. The rise in the top's
synthesized cells and hold buffers, and the fall of the flat ``clk`` skew
from r22's 80.9 ps to 60.7 ps, were not traced to their causes. The REFUSED
case of the bench passes on the RTL before the mend as well (section
Changes).
