Timer slice plan
================

The timer slice keeps the retransmission and keepalive timers of a quarter of
the NIC's connections. The transport engine arms and cancels a timer by its
12-bit handle, and the slice hands each timer back on its expiry port once the
deadline has passed. Deadlines up to about half a millisecond ahead stay on
chip in a wheel of 512 one-microsecond slots with two records a slot. Later
deadlines are sorted into 64 bins by 256 us window, collected in 64-byte
batches, written to host memory over AXI4 and read back into the wheel during
the window before their own. A handle table holds the state of each handle,
so a cancel or a re-arm reaches a timer in either tier, and the records of
cancelled far timers are dropped when they come back.

The slice is one flat block, ``timer_slice``, with its 17 SRAM macros placed
flat and no hardened partition. This plan and the interface together are the
specification, and what is seen at the ports and registers is given in the
interface.

Units and data flow
-------------------

===================  =======================  =======================================================================
Unit                 Memories                 Job
===================  =======================  =======================================================================
``arm_ingress``                               arm port and skid buffer, selection of refill or command, decode,
                                              deadline adder, classification, commit (stages I0 to H4)
``handle_table``     four 256x64 single-port  read-modify-write for the ingress and scanner lanes, word
                                              interlock, write queues with forwarding, clear after reset
``occupancy_array``                           way masks of the 512 slots in flops, lowest free way, clears
``wheel_crossbar``                            request register, group stages, OR tree to the scanner register
``wheel_bank``       one 128x64 two-port      one wheel bank with its input and output registers
``expiry_scanner``                            prescaler and ``now``, cursor, slot scan, compare-and-clear
                                              requests, output queue, expiry port, port ordering rule
``far_stager``       two 256x64 single-port,  bin counts, staging write FIFOs, batch drain to the DMA
                     two 128x64 two-port
``prefetch_engine``  one 128x64 two-port      window schedule, batch reads, refill stream newest first, ``pf_w``
``axi_dma``                                   AXI4 manager, bursts of four beats, response checks
``csr_lite``                                  AXI4-Lite subordinate on ``lite_clk``
``csr_regs``                                  registers and counters on ``clk``
wrappers                                      ``sram_2p_128x64``, ``sram_1p_256x64``, ``clock_gate``, ``skid_buffer``
===================  =======================  =======================================================================

A command is decoded, its deadline computed and its handle's entry read, and
the old entry and the new deadline decide what happens. A near deadline takes
the lowest free way of its slot, and its record goes through the crossbar to
bank ``slot[2:0]`` at address ``{slot[8:3], way[0]}``. A far deadline is
appended to its bin in staging, and each full batch of eight records goes to
host memory. The scanner reads each due slot, checks each record against the
handle table and sends the live ones out. The prefetch engine reads each bin
back and hands its records to ``arm_ingress``, which treats them like arms.

A slot has ``WHEEL_BANKS`` / 4 ways, two at 8 banks and four at 16. The
parameter is 8, so the wheel holds 1,024 records. The requirements allow 8 to 16 banks, and we chose 8 after the
trial synthesis as the setting nearest to the estimated 50,000 cells (section
Results).

Clocks, resets and modes
------------------------

============  ==================  ===================================  ===========================
Clock         Period              Source                               Registers
============  ==================  ===================================  ===========================
``clk``       1,111 ps (900 MHz)  NIC core clock                       everything but ``csr_lite``
``lite_clk``  2,222 ps (450 MHz)  NIC divider, ``clk`` divided by two  ``csr_lite``
============  ==================  ===================================  ===========================

The rising edges of ``lite_clk`` fall on rising edges of ``clk``, both clocks
are timed together, and nothing in the block is asynchronous. The only
crossing, between ``csr_lite`` and ``csr_regs``, is a pair of toggles whose
address, data and response are held stable while the toggles differ. Paths
between the clocks are timed at one core period with no exception, and the
two trees are balanced at the crossing registers.

Each domain has a synchronous active-low reset, ``rst_n`` for ``clk`` and
``lite_rst_n`` for ``lite_clk``. No register has an asynchronous reset,
because no ASAP7 scan flop has one. Control registers and valid flags are
reset, and datapath registers (records, addresses, skid data) are not. After
a core reset the handle table clears itself in 256 cycles, all four macros at
once. What each reset alone does at the ports is given in the interface,
section Resets.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns from the tester and ``scan_en`` is 1, which also opens the clock gates.

