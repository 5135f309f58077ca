Clock tree
==========

Sign-off on run 5 found three faults in the core_clk tree, all at the slow
corner but the second:

- 33 trunk pins at 0.653 ns of slew against the constraints' 0.5 ns
  (``clkbuf_2_*_0_core_clk/A``).
- 10 register clock pins in ``u_cluster.g_entry[7]`` at 164 ps against
  150 ps at the typical corner.
- Registers reached between 2.12 and 3.16 ns, 1.04 ns of skew, where the
  builder had been given 0.3 ns. The specification had no bound.

Cause
-----

The tree was built from clkbuf_2, clkbuf_4 and clkbuf_8 with a 0.21 ns aim
at the clock pins and no aim for the tree's own pins. The trunk's long
branches were loaded up to the library's limits (run 5's recovery path shows
the clkbuf_8 root at 221 fF and 0.58 ns, and clkbuf_4 cells at the next
levels at up to 0.47 ns). Leaves could drive up to 64 pins, so a large leaf
near the aim at the slow corner went over at the typical one. The builder
also spent skew on setup, which its own bound did not limit.

Fix
---

- The specification now bounds the skew over all register and memory clock
  pins of a clock at 0.5 ns, from the setup and hold budgets, and the
  clock-tree check fails above it.
- The trees use clkbuf_4 and clkbuf_8 only, with a clkbuf_8 root. Every
  pin of the tree is aimed at 0.4 ns, leaves drive at most 20 pins within
  60 um, and the clock pins are aimed at 0.18 ns.
- A fixed repeater distance of 250 um and of 500 um was tried at the tree
  stage and dropped: the builder balanced every branch to the repeated ones,
  with 32 and 33 levels and 8.6 to 9.5 ns of latency.
- A balanced tree (a skew bound of 0.4 ns and no useful skew) routed with
  setup 0.54 ns short after repair. The builder may now spend up to 0.3 ns
  of skew on setup, within a 0.5 ns bound of its own.

Result
------

Figures from sign-off's electrical and slack checks and the project's
clock-tree check on the routed layout of run 13.

===============================  =====================  =====================
figure                           run 5                  run 13
===============================  =====================  =====================
tree pins over 0.5 ns, slow      33, worst 0.653 ns     9, worst 0.541 ns
other pins over 0.5 ns, slow     0                      3, worst 0.542 ns
core_clk arrival, slow           2.12 to 3.16 ns        2.64 to 3.41 ns
core_clk skew, slow              1.04 ns                0.77 ns
core_clk skew, typical           (not bounded)          0.39 ns
clock-pin slew, typical          10 pins over 150 ps    none over
port registers from mean, slow   within 0.5 ns          7 of 375 over, 0.557 ns
setup, hold, recovery            recovery -5 ps         all met
worst setup, hold (sign-off)     met, met               +0.235 ns, +0.058 ns
===============================  =====================  =====================

The project's clock-tree check, run on run 13 in both modes at all three
corners, reports the same skew in both modes and fails at the slow corner
only, which also shows that it fails on a layout over the bound:

==========  ===================  ===================  ======
corner      core_clk arrivals    skew (bound 0.5 ns)  result
==========  ===================  ===================  ======
slow        2.638 to 3.407 ns    0.768 ns             fail
typical     1.432 to 1.823 ns    0.390 ns             pass
fast        0.954 to 1.212 ns    0.258 ns             pass
==========  ===================  ===================  ======

On run 5's layout the same check fails at the slow corner with
``MISS core_clk skew 1.041 ns over the limit of 0.500 ns``.

The useful skew also moved seven track input registers
(``u_trk_in.trk_data_q``) 0.557 ns past the mean arrival, over sign-off's
0.5 ns for port registers, which run 5 had met. Useful skew must be kept
off the port registers; that was not tried.

The trunk slew fell but is not met. The pins over are at the roots of the
gated branches (``clkbuf_0__000823_/X`` 0.539 ns and the two buffers after
it, ``u_cluster.g_entry[1].u_static_gate.u_cell/GCLK`` 0.502 ns) and in the
fourth level of the main tree (``clkbuf_4_6_0_core_clk/A`` 0.517 ns), where
routing added more than the 0.1 ns kept for it. The other three are an
antenna repair buffer (``antbuf111525/A``), a slew repair buffer and one
memory data pin. The skew check fails at the slow corner by 0.27 ns, about
the useful skew that the builder was allowed. Both stay open. The next step
is a lower aim on the gated branches only, judged at the tree stage, and a
useful-skew limit taken from the specification's bound less the balanced
tree's own skew; neither was run.
