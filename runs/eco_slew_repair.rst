Kit-update ECO on run 19: slew repair of routed nets
====================================================

Run 19's ECO left one net far over the slew and load limits under the
release's capacitance. The frozen buffer rebuffer7268 ended as a clkbuf_2
driving 466 fF to the scan input of ``u_trk_buf.u_tb0.rdata1[1]``, at
3.933 ns of slew. We traced the fault, mended the repair stage and ran the
ECO again on the same frozen database.

The rerun took run 19's routed database (commit 5a8d67c, ``make THREADS=8
gds``) in a copy of its build folder, ``/var/cache/btag-eco19``, with the
scripts of commit 3b2af23 and six threads for every step, routing included::

    make eco THREADS=6 ROUTE_THREADS=6 -o build/btag/final/btag.odb \
        -o build/btag/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        -o build/btag/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        -o build/btag/eco/kit/corners.tcl

The checkout is newer than the copied build, so without ``-o`` make would
have run synthesis and the layout again. The release files are kept as run
19's ECO wrote them. Run 19's own ECO also routed with six threads, as its
log shows. ``make eco THREADS=6`` alone routes with eight. Timing figures
are from ``signoff run signoff/btag_eco.toml --only slack,electrical``.

Cause
-----

The second round of run 19's ECO read net7269 at 0.461 ns on the extracted
release parasitics. That is over the design repair's aim of 0.45 ns and
within the 0.5 ns limit. The net ran from rebuffer7268 (buf_4) to
rebuffer44913, 163 um north, and to the scan input, 56 um east, with
100.8 fF of wire. The repair put load_slew150682 beside the driver for the
north branch and then sized rebuffer7268 for the wire that it estimated
from the placement for what was left. We repeated the repair on the round's
own database and parasitics:

==============================  ======================  ======================
net7269                         before the repair       after the repair
==============================  ======================  ======================
driver                          buf_4                   clkbuf_2
loads                           scan input,             scan input,
                                rebuffer44913           load_slew150682
wire capacitance                100.8 fF (extracted)    21.7 fF (estimated)
slew                            0.461 ns                0.227 ns
==============================  ======================  ======================

So the size-down was the repair's own resize after buffering. No ban list,
footprint rule or swap took part, since buf_4 is not banned and the swap
list has no entry for the cell.

The repair takes the wires off every net that it changes, and the router
then routed the rest of net7269 round the memory ``u_trk_buf.u_tb2``:
2,063 um for a span of 64 um. Both pins stand in the 72 um channel
between ``u_tb1`` and ``u_tb2``, which is full: at x = 2,610 um, 105 or 106
met3 wires cross it, in the frozen layout and in both rounds, for about 105
tracks. No other net changed in that round came back longer than eight
times its span.

The driver's size was not what made the wire long. With rebuffer7268 set
back to buf_4 after the repair, the router gave the same net 2,067 um, and
no allowed size can drive that wire:

============  ===========================
driver        slew at the scan input
============  ===========================
clkbuf_2      3.928 ns
buf_4         2.140 ns
buf_8         1.355 ns
buf_12        1.080 ns
============  ===========================

The fault is therefore a repair that cut a routed net which met the limit,
for the margin alone, and sized its driver for an estimate that the
re-route did not keep.

We found a second fault on the way. The banned swaps, the sizing in place
and the slow-driver sizing placed the new size at the cell's origin, which
lies at the top of the box in S and FS rows. Each such cell went one row up
and was legalized elsewhere, so 530 of the 1,792 resized cells of run 19's
ECO left their row and their nets were routed again.

Fix
---

- Routed nets whose extracted slew lies between the aim (0.45 ns) and the
  limit (0.5 ns) are kept from the design repair. The slow-driver sizing
  that follows sizes their drivers in place, which keeps the wires. Round
  one kept 103 nets and the final round 58.
- A driver that the repair made weaker (a higher drive resistance in the
  slow library) gets its earlier cell back where that cell fits in its
  sites. The earlier cell drove the whole routed net. Round one restored two
  and the final round one. rebuffer37927 stayed a clkbuf_1, because the
  repair's new buffer took its sites and all of its loads, and it now drives
  2.7 um of wire.
- A resized cell keeps the lower edge of its own box (commit 1072736).

The repair of the frozen design (``make fix``) runs the same script, so
the next layout run takes these changes too.

In the mended ECO, net7269 keeps its driver, its loads and its route from
round one (365 um, 92 fF), and the final round does not see it over the aim.

Results
-------

==========================================  ========================  ========================
figure                                      run 19's ECO (f9cd7bd)    mended ECO (3b2af23)
==========================================  ========================  ========================
slew pins over 0.5 ns, slow corner          24                        7
slew pins over, typical and fast corner     3 and 3                   0 and 0
worst slew                                  3.933 ns                  0.532 ns
load pins over their limit                  1 at each corner          0
worst setup slack, slow corner              -1.448 ns                 -1.438 ns
failing setup endpoints                     401 (-155.6 ns in all)    383 (-153.4 ns in all)
worst hold slack, fast corner               +0.034 ns                 +0.034 ns
banned instances                            0                         0
changed instances (budget 6,684)            1,932 (1.16%)             1,765 (1.06%)
added, resized, moved                       136, 1,792, 4             19, 1,746, 0
resized cells that left their row           530                       0
router violations                           0                         0
repair rounds                               383 s and 144 s           187 s and 115 s
==========================================  ========================  ========================

The electrical check now reads::

    fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew150174/A 0.532 ns (at most 0.5),
         rebuffer78773/Y 0.5175 ns (at most 0.5)

against run 19's ECO::

    fail slew/func/ss_100C_1v60: 24 pins over; worst u_trk_buf.u_tb0.rdata1[1]$_DFFE_PP_/SCD 3.933 ns
         (at most 0.5), load_slew150682/A 3.867 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer7268/X 470.7 fF (at most 181.3)

The seven pins left were all among run 19's 24:

- four pins on three frozen long nets, each driven by the largest cell of
  its function that the release allows: net73076 (inv_12, 1.39 mm, 0.532
  and 0.518 ns), net110839 (inv_12, 1.17 mm, 0.511 ns) and net54880
  (nand2_8, 0.515 ns). The repair buffered all three in the final round,
  and the guard took the buffers out again because their endpoints fell
  below their slack before the ECO.
- three pins of the frozen clock net of ``clkbuf_0__000855_`` (0.509 ns),
  which the ECO must leave as it is.

The changed-instance counts are from ``make eco_banned eco_changes``. Setup
stays negative on the frozen layout's paths (track count and clusterer),
as on run 19 itself.

Not done
--------

- Only the slack and electrical groups of the sign-off were run. The frozen,
  routing, antenna, DRC and LVS checks and the rest were not run on this
  layout.
- The pending row for capacitance on btag_eco now fails as stale, since
  nothing is over its load limit.
- The four slew misses that the guard keeps were not worked on. They trade
  slew for setup, and the guard's choice was left as it was.
- The sample check of the release's rules was not run again, because the
  release files are run 19's.
