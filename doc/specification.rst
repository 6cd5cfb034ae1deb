.. ===========================================================================
.. specification.rst : Macaw-SRS block specification
.. ===========================================================================

===============================
Macaw-SRS block specification
===============================

1. Design
=========

Macaw-SRS is the self-reference synthesizer of a wafer-inspection image
processor. Random logic on a single die has no neighbouring die to compare
with, so every 8x8 test block of the image is compared with a reference that
is built from the four most similar 8x8 patches nearby. The block streams out
the residual, test minus reference, for a defect detector downstream. The
processor carries twelve engines of this kind, one per sensor channel.

Pixels arrive four per beat on an AXI4-Stream input and are stored as 32 rows
of a swath 1,024 (or 512) pixels wide in 16 single-port SRAM banks. For each
group of eight adjacent blocks, an aligner reads one 72-pixel row segment per
cycle and hands each of eight search tiles its own 16-pixel slice. Each tile
scores 64 candidate patches by sum of squared differences (SSD), keeps the best
four with their pixels, and subtracts their mean from its test block. A
collector streams the 9-bit signed residuals out, eight per beat.

The block has two levels. The search tile ``srs_tile`` is hardened once and
placed eight times. The top ``srs_top`` holds the banks and every shared unit
in a spine between two columns of four tiles. The block is implemented in
ASAP7 at 1.0 GHz.

The ports and registers are specified in the interface document
(doc/interface.rst). This document gives the function, the rates, the units,
the clocking and the floorplan.

2. Function
===========

2.1 Image and swaths
--------------------

A swath is W pixels wide, with W set to 1,024 or 512 by the configuration, and
a whole number of block rows (eight image rows) high. Pixel (x, y) of a swath
is column x, 0 <= x < W, of swath row y, 0 <= y < H. A test block covers rows
8r to 8r+7 and columns 8b to 8b+7, with r the block row and b the block
column.

Reads outside the swath are clamped to its nearest edge pixel, in both
directions. The clamped pixel is written below as

    S(x, y) = pixel(min(max(x, 0), W-1), min(max(y, 0), H-1))

2.2 Groups
----------

The blocks of a block row are taken in groups of eight adjacent blocks, left
to right. A swath 1,024 pixels wide has 16 groups of 64 columns per block
row, and tile t (0 to 7) takes block column 8g+t of group g. A swath 512
pixels wide also has 16 groups per block row, of 32 columns each, and only
tiles 0 to 3 work. Group g starts at column x0 = 64g (1,024 wide) or 32g
(512 wide), so tile t's test block starts at column xt = x0 + 8t.

2.3 Candidates
--------------

The tile parameter ``ENGINES`` (E) is the number of candidate engines in a
tile. Its default in the RTL is the value chosen at the first synthesis
(section 8). A group takes P = ceil(64/E) passes. The configuration holds an
offset table of P entries, each a row offset dy_p from -8 to +8 and a column
offset dx_p from -64 to +63.

Engine k of pass p scores candidate c = pE + k, whose patch for tile t is

    C_c(i, j) = S(xt + dx_p + k + j, 8r + dy_p + i),    0 <= i, j < 8

A candidate numbered 64 or higher is disabled and never selected. Its score
is

    SSD_c = sum over i, j of (T(i, j) - C_c(i, j))^2

with T(i, j) = S(xt + j, 8r + i) the test block. The SSD is below 2^22.

2.4 Selection and residual
--------------------------

Each tile keeps the four candidates with the smallest (SSD_c, c), compared
first by SSD and then by candidate number, so a tie goes to the lower
candidate number. The reference and the residual of pixel (i, j) are

    R(i, j) = floor((C_a(i, j) + C_b(i, j) + C_d(i, j) + C_e(i, j) + 2) / 4)

    D(i, j) = T(i, j) - R(i, j)

with a, b, d, e the four selected candidates. D lies in -255 to +255 and is
sent as a 9-bit two's complement number.

A candidate may include the test block itself (dy = 0 and dx + k = 0). It
then scores 0 and is always selected. The default offset table avoids this.

2.5 Default offset table
------------------------

The default table searches the block rows above and below. The visible
offset registers return to it at every ``presetn`` reset, and the search takes
it only when both resets load the snapshot's defaults (sections 4.2 and 6.1),
as at power-up. After ``presetn`` alone the search keeps the committed table
until the next commit. With H2 = ceil(P/2), entry p
is

    dy_p = -8 for p < H2, else +8

    dx_p = -16 + E * (p mod H2)

