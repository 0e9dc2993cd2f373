# Alrescha-TMR timer slice

The timer slice is the connection timer store of a 400 Gb/s SmartNIC, one of four identical
slices. The transport engine arms and cancels retransmission and keepalive timers by a 12-bit
handle, and the slice hands each timer back on its expiry port when its deadline passes. Near
deadlines live in an on-chip wheel of 512 one-microsecond slots, later ones are staged by window
and kept in host memory over AXI4, and a handle table finds every live timer. The block is
`timer_slice`, flat, in ASAP7 at 900 MHz, with its SRAM macros placed flat. The specification is
in doc/ (plan, interface, review table and integration notes).

![Final layout of run r18](runs/r18_final.png)

The picture is the final layout of the closure run r18 (RTL of commit 9120d04, flow and checks of
4f0e93b): the handle table's four macros on the west, two rows of four wheel banks around the
keep-out (the square), staging and refill macros on the east, and the cells between them.

SIGNOFF_STATUS

| target | specification | measured | run, commit |
|---|---|---|---|
SIGNOFF_TABLE

Die 217.03 x 167.94 um (36,448 um2), core 212.71 x 163.62 um (34,803 um2), fixed since RTL freeze.
The SRAM figures rest on the macros' typical-only views, so the timing through them, the power
and the drop are estimates.

## What is closed and what is open

The RTL was frozen for r15 at 02bdff9. Two changes followed, each with its report: the resets are
registered at their pins (d4a8b52), because r15's last setup miss in the flow was the reset's
distribution, and the handle table takes its queue room from the queued words and lets ingress
read behind a compare-and-clear (dda6c05, run x5), which met the workload goal. The freeze now
stands at 9120d04, the RTL of r18.

Run r15's open checks were each fixed at their cause (runs x6 and r18). The scan enable is a tree
by region built at placement, which reads 144.1 ps at SS in r18's final database against the
320 ps limit, where r15's repaired nets read 355 ps. Clock leaf buffers that the tree builder
left on a macro's far edge move next to their registers, which leaves the worst register clock
pin at 50.6 ps at SS. The drop was computed with the kit's placeholder clock energy in the fake
SRAM views, three times the specification's macro figures. The sign-off configuration now names
power views without that energy, and the ground grid stays as it was.

OPEN_ITEMS

The hand-off views are built by `make views` from the final database and checked at sign-off:
the timing model against the block's own timing (bar 5 ps), and the abstract against the final
DEF. Release 1.0 has not been made. It needs a whole `make signoff` from a clean checkout on the
release commit, which this session had no time left for.

## Hand-off views

| view | file | built by |
|---|---|---|
| GDS | build/flow/final.gds | `make gds` |
| netlist without physical cells, and with them and the supplies | build/flow/views/timer_slice.v, timer_slice_pg.v | `make views` |
| abstract | views/timer_slice.lef (committed) | `make views`, then `make views-commit` |
| timing models, late and early, at SS, TT and FF | views/timer_slice_{ss,tt,ff}.lib and timer_slice_{ss,tt,ff}_early.lib (committed) | `make views`, then `make views-commit` |
| parasitics | build/flow/views/timer_slice_{ss,tt,ff}.spef | `make views` |
| constraints for the top, one file a corner | build/flow/views/timer_slice_top_{ss,tt,ff}.sdc | `make views` |

Sign-off compares the committed abstract and models with those it rebuilds. doc/integration.rst
describes each view, the pin order and the model check.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff` (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python
3.11 with pytest and docutils. `.ci/run` installs the Python packages and, where missing, make
and the simulators.

## Running it

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, case files current, bump sources current, bank latency, table stress, macro power views, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make bank-latency` | the crossbar bench and the per-bank latency table |
| `make table-stress` | the handle table's stress bench, six runs, with the longest wait of a scanner update |
| `make table-stress-fails` | the same bench on a copy of the handle table that forces a scanner update only after 8 cycles, which it must fail |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | the flow stage by stage into build/flow/, each stage saving a database and DEF |
| `make views` | hand-off views from the final database, one session a corner: abstract LEF, late and early Liberty, SPEF, netlists and top constraints, with the abstract check |
| `make views-commit` | copies the abstract and the Liberty files into views/ for committing |
| `make timing-model-check` | the timing models in a one-instance top against the block's own timing at each corner |
| `make macro-views` | the fake SRAMs' power views without the kit's placeholder energy, which sign-off reads |
| `make cases` | regenerates the directed cases from the reference model |
| `make signoff` | rebuilds the block to GDS and the views, then runs every check of the sign-off command in both modes and at every corner, and the project's own checks (scripts/signoff_all.sh) |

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
