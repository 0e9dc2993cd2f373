# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Layout after global route](runs/r11_grt.png)

The picture is the release run r11 after global routing (RTL of commit 02bdff9, flow scripts
of d816856): the handle table's four macros on the west, two rows of four wheel banks around
the keep-out (the square), staging and refill macros on the east, and the cells between them.

**Not signed off.** The RTL is frozen and the outline is fixed. The flow's stages now reach from
synthesis through clock trees, global and detailed routing, a routed-database ECO and fill to
GDS, but the release run r11 had not finished detailed routing when these figures were taken.
The ECO, fill, GDS and views stages have therefore not run on a routed database (fill and GDS
streaming were tried on an unrouted stand-in), no whole sign-off run has been made, and every
layout, deck and netlist check is still open. The table gives what has been measured, with its
run and commit. Runs are described in runs/.

| target | specification | measured | run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty, `func` | WNS >= 0 | -106.2 ps after placement with ideal clocks, on the `rst_n` port; +3.4 ps after the tree and repair (estimated wires); -476.2 ps WNS and -352.1 ns TNS at global route, on the occupancy loop | r11, RTL 02bdff9 |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | -61.9 ps at FF after the tree and repair, on 162 write-data pins of the table macros; 6,567 hold cells | r11, RTL 02bdff9 |
| Port budgets: arm/expiry 450 ps, AXI4 610 ps, AXI4-Lite 1,100 ps | met | constrained from the mean clock arrival; not yet judged by sign-off | |
| Starting utilization (cells and macros over the core) | 48% | 48.3% from the frozen netlist with scan flops (48.9% with taps), 49.2% after placement, 52.7% after the tree and hold cells | r11, RTL 02bdff9 |
| SLVT share of cells | <= 32% | 13.1% after global route | r11, RTL 02bdff9 |
| Static IR drop per rail (2.0 mW a two-port macro, 1.5 mW a single-port one) | <= 3% | not run | |
| Bank access from the crossbar's request register to the scanner, every bank equal | <= 8 cycles | 4 cycles for each of the 8 banks on the RTL, and on a netlist written from the r06 placement | `make bank-latency`, 02bdff9 |
| Scanner update (compare-and-clear) issue, from request to accept at the handle table | <= 12 cycles | 12 cycles at most in 6 stress runs of 200,000 cycles; on the table of 9d29e76 the first one on a busy word was still waiting after 199,738 cycles | `make table-stress`, fa966e5 |
| Sustained arm, cancel or refill inserts a cycle (workload run) | 1.0 | 1.0000 | bench, RTL fa966e5 |
| Cells | about 50,000 | 69,393 after placement, 79,141 after the tree and global route | r11, RTL 02bdff9 |
| Bench line and branch coverage | 90% | 98.6% and 97.0% | `signoff --only coverage`, fa966e5 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 28 of 30 / 15 of 20 | `signoff --only mutants`, fa966e5 |
| Router violations | 0 | 30,606 after the first pass of detailed routing and 5,067 after the second, most of them on M2; global route without overflow | r11, flow d816856 |
| DRC, LVS, antennas | clean | not run (no routed GDS yet) | |

## What is closed and what is open

Closed: the specification and its review tables, the reference model and its directed cases,
the RTL of every unit with 8 wheel banks (the bank count that synthesis put nearest to the
planned size, run r01), frozen at commit 02bdff9 with the fixes of review rows T1 to T4, the
testbench (twelve runs, each review row with its test), constraints for both modes, the fixed
outline (core 212.71 x 163.62 um, die 217.03 x 167.94 um), and the flow's stages from synthesis
through detailed routing, which CI runs through placement. The ECO, fill, GDS and views stages
are written but have not yet run on a routed database.

Open, each listed with its figure in signoff/pending:

- Detailed routing of the release run r11 took 1 h 44 min at eight threads for its first two
  passes, which left 30,606 and then 5,067 violations, and was in its third pass at landing, so
  the ECO, fill, GDS and the whole sign-off run have not been reached. The clock stage now
  gives each macro a buffer of its own (run r12), which r11 does not yet use.
- Setup reads -476.2 ps at global route on the occupancy loop, after it was met at the tree. On
  the worst path a flop's output reads 63.7 fF and an 829 ps slew with its loads within 33 um.
  The cause is not yet found.
- Hold at the table macros' write data is -61.9 ps at FF after the tree in r11, because two of
  them shared a distant clock leaf.
- Mutants 0 and 23 of the present draw survive: the scanner's enqueue term of the coalescing
  compare for entry 5 of table macro 2's write queue, held at 1, and a clock-gate enable held
  on during reset. Entry 5 holds a scanner clear when entry 6 is taken, 71 times in the bench,
  but mutant 0 changes an output only when an ingress write of the same word joins that entry
  before it drains and before the next compare-and-clear, and no run does that.
- Review row T5 (the pin channels' budget) waits for a routed layout.
- Cells are 69,393 after placement and 79,141 after the tree, against the specification's about
  50,000. The locked limits plan 100,000, which is listed as a misstatement.

One tool fault has been met so far. The sign-off command's mutant harness writes a
variable-offset lane write of a word as a part-select with a negative start, which Verilator
reads as if the start were 0, so the RTL writes each lane of a table word at a constant offset
and the mutants then run on the design as written.

CI runs in about 43 minutes at four threads beside a detailed route (dry run of `.ci/run` in a
fresh clone with an empty HOME at commit 32aa48b: 9 passed, 0 failed), over the 20-minute aim,
because the flow through placement alone took 32 minutes there and global placement most of it.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff` (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python
3.11 with pytest and docutils. `.ci/run` installs the Python packages and, where missing, make
and the simulators.

## Running it

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, case files current, bank latency, table stress, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make bank-latency` | the crossbar bench and the per-bank latency table |
| `make table-stress` | the handle table's stress bench, six runs, with the longest wait of a scanner update |
| `make table-stress-fails` | the same bench on a copy of the handle table that forces a scanner update only after 8 cycles, which it must fail |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | the flow stage by stage into build/flow/, each stage saving a database and DEF |
| `make views` | hand-off views from the final database: abstract LEF, Liberty and SPEF for SS, TT and FF (one session a corner) and the functional SDC |
| `make cases` | regenerates the directed cases from the reference model |
| `make signoff` | rebuilds the block to GDS, then runs every check of the sign-off command in both modes and at every corner, and the project's own checks (scripts/signoff_all.sh) |

build/ is a work area that starts empty. Each flow stage is redone when the content of its
inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, host memory model, AXI4 checker, crossbar bench, handle-table stress bench, macro models |
| model/ | transaction-level reference model and the generator of the directed cases |
| tests/cases/ | directed cases and the bad inputs that the project's own checks are seen to fail on |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| scripts/ | CI steps and the project's own checks |
| runs/ | the run table and the records of runs that decided something |
| doc/ | specification and integration notes |
