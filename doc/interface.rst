Timer slice interface
=====================

The transport engine arms and cancels timers on the arm port, and the slice
returns each timer on the expiry port once its deadline has passed. Far timers
travel to host memory and back over the AXI4 manager port, and software
controls the slice through registers on the AXI4-Lite port. Stage names (I0
to H4) are those of the plan, section Pipeline.

Ports
-----

=====================  ==========================================  =====  ============  ========
Interface              Signals                                     Edge   Clock         Budget
=====================  ==========================================  =====  ============  ========
arm and cancel         ``arm_*``                                   west   ``clk``       450 ps
expiry                 ``exp_*``                                   west   ``clk``       450 ps
AXI4 manager           ``m_axi_*``                                 east   ``clk``       610 ps
AXI4-Lite subordinate  ``s_axil_*``                                north  ``lite_clk``  1,100 ps
core reset             ``rst_n``                                   north  ``clk``       450 ps
register port reset    ``lite_rst_n``                              north  ``lite_clk``  1,100 ps
clocks                 ``clk``, ``lite_clk``                       north
scan                   ``scan_en``, ``scan_in``, ``scan_out``      north  both          40% of the period, in shift mode
=====================  ==========================================  =====  ============  ========

A budget is the time used outside the block, counted from the mean clock
arrival at the block's registers, and applies as the maximum input and output
delay. The minimum delays are 0 ps, so each port register must meet hold
against data that change at the clock edge. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF. Inputs go to registers,
outputs come from registers, and each ready input goes to a two-entry skid
buffer, so no path runs from one port to another.

====================================================  =======  =======  ======================================
Signal                                                Dir      Width    Use
====================================================  =======  =======  ======================================
``clk``                                               in       1        core clock, 1,111 ps
``rst_n``                                             in       1        core reset, synchronous, active low
``lite_clk``                                          in       1        register port clock, 2,222 ps, rising edges on
                                                                        rising edges of ``clk``
``lite_rst_n``                                        in       1        register port reset, synchronous to
                                                                        ``lite_clk``, active low
``arm_valid``, ``arm_ready``                          in, out  1, 1     command handshake
``arm_data``                                          in       64       command (section Formats)
``exp_valid``, ``exp_ready``                          out, in  1, 1     record handshake
``exp_data``                                          out      64       record (section Formats)
``m_axi_awid``, ``m_axi_awaddr``                      out      4, 64    write burst ID and address
``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``  out      8, 3, 2  fixed (section Host memory and AXI4)
``m_axi_awvalid``, ``m_axi_awready``                  out, in  1, 1     write address handshake
``m_axi_wdata``, ``m_axi_wstrb``                      out      128, 16  two records a beat, strobes all ones
``m_axi_wlast``                                       out      1        last of four beats
``m_axi_wvalid``, ``m_axi_wready``                    out, in  1, 1     write data handshake
``m_axi_bid``, ``m_axi_bresp``                        in       4, 2     write response
``m_axi_bvalid``, ``m_axi_bready``                    in, out  1, 1     write response handshake
``m_axi_arid``, ``m_axi_araddr``                      out      4, 64    read burst ID and address
``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``  out      8, 3, 2  fixed, as for writes
``m_axi_arvalid``, ``m_axi_arready``                  out, in  1, 1     read address handshake
``m_axi_rid``, ``m_axi_rdata``                        in       4, 128   read data
``m_axi_rresp``, ``m_axi_rlast``                      in       2, 1     read response, last beat
``m_axi_rvalid``, ``m_axi_rready``                    in, out  1, 1     read data handshake
``s_axil_awaddr``, ``s_axil_araddr``                  in       12, 12   register byte addresses
``s_axil_awvalid``, ``s_axil_awready``                in, out  1, 1     write address handshake
``s_axil_wdata``, ``s_axil_wstrb``                    in       32, 4    write data and byte strobes
``s_axil_wvalid``, ``s_axil_wready``                  in, out  1, 1     write data handshake
``s_axil_bresp``                                      out      2        0 OKAY, 2 SLVERR
``s_axil_bvalid``, ``s_axil_bready``                  out, in  1, 1     write response handshake
``s_axil_arvalid``, ``s_axil_arready``                in, out  1, 1     read address handshake
``s_axil_rdata``, ``s_axil_rresp``                    out      32, 2    read data, 0 OKAY, 2 SLVERR
``s_axil_rvalid``, ``s_axil_rready``                  out, in  1, 1     read data handshake
``scan_en``                                           in       1        1 in shift mode, 0 in functional use
``scan_in``, ``scan_out``                             in, out  8, 8     chain i from ``scan_in[i]`` to
                                                                        ``scan_out[i]``
