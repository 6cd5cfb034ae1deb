.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the ports
.. ===========================================================================

=========================
Macaw-SRS interface
=========================

1. Ports of srs_top
===================

All ports of the top are on its south edge. The top's ports are listed
below by interface.

.. table:: Ports of srs_top

   ==========================  =====  ======  =====  =================================
   Port                        Dir    Width   Clock  Description
   ==========================  =====  ======  =====  =================================
   clk                         in     1              data-path clock, 1.0 GHz
   rst_n                       in     1              clk-domain reset, active low
   pclk                        in     1              APB clock, 100 MHz
   presetn                     in     1              pclk-domain reset, active low
   s_axis_pix_tdata            in     32      clk    four pixels, pixel i in 8i+7:8i
   s_axis_pix_tvalid           in     1       clk
   s_axis_pix_tready           out    1       clk
   s_axis_pix_tuser            in     1       clk    first beat of a swath
   s_axis_pix_tlast            in     1       clk    last beat of a swath
   m_axis_res_tdata            out    72      clk    eight residuals, residual i in 9i+8:9i
   m_axis_res_tvalid           out    1       clk
   m_axis_res_tready           in     1       clk
   m_axis_res_tuser            out    1       clk    first beat of a swath
   m_axis_res_tlast            out    1       clk    last beat of a swath
   apb_psel                    in     1       pclk
   apb_penable                 in     1       pclk
   apb_pwrite                  in     1       pclk
   apb_paddr                   in     12      pclk   byte address, bits 1:0 ignored
   apb_pwdata                  in     32      pclk
   apb_prdata                  out    32      pclk   registered
   apb_pready                  out    1       pclk   registered
   apb_pslverr                 out    1       pclk   registered
   scan_en                     in     1              scan shift enable
   test_mode                   in     1              reset bypass for test
   scan_in                     in     19             scan chain inputs
   scan_out                    out    19             scan chain outputs
   ==========================  =====  ======  =====  =================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are 0.

2. Ports of srs_tile
====================

Every pin of the tile is on its east edge on M4. The table gives the pins in
their order along that edge, from the south. The order is frozen with the
top.

.. table:: Ports of srs_tile, south to north

   ==================  =====  ======  ==========================================
   Port                Dir    Width   Description
   ==================  =====  ======  ==========================================
   scan_in             in     2       scan chain inputs
   scan_out            out    2       scan chain outputs
   scan_en             in     1       scan shift enable
   test_mode           in     1       test mode
   res_row             out    72      residual row, residual j in 9j+8:9j
   rst_n               in     1       synchronous reset, active low, registered
   clk                 in     1       gated tile clock
   ctl_res_read        in     1       load the next residual row
   ctl_pass_last       in     1       row of the last pass
   ctl_pass_first      in     1       row of the first pass
   ctl_row_first       in     1       row 0 of a pass or test load
   ctl_row_test        in     1       test-block row
   ctl_row_valid       in     1       a row is on slice_pixels
   slice_pixels        in     128     sixteen pixels, pixel m in 8m+7:8m
   ==================  =====  ======  ==========================================

Bus bits run upward from bit 0. The meaning and the timing of the controls
are given in section 5.6 of the specification.

3. Streams
==========

3.1 Pixel input
---------------

A beat is accepted in a cycle with ``s_axis_pix_tvalid`` and
``s_axis_pix_tready`` both high. A row of a swath W pixels wide is W/4 beats,
leftmost pixels first, and a swath is a whole number of block rows of eight
rows. Rows are sent from swath row 0 to row H-1, and beat k of a row carries
columns 4k to 4k+3, column 4k+i in bits 8i+7 to 8i. ``tuser`` is set on a
swath's first beat and ``tlast`` on its last beat.

``s_axis_pix_tready`` is low while any of the following holds, and high
otherwise.

* ``rst_n`` is asserted, and after its release until the clk-domain copy of
  the configuration has been loaded (up to about 40 cycles).
* A BIST start or run is in progress, from the cycle the start reaches the
  clk side (specification, section 7.2).
* No swath is open and both swath queue entries are in use.
* The next beat would begin block row b and the search of block row b-3 has
  not issued its last read.

Framing errors are recovered as follows. Each sets a sticky flag in STATUS.

