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

The views handed over are those of release 1.4, the run r23 (commit
b989732, runs/r23_release.rst). Its top was laid out at that commit against
the tile of r21 and r22, whose inputs have not changed since. Both levels
gave SIGNOFF PASS, also in their release runs (``signoff run --release``),
and every one of the project's own checks passed. A figure measured in an
earlier run names that run, and the records in runs/ give each run's
changes. The items still open are listed in section 8.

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

   ================================================  ======  =========  ===========
   Ports                                             Clock   Mode       Budget
   ================================================  ======  =========  ===========
   ``s_axis_pix_*``                                  clk     func       400 ps
   ``m_axis_res_*``                                  clk     func       450 ps
   ``apb_*``                                         pclk    func       5 ns
   ``scan_en``, ``test_mode``, chains 0 to 17        clk     func       400 ps
   chain 18                                          pclk    func       5 ns
   every port                                        both    shift      5 ns
   ================================================  ======  =========  ===========

``rst_n`` and ``presetn`` are bounded to one ``clk`` period from the port
instead of a budget, because both are released through a reset synchronizer.

4.3 Clock figures of the Liberty views
--------------------------------------

The top's Liberty views carry the insertion delay to its port registers as
the clock tree path arcs of ``clk`` and ``pclk``. The shortest arc is the
earliest port register and the longest the latest, each register taken at
the middle of its early and late arrival, as the mean of section 4.2 is
taken. The arcs are tables over the edge at the clock pin, and the port
registers are found with ``scan_en`` and ``test_mode`` held at 0, as in
functional use (219 on ``clk`` and 564 on ``pclk``). The tile's views keep
the earliest and latest of all its registers as scalars (178.4 and
242.2 ps at SS), since the top's tree stage balances the tile by them.

The arcs at a 20 ps edge at the clock pin are given below, for the views
written on r17's databases at commit d2127a6.

.. table:: Clock tree path arcs of srs_top at a 20 ps edge, rise and fall (r17 databases, views rewritten at commit d2127a6)

   ======  ======  ========================  ========================
   Clock   Corner  min_clock_tree_path       max_clock_tree_path
   ======  ======  ========================  ========================
   clk     SS      488.1 ps, 527.9 ps        519.3 ps, 570.7 ps
   clk     TT      380.4 ps, 400.1 ps        404.5 ps, 430.3 ps
   clk     FF      315.7 ps, 329.8 ps        338.2 ps, 354.4 ps
   pclk    SS      129.9 ps, 138.4 ps        142.6 ps, 150.4 ps
   pclk    TT      102.1 ps, 108.3 ps        112.6 ps, 119.1 ps
   pclk    FF      86.2 ps, 91.7 ps          95.6 ps, 101.7 ps
   ======  ======  ========================  ========================

Until r17 the arcs came from ``write_timing_model``, which takes the
register with the longest arrival including a tile's own clock tree path and
then writes only the arrival at that tile's pin, and takes a bank's clock
pin, which the tree leads by design, as the shortest. At TT it wrote
284.0 ps (a bank) as the shortest and 232.1 ps (``u_tile2/clk``, without its
186.2 ps inside the tile) as the longest.

The view correlation check (section 7.3) reads the arcs at the edge that the
specification's driver gives each clock pin, adds the arrival at the pin,
and compares the result with the port registers' arrival in the top's own
timing with that driver. The figures are given below.

.. table:: Port registers' clock arrival against the view (r17 databases, views rewritten at commit d2127a6)

   ======  ======  ======================  ======================  ==========
   Clock   Corner  Port registers          Through the view        Mean
   ======  ======  ======================  ======================  ==========
   clk     SS      497.9 to 529.1 ps       499.0 to 530.2 ps       508.9 ps
   clk     FF      318.7 to 341.1 ps       319.2 to 341.6 ps       323.0 ps
   pclk    SS      154.8 to 167.5 ps       162.6 to 175.3 ps       160.6 ps
   pclk    FF      94.4 to 103.9 ps        99.5 to 108.9 ps        98.6 ps
   ======  ======  ======================  ======================  ==========

For ``clk`` the view is within 1.1 ps of the port registers, and the chip's
clock tree can be balanced to its arcs. For ``pclk`` the view reads 7.8 ps
late at SS and 5.1 ps late at FF. The cause lies at the pin, not in the
arcs: ``pclk`` runs 15.2 fF of wire from the port to its first buffer
(``clkbuf_regs_4_``), a level above reads that wire as a capacitance lumped
at the pin, and the specification's ``BUFx4_ASAP7_75t_R`` into the lumped
capacitance gives a 63.2 ps edge at SS, which the view then carries down
the wire as a ramp. Timed into the wire itself, the same driver reaches the
latest port register at 180.7 ps, where the lumped pin and the view give
188.4 ps. The mean of section 4.2 holds for ``pclk``, whose budgets are 5 ns.
TT was not measured at the port registers.

