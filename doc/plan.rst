Timer slice plan
================

The timer slice keeps the retransmission and keepalive timers of a quarter of
the NIC's connections. The transport engine arms and cancels a timer by its
12-bit handle, and the slice hands each timer back on its expiry port once the
deadline has passed. Deadlines up to about half a millisecond ahead stay on
chip in a wheel of 512 one-microsecond slots with four records a slot. Later
deadlines are sorted into 64 bins by 256 us window, collected in 64-byte
batches, written to host memory over AXI4 and read back into the wheel during
the window before their own. A handle table holds the state of each handle.
Through it a cancel or a re-arm reaches a timer in either tier, and the
records of cancelled far timers are dropped when they come back.

The slice is one flat block, ``timer_slice``, with its 23 SRAM macros placed
flat and no hardened partition. This plan and the interface together are the
specification. The plan covers structure, timing and layout, and the interface
covers everything seen at the ports and registers, including the outcome
wherever requests meet.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Job
     - Memories
   * - ``arm_ingress``
     - Arm port and its skid buffer, selection between refill and command,
       decode, deadline adder, classification, commit (stages I0 to H4)
     -
   * - ``handle_table``
     - Read-modify-write of entries for the ingress lane and the scanner lane,
       word interlock, write queue of four entries a bank with forwarding,
       clear after reset
     - four 256x64 single-port
   * - ``occupancy_array``
     - Way masks of the 512 slots in flops, lowest free way, clears from
       ingress and scanner
     -
   * - ``wheel_crossbar``
     - Request register (one read and one write a cycle), fan-out to the
       banks, OR tree back to the scanner register
     -
   * - ``wheel_bank``
     - One wheel bank with its input and output registers
     - one 128x64 two-port
   * - ``expiry_scanner``
     - Prescaler and counter ``now``, cursor, slot scan, compare-and-clear
       requests, output queue, expiry port, port ordering rule
     -
   * - ``far_stager``
     - Fill and batch counts of each bin, staging appends, batch drain to
       the DMA
     - two 256x64 single-port
   * - ``prefetch_engine``
     - Window schedule, batch reads from host and staging, refill stream in
       newest-first order, ``pf_w``
     - one 128x64 two-port
   * - ``axi_dma``
     - AXI4 manager, write and read bursts of four beats, response checks
     -
   * - ``csr_lite``
     - AXI4-Lite subordinate on ``lite_clk`` and its handshake to the core
     -
   * - ``csr_regs``
     - Registers and counters on ``clk``
     -
   * - wrappers
     - ``sram_2p_128x64``, ``sram_1p_256x64``, ``clock_gate``, and the
       shared two-entry ``skid_buffer``
     -

A command enters the skid buffer on the west edge. ``arm_ingress`` decodes it
and adds the timeout to ``now``, the handle table reads the handle's entry,
and ``arm_ingress`` decides from the old entry and the new deadline what to
do. A near deadline takes the lowest free way of its slot in the occupancy
array, and its record goes through the crossbar to bank ``slot[3:0]`` at
address ``{slot[8:4], way}``. A far deadline is appended to its bin in the
staging buffer, and each full batch of eight records goes to host memory
through ``axi_dma``. The scanner advances the counter, reads each due slot
from its bank, checks each record against the handle table and sends the
live ones out on the west edge. The prefetch engine reads each bin back, from
host memory and from staging, through the refill buffer, and hands the
records to ``arm_ingress``, which treats them like arms.

The sizing parameter ``WHEEL_BANKS`` is 16 as planned and may be set to 8
after trial synthesis. With 8 banks a slot has two ways, the bank is
``slot[2:0]`` and the address ``{slot[8:3], way[0]}``, and the wheel holds
1,024 records instead of 2,048.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 1,111 ps (900 MHz)
     - NIC core clock
     - everything except the register port
   * - ``lite_clk``
     - 2,222 ps (450 MHz)
     - NIC divider, ``clk`` divided by two
     - ``csr_lite``