At E = 4 the 64 candidates cover dx from -16 to +15 at dy = -8 and +8.

2.6 Residual stream order
-------------------------

Residual beats are sent in image order within a group. A group of a 1,024
pixel swath gives 64 beats, row 0 of tiles 0 to 7, then row 1 of tiles 0 to 7,
and so on to row 7. Beat 8i+t carries row i of tile t, residual j (column
xt+j) in bits 9j+8 to 9j. A group of a 512-pixel swath gives 32 beats, row i
of tiles 0 to 3 at beat 4i+t. Groups follow left to right, then block rows
from the top. ``tuser`` marks the first beat of a swath and ``tlast`` its
last beat. This order is the contract with the detector and must not change.

3. Rates and sizing
===================

3.1 Group budget
----------------

The cycle budget of one group follows from the pipeline of section 5.

.. table:: Cycles of one group

   ============================================  ==========  =========
   Step                                          E = 4       Any E
   ============================================  ==========  =========
   Test block load, eight rows                   8           8
   Search, P passes of eight rows, back to back  128         8P
   Engine drain, selection, averager             16          16
   Group total                                   152         8P + 24
   Segment writes, 512 pixels                    4           4
   Group with writes                             156         8P + 28
   ============================================  ==========  =========

A group of a 512-pixel swath takes the same 8P + 24 cycles and two segment
writes, for 256 pixels.

The requirement is 512/E + 32 cycles a group, 160 at E = 4. A group of
8P + 24 cycles meets it at E = 3, 4 and 5 (90, 152 and 128 against 202.7, 160
and 134.4). The throughput goal counts the segment writes, so the block must
sustain 512 pixels in 512/E + 36 cycles. At E = 4 the plan gives 512/156 =
3.28 pixels per cycle against the required 512/164 = 3.12, a margin of 5%.

3.2 Bank activity
-----------------

A search cycle enables the ten banks that hold a 72-pixel segment (nine when
it starts on an 8-pixel boundary). A segment write enables all 16. At E = 4 a
bank is enabled in about 57% of the cycles of a full-load run.

3.3 Size
--------

.. table:: Size estimates before the first synthesis

   ==========================  =========  =========
   Item                        Flops      Cells
   ==========================  =========  =========
   Tile at E = 4               5,900      25,000
   Top, own logic              6,500      20,000
   Block, 8 tiles and top      53,700     220,000
   ==========================  =========  =========

The first synthesis replaces these figures (section 8).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

.. table:: Clocks

   ======  =========  ==============================================
   Clock   Period     Logic
   ======  =========  ==============================================
   clk     1.0 ns     ingest, banks, sequencer, aligner, tiles,
                      collector, BIST, clk side of the configuration
   pclk    10 ns      APB registers, snapshot
   ======  =========  ==============================================

The clocks are asynchronous. Every signal between them crosses through a
two-flop synchronizer (``srs_sync``), either alone as a level or as the
qualifier of held data (section 6.3).

4.2 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a reset synchronizer
(``srs_reset_sync``) in its own domain. ``rst_n`` also enters the pclk domain
through a reset synchronizer of its own, for the snapshot and the BIST
outcome (sections 6.1 and 6.3). Registers reset synchronously from the
synchronizer's output, because the kit's scan flop has no asynchronous reset.
Both clocks must run while their reset is asserted.

The tiles receive the clk-domain reset as registered data from the spine.
Every clock gate is forced on while that reset is asserted, so that a gated
tile or bank is reset too.

At power-up both resets must be asserted together for at least four ``pclk``
cycles. The configuration snapshot loads its defaults (the default offset
table and a width of 1,024) at the third consecutive ``pclk`` edge at which
both synchronized resets are asserted, and only while the transfer handshake
is idle (section 6.3). An overlap of four ``pclk`` cycles or more, at
power-up or later, always loads the defaults. Resets that do not overlap at
the ports are each a reset of one domain alone, which leaves the snapshot
unchanged. An overlap shorter than four ``pclk`` cycles either loads
the defaults, as a longer one does, or leaves the snapshot unchanged. The
outcome of a reset of one domain alone is given in the interface document.

