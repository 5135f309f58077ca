Runs
====

Each layout run started from the synthesized netlist of W = 32 (89,072 cells,
0.925 mm2 of standard cells) and ran the flow's stages with eight threads.
Setup slack is at the slow corner (ss, 1.60 V, 100 C) and hold at the fast
corner (ff, 1.95 V, -40 C), both as the flow's own timer reports them with
5% derates and the specification's uncertainty. Area is the placed area of
cells and memories. A record of each run that decided something follows the
table.

====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================
run   commit        outline (um)     stage reached   WNS (ns)   TNS (ns)   hold      DRC    overflow      area (um2)
====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================
1     (*)           3000 x 1880      placement       0.000      0.000      n/a       n/a    0             3,854,457
2     (*)           3000 x 1880      final           +0.062     0.000      +0.090    0      0             4,052,515
3     3b5d95c       2870 x 1836      final           -0.484     -0.485     0.000     0      0             4,059,901
4     3b5d95c       3000 x 1836      global route    -0.870     n/a        n/a       n/a    congested     n/a
5     2d5aec7       2930 x 1836      final           +0.078     0.000      0.000     0      0             4,051,426
6     3297540       2930 x 1836      placement       -1.649     -154.178   n/a       n/a    172,441 (**)  4,411,383
====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================

(**) Run 6 placed the netlist of the full-rate order unit (136,738 cells)
with three threads; its overflow is that of a trial global route in the
placement report, in tracks.

(*) The flow scripts of 3b5d95c before its outline change, on the RTL of
fa4ae2a. Run 1 used ideal clocks and estimated wires; hold was not yet repaired. In
runs 3 and 5 the flow prints hold as its worst negative slack, so 0.000 means
no endpoint misses.

- ``outline.rst``: runs 1 to 5, the outline and the column order.
- ``w_sizing.rst``: the choice of W from trial synthesis.
- ``order_unit.rst``: run 6, the order unit at full rate (136,738 cells).
