A register on the earliest waiting time, and placement draws (run 24)
=====================================================================

The kit-update ECO on run 23 (ECO23, clock gate record) misses setup by
0.293 ns under the release's capacitance, and its worst paths run from the
order unit's earliest waiting time, ``u_order.wait_time_o``, to the age
test of the clusterer's history entries. Run 24 tried one more register
stage on that path in the RTL and laid the new netlist out from eleven
placement draws. None of them came near run 23's slack after global
routing, so the change was not kept: the frozen RTL stays at commit
cba1ebf, and main's layout stays run 23's. This record also gives the
ECO's failing paths split into their clock and data parts, which names the
larger cause.

Every stage below ran the project's flow scripts of commit 6ff0b58 with
the placer's seed as the only change, at the thread counts given. Figures
marked "builder" are the tree builder's own report, "flow" the flow's
slow-corner timer with the constraints' derates and uncertainty, and
"sign-off" the sign-off command's. The builder's and the router's lines
are in the tools folder's log excerpt for this record.

The RTL change
--------------

The clusterer registered ``E`` - ``w`` - 1 and the known bit once more
before its 48 entries compared them, so that the wire from the order unit
and the comparisons fall in different cycles (the trial's patch of
``rtl/btag_cluster.sv``):

.. code-block:: systemverilog

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_known <= 1'b0;
        end else if (!run) begin
            wait_known <= 1'b0;
        end else begin
            wait_known <= wait_known_i;
        end
    end

    always_ff @(posedge clk) begin
        wait_limit <= wait_time_i - 16'(window) - 16'd1;
    end

    assign age_all = held | ~wait_known;

It replaced the two assignments of ``wait_limit`` and ``age_all`` from the
inputs. A seed's age test then reads ``E`` one cycle later, so a seed ages
at most one cycle later. The model's ``wait_lag`` went from 3 to 4 cycles,
with variants of 3 and 5 in place of 2 and 4.

- The sign-off command's bench (``--only lock,design,bench``, six jobs) on
  the changed RTL passed 16 of 16 runs against the committed cases, with the
  same figures as the frozen RTL (8,000 hits, 1,000 candidates a thousand
  cycles, at most 93 cycles of latency).
- ``gen_cases.py --check`` with the new lag gave the same verdicts as on
  the frozen RTL: ten cases pass, and dense and kaons fail as before
  (their full count is not predicted, the queues reaching 13 of 16 in a
  variant, as the order unit record says). 33 minutes.
- Synthesis: 124,198 cells and 1,210,273 um2 against the frozen netlist's
  123,520 cells and 1,211,473 um2. The clusterer gained 796 cells and
  3,679 um2, the order unit lost 636 cells and 7,061 um2 and the matcher
  gained 410, although only the clusterer's RTL changed: the mapping of
  the whole flat netlist moves with any change.

Placement draws
---------------