.. table:: Framing errors

   =================================================  ================================  ==========
   Case                                               Outcome                           Flag
   =================================================  ================================  ==========
   beat without ``tuser`` while no swath is open      beat accepted and discarded,      DROP alone
                                                      with its ``tlast``
   ``tuser`` while a swath is open                    ``tuser`` ignored, the beat is    USER_ERR
                                                      data of the open swath
   ``tlast`` on a beat that does not end a block row  ``tlast`` ignored, the swath      LAST_ERR
                                                      goes on
   =================================================  ================================  ==========

A swath without ``tlast`` goes on without limit. Its last block row is
searched when ``tlast`` arrives.

3.2 Residual output
-------------------

The beat order is given in section 2.6 of the specification. Every pixel of
every accepted block row gives one residual. ``m_axis_res_tdata``,
``tuser`` and ``tlast`` hold while ``m_axis_res_tvalid`` is high and
``m_axis_res_tready`` is low. Back-pressure of any length stalls the search
without loss. ``m_axis_res_tready`` is registered at the port and has no
combinational path to an output. Beats that the collector already holds
leave one per cycle while ``m_axis_res_tready`` is high. While its output
buffer refills from the tiles, the stream carries eight beats in every eleven
cycles. ``m_axis_res_tvalid`` is low while ``rst_n`` is asserted.
``m_axis_res_tuser`` and ``m_axis_res_tlast`` are 0 from the first ``clk``
edge of a ``rst_n`` reset until the first beat is offered, so that no control
output of the stream is unknown after reset.

4. Registers
============

4.1 Access
----------

Every access takes two cycles with no wait state, except a COMMIT write while
a transfer is open, which waits until the transfer has closed. ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come from registers. An access to an
address not listed below, a write to a read-only register and a write of an
out-of-range offset end with ``apb_pslverr`` and change nothing. A read of an
unlisted address returns 0, and a read of a write-only register returns 0
without an error. ``apb_penable`` is not read, because every access is
answered from the cycle after its setup cycle. A write of 0 to COMMIT,
ERROR_CLEAR or BIST_CONTROL does nothing.

.. table:: Register map

   ============  ============  ======  ===============================================
   Address       Name          Access  Fields
   ============  ============  ======  ===============================================
   0x000         ID            RO      31:16 0x5352, 15:8 version 0x01, 7:0 ENGINES
   0x004         CONTROL       RW      0 WIDTH_512 (0: 1,024 pixels, 1: 512 pixels)
   0x008         COMMIT        WO      0 COMMIT (write 1)
   0x00C         STATUS        RO      see below
   0x010         ERROR_CLEAR   WO      0 CLEAR (write 1 clears DROP, USER_ERR,
                                       LAST_ERR)
   0x014         BIST_CONTROL  WO      0 START (write 1)
   0x018         BIST_STATUS   RO      see below
   0x100 + 4p    OFFSET[p]     RW      4:0 DY (signed, -8 to +8), 14:8 DX (signed,
                                       -64 to +63), p = 0 to P-1
   ============  ============  ======  ===============================================

Unused bits read 0 and are ignored on write. The DX field holds exactly the
range -64 to +63, so only DY can make an OFFSET write out of range. At the
RTL's default of E = 3, ID reads 0x53520103 and P is 22, so the OFFSET
registers lie at 0x100 to 0x154.

.. table:: STATUS fields

   =====  ==============  ==================================================
   Bit    Field           Meaning
   =====  ==============  ==================================================
   0      TRANSFER_OPEN   a configuration transfer is open
   1      CONFIG_LOADED   the clk-domain copy has been loaded since the last
                          ``rst_n`` and stays 1 through a COMMIT's transfer
                          (synchronized)
   2      DATAPATH_BUSY   a swath is open or queued, or residuals are pending
   8      DROP            framing error, see section 3.1
   9      USER_ERR        framing error
   10     LAST_ERR        framing error
   =====  ==============  ==================================================

Bits 1, 2 and 8 to 10 are synchronized from the clk domain and lag it by up to
three ``pclk`` cycles. DROP, USER_ERR and LAST_ERR are cleared by ``rst_n`` and
kept through ``presetn``. An ERROR_CLEAR is seen in STATUS within six ``pclk``
cycles, or within ten when it follows the previous ERROR_CLEAR by less than
eight. A flag raised while a clear is on its way may be cleared with it. A flag
raised more than six ``pclk`` cycles after the ERROR_CLEAR access has completed
is kept, also when that clear follows the previous one by less than eight.