====================================================  =======  =======  ======================================

A transfer on the arm or expiry port happens at a rising edge of ``clk`` at
which valid and ready are both high. The engine may change ``arm_valid`` and
``arm_data`` in any cycle, and the slice takes what is there at the edge of a
transfer. The slice keeps ``exp_valid`` high and ``exp_data`` stable until the
record is taken, except when the port ordering rule withdraws the record
(section Expiry). ``exp_ready`` may change in any cycle. The AXI4 and
AXI4-Lite ports follow their protocols' handshake rules, and the AXI4 port
has no cache, protection, lock, QoS, region or user signals.

Formats
-------

Command
~~~~~~~

=====  ====================================================================
Bits   Field
=====  ====================================================================
63:62  operation: 01 arm, 10 cancel. 00 and 11 are reserved, and such a
       command is accepted, ignored and counted in BAD_CMDS.
61:60  type: 00 retransmission, 01 keepalive. 10 and 11 are reserved, and
       such a command, arm or cancel, is ignored and counted in BAD_CMDS.
59:48  handle
47:40  must be 0, ignored
39:0   timeout in microseconds, arms only. Bit 39 must be 0, and a timeout
       of 2^39 or more is taken as 2^39 - 1.
=====  ====================================================================

Record
~~~~~~

A record has one format in the wheel, in staging, in host memory and on
``exp_data``.

=====  ====================================================================
Bits   Field
=====  ====================================================================
63:52  handle
51:50  type
49:48  status: 00 on time, 01 late, 10 slot full, 11 bin full. Always 00
       inside the wheel, staging and host memory.
47:40  0
39:0   deadline in microseconds, modulo 2^40
=====  ====================================================================

Handle-table entry
~~~~~~~~~~~~~~~~~~

Each handle has a 16-bit entry. Handle h lives in table macro ``h[1:0]`` at
word ``h[11:4]``, in bits ``16*h[3:2] + 15`` down to ``16*h[3:2]``. Handles
that differ only in bits 3:2 share a word (0x010, 0x014, 0x018 and 0x01C, for
example).

=====  ===============================  =======================================
15:14  Other bits                       State
=====  ===============================  =======================================
00     all 0                            IDLE, the reset value, no timer
00     13 is 1, 5:0 bin, the rest 0     FARX, the record is in that bin with a
                                        deadline beyond the ring, and the
                                        record's own deadline stands
01     10:2 slot, 1:0 way, 13:11 are 0  NEAR, the record is in that slot and
                                        way (way bit 1 is 0 at 8 banks)
10     13:8 bin, 7:0 offset             FAR, retransmission, deadline
                                        ``{window of the bin, offset}``
11     13:8 bin, 7:0 offset             FAR, keepalive, deadline as above
=====  ===============================  =======================================

Time base
---------