From r21 on, the top's tree stage puts a clock buffer (``pclk_port_root``)
at the ``pclk`` port. In r21 the tree builder moved it 96 um away, and the
pin kept that wire; from r22 the stage sets it back beside the pin after the
tree is built and holds it there. The check's figures on r23's final
databases, with the views written there, are given below.

.. table:: Port registers' clock arrival against the view (r23)

   ======  ======  ======================  ======================  ==========  ==============
   Clock   Corner  Port registers          Through the view        Mean        Edge at pin
   ======  ======  ======================  ======================  ==========  ==============
   clk     SS      507.7 to 536.1 ps       508.8 to 537.2 ps       526.4 ps    26.8 ps
   clk     FF      320.7 to 339.6 ps       321.3 to 340.2 ps       332.9 ps    13.0 ps
   pclk    SS      128.1 to 141.3 ps       129.2 to 142.4 ps       134.3 ps    19.7 ps
   pclk    FF      80.2 to 91.2 ps         80.6 to 91.6 ps         85.7 ps     9.9 ps
   ======  ======  ======================  ======================  ==========  ==============

Both clocks now read within 1.2 ps of their port registers, and the chip's
clock trees can be balanced to the arcs of either.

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
outcome given below. Resets that do not overlap at the ports count as alone
(specification, section 4.2).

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
               does a BIST run, whose result is shown when it ends and which
               refuses a new start until then
   ==========  ===============================================================

``rst_n`` reaches ``s_axis_pix_tready`` and ``m_axis_res_tvalid`` without a
clock edge (the Liberty views have combinational arcs from ``rst_n`` to
both), so both outputs fall as soon as ``rst_n`` is asserted. When the pixel
source and the detector stay out of reset, ``rst_n`` must be asserted from a
register on ``clk``, so that the chip's timing covers these arcs. Otherwise
they must be reset with it. Every other case is listed in the interface
document (section 5).

6. Test
=======

6.1 Scan
--------

Every register except the reset synchronizers' is a scan flop, on one of 19
chains. No chain crosses a clock domain or a tile boundary. The chains and
their lengths, as the project's scan check (``make check-scan``) traced and
shifted them in r13's final netlists, are given below.

.. table:: Scan chains of srs_top (r13)

   ====================================  ========================================  ======  ===========
   Ports                                 Chain                                     Clock   Flops
   ====================================  ========================================  ======  ===========
   scan_in[2t + c], scan_out[2t + c]     tile t chain c, t = 0 to 7, c = 0, 1      clk     2,802 each
   scan_in[16], scan_out[16]             top                                       clk     4,111
   scan_in[17], scan_out[17]             top                                       clk     4,112
   scan_in[18], scan_out[18]             top                                       pclk    587
   ====================================  ========================================  ======  ===========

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
   data path is busy or a run or start is in flight, and nothing starts. A
   run that ``presetn`` met stays in flight until its result has been handed
   over.
3. Poll BIST_STATUS until RUNNING reads 0. A ``presetn`` during the poll
   clears BIST_STATUS to 0 at once, while the run goes on. Poll then until
   DONE or REFUSED reads 1, which the run's result brings when it ends.
   BIST_STATUS stays 0 if ``rst_n`` stops that run, so bound this poll by
   the run's cycle count (specification, section 7.2) and start again after
   it.
4. DONE and PASS together mean that no bank failed. DONE alone means that at
   least one bank failed. ABORTED means that ``rst_n`` met the start or
   stopped the run, and REFUSED that the ``clk`` side found the data path
   busy and did not start.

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

The kit has one set of extraction rules (``rcx_patterns.rules``) and no
separate RC corners, so the SS and FF SPEF files are copies of one
extraction, which sign-off repeats (r17: equal to the flow's but for the
date line). The banks (``fakeram_256x64``) have no layout in the kit, so the
GDS holds an empty cell of that name for each bank, and the chip must supply
the memory's layout. The Liberty views give ``VDD`` and ``VSS`` as plain
input pins without arcs.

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

7.2 Timing arcs
---------------

Each Liberty file is written in an OpenROAD session of its own, which times
the level at every point of the view's tables (flow/view_tables.tcl, from
flow/liberty.tcl and flow/srs_top.liberty.tcl). The session holds the
level's clocks from its SDC, propagated from an ideal edge at the port with
no driving cell and no uncertainty, and the SDC's derates of 5% (10% on the
banks). Every data input gets an input delay of 0 against each clock. A
setup value is the period less the worst setup slack of the paths from the
pin, and a hold value the worst hold slack negated, for each edge of the
data. The level's own derate is therefore inside every check value. The
arcs and their tables are given below.

