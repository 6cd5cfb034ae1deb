.. ===========================================================================
.. integration.rst : hand-off of srs_top to the chip
.. ===========================================================================

=============================
Macaw-SRS integration
=============================

1. Design
=========

The block is handed to the chip as one hard macro, ``srs_top``, in ASAP7.
It holds eight instances of the search tile ``srs_tile`` and 16 SRAM banks
(``fakeram_256x64``) around a spine of shared logic. It runs the data path on
``clk`` at 1.0 GHz and its APB registers on ``pclk`` at 100 MHz. Its function,
ports and registers are given in the specification (doc/specification.rst)
and the interface document (doc/interface.rst).

The figures below come from the release run r13 (commit 211331c,
runs/r13_release.rst). It built both levels from an empty build folder to GDS
and views, ran the sign-off of each level and then the project's own checks.
Both sign-off runs gave SIGNOFF PASS, the tile's with 26 checks passed and the
top's with 28, and so did the release runs (``signoff run --release``), with
27 and 29. The run r15 (commit 9720b52, runs/r15_release.rst), release
1.1, built both levels again from an empty build folder, with a slew limit
at each input pin of the Liberty views and a second electrical repair after
the top's setup repair at the tree stage. Its tile is r13's byte for byte
but for the views' limits, and its top was placed and routed anew; its
sign-off runs gave SIGNOFF PASS with 26 and 28 checks passed. The figures
that r15 changed name r15 (sections 7 and 8); the others name r13, whose
top they describe. The run r17 (commit 05a9811, runs/r17_release.rst),
release 1.2, built both levels again from a clean clone with the tile's scan
inputs held for 0 ps in place of -30 ps. Its sign-off runs gave SIGNOFF PASS
with 26 and 29 checks passed, and all of the project's own checks passed,
flat timing among them. Its pins, outline, grid and clock structure are
r15's. The items still open are listed in section 8. Every figure names its
run.

2. Outline and pins
===================

2.1 Outline
-----------

The top is a rectangle with its origin at the lower left corner. Its sizes
are given below.

.. table:: Outline of srs_top (r13)

   ========================  ==================================================
   Item                      Value
   ========================  ==================================================
   Die                       254.016 x 439.830 um (111,724 um2)
   Core                      251.856 x 437.670 um, 1.08 um inside the die
   Macro class               BLOCK, ``FOREIGN srs_top 0 0``
   Obstructions              M1 to M9 over x 1.08 to 252.936 um, y 0 to
                             438.773 um
   ========================  ==================================================

The abstract obstructs every routing layer up to M9 over the whole core, so
chip-level wires must pass around the block. The derivation of the outline
is given in the floorplan document (doc/floorplan.rst, section 2.1).

2.2 Pins
--------

All 237 signal pins are on the south edge on M5, within the spine's width.
Each pin is a 0.024 x 0.240 um shape at y = 0, and neighbouring pins are
0.384 to 0.432 um apart. The groups run from west to east in the order of
flow/srs_top.cfg.tcl, and each bus runs from bit 0 eastward. The table gives
each group's span, read from r13's abstract.

.. table:: Pin groups of srs_top on the south edge, west to east (r13)

   ===================  =====  =====  ================  =================
   Group                Bits   Dir    First pin x um    Last pin x um
   ===================  =====  =====  ================  =================
   pclk                 1      in     79.680
   presetn              1      in     80.064
   apb_psel             1      in     80.496
   apb_penable          1      in     80.880
   apb_pwrite           1      in     81.312
   apb_paddr            12     in     81.696            86.112
   apb_pwdata           32     in     86.496            98.928
   apb_prdata           32     out    99.312            111.744
   apb_pready           1      out    112.176
   apb_pslverr          1      out    112.560
   clk                  1      in     112.944
   rst_n                1      in     113.376
   s_axis_pix_tdata     32     in     113.760           126.192
   s_axis_pix_tvalid    1      in     126.576
   s_axis_pix_tready    1      out    127.008
   s_axis_pix_tuser     1      in     127.392
   s_axis_pix_tlast     1      in     127.776
   m_axis_res_tdata     72     out    128.208           156.672
   m_axis_res_tvalid    1      out    157.056
   m_axis_res_tready    1      in     157.440
   m_axis_res_tuser     1      out    157.872
   m_axis_res_tlast     1      out    158.256
   scan_en              1      in     158.640
   test_mode            1      in     159.072
   scan_in              19     in     159.456           166.656
   scan_out             19     out    167.088           174.288
   ===================  =====  =====  ================  =================