The rising edges of ``lite_clk`` fall on rising edges of ``clk``. Both clocks
are timed together and nothing in the block is asynchronous. The only
crossing, between ``csr_lite`` and ``csr_regs``, is a pair of toggles whose
address, data and response are held stable while the toggles differ. Paths
between the clocks are timed at one core period with no exception, and the
two trees are balanced at the crossing registers.

Each domain has a synchronous active-low reset, ``rst_n`` for ``clk`` and
``lite_rst_n`` for ``lite_clk``. No register has an asynchronous reset,
because no ASAP7 scan flop has one. A register takes its reset value at each
edge of its clock where the reset pin is low. After a core reset the handle
table clears itself in 256 cycles, all four macros at once. What each reset
alone does at the ports is given in the interface, section Resets.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns from the tester and ``scan_en`` is 1, which also opens all clock gates.

Formats
-------

Commands, records and handle-table entries are specified bit by bit in the
interface, section Formats. Two choices there shape the pipeline. A record is
64 bits wherever it lives (wheel bank, staging, host memory, expiry port) and
moves between the tiers without repacking. A handle-table entry is 16 bits,
four to a 64-bit word, and the table macro is chosen by ``handle[1:0]``.
Consecutive handles therefore spread over the four macros, and 4,096 entries
fit in four 256x64 macros.

A far entry within the ring of 64 windows holds the timer's type and the
deadline's offset in its window, and the bin itself fixes the window. The
refill therefore takes the deadline from the entry, and re-arming a handle
into the bin that its entry already names only rewrites the entry. An entry
for a deadline beyond the ring (FARX) names only the farthest bin, and the
record's own deadline stands.

Pipeline
--------

Ingress lane
~~~~~~~~~~~~

Arms, cancels and refill records share one in-order lane through stages I0 to
H4. The table shows a command that meets no wait, with cycles counted from
its acceptance.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Cycle
     - Stage
     - Work
     - Handle-table bank ``handle[1:0]``
   * - 0
     - I0
     - ``arm_valid`` and ``arm_ready`` high, command taken into the skid buffer
     -
   * - 1
     - I1
     - refill record or command selected (refill first), decode, deadline
       ``now + timeout``
     -
   * - 2
     - H0
     - word interlock and port checks, write queue searched for the word
     - read address taken by the macro at the end of the cycle
   * - 3
     - H1
     - macro data (about 240 ps after the edge) or queued data registered
     - read data out
   * - 4
     - H2
     - old entry and operation give the new entry, the old way to clear and
       the action, and the deadline is classified with the live ``now``
     -
   * - 5
     - H3
     - commit: late check again, way allocated and old way cleared, staging
       append, record pushed to the output queue
     -
   * - 6
     - H4
     - new word queued and the word released, near record sent to the
       crossbar
     - queued write done in a later cycle with no read on the bank

An op issues at H0 only when no other op of either lane holds its word (from
its read until its write-back is queued), its bank's port is not taken by a
forced write or a forced scanner read, and a write-queue entry is free for it.
A word is therefore held for four cycles, which sets the one-word rate of one
op every four cycles. Each bank serves one access a cycle, and each op that
changes an entry takes one read and one write on its bank. The queue keeps one
entry per word and writes in cycles without a read on its bank. When it is
full it takes the port for one write, and reads on that bank wait a cycle.

H3 holds, and all ops behind it wait, while the record it must push finds
no room in the output queue, while a near insert targets a slot whose previous
revolution is not yet scanned, and while a far append targets a bin whose
staging batch waits for its drain.

Scanner lane
~~~~~~~~~~~~

The scanner finishes slots in order. For the slot that a tick has just made
due, the table counts cycles from that tick (``tick_pulse`` high in cycle T).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - T
     - ``now`` becomes d + 1 at the end of the cycle, and slot ``d[8:0]`` is
       due
   * - T+4
     - scan starts: way mask read, read of the first taken way presented to
       the request register
   * - T+5 to T+7
     - one read a cycle for each further taken way
   * - T+9
     - first record in the scanner register, compare-and-clear at H0 of the
       handle table on bank ``handle[1:0]``
   * - T+11
     - match known (H2): way cleared, idle entry queued, record pushed
   * - T+13
     - first record on ``exp_valid``, the others in T+14 to T+16

