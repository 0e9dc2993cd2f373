Run r21 (release attempt)
=========================

Run r21 is ``make signoff THREADS=8`` in a fresh clone of commit 0f0b82e with an empty build
folder, to be followed by ``signoff run signoff/timer_slice.toml --release``. It stopped in the
ECO stage, so neither sign-off nor the release run ran, and release 1.0 was not made.

Synthesis, floorplan, power grid, global placement and placement gave databases byte for byte
those of r20 (equal MD5 sums). The tree stage's database differed from r20's (and r19's, which
equal each other), although its inputs' hashes, its summary report and its log, leaving out
timing and memory lines, are the same; the cause was not found in this session. From there the
global and detailed routes differed, and the ECO added 68 cells and resized 12 (r20: 40 and 4).

The ECO's router stopped on a pin without access point (DRT-1231) on
``u_occupancy/row_group[12].group_taken[45]``, scan input pin. The rewritten handler of 94fc03b
removed the wires of the 5 nets at that cell and routed again: 656, 279, 268, then 263 violations
to its last pass (126 shorts, 96 end-of-line keep-outs, 18 metal spacing, 15 end-of-line spacing,
6 cut spacing, 2 cut shorts, on M2 to M6), most on a few handle-table nets (``u_table/net4246``
in 37 of them). The stage saved its database and stopped with ``eco: 263 detailed route
violations remain``, as it is written to (30e20ac). The clock nets' rule was not among the
causes: none of the violations is between a clock net and a rail.

What is left: the tree stage's run-to-run difference at a fixed thread count, and an ECO route
that converges after a DRT-1231 stop (the handler's second step, the wires of cells within a
micron, was not reached, since the first rerun ended without a stop but with violations).
