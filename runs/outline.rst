Outline and column order
========================

The first estimate of the plan, 3,000 x 1,880 um, placed and routed cleanly
(runs 1 and 2) but left the cells at 43.9% of the free core, against the
specification's 55%. The buffer memory columns set the height: four 397.5 um
macros with their end and shared channels need about 1,820 um.

Column order
------------

At the first placement the candidate and log column was tried on both sides
of the matcher strip. Congestion at the channel mouths was alike (peaks of
121 to 127%), but timing was not:

=================  ===================  ===================
order              WNS / TNS, seed 1    WNS / TNS, seed 2
=================  ===================  ===================
TB column west     -0.918 / -16.3 ns    -2.215 / -43.3 ns
CB/SL column west  0.000 / 0            0.000 / 0
=================  ===================  ===================

With the track buffer west, the matcher's output registers were fed from
700 um away. The candidate and log column stays west.

Shrinking the outline
---------------------

We cut the shared channels from 60 to 50 um and tried three widths at a
height of 1,836 um. Run 3 (2,870 um) reached 50.5% but missed setup after
routing on one path in the matcher's minimum tree::

    Startpoint: u_match.stage3_pair[1][41]
    Endpoint:   u_match.stage4_pair[11]
        load_slew96781/X (buf_4)   cap 0.339 pF  slew 1.448 ns  delay 1.252 ns
                                   -0.484   slack (VIOLATED)

The matcher strip had narrowed from 427 to 298 um, and the path's last net
crossed it. Run 4 (3,000 um) failed global routing: 5% of the die asked for
more tracks than detailed routing can fill, up to 213% at the CAL1 and CB
corner. Run 5 (2,930 um, a 358 um matcher strip) routed with no violation
and met setup by 0.078 ns, at 48.1% utilization.

==========  ===========  ==================  ===================
width (um)  utilization  setup after route   result
==========  ===========  ==================  ===================
3000 (*)    43.9%        +0.062 ns           clean, sparse
2870        50.5%        -0.484 ns           matcher path misses
3000        n/a          n/a                 global route congested
2930        48.1%        +0.078 ns           kept
==========  ===========  ==================  ===================

(*) at 1,880 um height with 60 um channels.

We kept 2,930 x 1,836 um (1.60:1). The 55% utilization stays open, with its
figure, in the pending list. Reaching it needs either a different memory
arrangement or a shorter matcher path; neither was tried.

Channels from pins and a shorter die
------------------------------------

The locked die-area goal (5.065 mm2) and the specification's 55% describe
the same outline, about 2,847 x 1,779 um at 1.6:1. The buffer columns of
runs 3 to 5 need 1,823 um, so we first worked out what each channel must
carry (``doc/plan.rst``, Floorplan). With 3.09 horizontal tracks per um and
three rows of capture registers where a read port faces a channel, the
four channels of a column and its two ends need 135.6 um, against the
183.4 um that the macros leave at 1,779 um.

Run 6 kept the arrangement of run 5 at the goal outline, with channels from
pins. Utilization at placement was 55.5%, but global routing stopped with
congestion. It found 9% of the die over 115% of its tracks, up to 175% at
(1518, 386), and 1,277 nets to cross the strip from x = 1,525 to 2,415 um
(the candidate and log column and the matcher strip) over 948 tracks. The
router's own lines are in ``tools/logs/outline_runs.txt``.

The congestion lay in every channel of the track column and at the mouths
of the candidate and log column. The matcher strip had shrunk from 388 to
305 um, and the placer had put 40,000 um2 of cells into the candidate strip
east of the track column (9,000 um2 in run 9). Their nets crossed the track
column through its channels, which also carry the memories' own pins.

Run 7 tried a different arrangement at the same outline: both columns at
the east edge, so that the matcher lies against the band and the two share
one region. It was worse (16% of the die over, up to 338% at the candidate
and log column), because 1,613 nets had to cross that column to reach the
track column and the cells that the placer put beside it.

Run 8 returned to the order of run 5 and widened the die to 2,930 um,
which gives the matcher strip 398 um again, at the height of 1,779 um.
Global routing then finished with no overflow, with 6 to 7% of the die
over 115% of its tracks and up to 168%, as in run 5, at 51.7%
utilization.
Setup missed by 1.45 ns at global route on the register block's table
reads, which reach every calibration memory::

    Startpoint: u_ahb.req_addr[5]$_DFFE_PP_
    Endpoint:   u_regs.ack_rdata[8]$_DFFE_PP_
                                    -1.448   slack (VIOLATED)

