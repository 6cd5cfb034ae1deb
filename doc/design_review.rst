.. ===========================================================================
.. design_review.rst : findings of the plan's review and their cover
.. ===========================================================================

======================
Design review findings
======================

1. Scope
========

The plan of Macaw-SRS was reviewed against its requirements by engineers who
had no part in it. The review worked concrete cases through the plan and
recomputed its budgets. A second reading of the plan later added the cases
S1 to S4. Each finding below gives the failing case, its severity, the fix
now in the specification (or the reason for none), and the bench run or flow
run that covers it. Bench runs are named by their ``+test`` argument of
tb/srs_tb.sv.

2. Findings
===========

The findings of the first review are listed below.

.. table:: Review findings R1 to R18

   =====  ========  =============================================  ==================================================  ===================================
   Id     Severity  Failing case                                   Fix                                                 Cover
   =====  ========  =============================================  ==================================================  ===================================
   R1     serious   pass p's SSDs are known after pass p+1 has     two 8-row windows written alternately by pass       runs workload and edges (winners
                    overwritten its window, so captured patches    (specification 5.7)                                 in every engine position, both
                    mix two offsets                                                                                    parities, last pass)
   R2     serious   back-to-back swaths of different width or      two-entry swath queue loaded at ``tuser``, each     run swaths
                    offsets share one configuration                group carries its entry (specification 6.2)
   R3     serious   tile clock gates cut off the collector's       gates close only after the last row is taken and    runs half, swaths and resets;
                    read-out and the tiles' synchronous reset      are forced on during reset (specification 5.8)      four-state reset simulation
   R4     serious   a reset of one domain alone corrupts or        snapshot kept by ``presetn``, four-phase transfer,  run resets
                    loses the configuration crossing               clk side requests a copy after its reset
   R5     serious   BIST shares the banks with traffic and spans   start refused unless idle, checked again on the     runs bist, bist_after_reset and bist_after_presetn
                    the resets                                     clk side, ``rst_n`` aborts and reports
   R6     serious   sign-off would charge every bank's clock on    bank clock gated by its enable in ``srs_bank``,     top power report (first full pass)
                    every cycle                                    ``macro_mw`` adds only the difference
   R7     serious   the top's IR share does not hold on a sparse   feeds across each bump pad, M8 and M9 sized for     signoff ir at both levels and the
                    bump grid                                      the current, 0.5% tile and 1.9% top                 summed drop (first full pass)
   R8     serious   the tile outline was sized from too small a    outline set from the placed cell area with scan,    floorplan check in CI
                    cell area                                      tree and repair
   R9     serious   the cell limits are twice the estimates        none: the limits are the requirement's, and         first synthesis count
                                                                   ``ENGINES`` is chosen nearest 201,000 cells
   R10    minor     at E = 3 or 5 a group misses 512/E + 32        group of 8P + 24 cycles (specification 3.1)         run workload, throughput figure
   R11    minor     restarting the slots at each swath stalls      slot pointer carries across swaths                  run swaths (heights 40 and 24)
                    the search
   R12    minor     wrapped columns compare edge blocks with the   columns clamp to the edge pixel                     run edges
                    far edge
   R13    minor     row offsets beyond +-8 read a slot being       out-of-range offsets refused with                   run framing
                    written                                        ``apb_pslverr``
   R14    minor     a short skid buffer drops rows in flight when  collector requests rows against credits             run stalls
                    ``m_axis_res_tready`` falls
   R15    minor     the spine carries more vertical wires than     segment assembly at the banks, one residual bus     global-route congestion map of the
                    planned                                        per side                                            first top placement
   R16    minor     the top's own logic is near 20,000 cells       estimate carried, replaced by the first synthesis   first synthesis count
   R17    minor     the throughput goal had no margin and fixed E  24-cycle tail and a goal against 512/E + 36         run workload, FIGURE lines
   R18    minor     a combinational APB response cannot meet 5 ns  ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``  signoff timing of the APB ports
                    in and 5 ns out                                from registers
   =====  ========  =============================================  ==================================================  ===================================

The cases of the second reading are listed below.

.. table:: Review cases S1 to S4

   =====  ========  =============================================  ==================================================  ===================================
   Id     Severity  Failing case                                   Fix                                                 Cover
   =====  ========  =============================================  ==================================================  ===================================
   S1     serious   nothing initializes the snapshot at power-up,  snapshot loads its defaults while both resets are   run workload (no commit after
                    so a swath run without a commit uses random    asserted together (specification 4.2)               power-up)
                    settings
   S2     serious   a swath offered in the first cycle after       ``s_axis_pix_tready`` low after every ``rst_n``     run resets
                    ``rst_n`` uses the reset configuration         until the clk copy is loaded
                    instead of the committed one
   S3     serious   three short swaths can be in flight with a     an entry is freed at the swath's last residual      run swaths (swaths A, B, C of
                    two-entry queue and no full rule               beat, a first beat waits while both are in use      eight rows)
   S4     serious   the order of residual beats within a group is  order fixed as row i of tiles 0 to 7, then row      every run checks the order
                    not defined                                    i+1 (specification 2.6)
   =====  ========  =============================================  ==================================================  ===================================

