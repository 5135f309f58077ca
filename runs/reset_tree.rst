Core reset distribution
=======================

The sign-off timer found one recovery miss on run 5, at the slow corner::

    Startpoint: u_core_reset.stage[1]$_DFF_PN0_
    Endpoint:   u_match.win_valid[1]$_DFF_PP0_ (recovery check)
      6.124  u_core_reset.stage[1]/CLK
      7.205  _077330_/X (mux2_8)
             ... 33 rebuffer and load_slew cells, buf_2 to buf_12 ...
     15.171  u_match.win_valid[1]/RESET_B
     -0.005  slack (VIOLATED)

Cause
-----

The synchronized reset leaves the test-mode mux and reaches 1,956
asynchronous reset and set pins all over the die. Synthesis left it as one
net. Timing-driven placement and repair then buffered it for fanout and
slew, net by net, into chains that wander across the die. The far end of one
chain took 8 ns from the mux, against a period of 9.615 ns.

Fix
---

The placement stage builds the net as a tree right after global placement
(``flow/reset_tree.tcl``):

- The placer's own buffers on the net are taken out.
- The reset pins are split at the median of the longer side into groups of
  at most 32 within 200 um, each with a buf_6 at its centre.
- The leaf buffers are grouped the same way, at most 8 in a group, with
  buf_8 cells, until the mux drives a few trunk buffers.
- The tree's cells are kept from removal by repair. Design repair adds the
  repeaters on the trunk wires.

On run 13 that gave 144 leaves, 32 buffers at the second level and 4 trunk
buffers. The release stays synchronous: every reset pin is timed for
recovery at the slow corner and removal at the fast one.

Result
------

Sign-off's slack check on run 13 (func and shift, all corners) meets every
recovery and removal check. The worst recovery slack is at the slow corner::

    Startpoint: u_core_reset.stage[1]$_DFF_PN0_
    Endpoint:   g_octant[1].u_hit_in.hit_valid_q$_DFF_PP0_ (recovery check)
      7.275  _077330_/X (mux2_8)
             ... 16 load_slew repeaters ...
     11.592  reset_l2_033100/X (buf_8)
     13.312  reset_l1_233070/X (buf_8)
     13.619  reset_l0_1432938/X (buf_6)
     14.244  g_octant[1].u_hit_in.hit_valid_q/RESET_B
      0.648  slack (MET)

==========================  ==========================  ==========================
figure                      run 5                       run 13
==========================  ==========================  ==========================
worst recovery, slow        -0.005 ns (1 endpoint)      +0.648 ns
buffers after the mux       33                          26
==========================  ==========================  ==========================

The tree holds at the leaves and the upper levels, but the trunk from the
mux to the west edge is still a chain of 16 repeaters that design repair
sized one by one, buf_2 and clkbuf_1 among them, 4.3 ns in all. A trunk of
planned, evenly sized repeaters would gain about 1 ns more; it was not
tried.

Run 16: the synchronizer at the tree's centre
---------------------------------------------

On run 15 the release reached ``u_status.cycle[32]`` in 9.3 ns through 40
buffers, because the tree's top buffers stand at the centres of their
groups and the synchronizer and the test-mode mux stood by the reset pin on
the south edge (``eco_run15.rst``). Under the kit release this path missed
recovery by 0.208 ns. Run 16 moves the synchronizer's two stages and the
mux to the centre of the mux's loads, (1,485.5, 979.1) um, before the
design repair, and legalization finds their sites (commit 5024951). The
rest of the flow is that of run 15, from its scan-stitched database, with
eight threads.

The run was not taken into the frozen flow, because its whole sign-off
could not be run in this session. Sign-off's slack and electrical checks
alone (``signoff run --only slack,electrical``) and the ECO stage with its
own checks were run on it.

===================================  ==================  ==================
figure                               run 15              run 16
===================================  ==================  ==================
router's repair after routing        round 2 kept,       rounds 2 to 5 kept,
                                     -0.054 ns,          +0.066 ns,
                                     173 pins over       3 pins over
recovery, slow (sign-off)            +0.133 ns           +1.704 ns
setup, slow (sign-off)               +0.050 ns           +0.043 ns
hold, fast (sign-off)                +0.069 ns           +0.068 ns
pins over 0.5 ns, slow (sign-off)    13                  6, worst 0.517 ns
banned instances, frozen layout      628                 397
ECO: worst setup or recovery         -0.211 ns           -0.300 ns
ECO: worst recovery                  -0.211 ns           +1.007 ns
ECO: failing endpoints               10                  11
ECO: hold, slew pins                 +0.078 ns, 31       +0.038 ns, 37
ECO: changed instances               1,915 (1.36%)       916 (0.65%)
===================================  ==================  ==================

Run 15's figures are from its whole sign-off runs, run 16's frozen figures
from the slack and electrical checks only, and the ECO rows of both from the
ECO stage's own timing on OpenRCX parasitics.

The recovery paths now have more than a nanosecond to spare at the slow
corner, with and without the release, and the router's repair keeps its
rounds, which leaves 6 slew pins (gated clock leaves of ``_000831_``, an
antenna buffer and one repair buffer) where run 15 had 13. Under the release
the worst path moves to the track inputs: ``trk_data[2]`` into
``u_trk_in.trk_data_q[2]`` misses setup by 0.300 ns after the ECO, and
``trk_data[8]`` by 0.258 ns. That path was not traced. The DRC, LVS,
equivalence, bench and the other checks were not run on run 16.
