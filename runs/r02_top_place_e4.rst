.. ===========================================================================
.. r02_top_place_e4.rst : first top placement, missed
.. ===========================================================================

==================================
r02 First top placement at E = 4
==================================

The first placement of the top ran at E = 4 with the tile's early abstract,
on the RTL of commit d1cb0d6 and a first form of the flow scripts that was
not committed.
It missed the placement target of -50 ps. The unit report read::

   start unit    end unit       endpoints   worst ps
   (top)         (top)                 10     -178.4
   (top)         u_collector            1       -0.4

   place: WNS -178.4 ps, TNS -476.5 ps, target -50 ps, 2 failing unit pairs

The ten endpoints were registers or ports of the top's own level. The
individual paths of this run were not kept, so the cause is not recorded
here. The next run (r04) followed the change to E = 3 and a slew and
capacitance margin in repair_design, and met the target with +29.8 ps. Its
closest path runs from ``m_axis_res_tready`` into the collector's output
register.

.. image:: images/r04_top_place.png
   :width: 300
