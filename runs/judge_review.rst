Review of the earlier judge
===========================

These are model and bench runs, not layout runs. The six findings of the
judge's review (rows J1 to J6 of the design review) were built as hits at
the pins, within the input contract, and run through the model and the RTL.
The RTL is unchanged. The scenarios that the model can predict under all of
its timing variants form one case, ``tests/cases/review``, which the
generator writes and which follows the gaps case in the run
``test=random, case=gaps, next=review``. Scenarios are 150 silent cycles
apart, and the generator checks that each gives the same candidates in the
case as on its own. That check failed once, as it should, when the runs on
their own were given ``w`` = 7 instead of 20::

   review: J4 noise hit before a kaon: 1 candidates in the case, 0 alone

The case writes ``WINDOW`` as 31, which stores 20.

Outcomes
--------

The model column is the model's nominal run of each scenario on its own.
Every scenario in the case gives the model's candidates in the RTL. The two
scenarios outside it were run in the RTL from probe cases, outside the
project, with the model's nominal output as the expectation, and passed.

=========================================  =================  ========================  ===========
scenario                                   model and RTL      requirement               in the case
=========================================  =================  ========================  ===========
J1 kaon behind a train of 8                1 of 12 hits       1 of 12 hits              yes
J1 kaon behind a train of 12               none               1 of 16 hits              yes
J1 kaon behind a rising train              none               1 of 16 hits              yes
J1 kaon split by a train                   2, of 13 and 8     1 of 21 hits              no
J2 window of 32 hits over three batches    2, of 26 and 6     1 of 32 hits              no
J3 equal times across batches              none               1 of 16 hits              yes
J4 noise hit before a kaon                 1 of 7 hits        1                         yes
J5 eight hits a cycle (12 periods)         delay 22 to 33     no growth                 yes
J6 spread of exactly ``w``                 1 of 5 hits        1 of 5 hits               yes
J6 spread of ``w`` + 1                     none               none                      yes
=========================================  =================  ========================  ===========

The model loses the kaon behind a train from 10 hits on. With trains of 6
to 15 hits, 9 and 10 are the lengths that a settle-time or release-timing
variant moves, so the case keeps 8 and 12. In the RTL, probe cases with
trains of 8, 10 and 12 matched the model.

``gen_cases.py --requirements`` judges each scenario by the statement of
work and exits with 1:

.. code-block:: text

   J1 kaon behind a train of 12                  MISS  0 candidates; the requirement gives 1 candidate of 16 hits
   J1 kaon behind a rising train                 MISS  0 candidates; the requirement gives 1 candidate of 16 hits
   J1 kaon split by a train                      MISS  2 candidates of 13, 8 hits; the requirement gives 1 candidate of 21 hits (not in the bench case)
   J2 window of 32 hits over three batches       MISS  2 candidates of 26, 6 hits; the requirement gives 1 candidate of 32 hits (not in the bench case)
   J3 equal times across batches                 MISS  0 candidates; the requirement gives 1 candidate of 16 hits
   J5 eight hits a cycle                         MISS  delay to the history 22 cycles in the first period, 33 in the last
   requirements: 6 of 10 scenarios missed: ...

The six misses stand. They are faults of the design as specified, and
their fixes are RTL changes that are not made here (J1, J2 and J5 in the
design review).

Full rate past the model's reach
--------------------------------

The full-rate pattern was also repeated for longer in probe cases. The
model accepts them at 16, 20 and 24 periods, but its merge tree keeps the backlog
in stores without a limit, so its queues never fill. The RTL's stores and
queues do:

=======  ==========================  ===============================
periods  model                       RTL
=======  ==========================  ===============================
12       no drop                     as the model (in the case)
14       no drop                     as the model
16       no drop, case accepted      ``FULL_COUNT`` 16, candidates a
                                     cycle late from period 15
24       no drop, case accepted      ``FULL_COUNT`` 48
40       write margin 0, refused     ``FULL_COUNT`` 112
=======  ==========================  ===============================

The model's timing check therefore does not cover a growing backlog behind
the clusterer's holds. It is a weakness of the model and is left as it is.
A case of that kind must stay below about 14 periods of this pattern.

Sign-off
--------

``signoff run signoff/btag.toml -D build=/var/cache/btag-rev -j 3 --only
lock,design,bench``, on the bench inputs of commit 04da704 (a second run on
the clean tree of 41585da took 83 s for the bench and passed the same way):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 68 s
   SIGNOFF PARTIAL btag (not signed off): 3 passed; not run: coverage, mutants, ...

``gen_cases.py --check`` reproduces the review case and the workload,
random1, random2, split, order, burst and gaps cases. The gaps run with the
review case checks 282 candidates in 3.5 s. All twelve
runs together took 31.5 s of simulation, within the bench's 40 s.

Not run
-------

- Coverage, mutants and the netlist runs. The review case adds no run, so
  the mutant draw is unchanged, but it was not run again.
- ``gen_cases.py --check`` for the dense and kaons cases, which was stopped
  before it finished. The generator's change adds the review case and
  leaves their builders alone.
- A ``WINDOW`` write while ``run`` is set. The bench writes it only while
  ``run`` is low.
- The fixes of J1, J2 and J5, whose cell counts in the design review are
  estimates.