The bus pins had been moved under the matcher strip, which pulled the
register block east. In run 9 they start at the east end of CAL3 and span
the log column as well as the matcher strip. The table reads then missed by 0.58 ns, and the worst path
was in the status writer, whose write pointer lay west of the log column
and whose queue east of it, with 0.9 ns of clock skew against it::

    Startpoint: u_status.write_pointer[1]$_DFFE_PP0P_
    Endpoint:   u_status.queue[2][28]$_DFFE_PP_
                                    -1.407   slack (VIOLATED)

Run 10 turned the log column over (MX first), so that both log write ports
share one channel beside the status writer and the log's bus-side read
port faces the south edge. The status path was no longer the worst, but
setup at global route was -2.38 ns on a calibration path in the band, where
a repair inverter drove a long net::

    rebuffer38211/Y (inv_2)   cap 0.478 pF  slew 3.413 ns  delay 2.208 ns
                                    -2.384   slack (VIOLATED)

Like the buffer of run 3, this is a fault of the repair and not of the
outline. Across runs 8 to 10 the worst path at global route moved between
units with each placement (register block, status writer, calibration).
The worst paths of runs 9 and 10 had 0.9 and 0.5 ns of clock skew against
them.

Run 11 went back to the goal outline with the candidate strip cut to a
tap row (24 um), which gives the matcher strip 341 um. Utilization at
placement was 55.3%, within the floorplan check's 0.4 points, and only
4,000 um2 of cells lay east of the track column. Global routing still
stopped with congestion: 7% of the die over 115%, up to 160% at
(1518, 400), with 442 gcell edges short of tracks, and 916 nets to leave
the band and its CAL rows over 731 tracks.

The band had taken the cells that the matcher strip lost (806,000 um2
against 772,000 in run 10), and the overflow moved to the 50 um gaps beside
the south calibration memories, which carry the read data of their port 1
into the band, and to the log column's write channel.

Run 12 kept the narrow candidate strip and widened the die to 2,904 um,
which gives the matcher strip its 398 um again, at about 52.9% utilization
(from run 9's cell area, since the placed design of run 12 was not kept).
Global routing overflowed in the same gaps, now more strongly: 7% of the
die over 115%, up to 204% at (787, 428), and 544 nets to leave the south
CAL row, from x = 0 to 1,456 um, over 345 tracks.

The gaps west of CAL2 and between CAL2 and CAL3 carry the port 0 control
pins of those memories and the captured port 1 data on its way from the
south edge channel into the band. Between 51.8% and 52.9% the band crosses
from routable to congested there, so run 9 is kept.

=====  ===============  ===========  ======================  =================
run    outline (um)     utilization  global route            setup at GR (ns)
=====  ===============  ===========  ======================  =================
5      2930 x 1836      48.1%        no overflow             -0.553
6      2847 x 1779      55.5%        9% over, up to 175%     n/a
7      2847 x 1779      55.6%        16% over, up to 338%    n/a
8      2930 x 1779      51.7%        no overflow             -1.448
9      2930 x 1779      51.8%        no overflow             -1.407
10     2930 x 1779      51.6%        no overflow             -2.384
11     2847 x 1779      55.3%        7% over, up to 160%     n/a
12     2904 x 1779      52.9% (*)    7% over, up to 204%     n/a
=====  ===============  ===========  ======================  =================

(*) estimated from run 9's cell area.

Runs 6 to 12 ran on four threads with port buffers, so their slack is not
directly comparable with run 5's. None of them was routed in detail, since
setup was more than a nanosecond short at global route.

Arrangements left on paper
~~~~~~~~~~~~~~~~~~~~~~~~~~

East of the 1,519 um CAL block, 1,322 um of width remain at the goal
outline. We checked the other arrangements by their sizes before running
them:

- Three shorter columns of the candidate and track memories, with the log
  memories along the south edge, need 3 x 480 + 3 x 50 = 1,590 um of width
  before the matcher.
- Buffer memories in the CAL rows fit two to a row (2,526 um with gaps),
  which leaves 315 um at the east edge and four memories with no place
  outside the band.
- Any other placement of eight buffer memories in 1,322 um puts four of
  them on one vertical line, which is the column height again, or splits
  the band between the CAL rows.
