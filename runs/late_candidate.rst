Late candidates and surviving mutants
=====================================

These are bench runs, not layout runs. The late run was built in Verilator
as the sign-off command builds it, and the sign-off command then ran lock,
design, bench and mutants on commit f3a3874. All twelve bench runs also
passed in the four-state simulator.

A late candidate without its track
----------------------------------

The new run ``test=late`` sends tracks in 15 of every 16 cycles, each 16
cycles ahead of its kaon, and one octant's burst of 40 to 64 cycles that
holds twelve kaons in the order unit. On the RTL of 0b8e10d the first kaon
behind a 52-cycle burst left with match code 00::

    ERROR at 30771.3 ns, core cycle 3200: candidate 000000000fc62b82,
    expected 0000011c4fc62b82 (first hit in cycle 3107)

A print in a scratch copy of the matcher showed the cause. The candidate was
written 11 cycles before its read. No candidate had been scheduled for 300
cycles, so the fetch had only dropped tracks by age and sat about 100 tracks
behind the newest. After the write the matcher took 2 cycles to load its
bounds, skipped ahead to a mark, refilled its fetch path in 4 cycles and
then discarded the 10 tracks that the mark had left in front of the useful
one, two a cycle. The kaon's track reached the window one cycle after the
comparison, which found the window empty.

The matcher now compares a candidate only when the fetch has examined every
track written to the track buffer four cycles before the read, or when the
next track still to be examined lies beyond ``MATCH_DIST`` after the
candidate. Otherwise it drops the candidate and ``CAND_DROP_COUNT`` counts
it. A track is written three cycles after the pins, so the check covers
every track sampled seven or more cycles before the read. The model's write
deadline moved from 86 to 74 cycles after the first hit, which is the
buffer's old limit less the matcher's 15 cycles. No committed case came
within 42 cycles of it, and ``gen_cases.py --check`` reproduced every case.

=========  ===================================  ===============================
burst      before (0b8e10d)                     after (4725eae)
=========  ===================================  ===============================
40 to 48   12 of 12 matched                     12 of 12 matched
52         1 with code 00                       11 matched, 1 dropped
56         3 with code 00                       9 matched, 3 dropped
60         5 with code 00                       7 matched, 5 dropped
64         6 with code 00, 1 dropped            5 matched, 7 dropped
=========  ===================================  ===============================

In the scratch copy every candidate written 13 or more cycles before its
read was matched and every one written 11 or fewer was dropped. The bench
cannot see the write cycle, so the run checks that each candidate that
leaves carries its track, that the leavers and ``CAND_DROP_COUNT`` add up to
the twelve kaons, and that all twelve leave behind bursts of 40 and 44
cycles. The 15-cycle bound of the specification is derived, not measured:
no run made the matcher skip more than once or discard a full mark's worth
of tracks.

Surviving mutants
-----------------

The mutant check at 1cf3425 caught 27 of 30 general and 17 of 20 control
mutants. The same draw on f3a3874 catches 28 of 30 and 18 of 20::

    PASS  mutants      2 of 2 items passed, 764 s
      note: survivor 12 (all): rtl/btag_trk_in.sv:51: u_trk_in.step[14]
            stuck at 1 in 'step < 0'
      note: survivor 22 (all): rtl/btag_match.sv:257: u_match.below0[8]
            stuck at 0 (Yosys's $sub, pin Y, bit 8 of 16)
      note: survivor 92 (control): rtl/btag_cluster.sv:366:
            u_cluster.g_entry[16].complete_q stuck at 0 in '!complete_q'
      note: survivor 108 (control): rtl/btag_cluster.sv:366:
            'update_valid[s] && !complete_q' stuck at 1

=====  ===============================================  ======================
#      mutant                                           now
=====  ===============================================  ======================
13     TB0 port 1 clock inverted                        caught
106    candidate buffer write enable stuck at 1         caught
12     bit 14 of the track order step forced high       cannot be seen
22     bit 8 of the matcher's low-bound difference      cannot be seen
       forced low
=====  ===============================================  ======================

The memory models gave read data at the falling edge with no delay, so a
capture register on the wrong edge still took the right word. Read data
now turns unknown 0.2 ns after the rising edge that starts a read and is
valid 1.0 ns after the falling edge. With TB0's port 1 clock inverted by
hand in a scratch copy, the second of two reads in a row is captured
unknown, which fails the workload, contract and late runs.

With the write enable of the candidate buffer stuck high, the buffer rewrites
its last word into its last slot in every cycle. The read of that slot then
meets a write of the same word from the same edge, which the macro does not
define. The models now return unknown data for such a read. The mutant, made
by hand in a scratch copy, fails ten of the twelve runs. The enable therefore serves a function, and no design
finding follows from it.

Survivors 12 and 22 change one bit of a 16-bit difference that is compared
only with zero as a signed number, and the difference is read nowhere else.
The compare reads the sign bit alone, so no input can make either mutant
show at a port. ``yosys -s tests/proofs/sign_compare.ys`` proves each changed
compare equal to the original, and the same proof with bit 15 forced
instead fails. The
contract run still gained the test that the task asked for: after the
track order reference lapses, tracks step by +32767 units (accepted) and by
-1 and -32768 units (dropped), and a kaon that straddles the 2^16 wrap is
matched to the track on the other side. An unsigned order check fails it.

Survivors 92 and 108 keep a complete seed in the clusterer from taking more
hits. They were not worked on here.

Probes and what was not run
---------------------------

To look for candidates that the load check drops in ordinary traffic, the
case generator was run with seeds 1000 to 1003 for random1, random2, split,
order, burst and gaps. Three random2 seeds gave cases that the model refuses.
The other 21 cases were run on the bench and not committed. 19 passed. Two
failed with the same candidate on the RTL of 0b8e10d and of 4725eae, so the
load check is not their cause:

- gaps with seed 1003: one candidate counts 14 hits where the model counts
  15 (``0000093c5fce0535`` against ``0000093c5fcf0535``);
- random1 with seed 1001: one candidate differs in mean time, hit count and
  mask (``000001667ccbc308`` against ``000001667dcdc309``).

Both lie in the order unit or the clusterer and were not looked into
further. They stay open.

The coverage check on f3a3874 passed (99.2% of lines, 98.1% of branches).
Netlist simulation and the layout were not run on these commits, so the
routed layout of run 5 does not hold the load check. The bench now has
twelve runs, the most that the sign-off command accepts.
