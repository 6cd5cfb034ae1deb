.. ===========================================================================
.. r08_signoff_first.rst : first whole make signoff run, both levels
.. ===========================================================================

=====================================
r08 First whole make signoff run
=====================================

``make signoff THREADS=8`` ran on a clean clone of commit 4ffcc26, with an
empty build folder. Commit eb46505 (the banks' ``macro_mw``) was taken into
the clone before the step signoff-top began, so the top's sign-off run read
that setting. The build folder of this run is not kept; the figures below
were read from its step lines and from the top's sign-off report.

Steps
=====

.. table:: Steps of make signoff, r08

   ==============  ========  =======  ================================================
   Step            Result    Time s   Note
   ==============  ========  =======  ================================================
   tile-build      PASS      1,435    synthesis to GDS and views
   signoff-tile    PASS      428      SIGNOFF PASS
   top-build       PASS      3,258    of which detailed routing 2,552 s
   bumps           FAIL      --       the regenerated feed points differ from the
                                      committed signoff/srs_top.bumps.toml
   signoff-top     FAIL      1,657    SIGNOFF FAIL, 21 checks passed
   checks          --        --       the run's record ends before this step
   ==============  ========  =======  ================================================

The top's sign-off
==================

Figures: power 98.108 mW, setup slack -0.611 ns (shift mode), hold slack
-0.121 ns, 32,251 cells in files.synth, throughput figure 1.0185. Passed:
lock, size, bench, equiv, design, coverage, placement, gatesim (18 of 18 on
the synthesized and the final netlist), parasitics, grid, corners, power,
exceptions, constrained, sdc, lvs, macros, routing, mutants, levels, goals.

.. table:: Checks that failed in the top's sign-off, r08

   ===========  ====================================================  ==================================================
   Check        Figure                                                Cause
   ===========  ====================================================  ==================================================
   slack        func hold -17.6 ps SS (``u_aligner``), -25.8 ps TT    the routed clock lines to the banks came out later
                (bank 6 ``wd_in``), -34.2 ps FF (bank 6 ``addr_in``,  than global routing had estimated them; hold was
                671 endpoints)                                        last repaired at global route
   slack        shift: ``rst_n`` to ``s_axis_pix_tready`` -611 ps,    the shift mode holds ``test_mode`` at 1, so the
                removal at ``u_reset_sync_clk.stage1`` -121 ps, hold  synchronizers' bypass carries ``rst_n`` to the
                from ``rst_n`` -24 ps                                 registers' reset pins; the flow times func only
   electrical   slew up to 445 ps against 320 ps at SS, 38 pins       long nets that global routing estimated within
                                                                      the limit
   clocks       clock pin slew 124.6 ps against 60 ps at TT, 63 of    registers of ``u_collector`` on one clock net
                8,179 pins (``u_collector.bus_valid[0]``)
   ir           VSS 1.935% against the top's 1.9% share               at the clock line root buffers beside the ``clk``
                                                                      port on the south edge, below the first bump row
   drc          4,965 V6.S.1-2-3 markers                              via arrays between the tiles' M6 pins and the
                                                                      top's M7 straps, whose macro grid had no cut pitch
   structure    13 constant outputs, 23 unread inputs                 upper ``apb_prdata`` bits read as zero;
                                                                      ``apb_paddr[1:0]``, ``apb_penable`` and upper
                                                                      ``apb_pwdata`` bits are not used; not yet listed
   crossings    287 crossings not listed                              no ``[[crossing]]`` entries for the top yet
   rtl          6 outputs only in the RTL, 179 registers and 16       aliased constant ``apb_prdata`` bits, and
                macro inputs differ, 559 RTL registers without a      registers that synthesis merged across the tiles'
                partner                                               slices; not yet diagnosed further
   ===========  ====================================================  ==================================================

Fixes carried into the next run
===============================

* flow/pdn.tcl gives a macro grid the cut pitch of the core grid's
  connection between the same layers (0.078 um between M6 and M7).
* Hold at global route is repaired with 30 ps of allowance, and 25 ps more at
  the banks' clock pins (flow/srs_top.cfg.tcl).
* The top's shift mode holds ``rst_n`` and ``presetn`` inactive, as the
  tester does while it shifts (constraints/srs_top.shift.sdc).
* Repair at global route aims 30% below the slew limit at the top.
* The regenerated bump file is committed with the build that makes it.
