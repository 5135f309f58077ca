Clock plan: a core_clk root at the registers' centre
====================================================

The specification's plan for the core_clk tree of this floorplan puts the
root at the registers' centre, balances the gated branches against the
ungated ones, and bounds the latency at 4.0 ns and the skew at 0.5 ns at the
slow corner. Run 19's tree is the builder's single tree from a root beside
the south pin. We rebuilt the tree stage on run 19's placed database to
that plan and judged every trial after the tree and its repair, before
routing. The plan was not met, and the flow keeps run 19's tree.

All runs used four threads and a copy of run 19's stages up to placement
(``/var/cache/btag-clk19``). Figures marked "check" are the project's
clock-tree check on the tree stage's DEF with its placement estimates
(``make clock_tree CHECK_STAGE=cts CLOCK_PARASITICS=estimated``), func
mode. The shift mode gave the same figures on run B. Figures marked
"builder" are the tree builder's own report, and those marked "estimate"
time the router's own placement parasitics at the slow corner with the
constraints' 5% derates, from a script outside the project.

Runs
----

- **B** is run 19's tree stage rerun at four threads (commit f9cd7bd). Its
  report is identical to run 19's at eight threads.
- **P1** is the plan (commits e8de160 and 749afa5). Every clock gate moves
  to the centre of its registers. The 11,733 ungated register and memory
  clock pins are split at the median of the longer side into 588 groups of
  at most 32 pins within 200 um, each under a clkbuf_8 at its centre, so
  that an ungated group looks to the root like a gate with its branch. The
  builder first builds the 296 gated nets, the 588 groups and fab_clk, with
  leaves aimed at 0.24 ns at the slow corner (about 135 ps at the typical
  one). Then three clkbuf_8 carry the pin north through the gap east of
  CAL3 and along the row to a root at (1,312, 984) um, and the builder
  builds the root's tree over the gates and groups, counting each one's
  delay to its registers. Only clkbuf_4 and clkbuf_8 were allowed while the
  trees were built, because the builder sized the branches it was given by
  net with buf_12 and buf_16 otherwise. The hold repair did not use
  dlygate4sd1_1.
- **P2** is P1 with a fourth clkbuf_8 at the pin. Its root tree came out
  exactly as P1's, and it was stopped in the repair.
- **C** is run 19's tree with dlygate4sd1_1 barred from the hold repair and
  a DEF written at the tree stage for the check (commit 8536175). This is
  the flow as it stands.

Tree-only probes in one session on the same placement (no repair) tried
the builder's own modes: run 19's options but no useful skew and a 0.4 ns
bound (22 to 27 levels, 7.8 to 8.4 ns by the builder), leaves at 0.24 ns
(17 to 21 levels, 6.5 to 7.1 ns, the same tree with a 0.8 ns bound, or a
0.5 ns bound and 0.1 or 0.3 ns of useful skew), leaves at 0.24 ns under a trunk to
the centre (15 to 19 levels, 5.9 to 6.6 ns, 0.71 ns of skew), and gate copies (890 gates, 10 to 14 levels, 4.6 to 5.3 ns, 0.71 ns
of skew). P1's method with a clkbuf_8 at the pin once gave a root tree of
11 to 14 levels in the probe session (4.3 to 4.8 ns from the root, 6.2 to
6.6 ns from the pin by the estimate, 0.41 ns of skew), which neither P1
nor P2 repeated in the stage. The builder's lines are in the tools
folder's log excerpt for this record.

Results
-------

===========================================  ====================  ====================
figure                                       B (run 19's tree)     P1 (planned root)
===========================================  ====================  ====================
core_clk skew, slow (check)                  0.700 ns, fail        0.789 ns, fail
core_clk skew, typical (check)               0.341 ns              0.437 ns
core_clk skew, fast (check)                  0.225 ns              0.293 ns
arrivals, slow (check)                       3.749 to 4.449 ns     5.774 to 6.563 ns
arrivals, slow (estimate, derated)           5.137 to 5.497 ns     7.583 to 8.060 ns
skew, slow (estimate, derated)               0.360 ns              0.476 ns
latency (builder)                            4.76 to 5.26 ns       6.02 to 6.39 ns
                                                                   below the trunk
levels from the pin                          12 to 17              21 to 26
clock-pin slew, typical (check)              0.090 ns              0.069 ns
setup WNS, TNS after the tree                -8.340, -6,798.3 ns   -9.367, -7,987.4 ns
setup WNS, TNS after the repair              +0.105, 0 ns          +0.121, 0 ns
hold WNS after the repair (fast)             +0.100 ns             +0.100 ns
hold buffers                                 671                   1,674
core_clk tree buffers                        5,559                 7,606
drive-16 cells in the trees                  none                  none
area after the repair                        4,281,755 um2         4,355,928 um2
===========================================  ====================  ====================

Run C has B's tree and the same setup and hold slack, hold buffers and
area. Its hold repair put in no dlygate4sd1_1 (B: 139) and 157
dlygate4sd2_1 (B: 18).

Causes
------

The balance worked. In P1 the gated groups' mean arrivals lie within
0.06 ns of the ungated registers' by the estimate. B's single tree is
balanced by gate as well (also within 0.06 ns), so trial 19c's fault came
from giving the builder the gated nets and the root's net in one call.

The latency did not fall, for two reasons:

- The root at the centre does not shorten the longest path. The farthest
  registers lie 3,173 um from the pin (Manhattan), and 1,184 + 2,426 =
  3,610 um by way of the centre. The trunk alone is three clkbuf_8, about
  1 ns.
- The builder joins far cells in twos, at about
  0.35 ns a level at the slow corner, so the latency follows the number of
  levels, which grows with the log of the loads in each call. P1's root
  tree and its branches take 18 to 23 levels and the trunk three more.
  B's tree also stacks three to four single-load buffers on most paths
  (up to seven) to pad its branches to the slowest ones.

The skew by the check is set by that padding, not by the gates. B's
earliest registers (``u_order.last_time[5]`` at the west end, 12 levels,
long wires) and latest (``u_cluster.member_stamp[6]``, 17 levels, six
stacked clkbuf_4 near (1,248, 750) um) are both ungated. The builder
balances them in its own wire model, which reads 0.36 ns. The check's
estimate has faster wires, so the wire-heavy branches come early and the
padded ones late, and it reads 0.70 ns. Run 19's routed layout read
0.622 ns. A tree whose branches mix long wires and padding cells keeps its
skew only in the model it was built in.

P1's deep tree also cost hold. Its fast-corner hold repair started at
-0.527 ns (``g_cal[2].u_cal.rdata1[28]``, a scan path) and added 1,650
buffers against B's 650.

Not done
--------

- The plan's latency of 4.0 ns and skew of 0.5 ns at the slow corner are
  not met by any run. The next step is a top built by hand with the same
  number of levels and about the same wire on every path to a few dozen
  taps, with the builder only below the taps, judged by the check at the
  tree stage. It was not tried.
- Leaves aimed at 150 ps at the typical corner were only in P1 (0.24 ns at
  the slow corner). The builder's modes changed with that aim on the
  single tree (probe at 0.24 ns: 17 to 21 levels), so run C keeps 0.18 ns.
- No run was routed, and the check ran with placement estimates only, in
  func mode for P1 and C and in both modes for B. Run C's check reads B's
  figures at all three corners, and fails at the slow one
  (``MISS core_clk skew 0.700 ns over the limit of 0.500 ns``).
- The probe that gave P1's script 11 to 14 levels could not be repeated
  in the stage, so we do not know what switched the builder's mode.