4.3 Modes
---------

.. table:: Timing modes

   ======  ========  =========  ==========  ==========
   Mode    scan_en   test_mode  clk         pclk
   ======  ========  =========  ==========  ==========
   func    0         0          1.0 ns      10 ns
   shift   1         1          10 ns       10 ns
   ======  ========  =========  ==========  ==========

Both modes are signed off at the slow corner (SS, 0.63 V, 100 C) for setup
and hold and at the fast corner (FF) for hold.

In func, sign-off holds ``scan_en`` and ``test_mode`` at 0 by case analysis.
The flow leaves them free so that it also repairs the shift paths, and times
them over ten ``clk`` cycles, because they change only between shift and
capture. In func the chain ports of the top are timed against
``clk`` with the pixel ports' budget of 400 ps, except chain 18, which is
timed against ``pclk`` with the APB budget of 5 ns.

5. Data path
============

5.1 Pixel storage
-----------------

The banks are the kit's ``fakeram_256x64``, each behind the wrapper
``srs_bank``. A word holds eight adjacent pixels, pixel n of the word in bits
8n+7 to 8n. Swath rows are numbered on from swath to swath (the global row
Y), so the slot pointer carries over. Pixel column x of global row Y is held
in bank (x/8) mod 16 at address (Y mod 32) * 8 + x/128, with integer
division.

A 128-pixel segment is one word in every bank at one address, and is written
in one cycle. The write cycle stalls the read pipeline by one cycle. Each
bank's clock is gated by its enable inside ``srs_bank``, so a bank draws clock
power only in cycles that read or write it.

5.2 Slots
---------

The 32 rows form four slots of eight rows, and global block row b is held in
slot b mod 4. Block rows are counted on from swath to swath.

* The search of block row r starts once block row r+1 is completely written,
  or once r is the last block row of its swath and is completely written.
* The ingest starts writing block row b only once the search of block row
  b-3 has issued its last read.

While block row r is searched, its candidates read slots r-1, r and r+1 and
the ingest fills slot r+2.

5.3 Read pipeline
-----------------

A candidate or test row reaches a tile's input register six cycles after its
bank address register.

.. table:: Read pipeline

   =====  ==============================  ===================================
   Edge   Register                        Unit
   =====  ==============================  ===================================
   0      bank address and enable         ``srs_bank``, from the sequencer
   1      SRAM read                       ``fakeram_256x64``
   2      bank read register              ``srs_bank``
   3      word rotation and edge words    ``srs_aligner``
   4      pixel shift                     ``srs_aligner``
   5      slice register at tile level    ``srs_aligner``, in the spine
   6      tile input register             ``srs_tile_input``
   =====  ==============================  ===================================

The tile controls travel in a matching pipeline and reach the tile's input
register in the same cycle as their row.

5.4 Segment read and alignment
------------------------------

A row read for group g, pass p and row i is the 72-pixel segment that starts
at column s = x0 + dx_p (s = x0 for a test row) of global row
Y = y0 + min(max(8r + dy_p + i, 0), H-1), with y0 the swath's first global
row. Its words are w = floor(s/8) + m for m = 0 to 9. Word w is read from bank
w mod 16 at its own address when 0 <= w <= W/8-1. Banks whose word lies
outside the swath are not enabled. A segment that reaches left of the swath
always contains word 0, which bank 0 holds, and one that reaches right of it
contains word W/8-1, which bank 15 holds, so the edge pixels are read with
the segment. The one exception is a segment that lies wholly right of a
512-pixel swath (s >= 512, which only the last group can reach, with dx of 32
or more). Bank 15 is then read alone, at the address of word W/8-1.

The aligner rotates the bank words into order, replaces a word left of the
swath by eight copies of pixel 0 and a word right of it by eight copies of
pixel W-1, shifts by s mod 8 pixels, and gives tile t the 16 pixels 8t to
8t+15 of the segment. Slice pixel m is in bits 8m+7 to 8m.

5.5 Sequencer schedule
----------------------

For every group, the sequencer issues eight test rows, then P passes of
eight candidate rows each, and then waits 16 cycles before the next group's
test rows. A segment write takes one cycle out of this schedule. The sequencer
also waits:

* before a block row's first group until the slot rule of section 5.2 allows
  its search,
* before the first row of a group's last pass until the collector has
  requested every residual row of the previous group.

