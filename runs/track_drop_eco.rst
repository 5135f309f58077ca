Run 30: the track drop mend as an ECO on run 29's layout
==========================================================

The track input's drop pulse cleared while ``run`` was low, so a track
sampled in the cycle of the ``CTRL`` write and dropped as earlier was never
counted (``run_edge.rst``). The mend takes two lines out of
``btag_trk_in.sv``. We first laid the mended netlist out anew, and then
made the mend an ECO on run 29's routed layout instead.

New placements
--------------

Every change of the netlist ahead of placement gives a different timed
placement, and the clock tree builder picks its own kind of tree. All runs
below used eight threads unless stated, from a clean clone of f703b38
(the mend alone) or of the same with the clusterer change described next.

======  ==========================  =======================  ================  ==================================
run     netlist                     clock tree (latency)     global route      end
======  ==========================  =======================  ================  ==================================
30a     mend, seed 1                deep, 8.32 to 9.05 ns    -1.760 ns         detailed routing stalled at 9,949
                                                                               violations
30b     mend, seed 2                joined, 4.93 to 5.74 ns  failed, 160% at   global routing failed
                                                             the ring box
30c     mend, seed 3 (4 threads)    joined, 5.24 to 6.02 ns  -1.715 ns, 159%   not routed (GRT-1285, 4,817 nets
                                                                               against 4,457 tracks)
30d     mend and ring compares,     joined, 5.10 to 5.89 ns  -1.696 ns, 140%   608 violations after about 20
        seed 1                                                                 minutes of detailed routing,
                                                                               stopped
======  ==========================  =======================  ================  ==================================

The global route figures are the worst core_clk path after the repair
there (LPN-0116). Run 29, of the unmended netlist, read -1.054 ns at the
same point and routed clean. Congestion peaks where the clusterer's ring
box meets the column (about x 1,615 um, y 1,035 um): the broadcast of the
taken lanes crosses it north and south.

