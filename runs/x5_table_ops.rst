Handle table queue room, run x5
===============================

The workload run read 0.9989 operations a cycle on the table of 56001e0. A monitor bound into a
scratch copy of the bench, outside the repository, logged every cycle of the 12,000-cycle window
in which the table's issue held back an ingress op:

========================================================================== ======
cause                                                                      cycles
========================================================================== ======
no credit on a macro while a refill brings several records of it           7
ingress op waiting in S1 and S2 behind a compare-and-clear of its word     6
========================================================================== ======

The credit stalls did not come from a full queue. An op kept its credit from its read until its
write had drained, so four reads of one macro in a row used up ingress's four credits while the
queue itself was still empty. The same monitor on a seven-entry copy of the queue, which loses
no cycle, never saw more than three words queued on a macro. Making the queue deeper is what
commits e13e858 and fa966e5 did. It grew the table from 14,082 to 18,594 cells, and in run r17
the worst paths at global route were the occupancy loop (from ``u_ingress/oc_alloc_slot`` through
30 cells of the occupancy array and ingress to a row group's clock-gate enable) and the write
data of table macro 2. That path started at the scanner's ``hs_req_handle``, compared it with
every queued index for the forced drain and fanned the select out to the 64-bit data mux. It
then passed two hold buffers, the second driving 19.5 fF with a 377 ps slew (204 ps).

Change
------

Commit dda6c05 keeps the five-entry queue of 56001e0 and changes three things.

- No op keeps an entry between its read and its write-back. A read on a macro waits only while
  the queued words, this cycle's enqueues (write-back and S2) and a bound on the next cycle's
  (one write-back and S1) could fill the queue, and a compare-and-clear also counts its own
  enqueue two cycles on. The cycle without a read drains a word, and since one write-back comes
  a cycle the drains keep up. The reservation counters are gone, and the new assertion
  ``a_queue_bound`` checks the room in every cycle. A run of reads on one macro now goes eight
  deep before a read waits, against four before.
- Ingress no longer waits for a compare-and-clear of its word. It reads the word before the
  clear is queued and takes the match by the existing patch in H1, H2 or at H3, as in e13e858.
- The forced drain's match of the scanner's word is registered a cycle early per entry
  (``own_match``), which is exact whenever the force is on (assertion ``a_own_match``), and the
  drain's address and data come from the selected entry without the drain decision. The
  macro's write data now depends only on queue flops and a few gates.

The force after 5 cycles, the forced word's drain and ``a_scan_issue_bound`` are those of 56001e0.
From the force on no ingress op reads the macro, so it drains in every cycle with a queued word.
At most five words are queued in cycle 5, at most four write-backs come in cycles 6 to 10 and
seven drains in cycles 5 to 11, so the compare-and-clear finds room in cycle 12.

Results
-------

``signoff run signoff/timer_slice.toml --only lock,design,bench`` passed 16 of 16 items and all 12
bench runs, with ``bench_ops_per_cycle`` at 1.0:

::

   NOTE workload: 11575 commands and 425 refill inserts in 12000 cycles
   FIGURE ops_per_cycle 1.0000

``make table-stress`` passed 6 of 6 runs with a longest wait of 12 cycles, and
``make table-stress-fails`` (the copy forced after 8 cycles) failed 6 of 6 as it must, with a wait
of 15. ``make bank-latency`` gave 4 cycles for each of the 8 banks. Coverage read 98.6% of lines
and 97.0% of branches, and the four-state reset check on the RTL passed 13 of 13 outputs. The
mutant run caught 27 of 30 and 15 of 20 (56001e0: 29 of 30 and 15 of 20). Its two new survivors
are in the table, the S1 term of the room bound counted on the neighbouring macro (mutant 1) and
an inverted ``own_match`` of a write-back's entry (mutant 23). Both matter only near a full queue
or for a forced compare-and-clear whose word is queued, which the slice's bench reaches rarely if
at all (in the workload run a queue held at most three words). The table's stress bench catches
both when run on a copy with the mutation: the first fails 3 of 6 runs on
``a_queue_bound`` and a stale word, the second 6 of 6 on ``a_own_match``.

The layout of the RTL of dda6c05 ran at four threads in its own build folder with the flow of
bacba03: ``make place``, ``make cts``, and then only the global-route part of the route stage.
That part was a copy of flow/route.tcl up to its ``report_stage grt`` line, run outside the
repository, so detailed routing was not run.

::

   place: setup WNS at SS (func): 4.2 ps, TNS 0.0 ps
          cells: 68742, utilization 49.0%, SLVT 14.3%
   cts:   setup WNS at SS (func): 3.5 ps, TNS 0.0 ps
          hold worst at FF (func): 12.3 ps, hold buffers added: 5350
          cells: 77125, utilization 52.2%
   grt:   setup WNS at SS (func): -13.7 ps, TNS -67.5 ps, 19 endpoints
          hold worst at FF (func): 3.6 ps, TNS 0.0 ps
          global route overflow: 0
          cells: 77130, utilization 52.2%, SLVT 13.7%

========================== ============== ============== ============== ==============
figure                     r15 (02bdff9)  x4 (56001e0)   r17 (fa966e5)  x5 (dda6c05)
========================== ============== ============== ============== ==============
table cells, synthesis     14,082         14,411         18,594         14,051
placed setup WNS           +3.2 ps        +2.2 ps        -52.3 ps       +4.2 ps
cells after placement      69,187         69,696         73,208         68,742
setup WNS after the tree   +0.9 ps                       -123.1 ps      +3.5 ps
setup WNS, global route    -30.3 ps                      -137.9 ps      -13.7 ps
setup TNS, global route    -0.32 ns                      -109.0 ns      -0.07 ns
hold at FF, global route   -18.4 ps                      -58.2 ps       +3.6 ps
overflow                   0                             0              0
cells, global route        78,609                        82,294         77,130
========================== ============== ============== ============== ==============

Run x4 stopped after placement. At global route 18 of the 19 violating endpoints are in the
occupancy loop and the arm skid buffer (``u_ingress/head_old[0]`` at -13.7 ps from
``u_ingress/oc_alloc_slot[0]``, row-group clock-gate enables at -7.0 ps and better), and one is a
scanner queue flag at -1.1 ps, whose worst path after the tree came from the ``arm_data`` port.
The table's worst endpoint is the write data of macro 0 at +2.6 ps. No hold endpoint fails,
where r15 and r17 failed theirs at table macro inputs.

Not run: detailed routing and the later stages, sign-off timing, equivalence, gate-level
simulation and the four-state check on a netlist of this RTL. The plan's sections Ingress lane
and Scanner lane and the interface's section Rates still describe credits kept from the read
and a wait of two cycles behind a compare-and-clear, and need the new rule.