The counter ``now`` counts microseconds in 40 bits and is 0 after a core
reset. While CTRL.enable is 1, ``now`` advances by one every TICK_DIV cycles of
``clk``, and while enable is 0 the counter and its prescaler hold. A tick is
the cycle in which ``now`` changes. The first tick after a core reset comes
TICK_DIV cycles after enable is set. A new TICK_DIV applies to the
microsecond in progress, which ends when its count of cycles reaches the new
value, or in the next cycle if it already has. Microsecond t lasts while
``now`` equals t, and the tick that ends it makes ``now`` equal t + 1.

===================  ==========================================================
Term                 Definition
===================  ==========================================================
slot of time t       ``t[8:0]``, one of 512, due at the tick that ends
                     microsecond t
window of time t     ``t[39:8]``, 256 us. The current window ``cur_w`` is
                     ``now[39:8]``.
bin of window w      ``w[5:0]``, one of 64 in a ring
``pf_w``             the oldest window whose bin has not been fully refilled,
                     1 after reset. The prefetch of window ``pf_w`` starts once
                     ``cur_w >= pf_w - 1``, and when it ends ``pf_w`` advances
                     by one, so ``pf_w <= cur_w + 2``.
``cursor_time``      the time of the oldest slot that the scanner has not
                     finished, 0 after reset
===================  ==========================================================

A deadline d, from an arm or a live refilled record, is classified with the
live ``now`` and ``pf_w``, in this order:

1. Late, when ``d - now`` modulo 2^40 has bit 39 set.
2. Near, when ``d[39:8] - cur_w`` modulo 2^32 is 0 or 1. A timeout T given at
   ``now = 256c + r`` is near when T <= 511 - r, which puts the near horizon
   between 256 and 511 us.
3. FAR, when ``d[39:8] - pf_w`` modulo 2^32 is at most 63. The bin is
   ``d[13:8]`` and the offset ``d[7:0]``.
4. FARX otherwise. The record goes to the farthest bin, ``(pf_w + 63)[5:0]``,
   and is classified again when that bin is refilled.

The late check is repeated at commit (H3) with the live ``now``, for arms and
refilled records alike. While the prefetch keeps up, ``pf_w`` is ``cur_w + 2``
and FAR covers windows ``cur_w + 2`` to ``cur_w + 65``, deadlines up to about
16.6 to 16.9 ms ahead. When a prefetch runs late, ``pf_w`` stays behind and
the FAR range shrinks with it.

Timers
------

An arm replaces any timer that its handle has. Its deadline is
``now + timeout``, with ``now`` sampled when the command leaves the skid
buffer (I1), which is the value at acceptance unless the command waited across
a tick. The old timer is removed when the arm commits. A near record's way is
cleared at once, and a far record stays in its bin and is dropped when the bin
is read back. The outcome at commit is one of these:

======================================  ==========================  ======================================
Arm at commit                           Entry afterwards            Output
======================================  ==========================  ======================================
deadline late                           IDLE                        late record at once, LATE + 1
near, entry already NEAR in the slot    NEAR, the same slot and     on-time record when the slot is
                                        way                         scanned, rewritten in place
near, a free way in the slot            NEAR (slot, lowest free     on-time record when the slot is
                                        way)                        scanned
near, no free way                       IDLE                        slot-full record at once,
                                                                    SLOT_FULL + 1
FAR, entry already FAR in the same bin  FAR, new type and offset    nothing now, and no record is written
FAR otherwise, bin not full             FAR (bin, offset, type)     record appended to the bin
FARX, bin not full                      FARX (bin)                  record appended to the bin
far append, bin full                    IDLE                        bin-full record at once, BIN_FULL + 1
======================================  ==========================  ======================================

A re-arm whose entry is still NEAR in the target slot at commit keeps that
way, and its record is rewritten there with the new type. The deadline is then
the old one, because an older record in the slot makes the insert wait until
the scan has turned the entry IDLE. For example, handles h and k are armed
into slot 30 in one microsecond and take both ways, and a re-arm of h for the
same deadline keeps way 0 and expires on time, with no slot-full record. Any
other near re-arm clears its old way in the same cycle as the allocation, so
that way is not free for it. A cancel sets the entry IDLE, clears a near way
and produces no record. ARMS and CANCELS count each arm and cancel that
commits, whatever the outcome.