Run 30d tried a form of the clusterer's ring logic that compares the head
with tail + j (and head + 48 with it once the ring wraps) in place of the
subtraction, free count and stop pointer chain. Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` proved the old and the new module
equal register for register at ``W`` = 16, 32 and 48 (12,431, 12,579 and
16,089 equivalences). It lowered the peak from 149 to 160% to 136 to 145%
in two draws, but moved the worst path to the tail pointer and did not
route in time, so it was not kept.

The mend as an ECO
------------------

Run 29's layout routes clean and misses setup by 0.75 ns, and no new
placement came close. The layout's synthesis now reads the track input as
frozen, which the mend's patch gives in reverse (``eco/track_drop.patch``),
and its netlist equals run 29's byte for byte, so floorplan to routing
repeat run 29. The repair of the routed layout makes the mend
(``eco/track_drop.tcl``). In the frozen netlist the pulse register takes
run & active & earlier, where active already holds the sampled ``run_q``.
The step finds the gates on the paths from ``run`` (through its repeaters)
into the register's input, copies them with ``run`` held high by a tie
cell, gives the register the copy and removes the frozen gates that then
drive nothing::

    track_drop: u_trk_in.drop_o$_DFF_PP0_/D takes 3 copied gates with run
      tied high, 2 frozen gates removed, 4 nets to route again

The copied path is a nor2, an and3 and the buffer of the register's input.
The frozen and3 and its buffer are gone, and the frozen nor2 stays, since
it drives other logic too.

We tried the step in three forms, each on the same routed layout with
eight threads:

======  =================================  ==========  =====  ==========================
run     mend                               setup       slew   other checks
======  =================================  ==========  =====  ==========================
30C     first round, ``run_q`` for run     -0.883 ns   0      CI: 18 passed, 0 failed
                                           (291)              (33 min 3 s)
30e     last round, ``run_q`` for run      -0.750 ns   4      supply: 16 pins of the new
                                           (294)              cells on no net
30      last round, tie cell               -0.750 ns   0      supply, antenna, equivalence
                                           (295)              and scan shift pass
======  =================================  ==========  =====  ==========================

Setup is the slack check's at the slow corner, with the failing endpoints
in brackets. Made in the first round, the mend moved every repair that
followed it, and setup lost 0.13 ns against run 29's -0.754 ns. After the
last round's repairs it leaves them as they were. Taking ``run_q`` loaded
that register's scan net, which runs to the clusterer, and put it and its
far pins at 0.542 ns of slew. The first round had connected the supplies
of new cells by the way; the step now connects its own.

The equivalence check proved the repaired layout's netlist of run 30C
equal to the RTL as it stands. The same check of run 29's routed netlist,
before the mend, against the mended RTL failed, as it must::

    Found difference for PO: ahb_hrdata[0] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

On run 30 the CI's layout checks ran again on the same build (``make
supply slack antenna eqcheck scan_shift CHECK_STAGE=fix/final``)::

    PASS: supply connection, VPWR and VGND
    PENDING setup -0.750 ns at the slow corner (295 endpoints) under flow_slack_setup
    antenna: 250734 routed nets, 0 antenna violations
    Verdict: EQUIVALENT (exit 0)
    SCAN SHIFT PASS: 9 chains, 5942 shift cycles

ECO slew
--------

The repair's last round ran the slew repair after the slack guard for the
frozen design only, and the ECO on run 29 left 14 pins over the limit by
the sign-off command (10 by the flow's timer). The ECO's last round now
runs it too. On run 30's layout (E30) the ECO swapped all 407 banned
cells and changed 607 of 248,939 instances (0.24%), and the sign-off
command read 6 pins over the limit: two clock-tree pins on the frozen
trees, which the ECO keeps, and four data pins, where the flow's timer
reads 2. Setup stayed where it was::

    E29: setup -0.992 ns (793 endpoints), 14 slew pins, worst 0.543 ns
    E30: setup -0.986 ns (794 endpoints),  6 slew pins, worst 0.542 ns

Of the six, the four data pins lay on one tie-low net that repair
buffers carried about 1.3 mm from a conb_1 to 30 loads (constant
registers, such as bit 4 of the clusterer's first threshold and the
unused top bits of a candidate buffer word). The timer gives a constant
no slew, so neither the repairs nor the flow's slew count saw them. The
two clock pins lay on one net of about 1 mm from a clkbuf_8, the largest
clock buffer that the release leaves, to a clkbuf_4 (0.529 ns at its
input by the flow's timer).

The ECO's first round now removes the repair buffers below each tie cell
and gives every load a tie cell within 30 um, and puts a clkbuf_8
repeater halfway along a clock net over the limit. The frozen design's
repair is unchanged. On run 30 (E30b)::

    eco: tie _264068_ LO, 17 buffers and 30 loads
    eco: tie _264069_ HI, 1 buffers and 1 loads
    eco: tie trees split, 20 tie cells added, 21 cells removed
    eco: net clknet_5_2_0_core_clk_clone0 0.529 ns, clkbuf_8 repeater at (2469.6, 1434.8) um, 0.202 ns

=====  ==================  =========  =======  ==========  ==================
ECO    setup (sign-off)    hold       slew     changed     frozen check
=====  ==================  =========  =======  ==========  ==================
E30    -0.986 ns (794)     +0.021 ns  6 pins   607, 0.24%  pass
E30b   -0.990 ns (840)     +0.024 ns  none     731, 0.29%  pass, repeater
                                                           listed
=====  ==================  =========  =======  ==========  ==================

The repeater and the clock buffer behind it are the only changes to the
frozen clock trees, and the frozen check lists them as its exception.
Both levels' sign-off runs are in ``signoff_run30.txt`` and
``signoff_run30_eco.txt``. The frozen level ended SIGNOFF OPEN with 26
checks passed, with setup (-0.748 ns) and the die-area goal open. A
first whole run on the ECO level (E30b) read the configuration from
before the exception and failed the frozen check on the repeater and the
electrical check on the stale slew row. With the configuration as it
stands, the whole run ended SIGNOFF OPEN with 27 checks passed, with
setup (-0.990 ns) and the die-area goal open.
