History depth at W = 16 and link state at run low
=================================================

These are bench runs, not layout runs. Two faults reopened the frozen RTL
of release 1.1. Each had a failing test before its fix, and both fixes
leave the default design at ``W`` = 32 as it was.

History depth at W = 16
-----------------------

The clusterer sized its history as ``W`` + 16 entries, from the kaon of
``W`` hits at eight hits a cycle. The specification already showed that a
pattern of twelve candidates in twelve cycles needs 48 entries, and that
need does not shrink with ``W``. At ``W`` = 16 the history had 32 entries.

The sign-off bench builds the design at its default ``W`` alone, so we
added ``make bench_w16``. A second testbench top sets ``W`` = 16 by
defparam, and the run takes two cases that ``gen_cases.py`` builds with the
model at ``W`` = 16:

- ``twelve_w16``: eight hits a cycle for 600 cycles, every hit later than
  every hit of the cycle before, in kaons of 6, 5, 5, 9, 5, 10, 11, 6, 10,
  9, 11 and 9 hits laid across cycle boundaries (``WINDOW`` 13), and a
  track for every third kaon 12 cycles after its first hit;
- ``full_rate_w16``: the sustained full-rate pattern of the review case
  (J5), then 40 kaons of 16 hits, two on every octant, one every two
  cycles (J7 at ``W`` = 16).

With 32 entries both cases failed. Each case alone, in the simulator:

=================  ===========================  ===========================
case               history of 32 (fc83235^)     history of 48 (fc83235)
=================  ===========================  ===========================
twelve_w16         BENCH FAIL, 401 errors,      BENCH PASS, 600 candidates
                   574 candidates seen
full_rate_w16      BENCH FAIL, 592 errors,      BENCH PASS, 520 candidates
                   493 candidates seen
both, chained      BENCH FAIL, 993 errors       BENCH PASS, 1,120 candidates
=================  ===========================  ===========================

The first lines of the failing run::

    ERROR at 14847.2 ns, core cycle 1544: missing candidate 000012fa71c5e2ac due in cycle 1543 (first hit in cycle 1449)
    ERROR at 14847.2 ns, core cycle 1544: candidate 0000092b7fc9e2fc, expected 0000092b7e05e2d3 (first hit in cycle 1450)

The bench stops printing after 40 errors, so the counter checks of these
runs were not seen. The history now holds the larger of ``W`` + 16 and 48
entries (48 at ``W`` = 16 to 32, 64 at ``W`` = 48). At ``W`` = 32 the
expression gives 48 as before and no other line of the clusterer changed,
so the default design elaborates to the same logic.

The model takes ``W`` and derives its candidate limit and its history depth
from it in the same way. Its variant of a deeper history now adds eight
entries to the derived depth (56 at ``W`` = 32, as before).

As a probe, not committed, the twelve-kaon pattern built by the model at
``W`` = 48 passed with the design at ``W`` = 48 (600 candidates, history of
64). The full-rate case at ``W`` = 48 could not be built: its kaons of 48
hits gave a candidate whose mean moved under the model's variant without
store passes, so the model refused the case, and that width has no
full-rate run.

Link state at run low
---------------------

The locked testbench's log run writes ``CTRL`` 0 a few cycles after
octant 2 has delivered four hits with ``LINK_TIMEOUT`` at 100. The link
monitor cleared the stream's lock as ``run`` fell, without a loss event, so
``LINK_STATUS`` read 0 at once and no link-lost record was written. It also
gated each stream's word with ``run`` a second time, although the word's
valid bit already carries ``run`` as it was sampled with the word, so a
word sampled in the cycle of the ``CTRL`` write was lost to the monitor.

Only the core reset now clears the link state, and the monitor takes the
valid bits as they come. Sign-off command, ``--only lock,design,bench``:

=============  =======================================  ====================
run            before (f435a16)                         after (c0b8aa9)
=============  =======================================  ====================
test=log       BENCH FAIL 4 errors                      BENCH PASS
bench          15 of 16 items passed, open on           16 of 16 items
               ``btag:bench:run/test=log``              passed
=============  =======================================  ====================

The pending row of the log run was removed with the fix.

Bench, coverage and mutants
---------------------------

``make bench BENCH_JOBS=4`` on 6c4c5a2 (lock, design, bench, coverage and
mutants) passed every check::

    PASS  coverage     3 of 3 items passed, 96 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 808 s

=====================  ===================  ==========
figure                 result               bar
=====================  ===================  ==========
lines                  99.4% (1,749/1,760)  90%
branches               98.4% (606/616)      90%
mutants, all           26 of 30 caught      26 of 30
mutants, control       20 of 20 caught      14 of 20
=====================  ===================  ==========

The link monitor's new logic drew a mutant of its own (number 3, caught by
``test=log``), so the frozen run's survivor 4 is now number 5. The four
survivors are the same mutants as at the freeze (``own_next_known`` in the
order unit, ``step[14]`` in the track input, the constant of ``encode`` in
the clusterer and ``below0[8]`` in the matcher). The four-state reset
simulation of the RTL passed, and ``gen_cases.py --requirements`` met all
19 scenarios, the two at ``W`` = 16 among them.

Not checked
-----------

- ``gen_cases.py --check`` fails on ``dense`` and ``kaons`` before and after
  these commits alike, because the model leaves ``FULL_COUNT`` unpredicted
  for both (``counters [0, None, 0, 0] not predicted exactly``) where their
  committed ``counts.hex`` holds 0. The model's predictions for the two
  cases are the same before and after the model change, and their
  candidates equal the committed ``expect.hex`` (453 and 7,593 lines). The
  other ten cases pass the check, so no existing expectation moved.
- No layout run was made. The netlist at ``W`` = 32 was not rebuilt to show
  that it is unchanged; that rests on the elaboration argument above.
- The track input has a like pattern that no bench run reaches. Its drop
  pulse is cleared while ``run`` is low, so a track sampled with ``run``
  high in the cycle of the ``CTRL`` write and dropped as out of order is
  not counted in ``TRACK_DROP_COUNT``. The locked testbench cannot place a
  track in that cycle, and the case files cannot either, since the bench
  writes ``CTRL`` itself, so it was left as it is and is listed here.