3. Known weaknesses
===================

Two mutants of the signoff mutant draw (default seed, first drawn at commit
8c935ec) survive the bench at the top. The draw was unchanged at cb37628,
where the mutants check of ``signoff run signoff/srs_top.toml --only
design,bench,mutants`` caught 28 of 30 (2 proved equivalent, 1 set aside) and
20 of 20 in control logic. Their standing is given below.

.. table:: Mutants that survive the bench

   ======  ==========================================  ==========================================  ============================
   Mutant  Change                                      Standing                                    Run
   ======  ==========================================  ==========================================  ============================
   15      row 7 of slot 3 in tile 3's patch store     equivalent at the top's ports (3.1)         mutants check at cb37628:
           takes the copy input instead of the head                                                survived
           at every rotation (srs_patch_store.sv)
   20      tile 4's clock gate test enable stuck at    caught by the clock gate check beside the   check-gates and
           1 (srs_clock_gate.sv)                       bench (3.2)                                 check-gates-fault at cb37628
   ======  ==========================================  ==========================================  ============================

3.1 Mutant 15
-------------

The mutant changes only the select of row 7 and leaves the load enable of the
slot (``copy_slot[3] | rotate``) as it is. The store therefore differs from
the design only after an edge at which slot 3 rotates without a copy, and
only in the row that enters at row 7.

The store rotates only while ``reference_busy`` of the averager is high,
which is for exactly eight edges after the selection of a group's last pass,
and the averager reads the head at those same eight edges. At the k-th of
them (k = 0 to 7) the head holds row k of the copied patch. A row that the
mutant writes at one of these edges reaches the head seven edges later, which
is after the last of the eight reads. Every read of the averaging is
therefore the same as in the design, and afterwards slot 3 differs in all
eight rows.

These rows are never read. The first pass of every group evicts slot 3,
because that pass ranks the four slots as empty by slot number and the E
enabled candidates all rank ahead of them, which puts slot 3 at rank 3 + E.
Its copy loads all eight rows at one edge, four cycles after the pass's
selection. The averaging of a group rotates in cycles 2 to 9 after the
selection of its last pass. Between the last row of one group and the last
row of the next group's first pass, the sequencer issues 16 drain cycles,
eight test rows and eight candidate rows, so the two selections are at least
32 cycles apart. The copy comes at least 27 cycles after the last rotation,
and before the next group's averaging, which follows its last pass. A reset
of the tile clears ``reference_busy``, and the sequencer restarts at the
first pass of a group, so the copy again comes before any read.

The argument holds at the top's ports, because the sequencer starts every
group with a first pass. A tile fed a last pass with no first pass since its
previous averaging would show the mutant at ``res_row``, and the spine never
sends such a sequence.

3.2 Mutant 20
-------------

A tile's gate closes only after the tile's last control and last residual
read, so the mutant's extra edges reach a tile that has nothing in flight,
and no bench run shows them at the ports. The sign-off bench may not reach
inside the design, so the assertion that sees them runs beside it.

The clock gate check (``make check-gates``, scripts/check_gates.py) builds
tb/srs_tb.sv with tests/gates/srs_gate_check.sv, which binds an assertion to
every ``ICGx1_ASAP7_75t_R`` cell. The assertion fails at the first edge that
a gate passes with its enable low while ``scan_en`` and ``test_mode`` are
low. The check runs every bench run and is part of CI. Its fault case
(``make check-gates-fault``) holds the test enable of tile 4's gate high in a
copy of the RTL, which is the change of mutant 20. The results at 2bb1fcc,
with twelve bench runs, are given below.

.. table:: Clock gate check

   ====================  =================================================================
   Target                Result
   ====================  =================================================================
   check-gates           12 of 12 runs pass
   check-gates-fault     0 of 12 runs pass, each fails at
                         ``u_collector.gen_tile_clock[4].u_clock_gate.gate``
   ====================  =================================================================

The mutants check runs only the bench, so it still counts mutant 20 as a
survivor.

4. Cover of the implementation findings
=======================================

The covers of R6, R7, R8, R15, R16 and R18 ran with the first routed top
(r07), the first whole sign-off run (r08) and the top's later sign-off runs
(r09, r10). Their state is given below.