The x figures are the left edges of the pin shapes. The pin order is frozen
with the floorplan and is checked in the abstract by its read-back
(section 7.2).

3. Power
========

3.1 Supply pins and bumps
-------------------------

``VDD`` and ``VSS`` are the block's supply pins, on M9 straps that run the
height of the core. The grid has M8 and M9 straps 1.6 um wide with 1.0 um
spacing, in pairs of one ``VDD`` and one ``VSS`` strap every 25 um, and is fed
from bumps on a 50 um pitch over the whole block. The bump array is given
below.

.. table:: Bumps of srs_top

   ========================  ==================================================
   Item                      Value
   ========================  ==================================================
   Array                     5 columns by 9 rows, 50 um pitch, pads 16 um wide
   Centre of bump (0, 0)     x 27.008 um, y 19.915 um (south-west)
   Centres                   x = 27.008 + 50 c, y = 19.915 + 50 r,
                             c = 0 to 4, r = 0 to 8
   Nets                      ``VDD`` where c + r is even (23 pads),
                             ``VSS`` where it is odd (22 pads)
   ``VDD`` straps on M9      x 27.508 + 25 k to 29.108 + 25 k um, k = 0 to 8
   ``VSS`` straps on M9      x 24.908 + 25 k to 26.508 + 25 k um, k = 0 to 9
   ``VDD`` straps on M8      y 20.415 + 25 k to 22.015 + 25 k um, k = 0 to 16
   ``VSS`` straps on M8      y 17.815 + 25 k to 19.415 + 25 k um, k = 0 to 16
   ========================  ==================================================

Every pad covers one M8 and one M9 strap of each net. Sign-off feeds the grid
at the points listed in signoff/srs_top.bumps.toml, nine points on each
pad's M9 strap, 2 um apart (207 on ``VDD`` and 198 on ``VSS``). In r13
scripts/bump_sources.tcl wrote the file again from the grid of the final top.
It was equal to the committed file, and the top's sign-off run read it. The
M9 straps above are those of r13's abstract and the M8 straps those of its
final layout.

3.2 Power and drop
------------------

The supply is 0.63 V at the slow corner, where power and drop are signed
off. The specification allows a static drop of 3% per rail at 1.25 times
full-load power, counted from the bumps to the cell pins, and shares it as
0.5% inside the tile and 1.9% in the top (doc/power.rst). The drop in the
chip's package and bumps is outside this budget. The recorded figures are
given below.

.. table:: Power and static drop at SS

   ====================================  =============================  ======
   Figure                                Value                          Run
   ====================================  =============================  ======
   Power of the workload run, whole run  98.45 mW                       r13
   Power at full load (steady window)    121.38 mW                      r07
   Worst drop in the top, whole run      ``VDD`` 1.514% (9.54 mV),      r13
                                         ``VSS`` 1.609% (10.1 mV)
   Both levels added, 1.25 x whole run   ``VDD`` 2.20%, ``VSS`` 2.32%   r13
   ====================================  =============================  ======

The sign-off runs of r13 count the whole run, which lies below full load, so
the summed drop is scaled from the whole-run drop of each level. The
workload, the windows and the bank model behind these figures are described
in the power note (doc/power.rst, sections 2 and 3). The banks' power rests
on the kit's typical-only bank Liberty and on estimates.

4. Clocks
=========

4.1 Clocks and constraints
--------------------------

The two clocks are asynchronous to each other, and every signal between them
crosses through a synchronizer inside the block. The table gives the
constraints under which the block was timed.

.. table:: Clocks of srs_top (constraints/srs_top.sdc)

   ======  ========  ==================  ==========  ======================================
   Clock   Period    Setup uncertainty   Hold        Ports timed against it
   ======  ========  ==================  ==========  ======================================
   clk     1.0 ns    30 ps               8 ps        pixel and residual streams, ``rst_n``,
                                                     ``scan_en``, ``test_mode``, chains 0
                                                     to 17
   pclk    10 ns     300 ps              8 ps        APB, ``presetn``, chain 18
   ======  ========  ==================  ==========  ======================================

Every delay carries a derate of 5% early and late (10% for the banks). The
inputs are timed as driven by a ``BUFx4_ASAP7_75t_R``, and the outputs with
a load of 10 fF, or 20 fF on the residual outputs (``m_axis_res_*``). The
chip must keep within these drivers and loads.

4.2 Insertion delay and port budgets
------------------------------------

