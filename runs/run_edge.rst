Tracks at the fall of run
=========================

These are simulator runs on the RTL, not layout runs.

The track input takes run as it was sampled with the track (``active`` in
``btag_trk_in``), so a track sampled in the cycle in which the ``CTRL``
write takes effect is accepted while ``run`` is set, as the interface's
Collisions table gives for hits. When that track is earlier than the last
accepted track, the specification's input contract table makes it a drop
and ``TRACK_DROP_COUNT`` + 1. Up to bb6114f the register of the drop pulse
cleared whenever ``run`` was low, and it read ``run`` one cycle after the
pin register had. That one drop was never counted, so ``TRACK_DROP_COUNT``
read one short. f703b38 removed the clear. The case below is a testbench
of its own, because the locked bench is not changed.

The case
--------

``tb/run_edge_tb.sv`` (``make run_edge``) runs four draws after one reset
of both clocks, with no hits. Each draw clears ``TRACK_DROP_COUNT``, writes
``LINK_TIMEOUT`` and sets ``run`` with ``run`` low. It then sends 60
tracks, one a cycle, track k with time 0x4000 - k, so every track after the
first is earlier than the one accepted before it. ``CTRL`` is written 0
over the bus while they arrive, starting about 10 to 20 cycles after the
first track. The bench cannot know the core cycle in which the write takes
effect, and it does not need to. After ``LINK_TIMEOUT`` + 100 more cycles
it reads the log and the count.

The log must hold exactly one link-locked and one link-lost record of the
track stream (mask 0x100) and nothing else, and ``LOG_COUNT`` and
``LINK_STATUS`` must read 0 afterwards. The lock record carries the cycle
count of the first track sampled with ``run`` set and the loss record that
of the last one plus ``LINK_TIMEOUT`` (Status log), so

  N = S_loss - LINK_TIMEOUT - S_lock + 1

tracks were sampled with ``run`` set, and ``TRACK_DROP_COUNT`` must be
N - 1. N must also lie between 5 and 40, so that a wrong stamp cannot pass
by accident. ``LINK_TIMEOUT`` and the delay of the write come from a fixed
list (40, 53, 67 and 80 cycles, 10, 13, 17 and 20 cycles), and two runs of
the case gave identical logs.

Runs
----

The case as committed with this record was run on main's RTL (f703b38) and
on a scratch copy outside the repository with ``rtl/btag_trk_in.sv`` of
bb6114f. The stamps and N are the same in both runs.

====  ============  ======  ======  ==  ===========  =======================  =======================
draw  LINK_TIMEOUT  S_lock  S_loss  N   expected     count on bb6114f         count on f703b38
====  ============  ======  ======  ==  ===========  =======================  =======================
0     40            72      129     18  17           16                       17
1     53            407     481     22  21           20                       21
2     67            754     847     27  26           25                       26
3     80            1116    1224    29  28           27                       28
====  ============  ======  ======  ==  ===========  =======================  =======================

The run on bb6114f ended with::

  draw 0: LINK_TIMEOUT 40, lock 72, loss 129, tracks sampled 18, TRACK_DROP_COUNT 16, expected 17
  ERROR at 3434.3 ns, core cycle 357: TRACK_DROP_COUNT 16, expected 17
  ...
  ERROR at 13854.3 ns, core cycle 1441: TRACK_DROP_COUNT 27, expected 28
  RUN EDGE FAIL: 4 errors

and the run on f703b38 with::

  draw 3: LINK_TIMEOUT 80, lock 1116, loss 1224, tracks sampled 29, TRACK_DROP_COUNT 28, expected 28
  RUN EDGE PASS

The simulation takes about 0.4 s (``make run_edge``, with its file list,
about 1.4 s).

We also ran the case on two mutated copies of main's RTL, and it failed on
both in all four draws (4 errors each):

- the first track of a run counted as a drop as well
  (``drop_o <= active & (earlier | ~last_valid)``): counts 18, 22, 27 and 29;
- every order drop counted twice in ``btag_regs``: counts 34, 42, 52 and 56.

What the case does not catch
----------------------------

A track input that gates with ``run`` itself instead of the sampled copy
(``active = trk_valid_q & run``) ignores the track of the write's cycle.
Stamps and count then move together (N of 17, 21, 26 and 28, counts one
less), and the case passes on it. The locked bench's log run
(``+test=log``) fails on that copy with 9 errors, in the records of a start
in traffic and of a stream locked across ``run`` low, and passes on main.

Other places read ``run`` again after the pin register has sampled it. No
case was written for them, and we did not settle whether the specification
asks for those counts:

- The track buffer's transport register takes ``valid_i & run`` and its
  full drop is ``in_valid & run & full``, so a track sampled in the last one
  or two cycles with ``run`` set is neither stored nor counted when the
  buffer is full. The buffer is cleared with ``run`` low anyway, so only
  the missing count would matter.
- The order unit forms its late and full counts several cycles after the
  pin register and clears them while ``run`` is low, so hits still in the
  calibration pipeline when ``run`` falls are neither checked nor counted in
  ``LATE_COUNT`` or ``FULL_COUNT``.

The case runs on the RTL only, not on a netlist, and was not run in
Verilator. The whole CI and the sign-off command's bench were not run for
it, since the locked bench is unchanged.