The new netlist with the flow's seed (1) gave the deep kind of clock tree
(no joining of far cells in the builder's report), which after the tree's
own repair missed setup by 0.402 ns on the clusterer's judge paths. The
builder picks its kind of tree by itself (clock gate record), so the
placement was drawn again with ten other seeds, as the router's guide
recommends for comparing settings. The tree stage was judged first; only
draws with the shallow kind went on to global routing. Seeds 3 and 5 ran
again at eight threads through ``make gds`` (``/var/cache/btag-s3`` and
``/var/cache/btag-s5``), and their place and tree stages came out
identical to the probes at three threads. In the tables, the tree's figure
is the worst setup slack after the tree stage's repair, where 0.000 means
met; the global route's figures are the worst and the total setup slack in
ns after that stage's repair; the last column is the router's count of
tracks asked for over 115% of what detailed routing can fill, after the
repair.

====  ===========  =================  ======  ===========  ===============  ==============
seed  levels       latency (builder)  kind    tree (flow)  global route     tracks over
                                                           (flow)           115% (router)
====  ===========  =================  ======  ===========  ===============  ==============
1     19 to 22     7.30 to 8.05 ns    deep    -0.402 ns    not run
2     22 to 28     7.68 to 8.13 ns    deep    -0.319 ns    not run
3     10 to 13     4.25 to 4.92 ns    joined  0.000        -1.195, -143.3   6,821
4     21 to 26     7.55 to 8.28 ns    deep    -0.073 ns    not run
5     11 to 15     4.49 to 5.11 ns    joined  0.000        -0.922, -117.8   8,779
6     11 to 16     4.71 to 5.42 ns    joined  0.000        -1.170, -174.0   7,052
7     10 to 16     4.52 to 5.23 ns    joined  0.000        -1.330, -311.7   7,674
8     10 to 15     4.63 to 5.34 ns    joined  0.000        -0.806, -101.4   7,151
9     12 to 15     4.98 to 5.64 ns    joined  0.000        -1.024, -127.2   5,845
10    10 to 13     4.43 to 5.16 ns    joined  0.000        -1.243, -201.9   9,671
11    10 to 15     4.84 to 5.55 ns    joined  -0.326 ns    -1.655, -641.1   5,214
====  ===========  =================  ======  ===========  ===============  ==============

Run 23, the frozen netlist with seed 1, read -0.480 ns (-12.5 ns in all)
after global routing with 3,089 tracks over 115%. Its seeds 3, 5 and 7
were drawn the same way (``/var/cache/btag-old``):

====  ===========  =================  ======  ===========  ===============  ==============
seed  levels       latency (builder)  kind    tree (flow)  global route     tracks over
                                                           (flow)           115% (router)
====  ===========  =================  ======  ===========  ===============  ==============
1     10 to 15     4.67 to 5.40 ns    joined  0.000        -0.480, -12.5    3,089
3     11 to 14     4.75 to 5.49 ns    joined  0.000        -1.288, -271.1   13,222
5     11 to 15     4.87 to 5.63 ns    joined  0.000        -0.627, -18.9    812
7     11 to 16     4.93 to 5.69 ns    joined  0.000        overflow         17,433
====  ===========  =================  ======  ===========  ===============  ==============

After detailed routing (router's figures, eight threads), seed 3 of the
new netlist read -1.077 ns and its repair rounds reached -0.555 ns with
271 pins still over a limit (the stage's timer at its end: -0.484 ns,
-78.0 ns in all); seed 5 read -0.902 ns and reached -0.698 ns (-106.2 ns
in all, no pin over a limit). Neither had a routing violation. Both were stopped before the
repair stage. Seed 5's failing endpoints after routing, grouped by start
and end (the 400 worst, flow): the ring head to the entries' window ends
(74), the entries' complete bits to the live bits (48), the lane times to
the window ends and votes (52), an entry's own time to its window end
(21), the candidate buffer's read data to the matcher (24), the order
unit's bound nodes (34), the tail to the votes (13), and the new limit
register to the entries' age and complete bits (10). Seed 7 of the frozen netlist failed
global routing with overflow: 3,556 nets had to cross the edge of an area
from (1,456, 883) to (2,394, 1,166) um, across which the router counts
3,312 tracks. The slack after global routing spreads
from -0.48 to -1.66 ns over the draws of both netlists, and the clusterer's
crowding (the tracks over 115%) follows the draw. Run 23 is one of the
better draws of its netlist, and eleven draws of the new netlist gave none
as good; the 0.3 ns that the ECO needs lies well inside this spread.

The clock's part of the ECO's misses
------------------------------------

The sign-off command's slow-corner report on ECO23 (the ECO's
``--only slack,electrical,clocks,frozen`` run) gives each failing path's
clock arrivals and the clock reconvergence credit, and its register table
gives each register's clock latency. On the worst path
(``u_order.wait_time_o[0]`` to ``u_cluster.g_entry[33].complete_q``,
-0.293 ns) the launch clock arrives at 5.901 ns with the late derate and
the capture clock at 5.313 ns with the early derate, while the two
registers' latencies differ by 27 ps (5.620 and 5.593 ns). The two clock
paths share only the root buffer, so the reconvergence credit is
0.075 ns, and the clock costs the path 0.51 ns: almost all of it is the
5% derate on 5.6 ns of clock path that the two registers do not share.
The path from ``u_cluster.window[0]`` to ``u_cluster.g_entry[13].voted_q``
(-0.150 ns) loses 0.21 ns the same way, with 0.32 ns of credit.

Over all of ECO23's endpoints, the core_clk latency runs from 5.34 to
5.97 ns (mean 5.64 ns). 62 endpoints miss setup, 11 by more than 0.10 ns
and 3 by more than 0.16 ns, all three on the waiting time's path. The
specification's latency of at most 4.0 ns would take about 0.16 ns off the
derate of a path whose registers share little of the tree (10% of 1.6 ns);
by that estimate, not a run, ECO23 would then miss only on the waiting
time's path, which the register above removes. The tree's latency is
therefore the larger cause of the missing ECO margin, and the waiting
time's wire the smaller one.

Where the latency goes: the launch clock of the worst path passes twelve
stages. The first five drive 75 to 170 fF each at 0.45 to 0.72 ns a
stage; four of the later ones drive only 4 to 28 fF at 0.23 to 0.34 ns
each, most likely delay that balances this branch against the longest
ones; the last drives 14 registers. On the capture side the entry's clock
gate copy (an sdlclkp_1) and the clock buffer after it add 0.67 ns. After
run 23's tree stage, 1,627 of the 2,374 gates and copies were sdlclkp_1 or
sdlclkp_2 (synthesis gave sdlclkp_4 only), and 233 gated nets had a clock
buffer at their root.

Three tree probes on run 23's placement (tree and its report only, two
threads each, ``/var/cache/btag-tp``) asked whether the builder gives a
shorter tree on other terms:

