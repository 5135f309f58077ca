Cases of kaons in pair order
============================

These are model and bench runs, not layout runs. The last node of the merge
tree takes its two inputs into stores of 32 banks, each taken while 24 or
fewer hold a hit. With 24 banks, taken at 16 or fewer, a node held behind a
full last store delayed its own earliest hits, and the other side of the
last node waited for them. At eight hits a cycle the shortfall was never
made up, and the queues filled.

The cases
---------

Every octant delivers a hit in every cycle, and a kaon of ``W`` hits takes
``W``/8 cycles with ``W``/8 hits of every octant. All hits of octants 2m and
2m + 1 in one kaon share one time, and the four pairs take the kaon's times
in an order that changes from kaon to kaon (``gen_cases.py``):

- ``lex24_w48``: 240 kaons of 48 hits, kaon j at 384 j + P(m) units for pair
  m, with P the (j mod 24)-th of the 24 orders of the pairs in
  lexicographic order;
- ``pair_order_w48``: 500 kaons of 48 hits, a random order for each kaon and
  a random start within 20 units;
- ``full_rate``: a third scenario of 80 kaons of 32 hits in random pair
  order, placed 150 cycles after the case's second scenario.

No time had to be moved to keep the contract. The trains run from the
case's first cycle, so the ``D`` clause holds, a hit trails a later-timed
hit by at most 5 cycles, and the contract check counts at most 13 waiting
hits of one octant in both cases at ``W`` = 48, exactly the limit. The
third scenario of ``full_rate`` is kept to 80 kaons: after that silence,
trains of 480 cycles jammed ``K`` in the model and trains of 320 did not
(see below).

Model, last-node stores of 32 and of 24 banks
---------------------------------------------

The runs with 24 banks were probes on a patched copy of the model's
constant and are not committed.

==================  =========================  ============================
case                32 banks                   24 banks
==================  =========================  ============================
lex24_w48           240 candidates of 48,      FULL_COUNT 8, queue at 16,
                    counters 0, queue 11       candidates of 46 and 48
pair_order_w48      500 candidates of 48,      FULL_COUNT 41, queue at 16,
                    counters 0, queue 11       candidates of 44 to 48
full_rate           600 candidates, counters   600 candidates, counters 0,
                    0, queue 10                queue 11
==================  =========================  ============================

The ``full_rate`` scenario at ``W`` = 32 does not tell the two depths apart.
It is in the sign-off bench because the present RTL fails it.

Present RTL
-----------

The RTL still has the earlier merge tree, whose pair and upper nodes have
no more lanes than their inputs bring.

=================================  ======================================
run                                result
=================================  ======================================
``make bench_w48``                 BENCH FAIL 1,470 errors, 740
                                   candidates checked, about 2 s
``lex24_w48`` alone                BENCH FAIL 475 errors
``pair_order_w48`` alone           BENCH FAIL 995 errors
sign-off bench, burst run with     BENCH FAIL 143 errors, bench OPEN with
``full_rate``                      14 of 16 items passed
=================================  ======================================

The first lines of each::

    ERROR at 13270.2 ns, core cycle 1380: candidate 000013857fee02e8, expected 000013857ff002e8 (first hit in cycle 1287)
    ERROR at 80437.9 ns, core cycle 8365: candidate 000000003fdbc4b2, expected 000000003fe0c4b2 (first hit in cycle 8272)

At ``W`` = 48 the first kaon already counts 46 hits against 48. In
``full_rate`` the first error is the new scenario's tenth kaon, 27 hits
against 32, and the two earlier scenarios pass. Both misses are listed in
``signoff/pending`` until the merge tree with headroom lands.

Train base older than 512 cycles
--------------------------------

While building ``full_rate`` the model did not drain. An octant bounds the
hits of its train by the latest time accepted five cycles before the train
began, and keeps that time for as long as the train lasts. Once the train's
own times are 512 cycles past it, the 16-bit comparison reads the old time
as the later one, the octant bound falls back to it, and ``K`` stops. The
hits then wait, and the queues drop them as full. In the model, a kaon, a
silence and then every octant at full rate gave:

=================  ===============  ===========================================
silence, cycles    train, cycles    result
=================  ===============  ===========================================
150                300              no drop
150                400              191 hits dropped as full, the first 527
                                    cycles after the kaon
250                300              191 dropped, the first 527 cycles after
100                500              591 dropped, the first 527 cycles after
none               600              no drop (the trains join the kaon's and
                                    have no base)
no kaon            1,500            no drop (no base)
=================  ===============  ===========================================

The RTL keeps the same base in ``train_time`` and takes it in the octant
bound when the last time reads as earlier, so the bench runs above do not
cover it. The model refuses such a case (a candidate within 3 cycles of its
write deadline), so no bench case holds it.

Not checked
-----------

- The cases on the merge tree with headroom, which is not yet in this RTL.
- The train base on the RTL.
- The cause of the two hits that the present RTL loses from the first kaon
  at ``W`` = 48 was not traced.
