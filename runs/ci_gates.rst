Run 23C: slack and supply in the CI
===================================

Run 23C rebuilt run 23 from synthesis with the flow of f435a16, eight
threads, through the route stage and the repair of the routed layout. Both
stages read the same slack as run 23.

Cause
-----

The CI stopped at the route stage. That stage fails on routing violations,
wiring faults and antenna nets, but its report prints WNS and TNS and fails
on nothing, and the early sign-off runs with ideal clocks and no
parasitics. The grid check ran in the placement report, the finishing
stage and the ECO, none of them a CI step. A landing that made setup or
hold negative on the routed layout, or left a cell off a supply, passed the
CI.

Fix
---

Two checks were added, and the CI now runs through the repair stage:

- ``make slack`` times the judged stage on the parasitics extracted beside
  it, with the flow's constraints, and takes the worst setup and hold
  slack at the slow and the fast corner. A negative figure, or any failing
  endpoint, passes only under a ``flow_slack_setup`` or ``flow_slack_hold``
  row of ``signoff/pending``. A row whose miss is gone fails, and so does a
  report line that cannot be read or a figure that is missing.
- ``make supply`` fails on a supply pin that is on no net or on the wrong
  one, and on a shape of VPWR or VGND cut off from the grid. The grid check
  follows shapes only and passed a cell whose VPWR pin was on no net, so
  the pins are read first.

We judge the repaired layout and not the route stage's, because the repair
moves the slack either way and its layout is the one that fill and sign-off
receive. On run 23C the route stage would have failed the slack check:

==========================  ====================  ====================
figure (flow's timer)       route stage           repaired layout
==========================  ====================  ====================
setup, slow corner          -0.060 ns, 8 ends     +0.008 ns
setup, fast corner          +3.137 ns             +3.129 ns
hold, slow corner           +0.420 ns             +0.379 ns
hold, fast corner           +0.081 ns             +0.080 ns
supply check                pass                  pass
==========================  ====================  ====================

Run 22 shows the other way: -0.191 ns at the route stage and -0.343 ns
after the repair (``clock_gates.rst``). The route stage's figures are the
router's extraction, the repaired layout's OpenROAD's with the kit's rules,
as in the repair's own rounds.

Times
-----

=======================================  ===========
step (eight threads)                     time
=======================================  ===========
synthesis to the routed database         475 s
repair of the routed layout              438 s
extraction and timing for ``slack``      204 s
supply check                             3 s
=======================================  ===========

``.ci/run`` on a clean clone of c3f462a, alone on the machine, took
1,288 s (21 min 28 s), against 14 min 36 s for the CI of 6a693e5. The
route stage ended 8 min 29 s in, the repair 17 min 40 s in, and the slack
check, the last step, 21 min 28 s in. Equivalence and the scan shift of the repaired
netlist ran beside the extraction and passed. It ended 13 passed, 1
failed: the bench step, whose coverage and mutant checks cannot run while
the log run fails on the present RTL, which its pending row lists.

Checks on bad inputs
--------------------

Each check was run on inputs made bad outside the tree:

- the repaired database with two cells of the worst setup path set to
  their smallest size: setup -0.608 ns at the slow corner, 120 endpoints,
  FAIL;
- the same database with one register's clock pin moved onto a later
  core_clk leaf: hold -0.033 ns at the fast corner, 1 endpoint, FAIL, and
  OPEN with a ``flow_slack_hold`` row in a copy of the pending file;
- reports with a line that cannot be read, a missing or empty figure,
  -0.000 ns with 2 failing endpoints, or a row for a met figure: FAIL;
- the repaired database with one flip-flop's VPWR pin off its net, FAIL,
  and with the same flip-flop moved half a row off its rails, FAIL on both
  nets.

Not checked
-----------

- The CI times the flow's constraints, in which the test controls are free,
  and not the scan shift mode's own. Sign-off times both modes.
- The finishing stage's fill is not timed in the CI. It adds no logic,
  and sign-off times the final layout.
- The bench step failed in this run for a reason outside these checks, so
  the CI of c3f462a does not pass as a whole.