Each bin is read back during the window before its own (section Host memory
and AXI4), newest record first. A refilled record is live only if its
handle's entry is FAR or FARX and names that bin. A live record from a FAR
entry takes the deadline ``{W, offset}``, W being the window read back, and
its type from the entry. A live record from a FARX entry keeps its own
deadline and type. Live records are classified and committed like arms, and
REFILLS counts them. Records that are not live are dropped without a trace.
When a handle has several records in one bin the newest decides, and the
older ones find an entry that has moved on.

Expiry
------

======  ======================================================================
Status  Record
======  ======================================================================
00      from the wheel, after its slot was scanned. EXPIRED counts those that
        leave the port.
01      late, its microsecond had ended at commit
10      slot full, the arm or refill found no free way, and the timer is gone
11      bin full, the far append found its bin full, and the timer is gone
======  ======================================================================

A record with status 00 and deadline d never leaves before the tick that ends
microsecond d. While ``exp_ready`` stays high, and if the scanner has
finished all earlier slots by that tick, each record of slot d leaves within
64 cycles after it, so with TICK_DIV of 100 or more it leaves while ``now`` is
d + 1. Whether the scanner has finished the earlier slots is internal and
cannot be seen at the ports, so this bound cannot be checked from outside. A full slot holds ``WHEEL_BANKS`` / 4 records, which leave in
consecutive cycles when ``exp_ready`` is high, the output queue is empty, their handles lie in
different table words, and no command or refill reads their table macros
meanwhile.

Late, slot-full and bin-full records are made at commit and leave ahead of any
record made later. A command that meets no wait (no refill record offered,
nothing holding H3, an empty output queue and ``exp_ready`` high) has its
record on ``exp_valid`` within 16 cycles of its acceptance. Slot-full and
bin-full records can leave before their deadline.

Records wait in an output queue of 8 entries ahead of the port registers.
While ``exp_ready`` is low the queue fills, the scanner stops and
``cursor_time`` falls behind ``now``. The scanner stops with one entry free,
which only a record made at commit takes. Those records leave late but keep
status 00, which marks a record from the wheel, not one on time. Inserts into
slots that the scanner has not finished wait at commit, and the arm port
eventually stops taking commands. Once ``exp_ready`` is high again and the
queue has room, the scanner finishes a slot that holds records within 24
cycles and an empty slot within 4 cycles until it has caught up. The order of
records of different handles at the port is free within these rules.

**Port ordering rule.** Once the arm port has accepted an arm or a cancel for
handle h, no record of h that had not left the port by that edge will leave.
A record that leaves at the same edge is not affected. Records removed this
way are counted in DROPPED, and reserved commands do not count as commands
here. Each record that leaves therefore belongs to the latest arm of its
handle accepted before it left, and records carry no generation field.

Each arm yields exactly one record, unless a later command for its handle is
accepted before that record has left, a core reset intervenes, or the record
is lost with a failed batch (section Host memory and AXI4).

Rates
-----

The ingress lane completes at most one operation (arm, cancel or refilled
record) a cycle, in the order of selection at I1. Each table macro
(``handle[1:0]``) serves one access a cycle. An operation that changes an
entry takes one read and one write on its macro, and waits at H0 while an
earlier operation on the same word is in H0 to H3.

==================  ==========================================================
Sustained rate      Stream of operations
==================  ==========================================================
one a cycle         handles cycling through the four table macros, no word
                    repeated within four operations
one every 4 cycles  one handle, or handles that share one word
one every 2 cycles  handles of different words in one table macro
==================  ==========================================================