A compare-and-clear takes the table read in a cycle when the ingress lane does
not read that bank. After 8 cycles of waiting it takes the bank by force, and
the ingress read waits one cycle. It also keeps the word interlock, except
against an op held in H1 to H3 while H3 holds (section Hazards). It matches
when the entry still names this slot and way. On a match the entry is written
idle, the scanner clears the way and the record goes out with the on-time
status. On no match nothing changes, because the op that moved the entry away
has already cleared the way. The scanner reserves an output-queue entry
before each compare-and-clear and is served before ingress pushes. A full
queue holds the scanner back, and ``cursor_time`` then falls behind ``now``.

Bank access
~~~~~~~~~~~

Reads and writes go through the same registers. Edges are counted from the
one at which the request register takes the access.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Read (scanner)
     - Write (insert)
   * - 0
     - request register on the spine
     - request register on the spine
   * - 1
     - bank input register in the pin channel
     - bank input register in the pin channel
   * - 2
     - macro reads
     - macro writes
   * - 3
     - bank output register in the pin channel
     -
   * - 4
     - scanner register on the spine, through the OR tree
     -

An access takes 4 edges against the bound of 8, for all banks alike. The
request register and scanner register belong to ``wheel_crossbar``, and the
input and output registers to ``wheel_bank``, placed in the bank's pin
channel. A bank output register holds zero unless it has just taken read
data, which makes the return an OR tree. Because all banks have the same
stages, the farthest bank sets the timing of each stage and no bank is
faster. If placement shows a stage that cannot cross its distance in one
cycle, one stage is added to all banks, up to 8.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 20 32

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - wheel banks
     - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6
     - 2,048 records, four ways of 512 slots
   * - refill buffer
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 16 batches in flight from host memory
   * - staging buffer
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42
     - 64 bins of one 8-record batch
   * - handle table
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 4,096 entries of 16 bits

The two-port macro has separate read and write clocks, both tied to ``clk``.
Its write mask is tied to all ones, since each write is a whole record. All
pins of both macros sit on M4 along the left edge. The kit's behavioural
models have the wrong ports and the project writes its own, in which a read of
an address written at the same edge returns the old word.

Staging position ``p`` of bin ``b`` is in macro ``p[0]`` at address
``{b, p[2:1]}``. A drain reads both macros at ``{b, beat}`` and forms one
128-bit beat a cycle. The refill buffer holds 16 slots of eight records, one
per outstanding read burst.

Hazards
-------

**Handle-table read-modify-write.** The table macros have no write mask, and
each change rewrites a word of four entries. The word interlock and the
queue search at H0 give each op the newest word. Without them a cancel one
cycle behind an arm of the same handle, or an arm of a handle that shares the
word, would read the old word and undo the first change.

**Way freed under a live entry.** The scanner never frees a way on its own.
Only the op that rewrites an entry away from a near slot and way clears that
way, whether it is a cancel, a re-arm or a matching compare-and-clear. An
entry therefore cannot name a freed way.

**Read of a way before its write.** An insert takes its way at H3 and reaches
the request register at the end of H4. The scan of a newly due slot starts no
earlier than 4 cycles after its tick. An insert that took a way there before
the tick is then in the request register three edges ahead of the scanner's
read, and since reads and writes have the same stages, the bank sees the write
first.

**Deadline overtaken by a tick.** The deadline is classified at H2 and checked
again at H3 with the live counter. A record whose microsecond has ended by H3,
from a command or a refill, leaves at once with the late status instead of
taking a way in a slot that has already been scanned.

