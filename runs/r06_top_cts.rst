.. ===========================================================================
.. r06_top_cts.rst : first clock tree of the top, missed
.. ===========================================================================

===================================
r06 First clock tree of the top
===================================

The top was placed again against the routed tile's views (r05) and given its
first clock tree with flow/srs_top.cts.tcl, in working versions that
preceded the script of commit c8f97a9. The tree delays the spine's
registers to the tiles' clock arrival, because each tile adds about 250 ps of
its own tree behind its pin. The bank and tile clock gates were held off the
tree and hung on its leaves afterwards. The tool lines read::

   cts: spine registers at 594.9 ps after 4 delay buffers, latest tile at 592.8 ps, SS
   cts: u_tile0 at 340.1 ps, 591.2 ps with its own tree, SS
   cts.tree: SS WNS -489.7 TNS -35303.3 hold -506.2 latency 466.8 to 1087.4 skew 620.6 ps,
             FF WNS -36.8 TNS -36.8 hold -307.7 latency 284.2 to 639.0 skew 354.8 ps
   [INFO RSZ-0032] Inserted 8910 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The run stopped in hold repair. Three causes were read from its paths.

* The bank clock pins arrive last, at 1,087 ps against 467 ps for the
  earliest register, behind each bank's own clock gate. The write data from
  the bank's pending register then misses hold at the SRAM pins by up to
  506 ps, which no number of hold buffers mends.
* The worst setup path runs from ``rst_n`` through the reset synchronizer's
  test bypass to ``m_axis_res_tvalid``. The flow leaves ``test_mode`` free so
  that it can repair shift paths, and so it times a path that functional
  sign-off cuts by case analysis. With the clock 600 ps late, the path's
  input delay counts from 598 ps and it misses by 490 ps.
* ``s_axis_pix_tuser`` reaches a clock gate's enable through three gates. The
  gate's clock arrives 212 ps before the registers' mean arrival, from which
  the port budget counts, so the path misses by 103 ps at SS.

The fixes for the next run are to build the banks' gated clocks as leaves of
the register tree at the registers' arrival, to hold ``test_mode`` at 0 in
the flow's functional constraints (only ``scan_en`` needs to stay free for
the shift paths), and to keep enables that come from the stream ports out of
clock gating, or register those ports first.

A second run hung the bank clock gates on the register tree's leaves with
delay buffers on their lines, and held hold repair back. It completed::

   cts: SS WNS -280.1 TNS -3221.2 hold 5.4 latency 497.4 to 693.3 skew 196.0 ps,
        FF WNS 38.8 TNS 0.0 hold -3.7

.. table:: Top clock tree, first and second run

   ====================  ============  ============
   Figure                First run     Second run
   ====================  ============  ============
   Setup WNS, SS         -489.7 ps     -280.1 ps
   Setup TNS, SS         -35,303 ps    -3,221 ps
   Hold, SS              -506.2 ps     +5.4 ps
   Hold, FF              -307.7 ps     -3.7 ps
   Skew, SS              620.6 ps      196.0 ps
   Cells                 --            41,879
   ====================  ============  ============

The skew is still twice the 100 ps that the specification allows through the
hierarchy, and setup misses. The tree, routing, GDS and the top's sign-off
run stay open.