Refilled records take the lane whenever one is offered, from the start of each
prefetch to its last record, and commands wait meanwhile. A full bin of
2,048 records keeps commands out for about 2,048 cycles (2.3 us) once a
window when the host returns data quickly. The total stays one operation a
cycle.

A scanner update (compare-and-clear) uses a table cycle that the ingress lane
leaves free. After 5 cycles of waiting it takes its table macro by force, and
ingress reads on that macro then wait until it has issued, for at most 7
cycles. An operation on the word of a scanner update does not wait for it and
sees its outcome. A
scanner update issues at most 12 cycles after it is ready, which allows for an
operation on the same word that issued just before the force behind a full
pipeline, one hold of H3, and the write of that operation.

The lane holds at commit, and all operations behind it wait, while a record
finds the output queue full, while a near insert targets a slot whose previous
revolution is not yet scanned, and while a far append finds the stager's write
FIFO for its record without room.

**Far records.** A bin holds 2^BIN_SHIFT / 8 records for one target window
(2,048 at the reset value 14, and 8,192 at 16). A record is written for a far
arm whose handle was IDLE, NEAR, FARX or FAR in another bin, for each FARX
arm, and for each rebinned refill. A re-arm of a handle whose entry is FAR in
the same bin writes none, needs no room and does not wait. For example,
connections that re-arm a 2 ms timer on each acknowledgement cost each bin one
record per handle, and a bin serves 2,048 handles at BIN_SHIFT 14 and all
4,096 from BIN_SHIFT 15. FARX arms, with timeouts beyond about 16.6 ms, append
a record each time, so a handle re-armed often with such a timeout fills the
farthest bin at the arm rate. Cancelled far records stay in their bin until it
is read back and still count.

A bin's records come back into a wheel of ``WHEEL_BANKS`` / 4 ways a slot,
so at most that many live records due in any one microsecond, and 256 times
that many in a window, are sure to leave on time. At 8 banks, a third record
due in a microsecond whose slot is full leaves at once with status slot full,
up to 511 us early, and the transport engine is to arm it again. For example,
600 keepalives due within one 100 us stretch of a window come back with at
most 200 on time.

Staging and the host also limit new far records. Far appends offered in two of
every three cycles and spread over bins never hold H3. A stream of appends
into one bin, offered every cycle, is taken at about 0.8 a cycle. With four
write bursts outstanding the AXI4 port takes at most 32 records per host
write round trip. When appends outrun either, they wait at commit.

Host memory and AXI4
--------------------

Bin b owns 2^BIN_SHIFT bytes of host memory at
``HOST_BASE + b * 2^BIN_SHIFT``, 64 * 2^BIN_SHIFT bytes in all (1 MiB at
BIN_SHIFT 14). Batch i of a bin lies at offset 64 * i, for i from 0 to
2^(BIN_SHIFT - 6) - 1, and record r of a batch at offset 8 * r, little-endian,
in append order. Nothing else may write that memory. When a bin's batch in
staging has its eight records, it is written as one burst, and a partial batch
stays in staging until its bin is read back.

=====================  ==================================  ==============================
Field                  Write burst                         Read burst
=====================  ==================================  ==============================
address                bin base + 64 * i                   the same
length, size, burst    3 (four beats), 4 (16 bytes), INCR  the same
ID                     0 to 3                              0 to 15, the refill buffer slot
data                   beat j holds record 2j in bits      the same layout
                       63:0 and record 2j + 1 in bits
                       127:64, WLAST on beat 3
outstanding            at most 4, from AW accepted to B    at most 16, from AR accepted to
                       received                            the last R beat
=====================  ==================================  ==============================

No two outstanding bursts share an ID, and the choice among free IDs is free.
A write ID is free again once its response has arrived. The W beats follow
the order of the AW addresses, and whether a burst's data go before or after
its address is free. ``m_axi_bready`` is high from the second edge after
the core leaves reset, since it comes from a port register.
``m_axi_rready`` can be low in any cycle, and the slice takes one R beat every
two cycles, after up to two more into its skid buffer. R beats of different
IDs may arrive in any order and interleaved.