Each group carries its swath's queue entry (width, offsets, first row and
height) down the pipeline, so the sequencer, aligner, tile clock gates and
collector of one group always agree.

5.6 Tile interface and timing
-----------------------------

The tile's ports are listed in the interface document. The spine drives its
controls, which are sampled by the tile's input register.

.. table:: Tile controls

   ==================  ======================================================
   Control             Meaning when asserted
   ==================  ======================================================
   ctl_row_valid       ``slice_pixels`` holds a row in this cycle
   ctl_row_test        with ``ctl_row_valid``, the row is a test-block row
   ctl_row_first       with ``ctl_row_valid``, the row is row 0 of a pass or
                       of a test load
   ctl_pass_first      with a candidate row, the row belongs to pass 0
   ctl_pass_last       with a candidate row, the row belongs to pass P-1
   ctl_res_read        load the next residual row onto ``res_row``
   ==================  ======================================================

The spine keeps the following rules, and the tile relies on them.

* A test load and every pass are exactly eight valid rows, rows 0 to 7 in
  order, and idle cycles may fall between any two rows.
* A test row carries its eight test pixels in slice pixels 0 to 7.
* The first test row of a group reaches the input register no sooner than 16
  cycles after the last candidate row of the previous group.
* Every residual row of the previous group has been requested with
  ``ctl_res_read`` before the first row of a group's last pass reaches the
  input register.
* ``ctl_res_read`` is asserted at most eight times a group and only after
  the group's residuals are complete, which the collector knows from the
  fixed tile latency below.

The tile keeps the following timing.

* Its residual rows are complete no later than 16 cycles after the last
  candidate row of a group is in its input register.
* ``res_row`` shows residual row n of the group two edges after the n-th
  ``ctl_res_read`` of the group is sampled at the pin, and holds it until the
  next request. A request that the input register samples at edge e gives
  its row on ``res_row`` from edge e+2. Rows are read 0 to 7 in order.
* After reset ``res_row`` is zero.

The slice, the controls and ``rst_n`` of the tile leave a register at the
tile's level in the spine, and ``res_row`` enters one, so the tile is timed
with 350 ps of the 1.0 ns period outside each of its pins.

5.7 Tile units
--------------

.. table:: Tile units

   =======================  ================================================
   Unit                     Function
   =======================  ================================================
   ``srs_tile_input``       input registers for the slice and controls
   ``srs_test_block``       8x8 test block in flops, rotating one row a cycle
                            in step with the candidate rows
   ``srs_window``           two windows of 8 rows of 8+E-1 pixels, written
                            alternately by pass
   ``srs_engine`` (E)       absolute difference, square, adder tree and row
                            accumulator, a 22-bit SSD
   ``srs_sorter``           keeps the four smallest (SSD, candidate), ties to
                            the lower candidate number
   ``srs_patch_store``      the pixels of the current best four, copied from
                            the window when a candidate of any pass but the
                            last enters
   ``srs_averager``         test minus (sum of four + 2) / 4, one row a cycle
   ``srs_residual_buffer``  eight residual rows, read out by ``ctl_res_read``
   ``srs_tile_control``     row and pass counters, pipeline flags
   =======================  ================================================

Passes run back to back, so a pass's SSDs are known only after the next pass
has begun to replace its rows. Two windows written alternately by pass hold a
pass's rows until its winners are copied into the patch store. The copy for
pass p must read window p mod 2 before the first row of pass p+2 is written
into it.

The winners of the last pass are not copied. Up to four copies of one patch a
cycle and the eight averager rows would not both fit into the 16 cycles of
section 5.6, so the averager reads those winners from the last pass's window,
which the next group writes only after its test load.

5.8 Top units
-------------

.. table:: Top units in data-flow order

   ========================  ================================================
   Unit                      Function
   ========================  ================================================
   ``srs_ingest``            AXI4-Stream input, framing, swath queue, beat
                             broadcast up the spine
   ``srs_bank`` (16)         SRAM wrapper with write registers, read
                             register, clock gate and BIST port
   ``srs_sequencer``         group, pass and row schedule, bank addresses and
                             enables, slot rules, write cycles, tile controls
   ``srs_aligner``           word rotation, edge words, pixel shift, slice
                             registers facing each tile
   ``srs_collector``         residual read-out in stream order, credits,
                             tile clock gates
   ``srs_apb_regs``          APB registers, snapshot, configuration transfer
   ``srs_config_sync``       clk side of the configuration transfer
   ``srs_bist``              March C- over all 16 banks in parallel
   ``srs_clock_gate``        wrapper of the kit's ICG cell
   ``srs_sync``              two-flop synchronizer
   ``srs_reset_sync``        reset synchronizer
   ========================  ================================================