.. table:: Timing arcs of the Liberty views

   =====================  =================================  ==========================================
   Arc                    Table over                         Points
   =====================  =================================  ==========================================
   setup, hold            edge at the data pin, edge at the  5, 20, 40, 80, 160, 240, 320 ps by
                          clock pin                          5, 20, 40, 80, 160, 320 ps
   clock to output        edge at the clock pin, load        5 to 320 ps by 1.44 to 92.16 fF (7)
   input to output        edge at the input, load            5 to 320 ps (7) by 1.44 to 92.16 fF (7)
   clock tree path (top)  edge at the clock pin              5 to 320 ps (6)
   =====================  =================================  ==========================================

The edges span every pin's ``max_transition``, and the loads reach more
than four times the largest load of the specification (20 fF). The delay arcs are written at no derate,
because the level above derates a macro's delays as it derates its own
cells, which gives back the level's late and early figures. The derate does
not scale the early and late delays alike (the tile's ``res_row[2]`` reads
22 ps more late than early at no derate), so each delay arc is written twice:
from the latest arrival, and from the earliest with ``min_delay_flag : true``
and a condition on its own related pin, which keeps both arcs in OpenSTA. A
late path then takes the larger and an early path the smaller.

Characterization takes 13 to 15 s a corner for the tile and 67 to 73 s for
the top, and 23 to 25 s and 83 to 89 s for the whole stage with its reads
(r17 databases, views rewritten at commit d2127a6, at 4 threads). At
``scan_in[1]`` the tile's SS setup value at a 320 ps edge now reads 35.0 ps
for a rising and 53.3 ps for a falling edge, where the scalar view of r17
gave -46.8 and -30.5 ps.

7.3 Read-back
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
   Liberty, each corner          OpenSTA      read with no warning; library and cell; every port
                                              bit; each clock a clock pin with setup, hold,
                                              clock-to-output and clock tree path arcs; an arc
                                              at every pin but those that sign-off lists as
                                              unread or constant; a slew limit of at most
                                              320 ps at every input but those listed as unread,
                                              read from a wrapper of the view as a level above
                                              reads it
   netlist, SDC, SPEF, SS, FF    OpenSTA      read and linked with no warning; the SDC's clocks
                                              at their periods; parasitics on every driver
                                              that has a load
   GDS                           KLayout      the level's top cell alone; bounding box equal to
                                              the DEF's die; shapes on M1 to the grid pin layer
                                              and their vias; at the top, the tile cell drawn,
                                              at its LEF size and placed eight times
   ============================  ===========  ==================================================

All 14 read-backs passed in r15 and in r17, seven on the views of each
level, and so did the 12 of the views rewritten on r17's databases at commit
d2127a6, which the LEF and GDS read-backs did not repeat. Their reports are
in build/LEVEL/read_back/. ``make read-back-faults`` shows the Liberty
read-back failing on a view without the slew limit of ``scan_in[1]``.

7.4 View correlation
--------------------

The views must give the level above no more slack than the timing that
they stand for. ``make check-view-correlation``
(scripts/check_view_correlation.py) times the top in each mode (func and
shift), setup at SS and hold at FF, from the same netlists and parasitics as
the flat timing check, and reads the slack of every path through a view's
pins as given below.

.. table:: Slack compared by the view correlation check

   ===================  =================================  =================================
   Pins                 Through the view                   Against
   ===================  =================================  =================================
   tile inputs, all 8   the top with the tile's views, at  flat, the worst load of the pin's
   tiles                the macro pin                      net inside the tile
   tile outputs         the top with the tile's views, at  flat, the same loads
                        the loads outside the tile
   top ports            the top's view in a wrapper with   the top timed with the tile's
                        srs_top's ports and the SDC        views and the SDC, as sign-off
                                                           times it
   ===================  =================================  =================================

In the wrapper the port budgets count from a virtual clock at the
reference register's arrival in the top's own timing, late for setup and
early for hold, as the top's timing takes it. Clock reconvergence
pessimism removal is left out of every timing, because a pin's required time
leaves it out while a path's slack takes it in, and the removal credits the
same clock path above a tile's clock pin on both sides. Optimism is the
view's slack less the other's, where positive.