.. table:: BIST_STATUS fields

   =====  ========  ========================================================
   Bit    Field     Meaning
   =====  ========  ========================================================
   0      RUNNING   a start was accepted and its run has not ended
   1      DONE      the last run has ended
   2      PASS      with DONE, no bank failed
   3      ABORTED   the last start met a reset of the clk domain, or its
                    run was stopped by ``rst_n``
   4      REFUSED   the last start found the data path busy on the clk side
   =====  ========  ========================================================

An accepted start sets RUNNING and clears bits 1 to 4. A run stopped by
``rst_n`` ends with ABORTED alone, and so does a start whose request meets a
reset of the clk domain, which starts no run. A refused start ends with
REFUSED alone. An outcome, once shown, stays until the next start or
``presetn``, and a ``rst_n`` reset while no run is open leaves BIST_STATUS
unchanged.

4.2 Defaults
------------

CONTROL reads 0 (1,024 pixels) and OFFSET[p] reads the default table of
section 2.5 of the specification after the power-up reset and after a
``presetn`` reset.

4.3 Commit
----------

A write of 1 to COMMIT copies CONTROL and OFFSET into the snapshot and opens a
transfer into the clk-domain copy. The next swath that starts after the
transfer has closed uses it. A swath already open or queued keeps the
configuration it started with. Writes to CONTROL and OFFSET while a swath runs
change only the visible registers and take effect at the next commit.

5. Behaviour where requests meet
================================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Outcomes

   ========================================================  ==========================================================
   Case                                                      Outcome
   ========================================================  ==========================================================
   COMMIT while a transfer is open                           ``apb_pready`` stays low until the transfer closes, then
                                                             the commit is taken
   COMMIT in the cycle of a swath's first beat               the swath uses the configuration that was in the clk copy
                                                             before the transfer, or the new one, never a mix
   write to CONTROL or OFFSET while a swath runs             visible register changes, the swath is unaffected
   OFFSET write with DY or DX out of range                   ``apb_pslverr``, register unchanged
   BIST start while DATAPATH_BUSY reads 1                    ``apb_pslverr``, no run
   BIST start while a run or start is in flight              ``apb_pslverr``, no run
   BIST start that the clk side finds busy                   no run, REFUSED set, RUNNING cleared
   pixel beat during a BIST run                              not accepted (``s_axis_pix_tready`` low)
   ``rst_n`` alone during traffic                            swath in flight and queue dropped, residuals not yet sent
                                                             are lost, ``s_axis_pix_tready`` and ``m_axis_res_tvalid``
                                                             low; APB registers and snapshot kept; a new transfer of
                                                             the snapshot follows the release
   first cycle after ``rst_n`` release                       ``s_axis_pix_tready`` low until the copy is loaded; a beat
                                                             offered then waits
   ``rst_n`` alone during a BIST run                         run stopped, BIST_STATUS reads ABORTED, banks undefined
   ``presetn`` alone during traffic                          visible registers return to their defaults; the data path
                                                             goes on with its copy; a transfer in flight completes
   ``presetn`` in the cycle of a swath's first beat          the swath uses the clk copy, which ``presetn`` does not
                                                             touch
   first APB access after ``presetn`` release                taken normally, with up to three wait states while
                                                             the pclk reset synchronizer releases; registers read
                                                             their defaults
   ``presetn`` alone during a BIST run                       the run completes; RUNNING reads 0, and DONE and PASS
                                                             show the result when it ends
   BIST start after ``presetn`` during a run                 ``apb_pslverr`` until the run's result has been handed
                                                             over to the pclk side, no run
   ``rst_n`` during a run that ``presetn`` met               run stopped, BIST_STATUS stays 0
   ERROR_CLEAR while a framing error is flagged              a flag raised while the clear is on its way may be
                                                             cleared with it; one raised more than six ``pclk``
                                                             cycles after the access is kept (section 4.1)
   COMMIT while ``rst_n`` is asserted                        the first COMMIT is taken and its transfer stays open
                                                             until ``rst_n`` is released; a further COMMIT waits
                                                             with ``apb_pready`` low until then
   BIST start while ``rst_n`` is asserted                    accepted, RUNNING reads 1; no run starts, and
                                                             BIST_STATUS reads ABORTED once ``rst_n`` is released
   BIST start just after ``rst_n`` release                   the run goes ahead, or, if the start's request met the
                                                             reset, no run starts and BIST_STATUS reads ABORTED
   both resets together for four ``pclk`` cycles or more     as at power-up: the visible registers, the snapshot and,
                                                             after the release, the clk copy take their defaults; a
                                                             BIST run stops, and BIST_STATUS reads 0
   ========================================================  ==========================================================