Formats
-------

The interface, section Formats, gives the fields. A record is 64 bits
wherever it lives and moves between the tiers without repacking. Handle-table
entries are 16 bits, four to a word, and the macro is chosen by
``handle[1:0]``, so consecutive handles spread over the four macros. A FAR
entry holds the timer's type and the deadline's offset in the bin's window,
so the refill takes the deadline from the entry, and a re-arm into the same
bin only rewrites the entry.

Pipeline
--------

Ingress lane
~~~~~~~~~~~~

Arms, cancels and refill records share one in-order lane. The table follows a
command that meets no wait, with cycles counted from its acceptance.

=====  =====  ===================================================================
Cycle  Stage  Work
=====  =====  ===================================================================
0      I0     command taken into the skid buffer
1      I1     refill record or command selected (refill first), decode, deadline
              ``now + timeout``
2      H0     word interlock and port checks, write queue searched for the word,
              read address taken by the table macro
3      H1     macro data (about 240 ps after the edge) or queued data registered
4      H2     old entry and operation give the new entry, the old way to clear
              and the action, and the deadline is classified with the live
              ``now``
5      H3     commit, with the late check repeated, way allocated and old way
              cleared (or the way kept by a re-arm into its own slot), staging
              append, record pushed to the output queue
6      H4     new word queued and the word released, near record sent to the
              crossbar's request register
=====  =====  ===================================================================

An op issues at H0 only when no other ingress op holds its word (from its
read until its write-back is queued), its macro is not held for a forced
compare-and-clear, and the macro's write queue has room (below). An op does
not wait for a compare-and-clear of its word. It reads the word before the
clear is queued, and a match reaches its copy by the same patch as a held
op's, in H1, H2 or at H3. Each macro serves one access a cycle, and each op
that changes an entry takes one read and one write on it, which sets the
rates in the interface, section Rates.

The write queue holds five words a macro, one entry per word, and writes in
cycles without a read on its macro. No op keeps an entry between its read and
its write-back. Let q be the words queued for a macro, e0 this cycle's
enqueues on it (a write-back and a compare-and-clear in S2) and e1 a bound on
the next cycle's (one write-back and a compare-and-clear in S1). An ingress
read on the macro waits while q + e0 + e1 > 5, and a compare-and-clear, whose
own enqueue comes two cycles on, while q + e0 + e1 + 1 > 5. The cycle
without a read then drains a word. Since one write-back comes a cycle, the
drains keep up with the write-backs, and by induction q + e0 never exceeds 5,
so every enqueue finds an entry (assertion ``a_queue_bound``). A run of
refilled records on one macro reads it up to eight cycles in a row before a
read waits. In the workload run the queues hold at most three words.

H3 holds, and all ops behind it wait, only in the three cases that the
interface lists in section Rates (output queue full, slot not yet scanned,
stager FIFO full).

Scanner lane
~~~~~~~~~~~~

The scanner finishes slots in order. It starts the slot that the latest tick
made due 4 cycles after that tick, reads its way mask, and sends one crossbar
read a cycle for each taken way. Each returned record gets a compare-and-clear
through the handle table, which matches when the entry still names this slot
and way. On a match the entry is written idle, the scanner clears the way and
the record goes to the output queue with the on-time status. On no match
nothing changes, because only the op that moves an entry away from a slot and
way clears that way, so an entry never names a freed way. A compare-and-clear
uses a table cycle that ingress leaves free and takes one by force after a
bounded wait (interface, section Rates). It keeps the word interlock, except
against an op held in H1 to H3 while H3 holds (section Hazards). The scanner
reserves an output-queue entry before each compare-and-clear, so a full queue
holds the scanner back and ``cursor_time`` falls behind ``now``.

The force comes after 5 cycles of waiting. From then on no ingress op issues
on that macro until the compare-and-clear has issued, and a queued write of
its word drains ahead of older entries. The force does not wait for the word
to be free, because ingress ops on one word, one every 4 cycles, can keep it
busy for as long as they come.

