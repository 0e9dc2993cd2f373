Placement of the deeper table write queue
=========================================

The workload run read 0.9989 operations a cycle on the RTL of 02bdff9, against the goal of 1.0.
A trace of the workload's 12,000-cycle window, bound into a scratch copy of the bench, put every
lost cycle at the handle table's issue decision:

========================================================================== ======
cause                                                                      cycles
========================================================================== ======
credit stall on one macro while a refill brings several of its records     7
ingress op waiting in S1 and S2 behind a compare-and-clear of its word     6
========================================================================== ======

Commit e13e858 gives each macro's write queue seven words (six for ingress, five and four
before), registers the credits, and lets an ingress op read its word behind a compare-and-clear,
taking the match by the existing patch in H1 or H2. The workload then reads 1.0000. A stress
bench of the table alone then showed that the forced compare-and-clear of the frozen RTL waited
for its word to be free, so ingress ops on one word, one every four cycles, held it back without
bound (review row T7). Commit fa966e5 forces after 5 cycles without that wait, keeps ingress off
the macro until the forced request issues, and drains the forced word first. The workload stays
at 1.0000 and the wait is at most 12 cycles.

Both were placed at four threads in a build folder of their own, beside the release run r15,
with the flow of 9d29e76. The handle table grows from 14,082 to 18,594 cells in synthesis.

====================== ================ ================ ================
figure                 r15 (02bdff9)    x2 (e13e858)     x3 (fa966e5)
====================== ================ ================ ================
placed setup WNS       +3.2 ps          -11.2 ps         -52.3 ps
placed setup TNS       0.0              -0.06 ns         -12.7 ns
violating endpoints    0                11               650 after repair
cells after placement  69,187           74,092           73,208
utilization            49.1%            50.9%            50.8%
SLVT share             13.9%            14.1%            16.3%
====================== ================ ================ ================

Placement of x3 had 1,099 violating endpoints before its setup repair (r15: 1,038), and the
repair stopped short of them:

::

   final | 1 | 753 | 53 | 29 | 51 | +0.1% | -44.571 | -4617.8 | -7035.5 | 650 | u_ingress/head_old\[1\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Its worst path is the occupancy loop, from ``u_ingress/oc_alloc_slot[3]`` through eleven cells
of the occupancy array and 17 of ingress back to ``u_ingress/head_old[1]``. Of the 200 worst
endpoints in the report, 183 are in the occupancy array and 17 in ingress, and none is in the
table, so the loss looks like an effect of where the larger table pushed the ingress and
occupancy cells rather than of the new logic. That reading was not tested further. The
clock-tree stage of x3 was stopped at its start to leave the memory to r15's ECO routing, so whether
the later repairs recover the loop was not seen.

Run x4 places the table of commit 56001e0, which keeps only the T7 fix on the five-entry queue of
02bdff9, at six threads with the flow of f0191d5. The handle table has 14,411 cells in synthesis.

::

   place: setup WNS at SS (func): 2.2 ps, TNS 0.0 ps
          cells: 69696, taps and end caps: 6583, utilization 49.3%, SLVT 13.8%

Its worst endpoint is a stager register fed from ``rst_n``, and none of the 400 listed endpoints
is in the handle table. The workload reads 0.9989 on this RTL. Runs r16 and r17 show how the
seven-entry queue fared after the tree and at global route.
