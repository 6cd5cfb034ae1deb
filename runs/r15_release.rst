.. ===========================================================================
.. r15_release.rst : both levels from a clean checkout, views with pin slew limits
.. ===========================================================================

==========================================================================
r15 Both levels from a clean checkout, with slew limits in the tile's view
==========================================================================

r13 and r14 left flat timing failing on slow edges at the tiles' inputs:
the tile's view set no slew limit at its pins, so neither the top's repair
nor its sign-off held the top's long nets to the tiles. r15 adds the limit
to the views and builds both levels from an empty build folder.

Changes
=======

- ca36b81: each level's Liberty view carries a ``max_transition`` at every
  input pin with loads inside the level: the largest edge at the pin for
  which those loads stay at the kit's 320 ps on the level's extracted
  parasitics (flow/pin_slew_limits.tcl, run in each corner's own session).
  The ECO's slew sizing targets each pin's own limit less 10%.
- 9720b52: the top's tree stage runs ``repair_design`` again after its setup
  repair.

A trial ahead of the run placed the top and built its tree on r13's
floorplan with the new views (8 threads), read with a probe of the slew at
every limited tile pin. At placement every tile pin was under its limit,
and r13's placement was too: ``scan_in[5]`` reached ``u_tile2`` through
three repeaters at 184.2 ps (r13) and 129.9 ps (trial). After the tree
stage's setup repair, r13's net had lost its repeaters and read 623.5 ps at
the pin. The trial, with the limit in the view, still read 438.7 ps against
the pin's 319.8 ps: the setup repair, whose worst endpoint was
``u_tile3/scan_in[1]``, had again taken out a buffer (RSZ-0059, 4 removed).
With ``repair_design`` after it (9720b52), no limited tile pin was over its
limit at the tree stage (worst ``u_tile3/scan_in[0]``, 285.7 ps), and SS WNS
there read -20.1 ps against -7.8 ps without it and -34.7 ps in r13.

The run
=======

The run cloned the repository into an empty folder at ca36b81, with an empty
build folder, and ran the steps of ``make signoff`` at 8 threads: ``make
tile``, then ``make top top-bumps`` beside ``make signoff-tile``, the bump
file's comparison, ``make signoff-top`` and ``make -k checks``. The clone
moved to 9720b52 while the tile was building; that commit changes only the
top's tree stage (flow/srs_top.cts.tcl), which no tile stage reads, so every
stage of the top ran at 9720b52. Both levels' ``signoff run --release``
followed, each with its own output folder.

.. table:: Steps of the run, r15

   ==============  ======  =======  ==================================================
   Step            Result  Time s   Outcome
   ==============  ======  =======  ==================================================
   tile-build      PASS    1,233    synthesis to GDS and views, every read-back passed
   signoff-tile    PASS    702      SIGNOFF PASS, 26 checks passed
   top-build       PASS    6,635    synthesis to GDS and views, every read-back passed
   bumps           PASS    0        feed points equal the committed file
   signoff-top     PASS    1,346    SIGNOFF PASS, 28 checks passed
   checks          FAIL    975      flat-timing failed, the six other checks passed
   ==============  ======  =======  ==================================================

Tile
====

The tile's final database and netlist are byte for byte those of r13
(compared with ``cmp``), and its sign-off figures equal r13's. Only its
Liberty views differ, by the limits:

.. code-block:: text

   pin_slew_limits: 91 input pins limited, 311.3 to 319.8 ps      (SS)
   pin_slew_limits: 91 input pins limited, 311.0 to 319.8 ps      (TT)
   pin_slew_limits: 91 input pins limited, 310.4 to 319.8 ps      (FF)
   SIGNOFF PASS srs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27155 die_area_um2=7481.5 cell_area_um2=4265.1 power_mw=7.3706
            setup_slack_ns=0.10955 hold_slack_ns=0.004767 timed_endpoints=22606

The 48 bits of ``slice_pixels`` and the ``test_mode`` pin that no cell
inside the tile reads carry no limit. The tile's limits fall only a few ps
below 320 ps, because a hold buffer sits next to each input pin (0.13 to
0.45 fF of wire on the nets read).

Top
===

.. code-block:: text

   cts:          SS WNS -20.1 TNS -20.1 hold 14.2, FF WNS 194.2 hold 1.5 ps        (r13: SS WNS -34.7)
   route.global: SS WNS -22.0 TNS -22.0 hold -4.0, FF WNS 205.4 hold -15.4 ps      (r13: -39.9, -91.9)
   route:        Found 71 slew violations. ... Removed 2 buffers. ... Inserted 3319 hold buffers.
   route.repair: SS WNS -8.6 TNS -8.6 hold 15.0, FF WNS 202.0 hold 12.9 ps         (r13: -24.7, -33.0)
   route:        global route overflow 0, 0 antenna nets, 0 routing violations
   eco.before:   SS WNS 45.4 TNS 0.0 hold 21.3, FF WNS 246.0 hold 1.9 ps           (r13: 9.8, FF hold 2.7)
   eco:          41 drivers sized under their targets (10% under each pin's limit), 8 still over
   eco:          3 cells added, 49 resized, 0 moved, 171 nets routed again
   eco:          round 1, violations by iteration: 2384 860 851 4 0
   final:        40717 cells, 6318.4 um2, 273 clock gates, SLVT 2165 (5.3%)
   final:        SS WNS 26.0 TNS 0.0 hold 21.0, FF WNS 246.0 TNS 0.0 hold 5.7 ps
   SIGNOFF PASS srs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=33316 die_area_um2=1.1172e+05 cell_area_um2=6318.4 power_mw=98.541
            setup_slack_ns=0.028599 hold_slack_ns=0.005668 timed_endpoints=39814 throughput_vs_specified=1.0185

The eight drivers left over their targets drive only tile pins without a
limit. On the final parasitics, read in OpenROAD with the tile's view at SS,
their only pins over 250 ps are the tiles' ``test_mode`` pins (up to
590.0 ps) and ``u_tile7/slice_pixels[114]`` and ``u_tile3/slice_pixels[123]``
(292.9 and 283.7 ps), none of which a cell inside the tile reads. No limited
tile pin is over its limit on the final parasitics; the closest is
``u_tile4/slice_pixels[11]`` at 284.2 ps. The ECO's sizing still counts the
unread pins against the kit's limit, which the next change to flow/eco.tcl
leaves out.

The top's setup slack in sign-off rose from +9.3 ps (r13) to +28.6 ps; hold
at FF fell from +6.6 to +5.7 ps. The route stage's hold repair placed 3,319
buffers against r13's 1,203, and the final top holds 4,084 against 3,962.

.. table:: Hold buffers by kind, r15 (scripts/hold_buffers.tcl on the final databases)

   ========  ======  =====  ==========  ==========
   Level     All     Scan   Functional  Macro pins
   ========  ======  =====  ==========  ==========
   srs_tile  872     224    648         0
   srs_top   4,084   849    2,815       420
   ========  ======  =====  ==========  ==========

Own checks
==========

.. table:: Own checks, r15 (make -k checks on the sign-off files)

   ===========  ======  ===========================================================
   Check        Result  Figures
   ===========  ======  ===========================================================
   scan         PASS    tile 2 of 2 chains, top 19 of 19, 8,810 of 8,810 top scan flops
   xprop        PASS    no control output unknown after either reset (0 of 11)
   slvt         PASS    tile 6.6%, top 5.3%
   ir-sum       PASS    VDD 2.20%, VSS 2.22% at 1.25 times full load
   power-ratio  PASS    idle 9.3%, 512-pixel swath 58.3%
   gates        PASS    9 of 9 bench runs
   flat-timing  FAIL    setup -2.4 ps, hold +5.5 ps, clk skew 60.8 ps, 0 pins over slew limits
   ===========  ======  ===========================================================

Flat timing
===========

No pin is over its slew limit in either mode or corner (r13: 33 at SS, 15
at FF), and the worst setup path improved from -74.3 ps to -2.4 ps:

.. code-block:: text

   func  SS  setup  all   -2.4 ps  scan_in[13] to u_tile6/res_row[2]$_SDFFE_PN0P_/SI  FAIL
   func  SS  skew   clk   60.8 ps  53057 pins
   func  SS  slew   0 pins over their limit
   func  FF  hold   all    5.5 ps  s_axis_pix_tvalid to u_ingest.ready$_SDFF_PN0_/D
   func  SS  budgets  clk from gen_bank[7].u_bank.fill[57]$_DFF_P_/CLK

The same path reads +68.5 ps at the tile's pin when the top is timed with
the tile's view (OpenROAD on the flow's final files, which equals
sign-off's +68.486 ps for ``u_tile6/scan_in[1]``). Both analyses bring the
data to the tile's pin at 1179.7 ps and the clock to its clock pin at
about 1301 ps. The difference lies in what follows inside the tile:

.. code-block:: text

   top, tile view:  u_tile6/scan_in[1]  1179.7   u_tile6/clk 1302.1   uncertainty -30.0
                    library setup time -23.8 (the view's setup_rising at scan_in[1], scalar)
                    required 1248.2   slack +68.5
   flat:            u_tile6/hold2149/Y 1252.3 (edge 202.4 ps at the pin)
                    8 further buffers to res_row[2]/SI  1476.2
                    res_row[2]/CLK 1519.2 (218 ps after the tile's pin), setup 15.4
                    required 1473.8   slack -2.4

Read flat, the tile's inside costs 296.5 ps of data against 218 ps of
clock plus 15.4 ps of setup, 93.9 ps in all, where the view gives 23.8 ps.
Two causes account for that: the view's setup value is a scalar, one value
whatever the edge at the pin, while the first hold buffer behind the pin
takes about 70 ps with the 202 ps edge here; and the view is written
without the 5% derate, which read flat acts on the tile's own data and
clock paths (about 26 ps on this path). The top's repair and sign-off
therefore see 70 ps more slack on paths into the tiles than the flat
reading does. The fix is in the tile's view: write it with the derate of
sign-off in its session, and characterize its setup values at the edge
that the pin's limit allows. That changes the view and so the whole top,
which was not run here.

A probe wrote the tile's SS view three times in one OpenROAD session on
r15's final tile database, with the clock alone as flow/liberty.tcl sets it:
as the flow writes it, then with a 300 ps edge set at ``scan_in[1]``
(``set_input_transition``), then with the 5% derate of the SDC added:

.. code-block:: text

   scan_in[1]          setup rise/fall     hold rise/fall
   as written          1.0 / 23.8 ps       38.3 / 21.8 ps
   300 ps edge         59.5 / 83.3 ps      -20.2 / -37.5 ps
   edge and derate     59.5 / 83.3 ps      -20.2 / -37.5 ps

``write_timing_model`` follows the edge set at the pin, but it wrote the
same values with the derate set, so the derate cannot enter the view that
way. A slower edge raises the setup value and lowers the hold value, so one
edge cannot serve both: setup values want the slowest edge that the pin
allows, hold values the fastest.

Next
====

flow/view_checks.tcl, on the branch ``view-checks`` and not on the main
line, writes each view twice in its corner's session: its setup values
come from a model with each data pin's edge at its slew limit, its hold
values from one with ideal edges, and each pin's values grow by what the
derate costs its worst path inside the level (the slack of that path with
an input delay of 0, without the derate less with it). On r15's final tile
at SS its setup values at the input pins rise by 74.8 to 114.0 ps
(``scan_in[1]`` fall: 111.8 ps against 23.8 ps, where the flat reading above
needs 93.9 ps at a 202.4 ps edge) and its hold values by 18.1 to 22.9 ps.
The derate costs reach 52.1 ps of setup and 22.9 ps of hold at SS, 31.4 and
13.1 ps at FF. Timed with those tile views in OpenROAD on r15's final top,
four endpoints miss setup at SS, the ``scan_in[1]`` pins of ``u_tile7``,
``u_tile6`` and ``u_tile3`` the worst (-20.1, -19.5, -19.1 ps; TNS
-69.7 ps), and hold reads +21.0 ps at SS and +5.7 ps at FF as before. The
top's own repair is then left to close about 20 ps on those four nets, with
the whole top rebuilt against the new views.

Such a rebuild, r16, ran on a copy of r15's build at 3144544 on that
branch (the views above, and ECO slew sizing that leaves out tile pins
without a limit). At the tree stage it read SS WNS -125.4 ps (TNS
-300.2 ps) on ``scan_in[7]`` into ``u_tile3``, with the tile's setup value
of 111.8 ps, where r15 read -20.1 ps; r15 gained 48.7 ps from there to its
final database. After the repair at global route it read -136.8 ps (TNS
-399.1 ps) on the same path, against r15's -8.6 ps there, and it was stopped
before detailed routing, since it was not converging. The paths that bind
are the scan inputs' in func mode: each carries a 400 ps input budget at 1 GHz, the
top's wire to the tile, and the tile's own hold buffers on its scan input
(eight on ``scan_in[1]``), while ``scan_en`` holds every scan flop on its
functional input in that mode and shift runs at 100 MHz. A func-mode false
path from the scan inputs would be an exception with its proof, and has not
been made.

Release runs
============

``signoff run signoff/srs_tile.toml --release`` (492 s, 6 cores) and then
``signoff run signoff/srs_top.toml --release`` (1,435 s, 7 cores), each with
its own output folder, both gave SIGNOFF PASS, the tile with 27 checks
passed and the top with 29, the record among them:

.. code-block:: text

   SIGNOFF PASS srs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The gatesim check of both levels ran every bench run, the BIST run among them,
on the synthesized and on the final netlist (18 of 18 items), in sign-off
and in the release run. r15 is release 1.1.

.. figure:: images/r15_top_final.png
   :width: 60%

   The routed top, r15.

.. figure:: images/r13_tile_final.png
   :width: 40%

   The routed tile, r15: scripts/layout_image.py drew r15's final tile DEF
   into a file equal byte for byte to r13's picture, which is shown here.
