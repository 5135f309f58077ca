W = 16 as the default width
===========================

These are synthesis, model and bench runs, not layout runs. The flat level
synthesized to 160,826 cells at ``W`` = 32, past the 150,000 synthesized
cells at 130 nm at which the sign-off command fits the machine
(requirements, Verification and sign-off), and on a machine of 24 GB the
command was killed for memory at that size (``signoff_memory.rst``). The
requirements let the sizing parameter go below its range in that case, and
``W`` = 16 is the only width under 150,000 cells (``w16_layout.rst``), so it
became the default of the RTL, the model and the Makefile at 82e85be.

Main went back to ``W`` = 32 at 4de476b, with the cases and benches of
5c40690, because the layout at 16 routed but its repair rounds did not end
within a CI run's time (``w16_layout.rst``). The figures below are of the
commits that they name, 82e85be to 6c3a0ab, and none of them is of main.

Synthesis
---------

``make synth THREADS=6`` on 82e85be:

=========================  ============  ============
figure                     ``W`` = 32    ``W`` = 16
=========================  ============  ============
cells                      160,826       148,626
cell area (um2)            1,528,815     1,434,369
matcher, cells             27,077        17,352
=========================  ============  ============

The ``W`` = 32 column is the trial synthesis of ``w16_layout.rst``. The
history keeps 56 entries at both widths, so the order unit (59,844 cells)
and the clusterer (58,358) stay near their size, by
``scripts/unit_cells.py`` on the new netlist. Synthesis estimates the clock
met at the slow corner with 0.03 ns to spare, and counts 162 cells of drive
16 and no mux4.

Cases
-----

The cases of the sign-off bench were generated again with the model at
``W`` = 16. A case is valid only while its candidates stay the same under
every timing variant of the model, and a window cut at ``W`` hits between
equal times depends on their release order, which the merge tree leaves
free. Kaons of up to 18 or 24 hits, and the 32-hit kaons of
``out_of_step``, met such cuts at 16, and the model refused ``random2``,
``order``, ``kaons``, ``full_rate`` and ``out_of_step``. So:

- random and sustained kaons keep to at most ``W`` hits, and the order
  case's heavy kaons have 16 hits with 5 to 7 in one octant;
- ``out_of_step`` keeps its kaons of 32 hits, four on every octant one a
  cycle, and draws a kaon's times again while the cut at 16 falls between
  equal times or leaves fewer than five octants on either side, so each
  kaon gives two candidates of 16 hits;
- ``random2`` and ``gaps`` take seeds 23 and 62. Seed 22 left a wrap
  straddler with a candidate that no longer straddles, and seed 61 a cut
  between equal times;
- the review scenarios take their sizes from ``W``: a window of 16 hits in
  batches of 8, 2 and 6, a fifth octant after 13 and as the 16th hit, a
  kaon split by a train of 10 with two later octants (16 hits), kaons of 16
  hits at eight hits a cycle, in pair order and after a silence (220 kaons,
  still 440 cycles of trains);
- the twelve-kaon pattern of ``twelve_w16`` became a scenario of
  ``full_rate``, with ``WINDOW`` at 20 and without its tracks. With a
  history of 40 entries the model gives the same figures on it as on the
  earlier case (160 hits dropped as full, 579 of 600 candidates, the delay
  to the history from 23 to 48 cycles), and with 48 or 56 none;
- the earlier ``judge`` and ``full_rate`` scenarios at ``W`` = 32 are the
  cases ``judge_w32`` and ``full_rate_w32``, which ``make bench_w32`` runs.
  Their files are byte for byte those of the cases that they replace.

``workload``, ``split``, ``burst``, ``dense``, ``lex24_w48`` and
``pair_order_w48`` came out unchanged. ``gen_cases.py --requirements`` meets
all 31 scenarios, 20 at ``W`` = 16 and 11 at ``W`` = 32, and ``gen_cases.py
--check`` passes all 17 cases (12 minutes), ``dense`` and ``kaons`` among
them, which ``history_w16.rst`` lists as failing that check at ``W`` = 32.

Bench, coverage and mutants
---------------------------

``make bench THREADS=6 BENCH_JOBS=6`` with the cases of 6699364, against
the same command on an export of 5c40690 (``W`` = 32 and its cases, no
coverage):

=======================  ===========================  ===========================
figure                   ``W`` = 32 (5c40690)         ``W`` = 16 (6699364)
=======================  ===========================  ===========================
bench                    16 of 16 items passed        16 of 16 items passed
lines                    not run                      99.4% (1,813 of 1,824)
branches                 not run                      98.4% (609 of 619)
mutants, all             26 of 30 caught              26 of 30 caught
mutants, control         18 of 20 caught              19 of 20 caught
kaon hits per 1,000      6,161                        6,053
cycles (goal 6,000)
=======================  ===========================  ===========================

The other bench figures are the same at both widths (8,000 hits, 1,000
tracks and 1,000 candidates per 1,000 cycles, latency 93 cycles, 6,997
random hits per 1,000 cycles). The kaon traffic lost about 100 hits per
1,000 cycles because its kaons now have at most 16 hits.

Both draws hold the same four general survivors (``own_next_known`` in the
order unit, ``step[14]`` in the track input, the constant of ``encode`` in
the clusterer and ``below0[8]`` in the matcher; ``queue_head_case.rst``)
and the same control survivor::

    note: survivor 97 (control): rtl/btag_order.sv:240: 'last_valid[k] && !earlier(last_time[k], train_time[k])' inverted as the condition of 'train_known[k] <= 1'b0;', in the logic of u_order.train_known

Control mutant 109 of the ``W`` = 32 draw (the stamp of queue 1's head
register stuck at 0) survived there and is caught at 16 by the sustained
run. Two control mutants of the ``W`` = 32 draw (in history entries 42 and
43) were not drawn at 16, and one drawn at 16 (``push1`` in the matcher's
window) was not drawn at 32 and is caught. No mutant that the bench caught
at ``W`` = 32 survives at 16, so no case was added for one.

Other benches
-------------

=====================  =====================================================
run                    result
=====================  =====================================================
``make bench_w32``     BENCH PASS, 772 candidates, 11,673 cycles
``make bench_w48``     BENCH PASS, 740 candidates, 7,663 cycles
``make four_state``    FOUR STATE PASS, no unknown output value
``make run_edge``      RUN EDGE PASS, four draws
=====================  =====================================================

As a probe, the two cases of ``make bench_w32`` run on the design at its
default width, without the second top, end ``BENCH FAIL 621 errors``, the
first on a kaon of 32 hits::

    ERROR at 19145.6 ns, core cycle 1991: candidate 0000000007d06e68, expected 000000003fe06e6c (first hit in cycle 1898)

Not run
-------

- No layout, gate-level simulation, equivalence check or whole sign-off run
  at ``W`` = 16; the layout is separate work.
- The model has no limit on the matcher's window, so it cannot show a case
  that holds more than ``W`` tracks within 2 ``MATCH_DIST`` plus 32 cycles.
  The workload case, a track in every cycle, holds 34 there at both widths
  and passes.