Segment assembly sits at the banks. Each accepted beat is broadcast up the
spine on 32 data wires with its beat number, and each bank keeps its own two
beats of a segment in a fill register. A second register holds a complete
word until its write cycle, so the input does not stall while a segment waits
to be written.

The collector reads the tiles' residual rows into an output buffer. Residual
rows return on one 72-bit bus per side, registered at each tile level. The
collector counts the round trip, issues a request only against a free buffer
entry (a credit), and reserves the bus cycle of every answer so that two rows
never meet on a bus.

The buffer feeds an output stage of two beat registers. ``m_axis_res_tready``
is registered at the port before it reaches any enable, so that the port's
input budget does not reach a clock gate. A transfer is therefore seen one
cycle after it happens, and the second register holds the beat that is
offered in that cycle.

The collector also drives the tile clock gates. A tile's gate opens at least
two cycles before the tile's first control of a group and closes only when
its controls have been idle for two cycles and the collector has taken its
last residual row. With a 512-pixel swath tiles 4 to 7 stay closed once the
previous swath's rows have been taken.

6. Configuration
================

6.1 Registers, snapshot and copy
--------------------------------

APB writes land in the visible registers in the pclk domain. A commit copies
them into a snapshot and starts a transfer of the snapshot into the clk-domain
copy. The clk domain asks for a transfer after its own reset, without a
commit. The snapshot changes only while the transfer handshake is idle, at a
commit or when both resets load its defaults (section 4.2), so a transfer in
flight always reads stable data. A commit is not taken while ``presetn`` is
asserted, and ``presetn`` alone never changes the snapshot. A commit waits,
with ``apb_pready`` low, while a transfer is open.

6.2 Swath queue
---------------

At each swath's first beat the ingest takes the clk-domain copy into a
two-entry swath queue. An entry is freed one cycle after the port transfers
the swath's last residual beat, and a first beat that waits for it can be
accepted from the second ``clk`` edge after that transfer. A swath's first
beat is not accepted while both entries are in use.

6.3 Transfer handshake
----------------------

Requests from pclk to clk use a four-phase handshake: the pclk side raises a
request level, the clk side acts on its synchronized rising edge and answers
with an acknowledge level that follows the synchronized request, and the pclk
side lowers the request once it sees the acknowledge. A new request waits
until the acknowledge has fallen. A reset of either side drops its level, and
neither side acts on a falling edge, so a reset never starts a transfer.

The configuration transfer, the BIST start and the error clear use this
handshake. The snapshot, and the BIST result on the way back, are held stable
while their qualifier is asserted.

The clk side acts on a request that it first sees after its reset has
ended. A request that is already high when the clk side leaves its reset is
acknowledged without being acted on. The configuration transfer is the
exception, because the clk side wants the snapshot after its reset anyway and
takes an open transfer at once. The synchronizers of the handshake levels are
not reset, so that each side still sees the other's level through its own
reset.

The pclk side watches its own synchronized copy of ``rst_n`` (section 4.2)
to match an abort to its start. A BIST start written while that copy shows
``rst_n`` asserted is not sent, and reads ABORTED, with no run, once it shows
the release. A ``rst_n`` whose assertion the pclk side sees after a start was
sent ends that start with ABORTED, whether the reset met the start or the
run. Only the assertion counts, because the release of an earlier ``rst_n``
reaches the pclk side later than the clk side, which then takes a start sent
after that release.

