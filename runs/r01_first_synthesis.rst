.. ===========================================================================
.. r01_first_synthesis.rst : cell counts at ENGINES = 3, 4 and 5
.. ===========================================================================

=========================================
r01 First synthesis and choice of ENGINES
=========================================

The first synthesis of the full design counted the cells of the tile and of
the top's own logic at each allowed value of ``ENGINES``. The counts come from
``make cells`` (flow/synth.tcl on a copy of the package per value, tile flat,
top with the tile as a black box, ASAP7 SS libraries, scan flops not yet
swapped).

.. table:: Synthesized cells by ENGINES

   =======  ==========  ==========  =========  =========  ==============  ===============
   E        Tile cells  Tile flops  Top cells  Top flops  8 tiles + top   Against 201,000
   =======  ==========  ==========  =========  =========  ==============  ===============
   3        27,155      5,604       32,114     8,179      249,354         +24.1%
   4        31,138      6,014       30,759     7,818      279,863         +39.2%
   5        35,465      6,427       29,537     7,638      313,257         +55.8%
   =======  ==========  ==========  =========  =========  ==============  ===============

E = 3 gives the total nearest 201,000 cells and is set as the default in
rtl/srs_pkg.sv. The count is above the requirement's estimate at every value.
About 3,400 cells a tile are inverters behind flops, because the kit's scan
flop and its plain twin give only QN, and about 2,300 are buffers. The top's
aligner alone is about 13,400 cells (its word rotation and pixel shift), and
its estimate had left it out. All counts lie within the size bars of the
locked limits (1.5 times 46,000 for the tile, 1.5 times 34,000 for the top).

At E = 3 a group takes 8 x 22 + 24 = 200 cycles plus four segment writes,
against the 512/3 + 36 = 206.7 of the goal. The workload run of the bench
measured 2.523 pixels per cycle (goal figure 1.019), on commit 8c935ec.
