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

![routed layout](runs/route_r12.png)

The picture is the routed design of run r12: sixteen SRAM macros in two
columns, the logic in the four channels between the macro rows and in the
spine. Run r12 is a `make signoff` from a clean checkout at commit
01302c1, with the locked limits judged. It passed sign-off (`SIGNOFF PASS`,
30 checks) and every one of the project's own checks, and its final
database is the base netlist freeze (below).

Release 1.0 is run r14 (`runs/r14_release.rst`, `doc/release_notes.rst`):
from one clean checkout of commit 61d7ac1 with an empty build folder,
`make signoff` and `make signoff-eco` built and signed off both revisions
(`SIGNOFF PASS` and every own check on each), and `signoff run --release`
then passed on both, with the locked limits judged and nothing open. r14
rebuilt r12's and r13's databases byte for byte, so the figures below are
r14's as well.

## Targets and results

Base revision, run r12 (`runs/r12_base_freeze.rst`), unless the run column
says otherwise; release run r14 reproduced every figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.333 ns | +0.016 ns setup slack at the slow corner (sign-off, extracted wires); +2.719 typical, +3.488 fast | r12 |
| hold at slow and fast corners, 50 ps uncertainty | no negative slack | functional mode +0.166 ns slow, +0.087 typical, +0.033 fast; shift mode +0.167, +0.087, +0.033 | r12 |
| register port clock, 600 ps setup uncertainty | 20 ns | met (sign-off slack passes in both modes) | r12 |
| modes | functional and scan shift | both timed by sign-off at slow, typical and fast corners | r12 |
| labeler decision loop slack after routing | at least 1.5 ns | +4.333 ns (flow report, extracted wires) | r12 |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | 1.152 to 1.395 ns slow and 0.499 ns or more fast on the final database; 1.059 to 1.369 ns and 0.454 ns on the clock-tree database | r12 |
| clock tree budget (specification) | skew 0.30 ns, insertion 4.3 ns slow and 2.3 ns fast | final database: slow 3.563 to 3.793 ns, skew 0.231 ns; fast 1.517 to 1.687 ns, skew 0.170 ns; reg_clk skew 0.010 ns | r12 |
| SRAM pin limits | the kit's | met (sign-off electrical, 19 of 19) | r12 |
| clock pin slew, typical corner | at most 150 ps | 54 ps | r12 |
| throughput | a line every 1,040 cycles or fewer | 1,024 cycles (`bench_line_cycles`) | bench |
| outline | at most 1.6:1 at 56% starting utilization | 1.445:1 at 56.00%: core 1904.64 x 2751.84 um, die 1915.20 x 2766.96 um (5,299,282 um2, goal 5,300,000) | r12 |
| size | about 29,000 cells, 16 macros | 32,519 logic cells at synthesis, 16 macros; 50,645 cells and 62.6% of the core with macros after routing | r12 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing above | r12 |
| TopMetal2 | none | 0 shapes (`check-tm2` on the flow's GDS) | r12 |
| static IR drop | at most 3% per rail (block share 2%) | 0.121% worst static drop (1.45 mV); 168.2 mW in the bench workload, 105.8 mW of it in the macros and 39.4 mW in the clock | r12 |
| DRC and LVS | clean | clean (sign-off; metal density not checked) | r12 |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches (both revisions) | CI |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (both revisions) | CI |

The figures come from run r12, the flow and sign-off of commit 01302c1 on
the RTL of commit 6b53822. Sign-off's timing is the flat timing of the
block, since the design is one level. For release 1.1, `tb/pending` lists
both revisions' setup goal and record as open (run r16).

8-connectivity revision, run r13 on r12's final database
(`runs/r13_eco8.rst`); release run r14 reproduced every figure:

| target | specification | measured | run |
|---|---|---|---|
| sign-off at the base's targets | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock judged; 32 checks and `--release` in r14 | r13, r14 |
| core clock and hold | no negative slack | setup +0.229 ns slow; hold +0.173 ns slow, +0.037 ns fast, both modes (sign-off) | r13 |
| labeler decision loop slack | at least 1.5 ns | +2.284 ns (flow report) | r13 |
| cells added or moved | at most 300 | 53 added and 8 moved by sign-off (`eco_cells` 61); `check-eco` counts 55 and 8, the 53 logic cells and 2 antenna diodes; 121 nets taken up by the stage | r13 |
| outline, pins, macros, clock tree | unchanged | unchanged but for the 7 new clock sinks (sign-off's frozen check, `check-eco`) | r13 |
| equivalence | patched RTL | proved against the resynthesised patched RTL and the patched RTL in functional mode, no undecided point | r13 |
| new flip-flops | on existing leaves and scan chains | 7, on existing leaves; chains of 1,052 to 1,059 flip-flops | r13 |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | 1.140 to 1.386 ns slow, 0.497 ns or more fast | r13 |
| clock tree budget | skew 0.30 ns, insertion 4.3 ns slow and 2.3 ns fast | slow 3.556 to 3.798 ns, skew 0.242 ns; fast 1.516 to 1.691 ns, skew 0.176 ns | r13 |
| testbench | both connectivity modes | 12 runs in both modes, 100% lines, 99.6% branches, mutants 29 of 30 and 19 of 20 | CI |

## RTL freeze and base netlist freeze

The RTL is frozen at its state of commit 6b53822 (`rtl/` has not changed
since). The 8-connectivity revision is a patch in `eco/` that make applies
to a copy.

The base netlist freeze is declared on run r12 at commit 01302c1: its
final database (`build/kpsd/6_final.odb`) and netlist
(`build/kpsd/6_final.v`), rebuilt exactly by `make signoff` at that commit
with the flow's fixed thread counts, are the start of the 8-connectivity
revision. From here on a change to the base layout needs a reason from a
report, a review or a failing test, and the flow scripts that build the
base revision are changed only for such a reason.

Release 1.1 changes the base's clock-tree stage for such reasons: the
clock power report of release 1.0's final database (`make clock-power`,
`runs/r15_clock_trials.rst`) and the review of the new clock structure
(`doc/design_review.rst`, C1 to C9). Pins, pin order, outline, macro
places and the LEF stay as released, and release 1.0 stays buildable from
commit 61d7ac1.

## Release 1.1 (in progress)

Release 1.1 recovers clock power with a new clock tree below the taps
(specification, Clocking and Clock power). Its first full build, run r16
at commit 2a67cae (`runs/r16_clock_power.rst`), against the goals that
`signoff/kpsd.toml` sets for this release:

| goal | release 1.0 (r12) | r16 | met |
|---|---|---|---|
| clock power at most 25.0 mW | 39.4 mW | 21.7 mW | yes |
| total power at most 155 mW | 168.2 mW | 150.3 mW | yes |
| setup slack at the slow corner at least +0.100 ns | +0.016 ns | +0.006 ns | no |
| hold met, slow and fast | +0.166 / +0.033 ns | +0.190 / +0.041 ns | yes |
| skew at most 0.30 ns, slow / fast (final) | 0.231 / 0.170 ns | 0.153 / 0.106 ns | yes |
| insertion at most 4.3 ns slow, 2.3 ns fast (final) | 3.793 / 1.687 ns | 3.186 / 1.426 ns | yes |
| macro lead 1.0 to 1.4 ns slow, 0.45 ns fast (final) | 1.152 to 1.395 / 0.499 ns | 1.134 to 1.367 / 0.513 ns | yes |

Sign-off of r16 failed on the setup goal, on the rebuilt Liberty and SDC
views (now committed from r16) and on the record of release 1.0, which the
release run rewrites; every own check passed. The setup miss is the
labeler's slot clock gate's enable, whose registers in other channels sit
three stages deeper behind the gate than its local ones. The
8-connectivity revision, built by its unchanged script on r16's base
database, fails sign-off in the same three ways (setup +0.021 ns; 69 cells
added or moved; clock power 21.7 mW, total 150.1 mW) and passes every own
check. `signoff run
--release` has not been run for release 1.1.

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
- the base revision's sign-off: r12 passes sign-off and every own check
  (floorplan, four-state, scan shift, TopMetal2, macro lead and clock tree
  on both databases), and sign-off plants a fault for each of the last
  four and for the clock check (all five caught)
- the 8-connectivity ECO as a scripted stage on the routed database, with
  its own check of cells added and moved and of the frozen objects, built
  on the frozen base in run r13, which passes sign-off and every own check
- the LEF, Liberty, SDC and pin views of both revisions, committed in
  `views/` and compared with each build by sign-off's rebuilt check
- RTL freeze and base netlist freeze
- release 1.0 (run r14, commit 61d7ac1): both revisions from one clean
  checkout, `SIGNOFF PASS` with `--record` and then with `--release` on
  each, and every own check; `runs/signoff.csv` holds each revision's
  figures under its own name (`kpsd-base`, `kpsd-eco`)

Closed for release 1.1 so far:
- the clock power report by part of the tree, clock and channel
  (`make clock-power`, run at the end of `make signoff`), whose sum equals
  sign-off's clock power on r14 and r16
- the new clock tree and its review (`doc/design_review.rst`, C1 to C9),
  built in r16 with 21.7 mW of clock power
- the legs' tuner in the round judges a step back to cells that a leg has
  had by the margin measured there; in r16 it stopped after two passes,
  where r12's toggled one delay cell for all 32
- the stages' stamps hold paths relative to the checkout, so a build folder
  taken to another checkout of the same commit reruns no stage
- `make digests` writes the SHA-256 of every stage database, netlist and
  view of both revisions, for the release records

Open:
- release 1.1 is not declared: the setup goal of +0.100 ns is missed in r16
  (+0.006 ns at the slot gate's enable, the first of the three attempts
  that a miss needs), in both revisions, and no release run has been made
- a placement fix for the flag delay's odd-line flag and the merge table's
  index nets (release 1.0's worst path) was tried up to global route on
  release 1.0's tree and is not in the flow; its root buffer drives ten
  loads, over the fanout limit
- the round's full reroute moves clock arrivals and leads by up to about
  40 ps and took 0.119 ns of setup back in r16; keeping the clock wires
  through it failed in the router (r10's record)
- metal density: the block has no fill and sign-off's DRC does not check
  density; every layer is below the kit's minimum and is left to the chip's
  fill (integration notes)
- two mutants that survive in both revisions; both change only values that
  no port can see (E1's row above the image, and a capture enable that the
  reset holds)
- the synthesis netlist names the checkout's path in its source attributes,
  so its digest matches only a run from the same path
- in the 8-connectivity revision the seven new flip-flops join their
  nearest chains, which then differ by up to 7 flip-flops (1,052 to 1,059);
  the specification allows 8 there and 1 in the base
- the locked cell-count limit (58,000) is about twice the requirements'
  estimate of 29,000 cells, so it would not catch a doubling of the logic
- at a release of over 10,000 cells sign-off's DRC leaves out the kit's
  extra rules; r14's recorded runs before the releases ran them and passed
- the worst slew inside the new tree is 244 ps at the slow corner, at a
  level buffer's input; register clock pins stay at 90 ps or less there
  (clock-tree stage estimates) and at 60 ps at the typical corner in
  sign-off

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
| `make signoff-eco` | the 8-connectivity revision on the base's final database, its views, sign-off with `-D variant=eco` and the own checks on it (`make checks-eco`) |
| `make copy-views` | copies the built LEF, Liberty, SDC and pin views of both revisions into `views/` |
| `make digests` | writes the SHA-256 of every stage database and of the netlist, LEF, Liberty, SDC and pin views of both revisions to `build/kpsd/reports/digests.txt`, which `sha256sum -c` compares with a later run, and fails if a file is missing. The GDS and SPEF carry their write date and are left out. |
| `make check-xprop`, `check-scan`, `check-lead`, `check-clock`, `check-tm2`, `check-eco` | the project's own checks (`checks/README.rst`) |
| `make metal-density` | the drawn density of each metal in the GDS |
| `make clock-power` | the clock tree's power by group of cells, by clock and by channel, from sign-off's power per instance, in `build/kpsd/reports/clock_power.txt` |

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
| `views/` | the committed hand-off views of both revisions |
