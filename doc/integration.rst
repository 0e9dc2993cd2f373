Integration notes
=================

The NIC top carries four copies of the timer slice, one for each quarter of
the connections. Each copy is the flat block ``timer_slice``, with its ports
as given in the interface, section Ports. These notes cover what the top must
provide around a copy and what it receives from us.

Clocks
------

``clk`` is the NIC core clock at 900 MHz. ``lite_clk`` comes from the NIC's
divider of ``clk`` by two, with its rising edges on rising edges of ``clk``,
and reaches the block on its own pin. The two clocks are timed together and
the block has no synchronizer, so the top must deliver both with the
alignment that the block's timing views assume. Paths between them inside the
block are timed at one core period.

The insertion delay from each clock pin to the block's registers and macros
is given below at the slow and fast corners, and the top balances its own trees to those
figures. They come from the routed database of run r14, with extracted
parasitics, before its timing ECO, which added no clock buffer.

============  ===================  ===================
Clock         SS (ps)              FF (ps)
============  ===================  ===================
``clk``       256 to 366           154 to 231
``lite_clk``  296 to 354           180 to 218
============  ===================  ===================

Resets
------

``rst_n`` and ``lite_rst_n`` are synchronous and active low. Each must come
from a register on its own clock at the top, within the port budget, and be
held low for at least 2 cycles of that clock. What each does alone is given
in the interface, section Resets.

The far end of the AXI4 port, in the host DMA fabric, must be reset by the
same ``rst_n`` as the slice, as AXI4 resets both ends of a link together. The
AXI4-Lite manager must be reset with ``lite_rst_n``, because an access that
the reset drops gets no response. After a core reset the transport engine
must take every timer of that slice as lost and arm again once ``arm_ready``
returns, which happens only after the table clear and the enable write.

Ports
-----

The port budgets are the interface's, section Ports, counted from the mean
clock arrival at the block's registers with a minimum delay of 0 ps. The arm
and expiry ports face the transport engine on the west edge, the AXI4 port
faces the host interface on the east edge, and the register port, clocks,
resets and scan are on the north edge.

The arm port can stay closed for about 2,048 cycles once a window while a
full bin is refilled (interface, section Rates), and the engine must tolerate
that. The top ties the AXI4 signals that the port lacks (interface, section
Ports) as its fabric needs.

Host memory
-----------

Each slice needs its own region of 64 * 2^BIN_SHIFT bytes (1 MiB at the reset
value of BIN_SHIFT) at a 64-byte aligned base, which software writes to
HOST_BASE with BIN_SHIFT before it sets enable. A read issued after a write's
response must return the data written.

A full bin holds 2^BIN_SHIFT / 8 records, and with 16 batches of eight records
in flight its refill needs records / 128 host round trips. The refill of a
window starts when the counter enters the window before it, after one more
round trip for the bin's last write response, and its records also take one
cycle each in the pipeline. It must end within that 256 us window, so the
refill of a full bin takes about (round trips + 1) times the round trip plus
the pipeline time.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 20 22

   * - BIN_SHIFT
     - Records
     - Round trips
     - Pipeline
     - Longest round trip
     - Required round trip
   * - 14
     - 2,048
     - 16
     - 2.3 us
     - 14.9 us
     - 7 us
   * - 16
     - 8,192
     - 64
     - 9.1 us
     - 3.8 us
     - 1.8 us

A round trip is counted at the block's pins, from an AR accepted to the last R
beat of that burst, and from the last W beat to its B, with all four slices
loading the fabric. The required figure ends a full bin's refill within half
the window. Between the two figures a full bin's timers due early in the
window can come out late, and past the longest they will. None is lost, and
late records leave with the late status.

Layout
------

The outline is fixed at RTL freeze. Its planned size and the position of the
process and voltage monitor's keep-out are given in the plan, section
Floorplan. The block keeps cells, signal routing and power below M8 out of
the keep-out for the top's monitor, and its own M8 and M9 power mesh crosses
it.