**Insert into a slot not yet scanned.** A slot holds one revolution at a time.
A near insert for deadline d waits at H3 while ``d - 512 >= cursor_time``,
that is, while the slot still holds records of time d - 512 that the scanner
has not finished. This covers a deadline 511 us ahead, which lands in the slot
that the latest tick made due, and the scanner running behind while
``exp_ready`` is low.

**Scanner update against a held op.** The wait above can deadlock through the
word interlock. For example handle 5 sits in slot 511 with deadline 1,023, and
at ``now`` = 1,024 it is re-armed with timeout 511. The re-arm holds at H3
until slot 511 is scanned, while the scan's compare-and-clear for handle 5
waits for the word that the re-arm holds. So a compare-and-clear does not wait
for an op that sits in H1 to H3 while H3 holds. It reads the word as the held
op found it, and a match writes the idle entry into the held op's copy of the
word too. A held op of the same handle then finds its old entry idle and
clears no way, and the matched record is dropped under the port ordering
rule. H3 stays held until the compare-and-clear has returned.

**Back-to-back arms to one slot.** They must not stall. H3 reads the slot's
mask from the flops written at the previous edge, picks the lowest free way
and sets it in the same cycle. With the 512-entry read mux this path is 700
to 900 ps in LVT at the slow corner, inside the stage budget below.

**Far decision before a window tick.** When the counter enters window c, the
prefetch of window c + 1 waits until no op at H3 holds a far decision made
before the tick, the stager's write FIFO is empty and bin c + 1 has no drain
or write response pending. Only then does it latch and clear the bin's counts,
and no record decided before the tick misses the prefetch.

**Bin under prefetch.** The farthest bin is counted from ``pf_w``, the oldest
window not yet refilled, so no record ever targets the bin being read and
nothing waits for it. The rule is given in the interface, section Time base.

**Refill against arms.** Refill records take I1 whenever one is offered, from
the start of each prefetch. A full bin of 2,048 records takes 2,048 of the
window's 230,400 cycles, and the lane still completes one op a cycle.

**Staging write against a drain.** Appends take the staging macros first and
drains use cycles without an append. A bin whose batch waits for its drain is
busy, and an append to it waits at H3 until the drain has read the batch.

**Order at the expiry port.** A record can wait in the output queue after the
engine has re-armed its handle. The port ordering rule (interface, section
Expiry) drops the records of a handle once a later command for it has been
accepted, and the engine cannot take an old expiry for a new timer.

**Hold at the macro inputs.** The macro inputs need 50 ps of hold at all
corners, which takes three to five buffers on each of the 1,804 driven macro
inputs. They are counted in the sizes below, and the pin channels leave room
for them.

Floorplan
---------

Outline
~~~~~~~

Utilization is counted as the tools count it, standard cells and macros over
the core. With 7,700 um2 of cells and 8,988.7 um2 of macros (section Sizes and
margins), 48% gives a core of 34,768 um2, which at a width 1.3 times the
height is 212.6 by 163.5 um. The floorplan computes the core by this rule on
the 0.054 by 0.27 um site grid, 212.7 by 163.6 um for these figures, and we
plan the bands with 213 by 164 um. The die adds a margin of 2.16 um (eight
rows) on every side, and the pins sit on the die edge. The outline is fixed
at RTL freeze, drawn by the same rule from the cell area of the trial
synthesis.

Bands
~~~~~

Coordinates run east and north from the core's south-west corner. Macro
corners snap to 0.432 um in x and 2.16 um in y, and stacked macros take
pitches of 34.56 um (two-port) and 43.2 um (single-port).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Region
     - Extent (um)
     - Contents
   * - west band
     - x 0 to 53
     - arm and expiry port registers in a 6 um strip on the west edge, the
       four handle-table macros in a two-by-two block (x 6 to 48.44) whose
       columns face a shared 9 um channel, and the ingress and handle-table
       pipeline in that channel and around the block
   * - wheel
     - x 53 to 163
     - two rows of eight banks in four face-to-face pairs each, the south row
       on the south edge (y 0 to 33.6) and the north row 18 um below the north
       edge (y 112.4 to 146), with the crossbar, the occupancy array and the
       scanner on the spine between them (y 33.6 to 112.4)
   * - east band
     - x 163 to 213
     - the column of the two staging macros above the refill buffer
       (x 184.28 to 201) with pins facing west across a 21.3 um channel that
       holds the stager, prefetch and DMA logic, and the AXI4 port registers
       in a 12 um strip on the east edge
   * - north strip
     - y 146 to 164
     - AXI4-Lite, registers, scan ports, and the clock and reset pins at the
       centre, above the north bank row across the full width

