Memory of the sign-off command
==============================

``make -j3 signoff`` on a clean checkout of b002e95, run on a machine of 8
cores and 23.5 GiB without swap, ended with neither level signed off: the
kernel killed the sign-off command for lack of memory on both levels. On
the frozen level it held 8.5 GiB beside three of the project's clock checks
(3.4 to 3.8 GiB each) and the ECO. On the ECO level, alone, it held
18.2 GiB beside 5 GiB of its own tools. Run again alone, the frozen level's
command was killed after 19 minutes at ``-j 4`` (14.9 GiB beside its timer
and four compiles of 1.1 to 1.5 GiB) and during DRC after 2 h 59 min at
``-j 2`` (16.1 GiB beside DRC's 6 to 8 GiB). ``make`` printed ``7 passed,
2 failed``.

The design is one flat level of 160,826 synthesized cells and, as laid out
in run 35, 606,397 placed instances (346,365 of them fill, decap and tap
cells) on 262,213 nets. The requirements give 150,000 synthesized cells at
130 nm as the size at which the command fits.

The fault here
--------------

We ran the sign-off command on run 35's layout (W = 32) alone, with eight
jobs, in a memory control group limited to 23.5 GiB (25,232,932,864 bytes),
and read the group's use and its largest processes every 10 s::

    signoff run signoff/btag.toml -D build=build -j 8 --out ...

It started at 03:11:00 and was killed by the kernel at 03:21:13, after
10.2 minutes (exit 137), once design, size, bench, structure, coverage,
equivalence, antenna and placement had passed:

========  ===============  =================================================
time      group, resident  largest processes
========  ===============  =================================================
0.2 min   3.8 GiB          two synthesis runs 1.2 GiB each, timer 0.6 GiB
2.2 min   10.6 GiB         command 5.1 GiB, synthesis 2.7 GiB
4.2 min   10.7 GiB         command 8.0 GiB, two timers 1.1 GiB each
6.2 min   16.4 GiB         command 11.7 GiB, timers 1.3 GiB each, compiles
8.2 min   21.6 GiB         command 13.5 GiB, timers 3.2 and 1.6 GiB,
                           simulator builds 1.5 and 1.4 GiB
10.2 min  23.4 GiB         command 15.0 GiB just before the kill, timer
                           4.1 GiB, simulator builds 1.8 and 1.6 GiB
========  ===============  =================================================

Checks alone
------------

Single groups of checks on the same layout, with ``--only``, without a
limit, give the peak of the command's whole process tree:

=============================  ====  ==================  ==================
checks                         jobs  command's process   whole tree
=============================  ====  ==================  ==================
placement                      2                         2.4 GiB
structure                      2                         2.2 GiB
structure, placement, antenna  2     1.8 GiB             4.0 GiB
bench, coverage, equivalence   4     1.6 GiB             4.0 GiB
mutants                        2     1.1 GiB             1.5 GiB
routing (stopped after 12 of   2     6.8 GiB             17.7 GiB
its tiles, 33 min)
=============================  ====  ==================  ==================

The routing check runs one process of the open layout tool for each tile,
and each of them loads the whole layout: 9.4 GiB apiece here, two side by
side at two jobs.
No single group took the command's own process over 7 GiB, while in a
whole run it reached 15 GiB within ten minutes at eight jobs and within 21
minutes at two (below), so in a whole run the command keeps what its
checks load. We take both to grow with the size of the layout (its
instances, nets and wires); that was not measured on a second layout.

Mends so far
------------

- ``make signoff`` runs its steps one after another (4f6d879). Before, the
  frozen level's sign-off ran beside the project's checks and the ECO,
  each a sub-make that took a job of its own beyond the ``-j`` count.
- ``make signoff`` gives the command ``SIGNOFF_JOBS`` jobs, two by
  default, since every job runs tools of its own beside it (the timer
  processes of the routing check above).

Neither is enough at this size. With two jobs, alone in the same
23.5 GiB group, the command on run 35's layout started at 04:27:38 and was
killed by the kernel at 05:01:40, after 34 minutes, once design, size,
structure, antenna and equivalence had passed:

========  ===============  =================================================
time      group, resident  largest processes
========  ===============  =================================================
3 min     7.9 GiB          command 5.8 GiB, simulator build 1.3 GiB
6 min     14.8 GiB         command 11.2 GiB, synthesis 2.4 GiB
18 min    19.5 GiB         command 14.2 GiB, two compiles 2.9 and 2.5 GiB
24 min    15.9 GiB         command 15.8 GiB
27 min    20.5 GiB         command 15.8 GiB, layout extraction 4.7 GiB
34 min    23.3 GiB         command 16.6 GiB just before the kill, layout
                           extraction 5.7 GiB, timer 1.1 GiB
========  ===============  =================================================

With two jobs the command's own process grows as it did with eight, to
about 16 GiB, and only the tools beside it are fewer. A run that fits in
24 GB therefore needs the command's own share and that of the layout
extraction and DRC, all of which follow the size of the layout, to come
down by about a fifth (an estimate from the two runs, with DRC's 6 to 8 GiB
still to come after the kill).

The sizing parameter
--------------------

The requirements let ``W`` go below its range when the level is over
150,000 cells. ``W`` = 16 gives 148,626 cells, about 7.6% fewer, most of
them in the matcher, and its layouts have not routed in this outline
(``runs/w16_layout.rst``). At that size the command's share that grows
with the layout would shrink by a like amount, about 1.2 GiB of its 16 GiB,
which is not the fifth that the runs above call for. Fill, decap and tap
cells are 57% of the placed instances of run 35, because the outline is
41% over the die-area goal, but they weigh less than that share: read into
the open layout tool, run 35's final DEF takes 0.75 GB of memory, and
0.57 GB with its fill and decap cells taken out. How much of the command's
own 16 GiB they account for was not measured. A smaller outline was not
measured with a sign-off run.

At W = 16
---------

We ran the command the same way, alone, with two jobs, in a group limited
to 23.5 GiB, on run 36's layout at ``W`` = 16 (148,626 synthesized cells,
the flow of 06361aa), routed with no violation but before the repair
stage, with fill from the finishing stage::

    signoff run signoff/btag.toml -D build=build -j 2 --out ...

