Sizing parameter W
==================

The specification fixes ``W`` after the first synthesis to the value whose
cell count comes nearest 90,000. We synthesized the full RTL of commit
b3ac4fa flat at the slow corner (ss, 1.60 V, 100 C), with mux4 excluded and
registers kept in their polarity, for every allowed value. The counts are the
synthesis tool's own, before scan, placement and repair.

=====  =======  =========  ===============  ==========================
W      cells    registers  area (um2)       synthesis slack estimate
=====  =======  =========  ===============  ==========================
16     71,407   13,838     3,341,878        +0.14 ns
24     81,641   15,212     3,430,048        +0.07 ns
32     92,773   16,530     3,531,504        +0.11 ns
40     101,899  17,928     3,620,100        +0.09 ns
48     112,224  19,225     3,705,711        +0.03 ns
=====  =======  =========  ===============  ==========================

The areas include the twelve SRAM macros (2.66 mm2). W = 32 comes nearest
90,000 (2,773 over), so W stays at its planned value. Each step of 8 adds
about 10,000 cells, mostly in the clusterer's comparators and the matcher's
window. The synthesis tool trades spare time for area, so its slack estimate
sits near zero at every W and says little about margin.

W = 16 was also ruled out by function. With eight free entries needed for
each incoming batch, a 16-entry history holds the order unit almost
constantly, and in a unit-level run the clusterer's latency reached 107
cycles, so candidates missed their output cycle.