The prefetch of window W reads bin ``W[5:0]``. It starts once the counter has
entered window W - 1, no operation at commit still holds a far decision made
before that tick, no record of the bin waits in the stager, and all write
bursts of the bin have their responses. It then takes the bin's counts and
hands its records to the ingress lane newest first: the partial batch in
staging from its last record down, then host batches from the last written
down to 0, each from record 7 down to 0. Read bursts go out in that batch
order, and the records keep that order whatever the order of the responses.
A batch is not read before its write response has arrived.

A response other than OKAY (SLVERR or DECERR) is an error. It adds one to
DMA_ERRORS for the burst and sets STATUS.dma_error. After a read error none of
the batch's records reaches the lane. After a write error the batch still
counts and is read back, and whatever the host returns for it is treated as
records. After any error far timers are no longer guaranteed until the next
core reset, and the slice runs on.

Registers
---------

======  ============  =================  =====  =================================================
Offset  Name          Access             Reset  Contents
======  ============  =================  =====  =================================================
0x000   CTRL          RW                 0      bit 0 enable
0x004   STATUS        RO, bit 1 W1C      0      bit 0 table clear done, bit 1 dma_error
                                                (sticky), bit 2 prefetch behind
                                                (``pf_w <= cur_w``, live)
0x008   TICK_DIV      RW                 900    bits 15:0, ``clk`` cycles per microsecond,
                                                at least 16
0x00C   BIN_SHIFT     RW while disabled  14     bits 4:0, from 6 to 16
0x010   HOST_BASE_LO  RW while disabled  0      bits 31:6 of the host base, bits 5:0 read 0
0x014   HOST_BASE_HI  RW while disabled  0      bits 63:32 of the host base
0x018   NOW_LO        RO                 0      ``now[31:0]``, and a read latches
                                                ``now[39:32]`` for NOW_HI
0x01C   NOW_HI        RO                 0      bits 7:0, the latched ``now[39:32]``
0x020   ARMS          RO                 0      arms committed
0x024   CANCELS       RO                 0      cancels committed
0x028   EXPIRED       RO                 0      status 00 records that left the port
0x02C   LATE          RO                 0      late records made
0x030   SLOT_FULL     RO                 0      slot-full records made
0x034   BIN_FULL      RO                 0      bin-full records made
0x038   REFILLS       RO                 0      live refilled records
0x03C   DMA_ERRORS    RO                 0      bursts answered with an error
0x040   DROPPED       RO                 0      records removed by the port ordering rule
0x044   BAD_CMDS      RO                 0      commands ignored for a reserved operation or type
======  ============  =================  =====  =================================================

Access rules:

* Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
  ignored. Offsets 0x048 to 0xFFC are unmapped.
* A write merges ``wstrb`` bytes into the register, drops the bits above the
  register's field, and checks what remains. For example, 0x0001_0010
  written to TICK_DIV sets 16.
* A response is SLVERR, with no effect, for an unmapped offset, a TICK_DIV
  value below 16, a BIN_SHIFT value outside 6 to 16, and a write to
  BIN_SHIFT, HOST_BASE_LO or HOST_BASE_HI while enable is 1. Reads answered
  with SLVERR return 0. A write to a read-only register is answered OKAY and
  has no effect. Undefined bits read 0.
* A write of 1 to STATUS bit 1 clears it. An error in the same cycle as the
  clearing write leaves the bit set.
* Counters are 32 bits, wrap, and are cleared only by a core reset. They show
  an event one cycle after it, and a read returns the count of one cycle
  during the access.
* STATUS bit 0 reads 1 at most 300 cycles after a core reset ends.
* Software sets HOST_BASE and BIN_SHIFT after a core reset and before the
  first enable. A change after the slice has held far records strands them,
  and their timers never expire.
