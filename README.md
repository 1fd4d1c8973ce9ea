# Kolkwitzia-PSD

Kolkwitzia-PSD (`kpsd`) is the particle size distribution engine of a
conveyor ore-sizing camera. It takes one 8-bit pixel per clock at 120 MHz,
thresholds it against a programmable belt level, runs 27 stages of 3x3 grey
erosion and dilation to form six openings, sums the pattern spectrum of each
belt segment, and labels 4-connected blobs in one pass, sending a two-beat
record of area, height and size class for each closed blob. It is one flat
block in IHP SG13G2 with 16 SRAM macros and about 32,500 logic cells.

![routed layout](runs/route_r05.png)

The picture is the routed design of run r05: sixteen SRAM macros in two
columns, the logic in the four channels between the macro rows and in the
spine. Run r05 is the first `make signoff` from a clean checkout to GDS, and
sign-off's verdict on it is SIGNOFF PASS (29 checks passed; lock, frozen,
rebuilt, levels and record not applicable). The project's own macro clock
lead check still fails, at one macro pin by 10 ps on the final database and
at four pins on the clock-tree database, so the block is not yet ready for
hand-off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.333 ns | +0.054 ns setup slack at the slow corner (sign-off, extracted wires); +2.672 typical, +3.448 fast | r05 |
| hold at slow and fast corners, 50 ps uncertainty | no negative slack | +0.135 ns slow, +0.064 ns typical, +0.014 ns fast (sign-off) | r05 |
| register port clock, 600 ps setup uncertainty | 20 ns | met (sign-off slack passes in both modes) | r05 |
| modes | functional and scan shift | both timed by sign-off at slow, typical and fast corners; all pass | r05 |
| labeler decision loop slack after routing | at least 1.5 ns | +4.383 ns (flow report, extracted wires) | r05 |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | 1.079 to 1.410 ns slow (1 pin, 2 pairs over) and 0.481 ns or more fast on the final database; 0.966 to 1.315 ns slow (4 pins under) on the clock-tree database | r05 |
| clock pin slew, typical corner | at most 150 ps | met (sign-off clocks check) | r05 |
| throughput | a line every 1,040 cycles or fewer | 1,024 cycles (`bench_line_cycles`) | bench |
| outline | at most 1.6:1 at 56% starting utilization | 1.445:1 at 56.00%: core 1904.64 x 2751.84 um, die 1915.20 x 2766.96 um (5.30 mm2) | r05 |
| size | about 29,000 cells, 16 macros | 32,521 logic cells at synthesis, 16 macros; 48,302 cells and 61.9% of the core with macros after routing | r05 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing above | r05 |
| TopMetal2 | none | 0 shapes (`check-tm2` on the flow's GDS) | r05 |
| static IR drop | at most 3% per rail (block share 2%) | 0.135% worst static drop (1.62 mV); 161.0 mW in the bench workload, 105.8 mW of it in the macros | r05 |
| DRC and LVS | clean | clean (sign-off; metal density not checked, see below) | r05 |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches | CI |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | CI |

The figures come from run r05 (`runs/r05_first_full_signoff.rst`): the
flow of commit d8a2a8e and sign-off at commit 90ef3f1, on the RTL of commit
6b53822. Each miss stands in `signoff/pending` with its figure. Sign-off's
timing is the flat timing of the block, since the design is one level.

## RTL freeze

The RTL is frozen at its state of commit 6b53822 (`rtl/` has not changed
since). From here on an RTL change needs a reason from a report, a review
or a failing test. Run r05 closed timing without RTL changes; the
per-channel copies of the event registers that r03's long event nets
suggested were not needed.

## Status

Closed:
- specification, interface, integration notes and design review table
  (`doc/`)
- cycle-accurate reference model (`model/`), full RTL at `CLASSES` = 6
  (`rtl/`), and the self-checking testbench with ten runs, which passes on
  the RTL against the model in every cycle
- the flow from synthesis to GDS and views, with scan, the clock tree and
  its macro branch, routing on Metal1 to Metal5, antenna repair, fill
  without decap cells, and a scripted ECO round on the routed database
- `make signoff` from a clean checkout (r05): sign-off's design, size,
  structure, placement, antenna, bench, grid, parasitics, electrical, slack,
  corners, crossings, equivalence, macros, coverage, constraint, clocks,
  exceptions, SDC, gate simulation, power, routing, mutants, RTL, IR drop,
  LVS, DRC, goals and faults checks pass: SIGNOFF PASS, figures in
  `runs/signoff.csv`
- the project's floorplan, four-state, scan shift and TopMetal2 checks pass
  on the r05 databases, and sign-off plants a fault for each of the last
  three
- RTL freeze

Open:
- the macro clock lead (`check-lead`): 1.410 ns at the record store's port
  A on the final database, 10 ps over the window, and under 1.0 ns at four
  pins on the clock-tree database with the check's nominal wire estimates
  (`signoff/pending`); its planted fault is left out of sign-off until the
  check passes on undamaged databases
- metal density: sign-off's DRC notes that density was not checked; the
  block has no metal fill, which is left to the chip
- two mutants that survive; both change only values that no port can see
  (E1's row above the image, and a capture enable that the reset holds)
- the 8-connectivity revision

## Tools and commands

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/kpsd/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make route` and `make final` | clock tree, global and detailed routing, the final database, GDS and views |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/kpsd.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-xprop`, `check-scan`, `check-lead`, `check-tm2` | the project's own checks (`checks/README.rst`) |

A stage reruns when the content of its inputs changes. `build/` holds every
result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench |
| `flow/` | constraints, ORFS settings and the project's Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