The bound of 12 cycles in the interface is those 5 cycles and at most 7 after
the force. We count from the cycle in which the compare-and-clear is first
offered (cycle 0). Once forced, it is the only scanner op in flight and no
ingress op reaches its macro, so it waits only for a queued write of its
word, for an ingress op of its word in H1 to H3 while H3 does not hold, and
for queue room. The interlock leaves at most one op of the word in flight, and
the latest it can issue is cycle 4, taking the word by bypass from the
write-back of the op before it. In the worst case that op is in H1 in cycle
5 behind an op in H2 and both H3 entries, H3 holds, and the word is queued,
so the compare-and-clear cannot pass the held ops. The queued write drains in
cycle 5, the hold ends, the four ops commit in cycles 6 to 9, the op's
write-back comes in cycle 10, its word drains in cycle 11, and the
compare-and-clear issues in cycle 12. A commit that stalls in cycles 6 to 10
raises ``h3_hold`` by the next cycle, and the word is not queued then, so the
compare-and-clear passes the held ops sooner. From cycle 5 no ingress op
reads the macro, so it drains a word in every cycle that has one queued. At
most five words are queued in cycle 5, at most four write-backs of the macro
come in cycles 6 to 10 and seven drains in cycles 5 to 11, so at most two
words are queued in cycle 12 and no other enqueue is due, which leaves room.
The case is reached, so the bound is tight: the table's stress bench
sees waits of 12 cycles, and 13 with the force after 6. The assertion
``a_scan_issue_bound`` checks the bound in every cycle of every bench run.

Bank access
~~~~~~~~~~~

Reads and writes go through the same registers, so a read sees every write
that entered the request register at an earlier edge. Edges are counted from
the one at which the request register takes the access.

====  ==================================================  ================
Edge  Register or macro                                   Used by
====  ==================================================  ================
0     request register on the spine                       reads and writes
1     bank input register in the pin channel              reads and writes
2     macro                                               reads and writes
3     bank output register in the pin channel             reads
4     scanner register on the spine, through the OR tree  reads
====  ==================================================  ================

An access takes 4 cycles for every bank, against the bound of 8. The request
and scanner registers belong to ``wheel_crossbar``, and the input and output
registers to ``wheel_bank``. A bank output register holds zero unless it has
just taken read data, which makes the return an OR tree. The farthest bank
sets the timing of each stage and no bank is faster. If placement shows a
stage that cannot cross its distance in one cycle, the parameter
``EXTRA_STAGE`` (0 to 2) adds the same group stage to every bank, on the
request side and then on the return side.

Far tier
~~~~~~~~

Staging position ``p`` of bin ``b`` is in macro ``p[0]`` at address
``{b, p[2:1]}``. The bin's fill and batch counts are flops, kept exact at the
append (H3). Appends then queue in one write FIFO per staging macro, and
since positions alternate, each FIFO takes every other record. A FIFO keeps
its records in a two-port 128x64 macro and its four oldest in a head buffer of
flops, and a record goes straight to the head buffer when nothing older is in
the macro. A FIFO's head waits only while its bin's half batch in that macro
is not yet drained, and H3 waits only for FIFO room, so a drain never holds the
ingress lane. A batch whose eight records are written drains as four 128-bit
beats, reading both macros at ``{b, beat}``. An offered drain takes priority
on both macros, and drains can run back to back, a burst every 4 cycles. A
drain is not offered while a FIFO holds 118 records whose head can be written,
so that the FIFOs get macro cycles between bursts.

The FIFO depth comes from bins visited in turn. Appends offered in two of
every three cycles over n bins in turn close the bins' batches within about
1.5n cycles of each other, and each drain takes both macros for 4 cycles, so
the bins' next records arrive before the last drains are done and queue behind
the heads that wait for them. The worst spread is all 63 FAR bins. Their
drains take 4 x 63 = 252 cycles, or about 380 with the writes between bursts,
and at most about 250 records arrive meanwhile, half in each FIFO. 128 entries,
the depth of the two-port macro, hold that. An entry of depth in flops, one in
each FIFO, costs about 0.2% of utilization, so the FIFOs take two of the eight
two-port macros that the 8-bank wheel leaves of the statement of work's 23.