=====  ==============================================  ===========  =================  =======
probe  change to the tree stage                        levels       latency (builder)  skew
=====  ==============================================  ===========  =================  =======
run    none (run 23)                                   10 to 15     4.67 to 5.40 ns    731 ps
a      clock paths aimed at 0.25 ns in place of 0.4    25 to 29     7.50 to 7.87 ns    368 ps
b      non-default rules on every level of the tree    10 to 15     4.67 to 5.40 ns    731 ps
c      clock paths aimed at 0.2 ns                     25 to 27     7.71 to 7.98 ns    266 ps
=====  ==============================================  ===========  =================  =======

Two more probes changed the gate copies: d made a copy for every group of
up to 10 registers within 40 um (2,895 copies in place of 2,045), and f
kept the builder from sizing gates and copies below sdlclkp_4:

=====  ==============================================  ===========  =================  =======
probe  change to the tree stage                        levels       latency (builder)  skew
=====  ==============================================  ===========  =================  =======
d      copies of up to 10 registers within 40 um       10 to 15     4.52 to 5.17 ns    649 ps
f      no sdlclkp_1 or sdlclkp_2 in the tree stage     11 to 15     4.86 to 5.68 ns    813 ps
=====  ==============================================  ===========  =================  =======

Trial D24 ran probe d's copies through the tree stage and global routing
of run 23's placement (six threads, ``/var/cache/btag-d``, a variant not
kept). Setup was met after the tree, but global routing read -0.941 ns
(-67.0 ns in all), with 4,274 tracks over 115% against run 23's 3,089 and
-0.480 ns; its repair there was taken back as worse than its start. On
the same placement, a tree 0.2 ns shorter thus ended 0.46 ns worse after
global routing, on the clusterer's lane times to an entry's vote.

Sharper edges on the way turned the builder to its deep kind (probe c with
the joining line in its report all the same): the skew fell under the
specification's 0.5 ns, but the latency rose by 2.5 ns, which by the
derate costs far paths about 0.25 ns more. The non-default rules left the
tree as it was to the last digit. A tree with both the planned latency and
the planned skew has not come from the builder's options.

What was not run
----------------

- No draw of the new netlist was routed to GDS or signed off, and the
  ECO was not run on any of them.
- Tree options beyond those of the clock gate record were not tried on
  these draws; probes a to c and f were not carried past the tree, and D24
  not past global routing.
- The 0.16 ns figure above is an estimate from the derate and the
  latencies, not a timed tree.
