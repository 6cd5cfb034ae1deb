.. ===========================================================================
.. r14_top_tile_pin_slew.rst : ECO slew sizing at the tiles' pins
.. ===========================================================================

=======================================================
r14 Top ECO with the tiles' pins held to the slew limit
=======================================================

r13's flat check found the top's wires reaching the tiles' inputs with slow
edges, up to 573.7 ps at a tile's first cell against the kit's 320 ps. The
tile's view sets no slew limit at its pins, so the ECO's slew sizing had left
the tiles' pins out. At dc34449 the sizing judges them too. r14 ran the top's
ECO and every later stage at that commit on a copy of r13's build folder, at
8 threads, then the top's sign-off and the flat check (at the commit of this
record). The tile and the top's stages up to routing are r13's, unchanged by
content.

.. code-block:: text

   eco: 58 drivers sized under 288.0 ps, 33 still over it
   eco: 3 cells added, 91 resized, 0 moved, 273 nets routed again (188 on those cells, 55 beside them, 30 split inside a pin)
   eco: round 1, violations by iteration: 3192 888 886 8 6 6 0
   final: SS WNS 11.6 TNS 0.0 hold 24.6, FF WNS 224.1 TNS 0.0 hold 6.6 ps

Most of the 33 nets left over the target are slice nets to ``u_tile4`` and
``u_tile2`` driven by inverters that the sizing took from INVx2 or INVx3 to
INVx13, and the worst is a BUFx24 line at 653.7 ps. On these long wires the
slew comes from the wire's own resistance, which a stronger driver does not
remove, so they need repeaters. The ECO's first routing iteration met 3,192
violations against r13's 1,449, and the stage took 2,761 s with the later
stages.

.. table:: Top, r13 against r14

   ==========================================  ==================  ==================
   Figure                                      r13                 r14
   ==========================================  ==================  ==================
   sign-off                                    SIGNOFF PASS (28)   SIGNOFF PASS (29)
   setup slack at SS, sign-off                 +9.265 ps           +11.603 ps
   hold slack at FF, sign-off                  +6.552 ps           +6.553 ps
   power, sign-off                             98.445 mW           98.459 mW
   standard cell area                          6,291.3 um2         6,298.2 um2
   flat setup at SS                            -74.3 ps            -70.7 ps
   flat pins over the slew limit, SS and FF    33 and 15           15 and 12
   worst flat slew                             573.7 ps            556.4 ps
   flat hold at FF, clk skew                   +6.6 ps, 55.3 ps    +6.6 ps, 55.3 ps
   ==========================================  ==================  ==================

The r14 sign-off run did not write runs/signoff.csv, which holds r13's
figures. The worst flat setup path is now ``scan_in[5]`` into ``u_tile2``
(-70.7 ps), over a wire whose slew sizing could not bring under the limit.

Next
====

Repeaters on the top's nets to the tiles' pins, placed where the nets are
buffered in the first place: a slew limit at the tiles' input pins, written
into the tile's timing view, lets the top's own repair at placement and
global routing buffer those nets, and the ECO then only sizes. That changes
the tile's view and rebuilds the top.

.. figure:: images/r14_top_final.png
   :width: 60%

   The routed top, r14.