``axi_dma`` holds two 4-beat W buffers used in turn, and a buffer is free once
its last beat enters the W skid buffer. Up to four write bursts are in flight
(IDs 0 to 3), and a write response frees its ID. The refill buffer holds 16
slots of eight records, one per read ID. The prefetch hands records to
ingress strictly newest first whatever the order of the responses, and
``pf_w`` advances only after the last record of the window has passed H2.

Memories
--------

=================  ========================  =====  ===========  =======================================
Memory             Macro                     Count  Size (um)    Use
=================  ========================  =====  ===========  =======================================
wheel banks        ``fakeregfile_128x64``    8      8.36 x 33.6  1,024 records, two ways of 512 slots
refill buffer      ``fakeregfile_128x64``    1      8.36 x 33.6  16 batches in flight from host memory
stager queues      ``fakeregfile_128x64``    2      8.36 x 33.6  two write FIFOs of 128 records
staging buffer     ``fakeram_256x64``        2      16.72 x 42   64 bins of one 8-record batch
handle table       ``fakeram_256x64``        4      16.72 x 42   4,096 entries of 16 bits
=================  ========================  =====  ===========  =======================================

The two-port macro has separate read and write clocks, both tied to ``clk``,
and its write mask is tied to all ones. All pins of both macros sit on M4
along the left edge. The kit's behavioural models have the wrong ports, and
the project writes its own, in which a read of an address written at the same
edge returns the old word.

Hazards
-------

**Handle-table read-modify-write.** The table macros have no write mask, and
each change rewrites a word of four entries. The word interlock and the queue
search at H0 give each op the newest word. Without them a cancel one cycle
behind an arm of the same handle, or an arm of a handle that shares the word,
would read the old word and undo the first change.

**Read of a way before its write.** An insert takes its way at H3 and reaches
the request register at the end of H4. Because the scan of a newly due slot
starts 4 cycles after its tick, an insert that took a way there before the
tick is at least three edges ahead of the first read, and the bank sees the
write first.

**Deadline overtaken by a tick.** The deadline is classified at H2 and checked
again at H3 with the live counter. A record whose microsecond has ended by H3,
from a command or a refill, leaves at once with the late status instead of
taking a way in a slot that has already been scanned.

**Insert into a slot not yet scanned.** A slot holds one revolution at a time.
A near insert for deadline d waits at H3 while bit 39 of
``(d - 512 - cursor_time)`` modulo 2^40 is 0, that is, while the slot still
holds records of time d - 512 that the scanner has not finished. This covers a
deadline 511 us ahead, which lands in the slot that the latest tick made due,
and the scanner running behind while ``exp_ready`` is low. The difference is
taken modulo 2^40 because the counter wraps. Read as a plain compare, the
first near arm after a reset (d below 512) would wait 2^40 us, and a signed
repair of it lets an insert in early at the wrap. The cursor reaches the
compare a cycle late, which can only lengthen a wait.

**Scanner update against a held op.** The wait above could deadlock through
the word interlock. For example, handle 5 sits in slot 511 with deadline
1,023, and at ``now`` = 1,024 it is re-armed with timeout 511. The re-arm
holds at H3 until slot 511 is scanned, while the scan's compare-and-clear for
handle 5 needs the word that the re-arm holds. So while H3 holds, a
compare-and-clear does not wait for an op in H1 to H3. It still waits while a
write of its word is queued, and then reads the macro. The only writes to the
word since the held op read it are earlier passing clears, so this read equals
the held op's copy with every earlier patch, and a second compare-and-clear on
the word cannot bring back an entry that the first has cleared. A match writes
the idle entry into the held op's copy of the word too, and a held op of the
same handle then finds its old entry idle and clears no way. H3 stays held
until the compare-and-clear has returned.

The matched record itself goes to the output queue as usual. The port
ordering rule drops it only when an arm or a cancel of the handle has been
accepted, and the scanner looks for those in the skid buffer, I1, H0 to H2
and both H3 entries. Refills never count, so a held stale refill of the handle
removes nothing, and its timer still expires.

**Back-to-back arms to one slot.** They must not stall. H3 reads the slot's
mask from the flops written at the previous edge, picks the lowest free way
and sets it in the same cycle, through the 512-entry read mux.