The flow generates the block's pin order as placed, which gives every pin
its edge, layer and position, and writes it beside the LEF. The top takes its
own pin positions for each copy from that file. The block's signals stay on M7
and below, and its power mesh is on M8 and M9 with the supply pins on M9. The
top joins the block's supply from M9 and routes no signal over the block.

Power and IR drop
-----------------

The block's power at the workload's activity comes from the sign-off runs,
and the macros' share is derived in the plan, section Power and IR drop. The
static drop limit is shared between the levels because their drops add. The
block takes the plan's limit per rail for itself, measured from its own M9
supply pins. The top must deliver the supply to those pins with its own drop
counted separately, and the two together must stay within the chip's
budget.

The macros are counted as the specification counts them, 2.0 mW for each
two-port and 1.5 mW for each single-port macro. The sign-off command adds
these figures to whatever each macro's Liberty gives. The platform's fake
SRAM views carry a placeholder clock energy of 1.345 pJ on each edge of each
clock pin, about 2.4 mW a clock pin at 900 MHz and 58 mW over the 15 macros,
which would count the macros' current about three times. The sign-off
configuration therefore names power views of the two macros, which
``make macro-views`` writes into the build folder from the platform's
Liberty without its internal energy tables. Their timing arcs, pins and
capacitances are the platform's, and the generator fails if any of them
differs. The platform's leakage of 128.9 uW a macro stays in the views, so
the 15 macros count 29.0 mW.

The chip's bump map is not fixed, so the block's drop is computed as if it
sat under fine-pitch bumps on a 50 um array, with the first VDD bump 25 um
into the core and the VSS bumps offset by half a pitch in both directions.
Each 25 um pad feeds the M9 straps of its net along the chord that it covers.
A coarser array, such as a 130 um flip-chip pitch, would leave one bump of
each net over the block, and the block's drop would have to be computed
again.

Both rows below come from the run r15 database, sign-off command 1.6d, power
and ir only, with the same workload and bumps. The first is the block's
figure. The second counts the platform's placeholder energy on top of the
specification's figures and is kept for comparison with earlier records.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 18 18

   * - Macros counted as
     - Total
     - Macros
     - Clock
     - Leakage
     - VDD drop
     - VSS drop
   * - specification
     - 44.1 mW
     - 29.0 mW
     - 6.3 mW
     - 2.2 mW
     - 1.09% (7.6 mV)
     - 1.37% (9.6 mV)
   * - specification plus placeholder energy
     - 102.3 mW
     - 87.1 mW
     - 6.3 mW
     - 2.2 mW
     - 1.61% (11.3 mV)
     - 3.60% (25.2 mV)

With the specification's figures both rails are worst at a buffer of the
macros' clock tree (``macro_clock_6`` at (101.7, 146.1) um on VDD and
``macro_clock_2`` at (101.7, 34.0) um on VSS). With the placeholder energy
both are worst at bank macro 1 of the south bank row, near (78.5, 18.7) um,
because the bank rows then draw most of the current.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, with
chains 0 to 6 on ``clk`` and chain 7 on ``lite_clk``. The top connects them to
its test controller. In shift mode ``scan_en`` is 1 and both clocks come from
the tester at 10 ns. ``scan_out`` carries chain data in functional mode too,
so the top must not read it as a constant.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - the routed layout, streamed with the platform's layer map
   * - LEF
     - the abstract, with pins, obstructions and the keep-out
   * - Liberty
     - the timing model at SS, TT and FF, each written in a session with
       only that corner loaded, so that no corner takes another's
       clock-to-output
   * - netlist
     - the final Verilog netlist with its scan chains
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints for ``func`` and ``shift``

The macros' own timing comes from the platform's typical-only views derated
by 10%, so every arc of the block's Liberty that passes through a macro is an
estimate.
