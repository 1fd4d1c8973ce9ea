# Kolkwitzia-PSD

Kolkwitzia-PSD (`kpsd`) is the particle size distribution engine of a
conveyor ore-sizing camera. It takes one 8-bit pixel per clock at 120 MHz,
thresholds it against a programmable belt level, runs 27 stages of 3x3 grey
erosion and dilation to form six openings, sums the pattern spectrum of each
belt segment, and labels 4-connected blobs in one pass, sending a two-beat
record of area, height and size class for each closed blob. Its
8-connectivity revision, selected by a control bit, also joins blobs that
touch at a corner. It is one flat block in IHP SG13G2 with 16 SRAM macros
and about 32,500 logic cells.

![routed layout](runs/route_r09.png)

The picture is the routed design of run r09: sixteen SRAM macros in two
columns, the logic in the four channels between the macro rows and in the
spine. Run r09 is a `make signoff` from a clean checkout at commit 4ca97be,
with the locked limits judged. It is not signed off: sign-off failed on
4 ps of setup at the slow corner, the shift-mode removal check of the reset
synchronizer, and two SRAM pins over their capacitance and slew limits,
and two of the project's checks miss by a few picoseconds (see Status).
The fixes committed after it have not yet run through a full flow.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.333 ns | -0.004 ns setup slack at the slow corner, one endpoint (sign-off, extracted wires); +2.581 typical, +3.409 fast | r09 |
| hold at slow and fast corners, 50 ps uncertainty | no negative slack | functional mode +0.192 ns slow, +0.089 typical, +0.023 fast; shift mode -0.054 slow, -0.069 typical, -0.086 fast (removal at the reset synchronizer) | r09 |
| register port clock, 600 ps setup uncertainty | 20 ns | met (sign-off slack passes in both modes) | r09 |
| modes | functional and scan shift | both timed by sign-off at slow, typical and fast corners | r09 |
| labeler decision loop slack after routing | at least 1.5 ns | +4.113 ns (flow report, extracted wires) | r09 |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | 1.130 to 1.402 ns slow (1 pin 2 ps over) and 0.486 ns or more fast on the final database; 1.051 to 1.357 ns and 0.454 ns on the clock-tree database | r09 |
| clock tree budget (specification) | skew 0.30 ns, insertion 4.3 ns slow and 2.3 ns fast | slow 3.618 to 3.935 ns, skew 0.317 ns (skew fails); fast 1.527 to 1.702 ns, skew 0.175 ns | r09 |
| SRAM pin limits | the kit's | A_DOUT[13] of the flag-delay macro 72.57 fF (64 allowed); A_REN of one D6 macro 0.621 ns slew (0.595 allowed) | r09 |
| clock pin slew, typical corner | at most 150 ps | 56 ps | r09 |
| throughput | a line every 1,040 cycles or fewer | 1,024 cycles (`bench_line_cycles`) | bench |
| outline | at most 1.6:1 at 56% starting utilization | 1.445:1 at 56.00%: core 1904.64 x 2751.84 um, die 1915.20 x 2766.96 um (5,299,282 um2, goal 5,300,000) | r09 |
| size | about 29,000 cells, 16 macros | 32,519 logic cells at synthesis, 16 macros; 51,433 cells and 62.8% of the core with macros after routing | r09 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing above | r09 |
| TopMetal2 | none | 0 shapes (`check-tm2` on the flow's GDS) | r09 |
| static IR drop | at most 3% per rail (block share 2%) | 0.126% worst static drop (1.51 mV); 171.2 mW in the bench workload, 105.8 mW of it in the macros and 42.3 mW in the clock | r09 |
| DRC and LVS | clean | clean (sign-off; metal density not checked) | r09 |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches (both revisions) | CI |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (both revisions) | CI |

The figures come from run r09 (`runs/r09_gate_channels.rst`), the flow and
sign-off of commit 4ca97be on the RTL of commit 6b53822. Each miss of the
project's own checks stands in `signoff/pending` with its figure. Sign-off's
timing is the flat timing of the block, since the design is one level.

The 8-connectivity revision was tried on the routed database of the
earlier run r07 (`runs/r07_eco_trial.rst`): 42 cells added and none moved
of the 300 allowed, equivalence with the resynthesised patched RTL, the RTL
comparison and the frozen check of outline, pins, placement and clock tree
passed, setup +0.033 ns, and 1.742 ns left on the labeler loop.

## RTL freeze

The RTL is frozen at its state of commit 6b53822 (`rtl/` has not changed
since). The 8-connectivity revision is a patch in `eco/` that make applies
to a copy. The base netlist freeze, the start of the revision's layout, is
not declared yet: it waits for a run that passes sign-off and every own
check.

## Status

Closed:
- specification, interface, integration notes and design review table
  (`doc/`), including the 8-connectivity revision's section, its review
  and the clock tree budget
- cycle-accurate reference model (`model/`), full RTL at `CLASSES` = 6
  (`rtl/`), and the self-checking testbench with ten runs, which passes on
  the RTL against the model in every cycle
- the 8-connectivity revision's RTL, model and testbench as patches in
  `eco/`: twelve runs cover both modes and pass on the patched RTL, with
  100% of lines and 99.6% of branches covered and 29 of 30 and 19 of 20
  mutants caught
- the flow from synthesis to GDS and views, with scan, the written pin
  order, the clock tree with its register trunk, per-pin macro legs and
  leaf-by-leaf balancing, routing on Metal1 to Metal5, antenna repair, fill
  without decap cells, and a scripted ECO round on the routed database
- the 8-connectivity ECO as a scripted stage on the routed database, with
  its own check of cells added and moved and of the frozen objects
- the project's floorplan, four-state, scan shift and TopMetal2 checks pass
  on r09's databases, the macro lead and the clock tree on its clock-tree
  database, and sign-off plants a fault for each of the last four and for
  the clock check (all five caught in r09)
- RTL freeze

Open:
- sign-off: r09 misses setup by 4 ps (the labeler's waiting vector, after
  the round on the routed database reroutes every net), the shift-mode
  removal check of the reset synchronizer's two flip-flops, and one SRAM
  output's capacitance and one SRAM input's slew. Commits 0ade7d7 to
  2fb2860 repair setup to 0.1 ns in that round, mend the removal checks
  with delay cells and keep 20% and 10% from capacitance and slew limits;
  they have not yet run through a full flow, so the block is not signed off
- the clock tree budget at the slow corner (`check-clock`): skew 0.317 ns
  against 0.30 ns on r09's final database, where the insertion delay is
  within budget; the round's balancing leaves groups above its target and
  the full reroute moves arrivals by up to 40 ps
- the macro clock lead (`check-lead`): 1.402 ns at one SRAM pin on r09's
  final database, 2 ps over the window, for the same reason
- the base netlist freeze, then the 8-connectivity revision on the frozen
  database with its own sign-off (`make signoff-eco`), the committed views
  of both revisions and release 1.0
- metal density: the block has no fill and sign-off's DRC does not check
  density; every layer is below the kit's minimum and is left to the chip's
  fill (integration notes)
- two mutants that survive in both revisions; both change only values that
  no port can see (E1's row above the image, and a capture enable that the
  reset holds)
- the clock tree's power rose from 32.4 mW in r05 to 42.3 mW with the pad
  buffers of the leaf-by-leaf balancing

## Tools and commands

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks of the base and of the 8-connectivity revision, the flow through placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/kpsd/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make route` and `make final` | clock tree, global and detailed routing, the final database, GDS and views |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/kpsd.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make signoff-eco` | the 8-connectivity revision on the base's final database, its views, sign-off with `-D variant=eco` and the own checks on it |
| `make check-xprop`, `check-scan`, `check-lead`, `check-clock`, `check-tm2`, `check-eco` | the project's own checks (`checks/README.rst`) |
| `make metal-density` | the drawn density of each metal in the GDS |

A stage reruns when the content of its inputs changes. `build/` holds every
result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench |
| `flow/` | constraints, ORFS settings, the pin order and the project's Tcl stages |
| `eco/` | the 8-connectivity revision: patches of the RTL, model and testbench, and its make rules |
| `checks/` | the project's own checks |
| `tests/cases/` | the project's own test inputs (planted faults) |
| `signoff/` | sign-off configuration, per revision, and the locked limits |
| `runs/` | run table, run records and layout pictures |