**Re-arm into its own slot.** A re-arm whose old entry is NEAR in its target
slot keeps its way. It allocates no way and clears none, the entry is left as
it is, and the new record (with the new type) is written over the old one on
that way. This matters when two handles are armed into one slot in the same
microsecond and take both ways, because a re-arm of either for the same
deadline would otherwise find no free way and leave as slot full. An entry
names a slot but no revolution, so an entry still NEAR for an earlier
revolution passes the test too. That re-arm waits at H3 under the slot-wait
rule above until the scan has set the entry idle, and then it takes a way as
usual, so a kept way always holds the same deadline. The test is worked out a
cycle ahead for both H3 entries and registered beside the old entry, so the
allocation path at H3 gains no term.

**Far decision before a window tick.** When the counter enters window c, the
prefetch of window c + 1 waits until no op at H3 holds a far decision made
before the tick, no record of bin c + 1 is queued in the stager (its append
register or either FIFO), and the bin has no drain or write response pending.
Only then does it latch and clear the bin's counts.

**Bin under prefetch.** The farthest bin is counted from ``pf_w``, the oldest
window not yet refilled, so no record targets the bin being read and nothing
waits for it (interface, section Time base).

**Refill against arms.** Refill records take I1 whenever one is offered, from
the start of each prefetch. A full bin of 2,048 records takes 2,048 of the
window's 230,400 cycles, and the lane still completes one op a cycle.

**Order at the expiry port.** A record can wait in the output queue after the
engine has re-armed its handle. The port ordering rule (interface, section
Expiry) drops it, so the engine never takes an old expiry for a new timer.

Floorplan
---------

Outline
~~~~~~~

Utilization is counted as the tools count it, standard cells, taps and macros
over the core, and is 48% after synthesis and scan. Taps and end caps are
placed after the outline is drawn, so we allow 0.6% of the core for them. The
core is 1.3 times as wide as tall::

   core area = (cell area with scan flops + macro area) / (0.48 - 0.006)
   height    = sqrt(core area / 1.3), on the 0.27 um row grid
   width     = 1.3 * height, on the 0.054 um site grid

The flow sized the outline from the trial synthesis's 9,775 um2 of cells with
scan flops and its 15 macros of 6,741.5 um2, which
gives a core of 212.71 by 163.62 um (34,803 um2). The outline is fixed at
that size from RTL freeze on. The frozen netlist has 10,064 um2 of cells with
scan flops, so cells and macros fill 48.3% of the core, and 48.9% with the
taps. The die adds 2.16 um (eight rows) on every side, 217.03 by 167.94 um
(36,448 um2), and the pins sit on the die edge.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 02bdff9, the last change being the review's T4
fix and the fifth write-queue entry, and the release run r15 was built from
it. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Commit e13e858 deepened the
handle table's write queue to seven words and let ingress read behind a
compare-and-clear, because the sign-off goal for the workload read 0.9989
operations a cycle against 1.0. Commit fa966e5 forced a waiting
compare-and-clear after five cycles whatever its word's state, because the
table's stress bench held one back without bound (review row T7). Their
layout missed setup by 137.9 ps at global route, on the table macros' write
data and the occupancy clock-gate enables, and hold by 58 ps at the table
macros' address (run r17). The table is now that of 02bdff9 with the T7 fix
alone, and the workload is back at 0.9989. This RTL placed at +2.2 ps with
69,696 cells, against +3.2 ps and 69,187 for 02bdff9.

Two more changes followed, each with its report. Commit d4a8b52 registers
``rst_n`` and ``lite_rst_n`` at their pins, because r15's last setup miss in
the flow was the reset's distribution inside its port budget. Commit dda6c05
takes the table's queue room from the queued words instead of keeping an
entry per op, and lets ingress read behind a compare-and-clear, which
brought the workload to 1.0000 and read -13.7 ps at global route (run x5).
The freeze now stands at commit 9120d04, the RTL of the closure run r18.
Later changes, each with a failing test of the bench, are listed in the
README. The largest moved the stager's write FIFOs from flops into two
two-port macros (section Far tier), which changed the macro count from 15 to
17 inside the same outline.

Bands
~~~~~

Coordinates run east and north from the core's south-west corner, with W and
H the core's width and height. The die reaches 2.16 um beyond the core on
every side, so it measures W + 4.32 by H + 4.32 um. Macro corners snap to
0.432 um in x and 2.16 um in y, and stacked macros take pitches of 34.56 um
(two-port) and 43.2 um (single-port). Rows stop 1.08 um short of every macro.