* The port serves one access at a time. When a read and a write both wait,
  they take turns, the write first after a ``lite_rst_n`` reset. An access
  completes within 16 ``lite_clk`` cycles of the first cycle in which all its
  valids are high, or, when a read and a write both wait, of the other
  access's response, when ``s_axil_bready`` or ``s_axil_rready`` is held high, and a read that follows a write's response
  returns the written value.

Resets
------

Each reset is sampled at the rising edges of its own clock and must be held
low for at least 2 cycles of it. The slice registers each reset at its pin, so
the register port's logic is in reset from the edge after the first one at
which ``lite_rst_n`` is sampled low, up to and including the first edge at
which it is sampled high again. ``rst_n`` is registered twice, and the core is
in reset one edge later: from the second edge after the first one at which
``rst_n`` is sampled low, up to and including the edge after the first one at
which it is sampled high again. At an edge where a domain is in reset, the
slice takes nothing from that domain's ports, and a record or burst shown
there does not count as sent. A transfer at an earlier edge with the reset
low may still enter the slice, and the reset then removes it. Valid and ready
outputs of the domain, and ``m_axi_wlast``, are low from the edge after the
first one in reset at least until the domain leaves reset. Data and address
outputs have no reset, and their value is undefined
while their valid is low.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Effect
     - Afterwards
   * - ``rst_n`` alone
     - Clears the ``clk`` logic: all timers, ``now``, ``pf_w``, the cursor,
       the bin counts, the counters and the registers, which take their reset
       values. The memories keep their contents, but nothing refers to them
       any more, and host memory is abandoned. A register access whose last
       handshake comes between the first ``clk`` edge at which ``rst_n`` is
       sampled low and the end of the reset completes with SLVERR and no
       effect, and an access taken earlier completes normally.
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low
       at every ``lite_clk`` edge at which the core is in reset, and
       ``arm_ready`` is low at every ``clk`` edge at which it is. A write whose
       address and data handshakes fall on both sides of the reset also
       completes with SLVERR and no effect. The ``lite_clk`` logic runs on.
     - The handle table clears itself (STATUS bit 0). ``arm_ready`` stays low
       until the clear is done and enable is 1. The register port takes
       accesses again from the second ``lite_clk`` edge after the last
       ``clk`` edge at which ``rst_n`` is sampled low, and reads return reset values.
   * - ``lite_rst_n`` alone
     - Clears the register port's logic. An access in flight gets no
       response. A write whose address and data handshakes have both
       completed takes effect anyway, also when they complete at the first
       edge with ``lite_rst_n`` low, and a NOW_LO read that had reached the
       registers may have latched NOW_HI. The core and its registers run on.
     - The port takes accesses again within 4 ``lite_clk`` cycles.