The port budgets are counted from the clock edge at the port registers, the
registers that a port reaches or that drive it. The reference is the port
register nearest the mean arrival of all port registers' clocks. A chip
register that launches into a port or captures from one therefore meets the
budget when its own clock arrives with the block's port registers, at the
insertion delay below. The chip's clock tree must deliver each clock to those
registers at that delay.

.. table:: Mean arrival of the clock at the port registers after the clock port (r13 sign-off)

   ======  ================  ==========  ==========  ==========
   Clock   Port registers    SS          TT          FF
   ======  ================  ==========  ==========  ==========
   clk     217               519.7 ps    397.5 ps    328.7 ps
   pclk    561               157.9 ps    117.4 ps    96.4 ps
   ======  ================  ==========  ==========  ==========

In shift mode ``clk`` has 216 port registers, with the same mean to 0.1 ps.

The port registers' clocks spread around that mean as follows. The
specification allows 50 ps for ``clk``, and the sign-off run allows 500 ps for
``pclk``.

.. table:: Largest distance of a port register's clock from the mean (r13 sign-off)

   ======  ==========  ==========  ==========  ==============================================
   Clock   SS          TT          FF          Register
   ======  ==========  ==========  ==========  ==============================================
   clk     12.7 ps     11.3 ps     11.1 ps     ``u_collector.slot_data[78]`` at SS,
                                               ``u_config_sync.bist_state[0]`` at TT and FF
   pclk    10.7 ps     9.1 ps      8.4 ps      ``snapshot_offsets[75]``
   ======  ==========  ==========  ==========  ==============================================

The budgets outside the block are given below. An input budget is the time
from the reference edge to the input's latest arrival, and the input may
change from 0 ps after that edge. An output budget is the time that the
output leaves for the chip's path before the next edge. An output changes no
earlier than the reference edge, so the chip's path must cover the hold time
of its capturing register.

.. table:: Port budgets outside srs_top

   ====================================  ======  =========  ===========
   Ports                                 Clock   Mode       Budget
   ====================================  ======  =========  ===========
   ``s_axis_pix_*``                      clk     func       400 ps
   ``m_axis_res_*``                      clk     func       450 ps
   ``apb_*``                             pclk    func       5 ns
   ``scan_en``, ``test_mode``,           clk     func       400 ps
   chains 0 to 17
   chain 18                              pclk    func       5 ns
   every port                            both    shift      5 ns
   ====================================  ======  =========  ===========

``rst_n`` and ``presetn`` are bounded to one ``clk`` period from the port
instead of a budget, because both are released through a reset synchronizer.

4.3 Clock figures of the Liberty views
--------------------------------------

The Liberty views carry the insertion delay as clock tree path arcs on each
clock pin. They are written from propagated clocks with an ideal edge at the
clock port and no derate (flow/srs_top.liberty.tcl), while the figures of
section 4.2 are measured at the port registers with the port's driver and
the derate. The figures of r13's views are given below.

.. table:: Clock tree path arcs of r13's Liberty views, rise and fall

   ======  ======  ========================  ========================
   Clock   Corner  min_clock_tree_path       max_clock_tree_path
   ======  ======  ========================  ========================
   clk     SS      365.7 ps, 390.3 ps        539.9 ps, 578.0 ps
   clk     TT      284.7 ps, 298.8 ps        232.6 ps, 245.6 ps
   clk     FF      238.9 ps, 248.9 ps        198.5 ps, 211.1 ps
   pclk    SS      118.4 ps, 122.9 ps        147.8 ps, 154.2 ps
   pclk    TT      90.8 ps, 93.5 ps          117.1 ps, 122.3 ps
   pclk    FF      75.3 ps, 77.4 ps          100.1 ps, 104.9 ps
   ======  ======  ========================  ========================

For ``clk`` at TT and FF the minimum arc exceeds the maximum one, while at SS
the maximum arc lies 174 to 188 ps above the minimum. Neither this nor the
distance to the figures of section 4.2 is explained yet (section 8), so the
chip's clock tree should be balanced to the figures of section 4.2.

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is active low, asserted asynchronously and released inside the block through
a reset synchronizer of its own domain. Both clocks must run while their
reset is asserted.

At power-up both resets must be asserted together for at least four ``pclk``
cycles. The overlap loads the default configuration into the registers and
their snapshot, and the ``clk`` domain takes its copy after the release.
``s_axis_pix_tready`` stays low until that copy is loaded (interface
document, section 3.1). Either reset may later be asserted alone, with the
outcome given below.