===========  ==========================================================================
Region       Contents
===========  ==========================================================================
west band    arm and expiry port registers in a 6 um strip on the west edge, and the
             four handle-table macros in a two-by-two block, centred on the core's
             height, whose columns face a shared 9 um channel that holds the table
             pipeline, with the ingress logic around the block
wheel        two rows of two bank pairs, the south row on the south edge and the north
             row 18 um below the north edge, with the crossbar, the occupancy array and
             the scanner on the spine between them
east band    the staging macros above the refill buffer in one column, pins facing
             west, 12 um from the east edge, the two stager queue macros facing them
             across a 9 um channel, with the stager, prefetch and DMA logic west of
             them and the AXI4 port registers east of the column
north strip  18 um over the full width, with AXI4-Lite, registers, scan ports, and the
             clock and reset pins at the centre
===========  ==========================================================================

The banks of a pair face each other across a 9 um pin channel, which holds
their input and output registers and their hold buffers, so a pair is
8.36 + 9 + 8.36 = 25.72 um wide. The two pairs of a row stand one channel
apart on either side of the keep-out's centre line. The keep-out is centred
on the die (section Keep-out), so that line is x = 0.4 (W + 4.32) - 2.16 =
0.4 W - 0.43 um, and the wheel spans 0.4 W - 30.65 to 0.4 W + 29.79 um.
Banks 0 to 3 (the first crossbar group) stand in the south row and 4 to 7 in
the north row, west to east. The bands fit when:

* The handle-table block, 6 + 16.72 + 9 + 16.72 = 48.44 um plus two halos of
  1.08 um, ends west of the wheel, which needs W >= 203.13 um.
* The macro column, 43.2 + 43.2 + 34.56 = 120.96 um tall and centred, stays
  below the north strip, which needs H >= 18 * 2 + 120.96 = 157 um.
* The spine between the rows is H - 18 - 2 * 33.6 = H - 85.2 um tall, about
  73 um at H = 158 um.

At the aspect ratio of 1.3 the height sets the limit, so the core must be at
least about 204 by 157 um, and the trial outline leaves about 1 um. The
floorplan script checks both conditions.

The occupancy array has a fence for the global placer, a square that holds
its cells at 55% density, above the keep-out and centred on the wheel's east
edge. Its lookup closes the H3 loop with the ingress and its ways feed the
crossbar and the scanner, and without the fence the global placer once moved
it under the north strip, 60 um from the wheel (run x25a, in the record of
run r25). The placement stage takes the fence away before any buffer goes in,
so that the tree's, the repairs' and the hold buffers on the array's nets can
sit among its cells.

Macros are placed in R0 or MY only, found by master name and placed from the
outline's dimensions. In a bank pair the west bank is MY and the east bank
R0. In the handle-table block the west column is MY and the east column R0.
The staging and refill macros are R0 and the stager queue macros MY.

Keep-out
~~~~~~~~

The process and voltage monitor's keep-out is 15 by 15 um, centred at 40% of
the die's width and 35% of its height from the die's south-west corner. On
the 217.03 by 167.94 um die that is (86.81, 58.78) um, and the keep-out spans
x 79.31 to 94.31 um and y 51.28 to 66.28 um. In the core coordinates of
section Bands its centre is (0.4 W - 0.43, 0.35 H - 0.65) um. It stands on
the spine about 15.5 um above the south row, over the gap between the two
south pairs. The south pin channels stay 5.36 um (west) and 5.20 um (east)
clear of it and open toward the spine, and the crossbar's wires to them pass
either side of it. The keep-out is a hard placement blockage, every row that
touches it is cut, and it is a routing blockage on M1 to M7, so only the M8
and M9 power mesh crosses it. The block's abstract leaves it open on M1 to M7
for the top's monitor (integration notes, section Abstract).

Pins
~~~~

=====  ================================================  ====  =====
Edge   Ports                                             Pins  Layer
=====  ================================================  ====  =====
west   ``arm_*``, ``exp_*``                              132   M4
east   ``m_axi_*``                                       458   M4
north  ``s_axil_*`` (106), clocks and resets (4), scan   127   M5
       (17)