A view may be optimistic by at most 5 ps in any pin group, which is the
hold margin of the flow's repair at both levels. A path that the flow repairs
against the views then still meets its check flat, and a setup margin of
10 ps leaves more. Pessimism is reported and not bounded. The resets
``rst_n`` and ``presetn`` of the top are not bounded: the SDC bounds them by a
delay from the port that ignores clock latency, which no check arc taken at
the clock pin can carry, and the view reads them pessimistic by 164.0 and
262.1 ps at SS. The check also compares the top's insertion arcs with the
port registers (section 4.3) within the same 5 ps. The worst figures of each
group are given below, with func and shift alike to 0.1 ps.

.. table:: Tile views, worst optimism and pessimism by pin group, func and shift (r17 databases, views rewritten at commit d2127a6)

   ==============  =====  ==========================  ==========================
   Group           Pins   Setup at SS                 Hold at FF
   ==============  =====  ==========================  ==========================
   slice_pixels    640    +1.5 ps, -0.0 ps            +1.2 ps, -0.3 ps
   ctl_*           48     +1.4 ps, -0.0 ps            +0.7 ps, -0.1 ps
   rst_n           8      +1.4 ps, -0.0 ps            +0.2 ps, -0.2 ps
   scan_in         16     +1.4 ps, -0.0 ps            +0.0 ps, -0.2 ps
   res_row         576    +1.7 ps, -0.5 ps            +0.7 ps, -1.6 ps
   scan_out        16     +0.4 ps, -0.5 ps            +0.7 ps, -0.5 ps
   ==============  =====  ==========================  ==========================

Each cell gives the worst optimism (+) and the worst pessimism (-). The 384
unread bits of ``slice_pixels`` and the ``scan_en`` and ``test_mode`` pins,
which both modes hold, are timed on neither side.

.. table:: Top view, worst optimism and pessimism by port group, func and shift (r17 databases, views rewritten at commit d2127a6)

   ======================  =====  ==========================  ==========================
   Group                   Ports  Setup at SS                 Hold at FF
   ======================  =====  ==========================  ==========================
   s_axis_pix inputs       35     +1.8 ps, -0.0 ps            +0.0 ps, -0.2 ps
   s_axis_pix_tready       1      +0.0 ps, -0.0 ps            +0.4 ps, -0.0 ps
   m_axis_res outputs      75     +1.0 ps, -0.0 ps            +0.1 ps, -0.6 ps
   m_axis_res_tready       1      +2.3 ps, -0.0 ps            +0.0 ps, -0.5 ps
   apb inputs              24     +8.2 ps, -0.0 ps            +0.0 ps, -5.1 ps
   apb outputs             21     +0.0 ps, -7.2 ps            +4.7 ps, -0.0 ps
   scan_in                 19     +8.0 ps, -0.0 ps            +0.1 ps, -4.9 ps
   scan_out                19     +0.3 ps, -7.1 ps            +4.6 ps, -0.0 ps
   ======================  =====  ==========================  ==========================

Every group on ``clk`` is within the bound, the worst at
``m_axis_res_tready`` with 2.3 ps. The groups on ``pclk`` are not: the APB
inputs and ``scan_in[18]`` read 8.2 and 8.0 ps optimistic at SS, and the
check fails on them. Their cause is the one that puts the ``pclk`` insertion
arcs 7.8 ps late (section 4.3): the view's checks are timed from a ramp at
the clock pin, and the specification's driver into 15.2 fF of lumped pin
capacitance gives a slower ramp than the same driver gives into the wire.
Three ways were tried on r17's databases:

.. list-table:: Attempts on the pclk pin at SS, latest port register
   :header-rows: 1

   * - Clock edge in the characterization
     - Through the view
     - Top's own timing
     - Miss
   * - ramp at the pin, tables over its edge (the views as written)
     - 175.3 ps, middle of early and late
     - 167.5 ps
     - +7.8 ps
   * - ramp at the pin, timed at the wrapper's own 63.2 ps edge, so that no
       table is read
     - 188.4 ps, late
     - 180.7 ps
     - +7.7 ps
   * - resistive source whose ramp into the lumped capacitance is that edge
     - 194.3 ps, late
     - 180.7 ps
     - +13.6 ps

The second and third rows come from sessions of their own on the top's
final database at the register ``u_apb_regs.offsets[215]``, outside the
check, with the wrapper's 29.7 ps to the pin added.
A table over the edge at the pin cannot
follow a driver whose delay and edge change with the wire behind the pin, and
the pin capacitance must stay that of the whole net. The remedy lies in the
top: a clock buffer at the ``pclk`` port, so that the wire behind the pin is
short, as it is for ``clk`` (4.6 fF). r21's top has that buffer
(``pclk_port_root``), but 96 um of wire from the pin, and the check read the
APB inputs 5.7 ps and ``scan_in[18]`` 5.5 ps optimistic there. From r22 the
buffer stands beside the pin (section 4.3), the edge at the pin is 19.7 ps
at SS, and the check passes at every group. r23's figures are given below,
the worst of func and shift mode.

