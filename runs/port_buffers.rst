Port buffers
============

The first whole sign-off found 34 AHB and reset ports that reach logic
without a buffer (``runs/signoff_first.rst``). The placement script left
every port to drive its logic directly, on the reasoning that the block
around it supplies the drivers. The specification's ports are driven by a
buf_4 and load 10 fF, and sign-off asks for a buffer at each port that
switches.

From run 6 on, the placement buffers every input and output port after
global placement and before the design repair. The buffers start at their
pins and the repair sizes them with the rest of the design. Run 9 got 353
input and 108 output buffers, inserted as buf_1 for the repair to resize
(the placement's log lines are in ``tools/logs/outline_runs.txt``).

After legalization the buffers of run 9 lie a median 26 um from their pins,
and 90% lie within 135 um. Thirty lie more than 200 um away: 27 hit bits
and one track bit, up to 250 um into the band, and ``scan_in[0]``, whose
buffer sits 1,478 um from its pin beside the first flip-flop of its chain.
The scan pins are placed at the chain ends after the first placement, and
the timed placement then moves the flip-flops.

We counted, in the placed DEF, the port nets whose only other connection is
one buffer:

===========================  ==================  ==================
port nets                    run 5 (placed)      run 9 (placed)
===========================  ==================  ==================
all signal ports             507                 508
driving or driven by one     42                  470
buffer
reaching logic directly      429                 2 (the clock ports)
with no connection           0                   36 (unread inputs)
===========================  ==================  ==================

The clock ports get their buffer from the clock tree. The unread inputs
(``ahb_htrans[0]`` and ``trk_data[63:29]``) are listed as such in the
sign-off configuration. Sign-off's electrical check has not run on a layout
with the buffers, because none of runs 6 to 12 was routed, so the pending
row stays until it has.