.. table:: A reset of one domain alone

   ==========  ===============================================================
   Reset       Outcome
   ==========  ===============================================================
   rst_n       the swath in flight and the swath queue are dropped, and
               residuals not yet sent are lost; ``s_axis_pix_tready`` and
               ``m_axis_res_tvalid`` are low; a BIST run stops and reads
               ABORTED; the APB registers and the snapshot are kept, and the
               ``clk`` domain takes a new copy after the release
   presetn     the visible registers return to their defaults; the data path
               goes on with its copy; a transfer in flight completes, and so
               does a BIST run, whose result is shown when it ends
   ==========  ===============================================================

``rst_n`` reaches ``s_axis_pix_tready`` and ``m_axis_res_tvalid`` without a
clock edge (the Liberty views have combinational arcs from ``rst_n`` to
both), so both outputs fall as soon as ``rst_n`` is asserted. Every other
case is listed in the interface document (section 5).

6. Test
=======

6.1 Scan
--------

Every register except the reset synchronizers' is a scan flop, on one of 19
chains. No chain crosses a clock domain or a tile boundary. The chains and
their lengths, as the project's scan check (``make check-scan``) traced and
shifted them in r13's final netlists, are given below.

.. table:: Scan chains of srs_top (r13)

   =======================  ==============================  ======  ===========
   Ports                    Chain                           Clock   Flops
   =======================  ==============================  ======  ===========
   scan_in[2t + c],         tile t chain c, t = 0 to 7,     clk     2,802 each
   scan_out[2t + c]         c = 0, 1
   scan_in[16], scan_out    top                             clk     4,111
   [16]
   scan_in[17], scan_out    top                             clk     4,112
   [17]
   scan_in[18], scan_out    top                             pclk    587
   [18]
   =======================  ==============================  ======  ===========

All 19 chains shifted in r13, and they hold 53,642 flops. The test pins are
used as follows.

.. table:: Test pins

   ==========  ==========  ==========  ==============================================
   Pin         Functional  Shift       Use
   ==========  ==========  ==========  ==============================================
   scan_en     0           1           shift enable of every scan flop and of the
                                       clock gates' test enable
   test_mode   0           1           bypasses the reset synchronizers
   scan_in     0           data        chain inputs
   rst_n       as needed   1           held inactive while shifting
   presetn     as needed   1           held inactive while shifting
   ==========  ==========  ==========  ==============================================

Shift is signed off at 100 MHz on both clocks (10 ns), with 5 ns outside
every port. The longest chain (4,112 flops) loads in 41.1 us. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode of the block.
No test patterns are delivered with the views.

6.2 Memory BIST
---------------

The banks are tested by March C- on all 16 at once at the full ``clk`` rate,
with all-zero and all-one words, in the number of cycles that the
specification gives (section 7.2). A run is started and read over APB, and
the chip's test controller needs only the registers below.

.. table:: BIST registers

   =======  ============  ======  ================================================
   Address  Name          Access  Use
   =======  ============  ======  ================================================
   0x00C    STATUS        RO      bit 2 DATAPATH_BUSY must read 0 before a start
   0x014    BIST_CONTROL  WO      write 1 to start
   0x018    BIST_STATUS   RO      0 RUNNING, 1 DONE, 2 PASS, 3 ABORTED, 4 REFUSED
   =======  ============  ======  ================================================

A run is used as follows.

1. Stop the pixel input and wait for STATUS bit 2 to read 0.
2. Write 1 to BIST_CONTROL. The write ends with ``apb_pslverr`` when the
   data path is busy or a run or start is in flight, and nothing starts.
3. Poll BIST_STATUS until RUNNING reads 0.
4. DONE and PASS together mean that no bank failed. DONE alone means that at
   least one bank failed. ABORTED means that ``rst_n`` stopped the run, and
   REFUSED that the ``clk`` side found the data path busy and did not start.

The result does not say which bank failed. ``s_axis_pix_tready`` is low
during a run, and the banks' earlier contents are lost.

7. Views
========

7.1 Files and corners
---------------------

Each level is built by make to its views in build/LEVEL/. The targets and
files are given below.

.. table:: Views of each level

   ======================  ====================================  ========================================
   Target                  File                                  Content
   ======================  ====================================  ========================================
   top-gds                 build/srs_top/final.gds               layout, with the tile's GDS merged in
   top-views               build/srs_top/views/srs_top.lef       abstract
   top-views               build/srs_top/views/srs_top_SS.lib    timing view at SS, and likewise TT, FF
   top-views               build/srs_top/views/srs_top.v         netlist, without fill and tap cells
   top-views               build/srs_top/views/srs_top.sdc       functional constraints as timed after
                                                                 the clock tree
   top-views               build/srs_top/views/srs_top_SS.spef   parasitics, and likewise FF
   tile-gds, tile-views    build/srs_tile/                       the same files of the tile
   ======================  ====================================  ========================================