.. table:: Top view, worst optimism and pessimism by port group, func and shift (r23)

   ======================  =====  ==========================  ==========================
   Group                   Ports  Setup at SS                 Hold at FF
   ======================  =====  ==========================  ==========================
   s_axis_pix inputs       35     +1.8 ps, -0.0 ps            +0.0 ps, -0.2 ps
   s_axis_pix_tready       1      +0.0 ps, -1.9 ps            +0.3 ps, -0.0 ps
   m_axis_res outputs      75     +1.0 ps, -0.0 ps            +0.1 ps, -0.6 ps
   m_axis_res_tready       1      +2.3 ps, -0.0 ps            +0.0 ps, -0.5 ps
   apb inputs              24     +2.1 ps, -0.0 ps            +0.2 ps, -0.0 ps
   apb outputs             21     +0.5 ps, -0.0 ps            +0.4 ps, -0.0 ps
   scan_in                 19     +1.9 ps, -0.0 ps            +0.2 ps, -0.2 ps
   scan_out                19     +0.3 ps, -0.1 ps            +0.4 ps, -0.0 ps
   ======================  =====  ==========================  ==========================

In r23 the tile's views read within 1.6 ps of optimism at every group
(``res_row`` at SS), and ``rst_n`` and ``presetn`` of the top read
128.7 and 459.9 ps pessimistic at SS in func mode, not bounded.

``make check-view-correlation-fault`` writes the tile's views as r17 did,
with ``write_timing_model`` at an ideal edge and without the derate, and the
check fails on them: ``slice_pixels`` 72.5 ps, ``scan_in`` 66.1 ps and
``ctl_*`` 61.7 ps optimistic at SS, and 10.1 to 12.7 ps at FF. The check
took 6 min 36 s and its fault case 7 min 14 s at 4 threads.

8. Open items
=============

Both levels gave SIGNOFF PASS in r17, every one of the project's own checks
passed, and signoff/pending holds no row. The Liberty views were then
rewritten on r17's databases at commit d2127a6 (section 7.2), with no other
stage built again. Sign-off's timing and macro checks of the top
(``signoff run signoff/srs_top.toml --only timing,macros``) passed through
the rewritten tile views, and read the results below.

.. table:: The top's sign-off timing through the tile's views (r17 databases)

   ==========================  ===============================  ===============================
   Figure                      r17's views                      views rewritten at d2127a6
   ==========================  ===============================  ===============================
   setup, func, SS, worst      +27.3 ps, ``m_axis_res_tdata``   +11.1 ps, ``scan_in[15]`` to
                               outputs                          ``u_tile7/scan_in[1]``
   hold, func, FF              +6.4 ps                          +6.4 ps
   flat timing, setup          +10.1 ps, same path              +10.1 ps, same path
   flat timing, hold           +6.4 ps                          +6.4 ps
   ==========================  ===============================  ===============================

The flat timing check takes the port budgets' reference from the top timed
with the tile's views, and it passed again with the rewritten ones. The
top's sign-off now reads the path into the tiles within 1 ps of flat
timing, where r17's views put every such path above the +27.3 ps of the
residual outputs. No whole sign-off run was made on r17's databases with
the rewritten views.

r21 built both levels with the rewritten views and a clock buffer at the
``pclk`` port. Its top read setup +34.1 ps and hold +9.6 ps in sign-off, and
flat timing +34.1 ps and +6.7 ps, and it failed crossings on the BIST-busy
level, an OR of four ``clk`` registers into the ``pclk`` synchronizer.
Commit 88c9f95 registers that level on ``clk``.

r22 (release 1.3) laid out the top again at that RTL, with the ``pclk`` port
buffer held beside its pin. r23 (release 1.4) laid it out again at commit
b989732, in which the BIST-busy level falls once the ``pclk`` side has taken
a run's result. Its top read setup +34.4 ps and hold +7.7 ps in sign-off,
and flat timing +34.4 ps and +6.7 ps, with a ``clk`` skew of 60.7 ps over
both levels. Both levels gave SIGNOFF PASS, also in their release runs, and
signoff/pending holds no row. The items still open are listed below.

.. table:: Open items (r23)

   ==================  ==============================================================
   Item                State
   ==================  ==============================================================
   bank layout         the banks are empty cells in the GDS (section 7.1)
   test patterns       none yet
   ==================  ==============================================================
