Queue head wait case
====================

These are bench runs, not layout runs. The sign-off command's mutant check
draws 30 general mutants and needs 26 caught. With the RTL and cases of
d9d8d8a the bench caught 25, and five survived (numbers 3, 6, 15, 24 and
26 of the draw). We added one scenario to the ``review`` case, which
catches survivor 3, and worked through the other four on the RTL.

Survivor 3
----------

Survivor 3 tests the wait of head register 3 of octant 3's queue against
the stamp of head register 1. A hit in register 3 therefore counts as
having waited its 14 cycles as soon as the hit two places ahead of it has,
at least two cycles early, because one octant delivers at most one hit a
cycle. The flag is recomputed every cycle from the register's own position,
so it matters only in a cycle in which the queue pops and register 3's hit
moves down with the borrowed flag. With a pop of three it lands in register
0, where it needs nothing ahead of it to be ready in the next cycle.

The scenario ``window of W hits before a later hit of its time``
(``window_before_later_hit`` in ``gen_cases.py``) builds that state within
the input contract:

- octant 3 sends hits at 70, 71 and 72 units in cycles 1 to 3, and octant 2
  a lone hit at 69 units in cycle 5, four cycles after octant 3's first
  hit, which the ``D`` clause allows;
- octants 0, 1, 2 and 4 to 7 send a window of exactly ``W`` = 32 hits at
  100 units in cycles 6 to 10;
- octant 3 sends one more hit at 100 units in cycle 11.

Octant 2's lone hit holds octant 3's three hits in their pair node until it
has waited its 14 cycles, in cycle 19, and the pair node then takes it and
the three (a pop of three). Octant 3's hit of cycle 11 sits in register 3
and has waited 8 cycles. On the RTL it leaves once it has waited its own
time, behind every hit of the window, and the candidate is the window's 32
hits without octant 3 (mask ``f7``). On the mutated RTL it reaches register
0 with the borrowed flag and leaves ahead of most of the window, so the
candidate's 32 hits take octant 3 in (mask ``ff``). The cycles above are
read from the RTL and the model's release cycles (6 cycles apart for the
three hits and the fourth). The model gives the same candidate under every
timing variant, the tie order included, because the hit of cycle 11
arrives after all 32 hits of the window.

The mutated RTL was a copy of ``rtl/`` under the build folder with one
change: in ``btag_order_queue.sv`` the test reads
``head_stamp[(MUTANT && p == 3) ? 1 : p]`` in place of ``head_stamp[p]``,
with a parameter ``MUTANT`` that ``btag_order.sv`` sets for octant 3's
queue alone. That is the draw's change, address 3 read as 1 in queue 3.

=============================================  =====================  ==================================
run                                            RTL                    mutated copy
=============================================  =====================  ==================================
``+test=random +case=gaps +next=review``       BENCH PASS, 286        BENCH FAIL 2 errors: candidate
                                               candidates checked     ``3fe0ff09`` in cycle 28975 where
                                                                      ``3de0ff09`` was expected, and the
                                                                      expected one missing
=============================================  =====================  ==================================

The sign-off command's run of the bench, coverage and mutants on commit
bf58f47 (``make bench BENCH_JOBS=4``) caught survivor 3 in that run. The
figures before are from the same command on 671e0cf, whose RTL, bench,
model and cases d9d8d8a keeps unchanged:

==========================  ==================  ==================
figure                      671e0cf             bf58f47
==========================  ==================  ==================
general mutants caught      25 of 30 (83.3%)    26 of 30 (86.7%)
control mutants caught      18 of 20 (90%)      18 of 20 (90%)
lines, branches covered     99.4%, 98.4%        99.4%, 98.4%
gaps and review run         29,144 cycles,      29,304 cycles,
                            285 candidates      286 candidates
==========================  ==================  ==================

The other bench figures did not move (8,000 hits, 1,000 tracks and 1,000
candidates per 1,000 cycles in the workload, a latency of 93 cycles, 6,997
and 6,161 hits per 1,000 cycles in the sustained run). The twelve runs
took 30.7 s of simulation together in that run. The mutant check failed
only on its pending row, which no longer had a miss under it and is
removed. With the row gone (b875515), ``signoff run signoff/btag.toml
--only mutants -j 4`` passed::

    PASS  mutants      2 of 2 items passed, 888 s

The other survivors
-------------------

- Survivor 15, ``step[14]`` stuck at 1 in ``step < 0`` of the track order
  check, and survivor 26, ``below0[8]`` stuck at 0 in the matcher's
  discard test. Both signals are signed 16-bit differences that are read
  only by a comparison with zero, which depends on bit 15 alone. No input
  reaches them. The command's proof of this did not finish within its
  limit, so they stay survivors.
- Survivor 24, bit 0 of slot 17's constant in ``encode``. When no
  candidate is chosen and the first incomplete seed is in slot 17, the
  head becomes 16. The head feeds the free count, the seeds after the head
  and the wrap test of the release. An incomplete seed has counted every
  hit entered after it, so fewer than ``W`` = 32 entries lie from slot 17
  on, and with that cycle's batch the tail is at most at slot 8. The gap
  to the head is then at least 9 on the RTL and 8 on the mutant, and both
  give 8 free entries. Slot 16 is empty in the next cycle (it held no
  incomplete seed, a complete one leaves when nothing is chosen, and the
  tail cannot reach it), so no seed or candidate end can sit there. We found no state at ``W`` = 32 in which the mutant changes
  what the clusterer does. This is reasoning on the RTL, not a proof.
- Survivor 6, queue 5's bound always taken as ``K``. The bound stands for
  an empty queue and is never later than its true value. Every hit that a
  pair node releases is at or before ``K``, and at equal times a hit goes
  before a bound, so in the pair node a bound of ``K`` holds nothing back.
  Further up the tree a lower bound can only hold a hit back, never put it
  out of order, and a held pair node's bound lies behind more than 12
  stored hits. Whether such a hold can ever reach the output, through a
  shortfall of the last node at eight hits a cycle, was not settled by
  reasoning.

Survivors 6 and 24 were also probed in simulation, on copies of ``rtl/`` under the
build folder that print the hits entering the clusterer in every cycle
(valid lanes, times and octants), one unchanged and one with the mutant.
The stimuli were the twelve bench runs and 200 random stimuli of our own
(120 at mixed rates with bursts, 80 at eight hits a cycle, windows of 7, 13
and 20 units), which were not held to the contract's checks. For survivor 6
the printed hits and the candidates were the same in every run. For
survivor 24 the copy also printed each cycle in which the mutated slot
decides the head: 782 such cycles in the bench and 589 in the random
stimuli, with the same hits and candidates in every run. The smallest gap
from the next tail to slot 17 in those cycles was 17 in the bench and 33 in
the random stimuli, where the mutant could change the free count only at 8
or less.

Not checked
-----------

- Survivors 6 and 24 rest on the reasoning and the probes above, not on a
  proof, and the probes' random stimuli were not checked against the
  contract.
- The scenario was run at ``W`` = 32 only. The review case is not in the
  benches at ``W`` = 16 and 48.
- Control survivors 96 and 111 were not looked at. The control bar passes
  at 18 of 20.
