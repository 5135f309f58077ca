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