The bands fit the outline with their channels:

* West band: 6 + 16.72 + 9 + 16.72 = 48.44 um, with 4.56 um left before the
  wheel. The handle-table block is 86.4 um tall (two 43.2 um rows), centred
  on the core's height, and leaves 77.6 um of the height for ingress logic
  above and below it.
* Wheel: a pair is 8.36 + 9 + 8.36 = 25.72 um, and four pairs centred on a
  27.5 um pitch leave 0.89 um at both ends and 1.78 um between pairs. The rows
  and spine take 33.6 + 78.8 + 33.6 = 146 um, and the north strip the last
  18 um.
* East band: 21.28 + 16.72 + 12 = 50.0 um. The column is 43.2 + 43.2 +
  34.56 = 120.96 um tall, centred on the core's height, and its top at 142.5 um
  stays below the north strip.
* Width: 53 + 110 + 50 = 213 um.

Macros are placed in R0 or MY only, found by master name and placed from the
outline's dimensions. In a bank pair the west bank is MY and the east bank R0.
Both face the pair's channel, which holds their input and output registers
and their hold buffers. Banks 0 to 7 stand in the south row and 8 to 15 in the
north row, west to east, and each group of four banks (``slot[3:2]``) is one
quadrant. With equal stages for all banks, this order costs no bank a cycle.
In the handle-table block the west column is MY and the east column R0. The
staging and refill macros are R0.

Keep-out
~~~~~~~~

The process and voltage monitor's keep-out is 15 by 15 um, centred at 40% of
the core's width and 35% of its height, at (85.2, 57.4) um. It covers x 77.7
to 92.7 and y 49.9 to 64.9, on the spine 16.3 um above the south row. It stands
over the second and third south banks and partly over the mouth of the second
south channel, so the crossbar's wires to the second pair pass east of it or
below it. The request register and the scanner register sit at the centre of
the spine, about (108, 73) um, and the farthest pin channel is about 100 um
from them either way. The keep-out is a hard placement blockage and a
routing blockage on M1 to M7, and only the M8 and M9 power mesh crosses it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 15 15

   * - Edge
     - Ports
     - Pins
     - Pitch (um)
     - Layer
   * - west
     - ``arm_*``, ``exp_*``
     - 132
     - 1.28
     - M4
   * - east
     - ``m_axi_*``
     - 458
     - 0.37
     - M4
   * - north
     - ``s_axil_*`` (106), clocks and resets (4), scan (17)
     - 127
     - 1.71
     - M5

The pitches are the die edge's length over its pin count, against a track
pitch of 0.048 um on both layers. The pin order, kept in the repository, gives
each pin its edge, and the flow places the pins from it.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps only where they
join the M8 and M9 mesh, and the block's supply pins on M9. The banks draw
2.0 mW each over 280.9 um2, about 7.1 W/mm2, and the mesh is densest over the
two bank rows. No power below M8 enters the keep-out. Signals route on M2 to
M7, with M1 used only inside cells.

Clocking and scan
-----------------

The ``clk`` pin is at the north centre. Its tree runs down the spine and out
to the bands, with clock wires modelled on M5. The macros' clock pins hang on
the register tree rather than on a tree of their own. The banks, their stage
registers and the handle-table pipeline are then clocked together, which keeps
hold repair at the macro inputs small. The ``lite_clk`` tree serves
``csr_lite`` in the north strip and is balanced to ``clk`` at the crossing
registers. Insertion delays come from the layout runs and are listed in the
integration notes.

