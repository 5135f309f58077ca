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
ECO   41bdf6b       2930 x 1836      ECO on run 5    -0.205     -2.174     +0.028    0      n/a           4,048,471
====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================

(*) The flow scripts of 3b5d95c before its outline change, on the RTL of
fa4ae2a. Run 1 used ideal clocks and estimated wires; hold was not yet repaired. In
runs 3 and 5 the flow prints hold as its worst negative slack, so 0.000 means
no endpoint misses. The ECO row is timed with the kit release's 12% higher
met1 to met4 capacitance, on parasitics from OpenRCX; its WNS is a recovery
path.

- ``outline.rst``: runs 1 to 5, the outline and the column order.
- ``w_sizing.rst``: the choice of W from trial synthesis.
- ``eco.rst``: the kit-update ECO on run 5.