=====  ================================================  ====  =====

The pin order, kept in the repository, gives each pin its edge, and the flow
spreads each edge's pins evenly between corner margins of 5 um. The east edge
is the tightest, at about 0.33 um a pin on the trial outline, against a track
pitch of 0.048 um.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps only where they join
the M8 and M9 mesh, and the block's supply pins on M9. The mesh is densest
over the two bank rows. No power below M8 enters the keep-out. Signals route
on M2 to M7, with M1 used only inside cells.

Clocking and scan
-----------------

The ``clk`` pin is at the north centre. Its tree runs down the spine and out
to the bands, with clock wires modelled on M5. The macros' clock pins hang on
the register tree rather than on a tree of their own, so the banks, their
stage registers and the handle-table pipeline are clocked together and hold
repair at the macro inputs stays small. The ``lite_clk`` tree serves
``csr_lite`` in the north strip and is balanced to ``clk`` at the crossing
registers. Insertion delays come from the layout runs and are listed in the
integration notes.

Clock gates are ICGs behind the ``clock_gate`` wrapper, with ``SE`` on
``scan_en``. The occupancy array is gated in groups of 32 slots. A gate's
clock arrives ahead of its registers by the gate and its own subtree, so its
enable has that much less than a cycle. Where an enable misses setup after
the tree and the gated registers' own paths have room, the tree stage puts up
to three delay buffers at the gate's clock pin, about 25 ps each. Full scan
uses ASAP7's SDFH flops (QN only, so chains invert), stitched by location
into eight chains after global placement. Chains 0 to 6 are on ``clk`` and
chain 7 on ``lite_clk``, and no chain ends on a crossing register. Once the
tree is built, each chain keeps its flops and its last flop but is reordered
leaf by leaf, so that few links see the skew between two leaves. Hold repair
uses the HB delay cells as well as buffers.

In the flow, ``scan_en`` is left free so that repair sees the shift paths,
and a multicycle of nine ``clk`` cycles (four ``lite_clk`` cycles) covers the
paths from it. Sign-off never reads that exception, because both of its
modes hold ``scan_en`` by case analysis, and the scan shift simulation holds
``scan_en`` high for its whole run. LVT is the first threshold, and
SLVT may be at most 32% of the cells. Once the block is routed, the finish
stage changes only thresholds, which keeps every wire. A cell on a path with
less than 8 ps of setup slack at SS takes its SLVT twin. On a path with less
than 12 ps of hold slack at FF or SS, the cell nearest the endpoint takes the
next slower twin (RVT for an LVT cell), unless a path short of 8 ps of setup
runs through it. The hold target leaves room for a top that times the block
flat, where hold reads a few ps worse than in the block alone.

Sizes and margins
-----------------

Cells and macros
~~~~~~~~~~~~~~~~

The trial synthesis gave about 67,000 cells with 8 banks, about 12,470 of
them flops, and about 8,650 um2 of cell area before the scan swap, or
0.13 um2 a cell (section Results).

The statement of work estimates about 50,000 cells. The bank count was chosen
as the end of its range nearest that estimate: 8 banks gave 66,801 cells with
ABC and 68,038 without (run r01), against 77,497 with 16. The remaining gap is
in the flops and in the mapping. The slice holds about 12,470 flops where the
estimate assumed about 11,000, and ASAP7's library has small cells (two- and
three-input gates, no wide mux), so the same logic maps to more cells than in
a library with complex cells. The planned size is therefore about 70,000 cells
after synthesis with scan, and 70,125 is what the frozen RTL of run r15 gave.
The tree, the port buffers and hold repair add about 8,500 more (78,645 after
routing in r15). The limits' 100,000 cells is a ceiling against a runaway
netlist, not the planned size.

======================================  =====  ===============  ==========
Macro                                   Count  Area each (um2)  Area (um2)
======================================  =====  ===============  ==========
``fakeregfile_128x64``, 8.36 x 33.6 um  11     280.9            3,089.9
``fakeram_256x64``, 16.72 x 42 um       6      702.2            4,213.4
all macros                              17                      7,303.3
======================================  =====  ===============  ==========

