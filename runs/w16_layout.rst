Trial layouts at W = 16
=======================

The flat level synthesizes to 160,826 cells at ``W`` = 32, past the
150,000 synthesized cells at which the sign-off command fits a machine
(requirements, Verification and sign-off), and the requirements let the
sizing parameter go below its range in that case. These are the trials of
a smaller ``W``: the trials W1 to V7 made on commit e485cb0 with changes
that were not committed, and runs 36 and 37 on the flow of 06361aa, where
``W`` defaulted to 16 (82e85be). Main went back to ``W`` = 32 at 4de476b,
because the repair of run 36's routed layout did not end within a CI run's
time (below).

Trial synthesis
---------------

``make synth W=N`` with four threads, each in a build folder of its own:

=====  ========  ====================  ==========================================
W      cells     cell area (um2)       note
=====  ========  ====================  ==========================================
32     160,826   1,528,815             the design as it stands
24     157,809   1,497,963
16     148,626   1,434,369             matcher 17,352 cells (27,077 at 32)
8      (none)                          does not elaborate: ``btag_match.sv:449``,
                                       a dimension below 1
=====  ========  ====================  ==========================================

The history keeps 56 entries at every ``W`` up to 32, so only the matcher's
window and the candidate's hit count shrink. ``W`` = 16 is the one width
under 150,000 cells, with 1% to spare.

Layouts
-------

Each trial ran the flow from the floorplan to global routing with eight
threads (trial T2's tree with six) on the ``W`` = 16 netlist, in the
outline of run 35. Latency and skew are the tree builder's own figures
(``CTS-0901``), WNS is the slow corner's after each stage's repair, and
overflow is the router's report (``GRT-9012``) after the repair at global
routing.

=====  ===========================  ============  ============  =========  ==================================  =========
trial  change from main             tree depth    latency (ns)  WNS, tree  global route                        WNS, GR
=====  ===========================  ============  ============  =========  ==================================  =========
W1     none                         not kept      not kept      not kept   congested, 156% at (1573, 1090)     n/a
T1     column at 45% density        23 to 31      8.24-8.89     -0.959     congested, 160% at (1684, 1063)     n/a
T2     T1, no useful skew, 0.4 ns   13 to 18      5.60-6.29     -0.296     passed, 151%, 17,661 tracks over    -2.461
V1     no useful skew, 0.4 ns       13 to 21      6.49-7.29     -0.393     passed, 145%, 10,000 tracks over    -2.005
V2     placement density 0.5        13 to 17      5.44-6.16     0.000      congested, 157% at (1835, 980)      n/a
V3     V1, ring box at 25%          27 to 34      9.42-10.06    -1.024     passed, 143%, 6,605 tracks over     -4.054
V4     ring box at 25%              13 to 18      5.59-6.29     0.000      congested, 161% at (1421, 497)      n/a
35     (``W`` = 32, main)           13 to 17      5.58-6.38     0.000      passed, 145%, 5,428 tracks over     -0.775
=====  ===========================  ============  ============  =========  ==================================  =========

V1 was taken on to detailed routing, which stalled: after 38 it erations it
swung between 974 and 1,384 violations (run 35 reached none after 39), and
it was stopped 24 minutes in. All 1,186 violations of its last report lay
between x 1,300 and 1,700 um and y 900 and 1,200 um, the box at the west
edge of the clusterer's column that holds the ring registers (live, head,
tail, rest and free) and the gates that feed only them, and whose taken
lanes reach every entry. Its worst path at global routing ran from
``u_cluster.rank_time[1][13]`` to ``u_cluster.g_entry[12].voted_q``
through an inv_4 driving 0.43 pF at 1.79 ns of slew.

With that box spread to 25% (V3), global routing passed with 6,605 tracks
over 115% after its repair, against V1's 10,000, but the tree came out deep
and setup stood at -4.054 ns, so V3 was not routed further. With the same
box and the builder's options as on main (V4) the tree came out shallow,
and the repair at global routing then congested the column's south-west
corner. Widening the whole column (T1) moved its west edge 97 um into the
order unit's band and made the crowding worse there.