The corners are those of the kit, as the views name them.

.. table:: Corners

   ======  ===========  ============  ====================================
   Corner  Voltage      Temperature   Views
   ======  ===========  ============  ====================================
   SS      0.63 V       100 C         Liberty, SPEF; setup and hold
   TT      0.70 V       25 C          Liberty
   FF      0.77 V       0 C           Liberty, SPEF; hold
   ======  ===========  ============  ====================================

The SS and FF SPEF files are copies of one extraction. Each Liberty file is
written in an OpenROAD session of its own from the clocks alone, without a
driving cell on the clock ports, uncertainty or derate. The banks
(``fakeram_256x64``) have no layout in the kit, so the GDS holds an empty
cell of that name for each bank, and the chip must supply the memory's
layout. The Liberty views give ``VDD`` and ``VSS`` as plain input pins
without arcs.

Each input pin with loads inside its level carries a ``max_transition``: the
largest edge at the pin for which every load of the pin's net inside the
level stays at the kit's 320 ps at that corner, on the level's extracted
parasitics (flow/pin_slew_limits.tcl). The chip's nets to the pins must meet
it, and the top's own nets to the tiles are repaired and signed off against
it. In r15 and r17 the tile's limits lie between 311.3 and 319.8 ps at SS,
311.0 and 319.8 ps at TT, and 310.4 and 319.8 ps at FF, on 91 pins; the 48
bits of ``slice_pixels`` and the ``test_mode`` pin that no cell inside the
tile reads carry none. In r17 the top's lie between 268.5 and 319.9 ps at
SS, 266.9 and 319.8 ps at TT, and 264.4 and 319.8 ps at FF, on 85 pins.

The views' setup and hold values at the input pins are single values,
written for the edge that the session sets at the pin, and without the 5%
derate, which ``write_timing_model`` does not take in (runs/r15_release.rst).
Read flat in r15, a path into a tile needed 70.9 ps more than the top
reads through the tile's view. The flat timing check holds those paths, and
passed in r17 with +10.1 ps of setup and +6.4 ps of hold.

7.2 Read-back
-------------

Every view target ends by reading its files back in the tool that consumes
them (mk/views.mk). The target fails when a file cannot be read or lacks what
the table below requires.

.. table:: Read-backs of the views

   ============================  ===========  ==================================================
   View                          Tool         Items
   ============================  ===========  ==================================================
   LEF                           OpenROAD     class BLOCK at the DEF's die; a pin for each port
                                              bit of the interface, with its direction, on the
                                              pin layer at the pin edge in the frozen order;
                                              ``VDD`` and ``VSS`` on the grid pin layer;
                                              obstructions on every routing layer up to it
   Liberty, each corner          OpenSTA      library and cell; every port bit; each clock a
                                              clock pin with setup, hold, clock-to-output and
                                              clock tree path arcs; an arc at every pin but
                                              those that sign-off lists as unread or constant
   netlist, SDC, SPEF, SS, FF    OpenSTA      read and linked with no warning; the SDC's clocks
                                              at their periods; parasitics on every driver
                                              that has a load
   GDS                           KLayout      the level's top cell alone; bounding box equal to
                                              the DEF's die; shapes on M1 to the grid pin layer
                                              and their vias; at the top, the tile cell drawn,
                                              at its LEF size and placed eight times
   ============================  ===========  ==================================================

All 14 read-backs passed in r15 and in r17, seven on the views of each level. Their
reports are in build/LEVEL/read_back/.

8. Open items
=============

Both levels gave SIGNOFF PASS in r17, every one of the project's own checks
passed, and signoff/pending holds no row. The items below are open in the
views described here.

.. table:: Open items (r17)

   ==================  ==============================================================
   Item                State
   ==================  ==============================================================
   view check values   the setup and hold values at the input pins are written for
                       an ideal edge and without the derate (section 7.1)
   Liberty clock arcs  for ``clk`` at TT and FF the minimum clock tree path exceeds
                       the maximum one, and at SS the two lie 174 to 188 ps apart
                       (section 4.3)
   bank layout         the banks are empty cells in the GDS (section 7.1)
   test patterns       none yet
   ==================  ==============================================================
