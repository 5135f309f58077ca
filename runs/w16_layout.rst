Trial layouts at W = 16
=======================

The flat level synthesizes to 160,826 cells at ``W`` = 32, past the
150,000 synthesized cells at which the sign-off command fits a machine
(requirements, Verification and sign-off), and the requirements let the
sizing parameter go below its range in that case. These are the trials of
a smaller ``W`` made on commit e485cb0. None of them was committed, and
main keeps ``W`` = 32.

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

- No ``W`` = 16 layout was routed, so neither its sign-off nor the memory
  of the sign-off command at ``W`` = 16 was measured.
- The testbench cases regenerated at ``W`` = 16 and the bench at ``W`` = 32
  that would replace ``make bench_w16`` were built and run beside main,
  and are not on main.
- The trials T2 and V1 to V4 give different trees for reasons that the
  builder does not report; no trial was repeated with another seed.