The tree builder picks the kind of tree by itself (``CTS-0995``: far cells
joined in twos to fours). On these placements it gave 13 to 21 levels with
5.4 to 7.3 ns of latency in five trials and 23 to 34 levels with 8.2 to
10.1 ns in three, with the same options in V1 and V3. Its own skew stayed
between 0.63 and 0.81 ns in every trial.

Routing at W = 16
-----------------

Three more trials from V1's placement and tree looked for a way through
the crowded box. Each is V1 with the change given.

=====  ==========================================  ============  =============================================
trial  change from V1                              tree depth    result
=====  ==========================================  ============  =============================================
V5     column at 48% density                       25 to 32      global routing passed with 12,128 tracks over,
                                                   (9.0-9.7 ns)  -1.510 ns
V6     V5, global routing takes 60% of met1's      25 to 32      17,284 tracks over, -1.740 ns, not routed
       tracks, 50% of met2's and 25% of met3's
       and met4's away in the ring box
V7     detailed routing off the tracks             13 to 21      about 2,500 violations after 21 iterations,
                                                                 stopped
=====  ==========================================  ============  =============================================

A bound of 4% on the tree (in place of 0.4 ns) gave V1's tree exactly.

Run 36 is V1 with two changes. Global routing holds each clock net to 1.3
times the half perimeter of its pins and 30 um more, so that clock nets are
routed first and give way last, and detailed routing may leave the tracks,
as global routing lays the upper layers off them where the die is crowded.
It ran on the flow of 06361aa with eight threads, the router pinned at
eight. The tree is V1's (13 to 21 levels, 6.485 to 7.291 ns, 806 ps by the
builder). Global routing passed with 4,810 tracks over 115% before its
repair and 6,593 after it, at worst 140% near (1490, 1104) um. Detailed
routing ended with no violation and no antenna net after 2,675 s, with
other runs beside it.

Run 37 is run 36 with a balancing step after the tree (delay cells in front
of the highest tree cell of each early subtree, in two passes). It brought
the spread of the register clock pins on estimated wires from 0.882 to
0.412 ns with 34 cells, and setup after the tree's repair from -0.393 to
-0.142 ns, but routing undid the gain.

=====  ============  ===============  =================  ===============  =============
run    WNS, tree     global route     WNS, GR            WNS, routed      route stage
=====  ============  ===============  =================  ===============  =============
36     -0.393        6,593 over       -1.688             -0.737 (-365.8)  2,675 s
37     -0.142        7,621 over       -1.858             -1.784 (-1,009)  6,015 s
=====  ============  ===============  =================  ===============  =============

Run 37 was not taken further.

Repair of run 36's routed layout
--------------------------------

The repair stage (``make fix``) begins with 1,069 endpoints under setup
(-0.730 ns), hold met (+0.080 ns) and 246 pins over the slew target, on its
own extraction. Its first round resizes 366 cells, 134 of them moved within
their row, and adds 125 cells. In the crowded box east of the ring (x 1,364
to 1,738 um, y 1,042 to 1,217 um, 7,564 cells) it resizes 22, moves 9 and
adds 38, all of them slew buffers. The router then cannot wire that box
again. These variants of the first round ran from run 36's routed database:

=====  ==============================================  ====================================
run    change to the repair round                      violations after each call
=====  ==============================================  ====================================
36a    none (four calls)                               688, 495, 72, 33: fails
36b    eight calls, each with a seed of its own        688, 466, 54, 15, 10, 5, stopped
36c    no sizing in place in the gcells that global    598, stopped by a wiring loop that
       routing left over capacity                      the check after the first call found
36d    36c with eight seeded calls and the router's    598, 108, stopped
       mend of its markers after each call
36e    nets of changed cells given new global routes   84, 21, 9, 3, 1, 0: passed, 5,378 s
       and routed again whole, with 36d's calls
36f    36e with 36c's rule                             stopped in the first call
36g    36e without the mend (06361aa)                  84, 21, stopped
=====  ==============================================  ====================================

The router's mend of its markers changed nothing (84 and 21 before and
after it), and 36g followed 36e exactly. New global routes for the changed
nets brought the first call from 688 to 84 violations, but each later call
took about ten minutes with other runs beside it. 36e closed the first
round after six calls, in 5,378 s. Its second round, on the first round's
extraction, resized 91 cells and routed 688 nets again, and its router
stood at 685, 522 and 191 violations after three calls when it was
stopped. A CI
run of 06361aa would have taken well over two hours against the
requirements' aim of 30 minutes, so main went back to run 35's design and
flow at 4de476b.

