npc.2 markers
=============

The kit's DRC deck found 47 npc.2 markers on the GDS of run 5 and nothing
else. Each is an edge pair 0.16 um apart across a cell boundary::

    'npc.2' edge-pair: (45.24,1143.338;45.24,1143.775)|(45.08,1143.775;45.08,1143.555)
    'npc.2' edge-pair: (81.88,1219.805;81.88,1219.935)|(81.72,1219.935;81.72,1219.588)

Cause
-----

We placed every marker against the cells of the final DEF. All 47 lie at an
edge of an and2_0:

==========================  =======
neighbour of the and2_0     markers
==========================  =======
decap_3 to decap_12         32
o21ai_0                     14
a32oi_1                     1
==========================  =======

In the kit's GDS, and2_0 draws its NPC (95/20) from x = 0.16 to 0.53 um at
y = 1.345 to 1.9 um, and leaves the first 0.16 um of that height empty. A
neighbour whose NPC runs to its own edge at that height (o21ai_0 up to
1.705 um, the decaps, a32oi_1) then sits 0.16 um from it, against the
rule's 0.27 um. Every other shape of and2_0 reaches the cell edge, so only
this notch is at fault.

We then abutted every pair of the 257 masters in the layout, in all four
flips, and checked NPC spacing on each pair. Of 38 failing pairs, 30 have an
and2_0 on one side; the other 8 have a conb_1, which the flow already pads
by one site on each side. No pair without one of these two cells fails.

Fix
---

Padding cannot cover and2_0, because fill goes in after legalization and
puts decaps against it. The placement stage replaces every and2_0 by an
and2_1 of the same footprint and pins (4 in the synthesized netlist, 284 in
the final layout of run 5, most of them from repair), and every stage that
repairs keeps and2_0 on its don't-use list. The routed-timing repair, which
legalizes too, now gets the conb_1 padding and the don't-use list as well.

Result
------

A spacing check of the NPC layer alone (95/20, 0.27 um, outside the
memories, in KLayout on the flat GDS) gives 47 pairs on run 5's GDS, the
deck's own count, and 0 on run 13's GDS. The kit's whole deck was started on
run 13's GDS, but had not finished when this record was written, so the
deck's count on it is still to be read and the pending row stays.