The macro inputs need 50 ps of hold at every corner, three to five buffers
each. The driven inputs are 80 per two-port macro (both addresses, write data
and both enables, with the mask tied off) and 74 per single-port macro, 1,324
in all, so 4,000 to 6,600 cells join after the clock tree, in the pin
channels.

Stage timing
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has 1,111 ps less 35 ps of
setup uncertainty, 1,076 ps, and 5% OCV takes about 54 ps more. That leaves
about 1,020 ps for a register's clock-to-output, logic, wire and setup.

===================================================  ===================  =======================
Path                                                 Estimate             Margin against 1,020 ps
===================================================  ===================  =======================
occupancy allocation at H3                           700 to 900 ps        120 to 320 ps
table read at H1 (macro 240 ps, forward mux, setup)  about 400 ps         about 600 ps
bank stage, macro to output register                 240 ps and a wire    about 700 ps
wheel stage, spine to the far end of a pin channel   wire of about 90 um  more than half
===================================================  ===================  =======================

The macro figures include the 10% derating of the typical-only views. The
four cycles that the bank access leaves below its bound are kept for stages
that placement may add to all banks together.

Port shares
~~~~~~~~~~~

The share inside the block is the period less the port budget (interface,
section Ports) and 35 ps of uncertainty, with 5% OCV taken from the rest.
Each port is registered next to its pins, and these shares cover only the pin
wire, a buffer and the register.

==================  ========  ============================================
Interface           Period    Inside, to the first or from the last register
==================  ========  ============================================
arm and expiry      1,111 ps  595 ps
AXI4 manager        1,111 ps  443 ps
AXI4-Lite           2,222 ps  1,033 ps
==================  ========  ============================================

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop must stay within 3% of the 0.7 V typical supply, 21 mV, on
each rail, measured from the block's M9 supply pins. The NIC top's own drop
adds to it. The macros are counted at 2.0 mW per two-port and 1.5 mW per
single-port macro, so 9 x 2.0 + 6 x 1.5 = 27 mW, or 39 mA at 0.7 V. A bank
draws 2.0 mW over 280.9 um2 (7.1 W/mm2), a bank row 8 mW over about 60 by
34 um (3.9 W/mm2), and a single-port macro 2.1 W/mm2. The cells' share comes
from the workload run.

Results
-------

=========================  ===================  =====================================================
Figure                     Goal                 Result
=========================  ===================  =====================================================
cells, 16 banks            about 50,000         77,497 (trial synthesis, 14,648 flops)
cells, 8 banks             about 50,000         66,801 with ABC and 68,038 without, about 12,470 flops
cells, planned             about 70,000         70,125 after synthesis with scan (release run r15)
bank access, 8 banks       at most 8 cycles     4 cycles for each bank (crossbar unit bench, RTL)
sustained operations       1.0 a cycle          1.0000 (bench workload run, RTL 8764682)
setup WNS at SS, placed    0 ps                 -195 ps (first placement, 16 banks)
setup WNS at SS, signed    0 ps                 +1.5 ps (release run r15, RTL of 02bdff9)
hold at FF, signed         0 ps                 +5.1 ps (release run r15)
static drop, VSS           at most 3%           1.37% with the macros as specified, 3.60% with the kit's placeholder energy (r15 database)
power, workload at TT                           44.1 mW, 102.3 mW with the placeholder energy (r15 database)
cells after routing        about 50,000         78,645 (release run r15)
=========================  ===================  =====================================================

The workload completes 12,000 operations (11,575 commands and 425 refill
records) in its 12,000 cycles. On the table of 02bdff9 the 13 lost cycles were
7 credit stalls while a refill brought several records of one macro and 6
waits of ingress ops behind a compare-and-clear of their word. The queue room
is now taken from the queued words rather than kept per op from its read, and
ingress no longer waits for a compare-and-clear, so the five-word queue keeps
one operation a cycle.
The first placement missed setup on the occupancy allocation, which
then fed the commit decision and the output queue in the same cycle. The RTL
now takes the allocation result last, in one gate at the commit. The release
run r15 laid out the RTL of 02bdff9 to GDS and signed off its timing. Its
clock slew, data slew and ground drop misses, and the later handle table's
placement, are described in the run records. Every figure that rests on the
macros' abstract views, the bank and table timing, the power and the drop
among them, stays an estimate even after layout.