.. table:: Implementation findings and their runs

   =====  ================================================================  ============
   Id     Result                                                            Run
   =====  ================================================================  ============
   R6     the top's power check passed at 99.20 mW with 0.10 mW a bank      r10
          added over the Liberty's bank power; enable counts of each bank
          are in doc/power.rst
   R7     ir passed at the tile (0.25%) and at the top (1.744% against      r05, r10
          its 1.9% share); scripts/check_ir_sum.py read VDD 2.49% and VSS
          2.48% at 1.25 times full load (limit 3%)
   R8     the floorplan check and its fault case pass in CI                 CI
   R15    no GCell over capacity after the top's clock tree; the busiest    r07
          windows are the channels beside the tiles (99% of vertical
          tracks) and M2 in the spine's middle
   R16    files.synth of the top holds 33,119 cells with equal registers    r10
          kept apart; size passed
   R18    sdc passed; slack failed, with no miss at an APB port (its        r10
          misses are hold at FF in the spine, in func and shift)
   =====  ================================================================  ============

5. Review of the top's clock tree and output stage
==================================================

The top's clock tree was rebuilt as an H-tree with taps per row of tiles
(doc/floorplan.rst, section 3.1), the tile's inputs got a hold budget
(section 3.2 there), and the collector's output stage was changed to register
``m_axis_res_tready``. These changes were reviewed against the requirements
alone, with worked cases, before the first run that carried them (r11). The
findings and their answers are listed below, with the figures of r11
(runs/r11_top_clock_tree.rst).

.. table:: Review findings C1 to C15

   =====  ========  ==========================================  ==========================================  ======================
   Id     Severity  Finding                                     Answer                                      Cover
   =====  ========  ==========================================  ==========================================  ======================
   C1     serious   a bank's lead of 110 ps at SS exceeds the   the skew limit binds registers, and a bank  r11 sign-off slack;
                    100 ps skew limit, and 70 ps at FF leaves   is held by setup and hold at its pins;      flat skew 70.7 ps at
                    only the driving flop's clock-to-output as  r11's banks led their drivers by 103 to     SS over registers
                    hold margin                                 129 ps at SS and 54 to 64 ps at FF, and
                                                                hold repair covered the rest (905 buffers
                                                                at bank pins)
   C2     serious   registers in different rows share only the  the derate on the unshared branches is in   r11 flat timing, both
                    trunk, so the derate acts on three stages   sign-off and in flat timing; the trunk is   corners
                    of each branch                              shared up to the first fork, where r10
                                                                shared nothing below the root
   C3     serious   -30 ps at the tile's inputs leaves 5.5 ps   r10's miss came from a tile whose           r11 flat timing
                    against r10's 24.5 ps miss                  registers were 93 ps later than the
                                                                launching spine register at FF; in r11 the
                                                                tiles sat 14 ps late at FF, and flat hold
                                                                into the tiles read +57.0 ps
   C4     minor     the tile's mean, the Liberty's middle path  the top aims the middle of the Liberty's    flat timing
                    and group means are three references        paths at the spine's mean; the tile's SDC
                                                                counts from its own mean, which differs by
                                                                a few ps, within the budget's margin
   C5     minor     delay cells only add delay, so targets      a delay goes in only where it brings the    cts.macros.txt of each
                    need tolerances and an order                branch nearer at the worse corner, in a     run
                                                                fixed order (groups, band roots, lines),
                                                                and the run is judged on slack and skew
   C6     minor     the residual output budget against the      port budgets count from the mean clock      sign-off slack at the
                    insertion delay is not shown                arrival of the registers, so insertion      residual ports
                                                                delay does not reduce them
   C7     minor     one beat per cycle needs the head beat in   the output stage holds two beat registers   bench workload, 2.5233
                    flops                                       loaded from the buffer                      pixels per cycle
   C8     minor     reset in a stall                            ``m_axis_res_tvalid`` is low while          bench run resets
                                                                ``rst_n`` is asserted, and the registered
                                                                handshake flags are reset
   C9     minor     buffer depth and back-pressure not given    unchanged from specification 6 (credits     bench run stalls
                    in the changed text                         against the buffer's rows)
   C10    minor     tap-to-gate lines have no repeater rule     the lines follow the trunk's 75 um          r11 sign-off clocks
                                                                repeater rule, and each macro pin has its   (clock pin slew 40.3
                                                                own BUFx12f                                 ps at TT)
   C11    minor     pclk, shift clocking and the bank gates'    pclk gets its own tree from its port;       sign-off shift mode,
                    test enable are left out                    shift runs on clk through the same tree;    scan flush
                                                                every gate's test enable is ``scan_en``
   C12    note      cloned gates multiply enable fanout and     143 clones in r11; enables are repaired in  sign-off power
                    idle power                                  the tree stage, and power is signed off
                                                                with them
   C13    note      the 20 ps derate figure is not traceable    it is 5% of both unshared branches below    doc/floorplan.rst 3.2
                                                                the tap at FF (about 200 ps each)
   C14    note      the output change after the freeze needs a  listed with its reason in specification     specification 8
                    record                                      section 8
   C15    note      no fault found in the output stage under    none                                        bench run stalls
                    the stall patterns worked
   =====  ========  ==========================================  ==========================================  ======================