The transport engine must take every timer as lost after a core reset. The
AXI4 far end is reset with ``rst_n``, and the AXI4-Lite manager with
``lite_rst_n``, since an access that a reset drops gets no response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - arm, cancel and re-arm of one handle, at any spacing
     - Commands for one handle take effect in the order accepted, each seeing
       all earlier ones. After arm, cancel and re-arm the handle holds the
       re-arm's timer, and the first timer's record leaves only if it left
       before the cancel was accepted. A command within 4 cycles of the
       previous one on its word waits at H0, and ``arm_ready`` may fall.
   * - handles that share a table word
     - The same as one handle, for order and rate. Neither update is lost.
   * - back-to-back arms to one slot
     - No stall. Each takes the lowest free way in order of commit, and the
       one that finds no free way gets a slot-full record.
   * - arm into a full slot
     - Slot-full record at once, entry IDLE, the handle's old way cleared. A
       re-arm into the slot that holds its own record keeps that way and gets
       no slot-full record.
   * - insert into the slot under scan
     - A near deadline 511 us ahead, or any insert while the scanner is
       behind, waits at commit until the slot's previous revolution is
       scanned, then takes its way and expires on time. An insert for
       deadline d waits while bit 39 of ``(d - 512 - cursor_time)`` modulo
       2^40 is 0, which also holds across the counter's wrap. Operations
       behind it wait. It does not deadlock, including when the slot holds
       the handle's own old record or a record of a handle in the same table
       word.
   * - arm whose microsecond ends before commit
     - Late record at once (status 01). An arm with timeout 0 decoded during
       microsecond t therefore leaves during microsecond t + 1, with status
       00 or 01, when ``exp_ready`` is high and TICK_DIV is 100 or more.
   * - cancel against the expiry of the same timer
     - The engine sees the expiry only if the record left at or before the
       edge that accepted the cancel. Otherwise the record is dropped
       (DROPPED) or never made.
   * - re-arm while the old timer's record waits at the port
     - The old record is dropped (port ordering rule), and the new timer runs.
   * - refill against an arm of the same handle
     - The arm wins. If it reaches H0 first, the refilled record finds an entry
       that no longer names its bin and is dropped. If the refill goes first,
       the arm replaces the refilled timer like any re-arm, and a late record
       of it is dropped by the port ordering rule.
   * - refill and arm for the last way of a slot
     - The first to commit takes the way, and the other gets a slot-full
       record. When both are offered to I1 in the same cycle the refill goes
       first.
   * - far arm into a bin under prefetch
     - Cannot happen. A bin is read only once ``cur_w >= pf_w - 1``, so far
       deadlines lie past ``pf_w``. FAR stops at ``pf_w + 63``, and FARX uses
       the bin of ``pf_w + 63``, one ring position before ``pf_w``, so neither
       is the bin being read. Far decisions made before the tick are appended
       before the prefetch starts. Rebinned refills follow the same rule.
   * - far re-arm into the bin the entry names
     - The entry is rewritten and no record is written, even if the bin is
       full or the stager has no room.
   * - staging write against a batch drain
     - A drain once offered goes first on both staging macros. A new drain is
       not offered while a write FIFO holds 118 records and its head can be
       written. Appends queue in a write FIFO of 128 records per macro, whose
       head waits while its bin's previous batch in that macro is not yet
       drained. A commit waits only when its FIFO has no room. Host memory
       receives each batch whole, in append order.
   * - two records made in one cycle
     - The scanner's record enters the output queue first.
   * - scanner update and ingress read on one table macro
     - Ingress first, the scanner by force after 5 cycles (section Rates).
   * - register read and write at once
     - They take turns, and the read may return the old or the new value.
   * - STATUS bit 1 cleared as a new error arrives
     - The bit stays set.
   * - TICK_DIV written during a microsecond
     - The new value applies at once to the microsecond in progress.
   * - enable cleared while timers run
     - ``now`` holds, ``arm_ready`` is low once the write's response is
       shown, and work already accepted, due slots and prefetches go on.
   * - register access during a core reset
     - An access taken from the first ``clk`` edge at which ``rst_n`` is
       sampled low to the end of the reset completes with SLVERR and no
       effect, and one taken earlier completes normally. A new one waits
       until the port takes accesses again.
   * - ``lite_clk`` reset in mid-access
     - The access gets no response. A write whose address and data had both
       been taken has taken effect.
   * - AXI4 traffic across a core reset
     - Both ends reset together. Each burst and response in flight is gone,
       and the slice starts again with no outstanding ID.
   * - counter read against its own event
     - Free, the event may or may not be counted in that read.

Scan
----

``scan_en`` is 0 in functional use. In shift mode it is 1, both clocks run at
10 ns from the tester, and all clock gates are open. The slice has eight
chains of SDFH flops stitched by location. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``lite_clk``. The flops have only an inverted output,
so a chain can invert between its ends. After stitching, ``scan_out`` shows
the last flop of each chain in functional mode too, and in the RTL it is 0.