It started at 15:07 and was killed by the kernel at 18:23, after 3 h 16
min (exit 137, one kill in the group), once lock, design, size, structure,
grid, crossings, equivalence, placement, DRC, antenna and bench had passed.
It was killed during LVS, with the routing, timing and electrical checks
and others still to run. The group's resident memory was read from its
statistics every 10 s from the 46th minute on, and its largest processes
throughout:

========  ===============  =================================================
time      group, resident  largest processes
========  ===============  =================================================
13 min    (not read)       command 12.2 GiB, timer 1.0 GiB
46 min    15.7 GiB         command 15.1 GiB, DRC 0.8 GiB
61 min    18.4 GiB         command 15.1 GiB, DRC 3.5 GiB
2 h 14    22.8 GiB         command 15.1 GiB, DRC 7.9 GiB
2 h 53    20.4 GiB         command 15.0 GiB, LVS extraction 5.4 GiB
3 h 16    23.4 GiB         command 15.2 GiB just before the kill, LVS
                           extraction 6.9 GiB, timer 1.4 GiB
========  ===============  =================================================

The command's own process peaked at 15.3 GiB at ``W`` = 16, against 16.1
to 16.6 GiB at ``W`` = 32, and DRC, during which the run at ``W`` = 32 was
killed, passed beside it (up to 7.9 GiB). The checks of the layout that
follow, LVS extraction at 6.9 GiB and the routing check's tile processes
(9.4 GiB each at ``W`` = 32), still do not fit beside a command of 15 GiB
in 23.5 GiB. The sizing parameter alone does not bring the run within
such a machine: the command's share follows the layout (its outline, fill
and wires) more than the synthesized cells.

Not done
--------

- No whole sign-off run was seen to end within 23.5 GiB, at ``W`` = 32 or
  at ``W`` = 16.
- The memory of the ECO level's run was not measured here.
- The README gives the memory that ``make signoff`` needs as more than
  24 GB, from three runs that did not end; the peak of a whole run was not
  measured at either width.