Tree builder options on run 35's placement
------------------------------------------

The same placement as run 35 (``W`` = 32), tree stage only, four threads,
with the project's clock check on estimated wires (``CLOCK_PARASITICS=
estimated``) where given:

==================================================  ============  ===========  ========  ===================
options                                             tree depth    latency      builder   register skew,
                                                                  (ns)         skew      own check
==================================================  ============  ===========  ========  ===================
run 35: 0.18 ns aim, 0.5 ns bound, 0.3 ns useful    13 to 17      5.58-6.38    0.798     0.689 ns
no useful skew, 0.3 ns bound                        22 to 27      8.02-8.76    0.746
leaves of 64 pins within 150 um                     13 to 18      5.80-6.54    0.740
no useful skew, 0.4 ns bound (T2, ``W`` = 16)       13 to 18      5.60-6.29    0.694     0.857 ns
``-no_timing`` (``W`` = 16)                         25 to 30      9.12-9.78    0.663
==================================================  ============  ===========  ========  ===================

The router's ``repair_clock_tree`` was also tried. On run 35's repaired
layout (``fix/final``, routed, with a 0.45 ns bound) its one round took
the builder's skew from 1.600 to 1.572 ns, cost 46 ps of setup and put hold
60 ps under, and was undone. On T2's tree (placed, ``-no_timing``, 0.35 ns
bound) it took the skew from 0.888 to 0.792 ns in its first round and no
further in three more, with setup 0.22 ns worse.

No option of the builder brings its skew under about 0.65 ns on this die.
On run 35 the project's check reads 0.689 ns at the tree on estimated wires,
0.952 ns on the routed layout (latest register 7.490 ns) and 1.256 ns after
the repair of the routed layout, whose clock repeaters and driver sizing for
slew took the latest register to 7.799 ns.

On run 35's final layout (extracted, slow corner, func mode) the 24,369
core_clk register clock pins arrive between 6.544 and 7.799 ns, with a
median of 6.935 ns, a 5th percentile of 6.666 ns and a 95th of 7.510 ns. Of
the 1,466 pins after 7.4 ns, 1,015 lie within 500 um of the west edge
between y 500 and 750 um: the hit inputs of octants 4 to 6 and the order
unit's queues there. The launch register of run 34's worst setup path,
``u_order.g_queue[6].u_queue.head_time[0][6]`` at (353, 661) um, is one of
them (7.577 ns); its clock runs through two repeaters that the repair of the
routed layout put on a detoured clock net, and through
``clkbuf_8_24_0_core_clk`` at 0.53 ns of slew. Whether all of the late pins
share that branch was not traced. The earliest pins are registers behind the
order unit's queue clock gates (6.544 ns). The late pins thus lie mostly in
one region and the earliest behind gates, rather than spread over the die.
All 1,066 register clock pins of that region (x under 500 um, y 500 to 750
um) arrive on average 0.075 ns before the rest at the tree on estimated
wires (4.552 against 4.627 ns), 0.229 ns after them on the routed layout
(7.142 against 6.913 ns) and 0.609 ns after them once the routed layout is
repaired (7.528 against 6.919 ns). So the builder's tree does not make them
late: the routing of their clock nets adds about 0.30 ns and the repair
about 0.38 ns against the rest. A tree that meets the specification's 0.5 ns
needs a structure of its own, a trunk with taps built by the flow and the
builder below the taps, or a mend of that branch that does not lengthen it.

Not done
--------

- No ``W`` = 16 layout went through the repair stage, so no frozen level
  at 16 was signed off. The sign-off command's memory at ``W`` = 16 was
  measured on run 36's routed layout before repair
  (``signoff_memory.rst``).
- The crowded box east of the ring was not relieved at placement. That,
  rather than more calls of the router, is the next step at ``W`` = 16.
- The kit-update ECO was not run at ``W`` = 16.
- The trials T2 and V1 to V4 give different trees for reasons that the
  builder does not report; no trial was repeated with another seed.