Clock gates are ICGs behind the ``clock_gate`` wrapper, with ``SE`` on
``scan_en``. The occupancy array is gated in groups of 32 slots. Full scan
uses ASAP7's SDFH flops (QN only, so chains invert), stitched by location
into eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``lite_clk``,
and no chain ends on a crossing register. LVT is the first threshold, and
SLVT may be at most 32% of the cells.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

We estimate about 50,000 cells before the clock tree, of which about 11,000
are flops. The occupancy array with its masks is about 11,000 cells, the
crossbar about 5,000 and the handle-table queues about 6,000, and the DMA,
staging counters, scanner and registers make the rest. The 11,000 scan flops
(SDFHx1, 0.36 um2) take about 4,000 um2 and the other 39,000 cells about
3,700 um2 at 0.095 um2 each. The cells take about 7,700 um2 in all, an
average of 0.15 um2 a cell.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 34

   * - Macro
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 17
     - 280.9
     - 4,775.2
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 6
     - 702.2
     - 4,213.4
   * - all macros
     - 23
     -
     - 8,988.7

The driven macro inputs are 80 per two-port macro (both addresses, write
data and both enables, with the mask tied off) and 74 per single-port macro,
1,804 in all. At three to five hold buffers each, about 7,000 cells join after
the clock tree. They fill the pin channels to about half. The standard-cell
area outside the macros and the keep-out is 25,718 um2, and the cells start
at 30% of it.

Stage timing
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has 1,111 ps less 35 ps of
setup uncertainty, 1,076 ps, and 5% OCV takes about 54 ps more. That leaves
about 1,020 ps for a register's clock-to-output, logic, wire and setup.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Path
     - Estimate
     - Margin against 1,020 ps
   * - occupancy allocation at H3
     - 700 to 900 ps
     - 120 to 320 ps
   * - table read at H1 (macro 240 ps, forward mux, setup)
     - about 400 ps
     - about 600 ps
   * - bank stage, macro to output register
     - 240 ps and a short wire
     - about 700 ps

Port budgets
~~~~~~~~~~~~

A port budget is the part of the period used outside the block, counted from
the mean clock arrival at the block's registers. The inside share is the rest
of the period less 35 ps of uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Interface
     - Period
     - Outside
     - Inside, to the first or from the last register
   * - arm and expiry
     - 1,111 ps
     - 450 ps
     - 595 ps
   * - AXI4 manager
     - 1,111 ps
     - 610 ps
     - 443 ps
   * - AXI4-Lite
     - 2,222 ps
     - 1,100 ps
     - 1,033 ps

Each port is registered next to its pins, and these shares cover only the pin
wire, a buffer and the register.

Bank access
~~~~~~~~~~~

A scanner read takes 4 cycles from the request register to the scanner
register, against the bound of 8, and the count is the same for all 16
banks. The longest stage wire is about 100 um from the spine to a corner
pair's channel, and the macro stage holds 240 ps of derated
clock-to-output. Each stage therefore has more than half its budget to spare,
and the four spare cycles are kept for stages that placement may add to all
banks together.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop must stay within 3% of the 0.7 V typical supply, 21 mV, on
each rail. The macros are counted at 2.0 mW per two-port macro and 1.5 mW per
single-port macro. With 17 two-port and 6 single-port macros that is
34.0 + 9.0 = 43.0 mW, or 61 mA at 0.7 V. A bank row draws 16 mW over about
103 by 33.6 um (4.6 W/mm2), against 2.1 W/mm2 over a single-port macro. The
cells' share comes from the workload run. The drop is measured from the
block's M9 supply pins, and the NIC top's own drop adds to it.

Status of these figures
-----------------------

Every figure in this plan is a planning estimate until the trial synthesis,
and the run records will give the measured ones. Macro timing rests on the
platform's abstract views, which have a typical corner only and are derated by
10%. Any figure that rests on them, the bank access and table read timing
among them, stays an estimate even after layout. The outline is fixed at RTL
freeze.