The BIST result returns to pclk with a handshake of its own in the other
direction. It carries only the outcome of a start that the clk side took (DONE
with or without PASS, or REFUSED), and a reset of the clk domain offers
nothing on it. The result data change only when a result is opened, which
follows a start taken after any reset. A level of the clk side's BIST
activity crosses to pclk through a synchronizer, and a BIST start is refused
with ``apb_pslverr`` while it is high. The level rises one ``clk`` edge after
the clk side takes a start, and it stays high while the start waits for its
check of the data path, while a run is in progress and while a result has not
been handed over. A result has been handed over once the pclk side has taken
it. The level falls at the second ``clk`` edge after the clk side sees the
acknowledge, and its synchronized copy at the second ``pclk`` edge after the
take, one edge after BIST_STATUS shows the result. A start written after a
read that shows DONE or REFUSED is therefore never refused for the level. The
pclk side keeps a note through ``presetn`` that its run is still in flight,
and takes a result only for its open run or for a run so noted. A run that
outlives ``presetn`` therefore shows its outcome, and a run that
``rst_n`` stops after ``presetn`` leaves BIST_STATUS at 0.

7. Test
=======

7.1 Scan
--------

Every flop except the reset synchronizers' is a scan flop. The reset
synchronizers are bypassed in ``test_mode`` and left out of the chains.
Clock gates are ``ICGx1`` cells behind ``srs_clock_gate``, with their test
enable on ``scan_en``. Each tile has two chains. The top brings the 16 tile
chains, two chains of its own ``clk`` flops and one of its ``pclk`` flops to
ports, so that no chain crosses a clock domain or a tile boundary. A chain
never ends on a synchronizer's first stage. In the tile, the chains are
stitched again once the clock tree is built, so that the flops of one leaf
of the tree follow each other and shift paths see little skew.

.. table:: Scan ports of the top

   ===========================  ======================================
   Bits                         Chain
   ===========================  ======================================
   scan_in[2t+c], scan_out[..]  tile t, chain c (t = 0 to 7, c = 0, 1)
   scan_in[16], scan_in[17]     top, clk domain
   scan_in[18]                  top, pclk domain
   ===========================  ======================================

7.2 Memory BIST
---------------

``srs_bist`` runs March C- on all 16 banks at once at full clock rate, with
all-zero and all-one words. It is started and read over APB (interface
document, section 4). A run started on an idle data path holds
``s_axis_pix_tready`` low for 2,574 ``clk`` cycles, of which 2,560 are the
March operations, ten at each of the 256 addresses.

A start holds ``s_axis_pix_tready`` low from the cycle it reaches the clk
side, and the clk side checks the data path four cycles later, so that a
swath whose first beat meets the start is seen and the start is refused. Each
bank compares the words it reads with the expected word and keeps a sticky
fail flag. ``srs_bist`` clears the flags at the start of a run and samples
them eight cycles after its last read request.

8. Implementation
=================

The first synthesis counts the cells of each level at E = 3, 4 and 5, and the
value whose total of eight tiles and the top comes nearest 201,000 cells is
kept as the RTL default. The floorplan, the clock trees and the power grid are
given in the floorplan document (doc/floorplan.rst).

The RTL was frozen at commit 5914bf5. The bench reaches 99.6% of the RTL's
lines and 99.3% of its branches at 2bb1fcc, 0ae41c5 and 5bb4c62 (signoff
coverage, run in CI). From the freeze on, a change to rtl/ needs a reason
from a report, a review finding or a failing test, and its commit names that
reason.

.. table:: Changes to rtl/ after the freeze

   ========  ===========================================  ====================================================
   Commit    Change                                       Reason
   ========  ===========================================  ====================================================
   76c734e   ``m_axis_res_tready`` registered at the       flat timing of r10 missed setup by 15.3 ps at SS
             port, output stage of two beat registers      from the port to a clock gate's enable
   70c0743,  snapshot defaults only at an overlap of the    bench runs reset_snapshot, bist_after_reset and
   f5b0b4e,  resets, BIST outcome at a ``clk`` reset        bist_after_presetn failed: the committed table
   2bb1fcc   decided on the pclk side, a start refused      lost after resets that did not overlap, ABORTED
             while a run is in flight (4.2, 6.3)            while a run went on, a start in flight accepted
   88c9f95   BIST-busy level registered on ``clk`` ahead    sign-off crossings of r21 failed: an OR of four
             of its pclk synchronizer (6.3)                 ``clk`` registers fed the synchronizer and can
                                                            glitch
   b989732   BIST-busy level falls once the pclk side     bench runs bist and bist_after_presetn failed: a
             has taken the result (6.3)                     start in the access after a read that shows DONE
                                                            ended with ``apb_pslverr``
   ========  ===========================================  ====================================================
