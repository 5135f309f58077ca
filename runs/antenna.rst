Antenna ratios
==============

The sign-off antenna check found six nets over the ratio on run 5, where the
router's own check after detailed routing had found none::

    Net: _001578_
      Pin:   g_cal[3].u_cal.u_macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio: 3167.20
          Required ratio: 3130.28 (Side area) (VIOLATED)

    Net hit_data[85], at hold98890/A on met3
          Partial area ratio: 3061.40
          Required ratio: 2773.88 (Side area) (VIOLATED)

Cause
-----

Both checks use the same antenna rules and the memories' run-time LEFs with
0.06 um2 of gate area on every input. The cell views differ. The flow read
the kit's cell LEF, and sign-off reads the platform's merged LEF. They agree
on every antenna value but one: the kit's
LEF gives the diode's pin an ANTENNAGATEAREA of 0.4347 um2 as well as its
diffusion area, and the platform's gives it none.

The router's check therefore counted every diode that it inserted as extra
gate area, which lowered the ratio of the net that it was meant to protect.
The required ratios above confirm it: 2,773.88 is the side-area rule at a
diffusion area of 0.4347 um2, exactly one diode on an input port net. The
30% margin at global routing did not help, because the repair stopped as
soon as the diode's false gate area brought the ratio under it.

Fix
---

- The layout reads a run-time copy of the kit's cell LEF in which the diode
  has no gate area, so that every check and repair of the flow sees the same
  gate areas as sign-off.
- We first read the platform's views themselves, as sign-off does. They
  split the set and reset pins of sdfstp and sdfrtp into li1 and met1
  ports, and the router joined the two in loops, which the wiring check
  rejected (``Loop net16 li1 (1473.425, 17.51)``). The copy keeps the kit's
  pin shapes.
- The global-route repair keeps its 30% margin.
- After the routed-timing repair, the route stage checks antennas on the
  detailed wires and repairs them with a 10% margin, routing again after
  each round, for at most three rounds. It fails if a net is left.

Result
------

==========================================  ========  ========
check                                       run 5     run 13
==========================================  ========  ========
router's check after detailed routing       0 nets    0 nets
sign-off antenna check                      6 nets    0 nets
==========================================  ========  ========

On run 13 the global-route repair (511 violations found there, with 91
repeaters and 79 load gates in place of many diodes) left nothing for the
routed check, so the detailed-route repair ran no round. Its loop is
therefore not yet seen to repair anything on this layout. The repeaters put
in at global routing cost up to 0.5 ns of setup in the estimate there,
which the routed-timing repair recovered.
