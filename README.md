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

![routed layout](runs/route_r17.png)

The picture is the routed base revision of run r17, release 1.1: sixteen
SRAM macros in two columns, the logic in the four channels between the
macro rows and in the spine.

Release 1.1 is run r17 (`runs/r17_release.rst`, `doc/release_notes.rst`):
from one fresh clone with an empty build folder and the locked limits
judged, the base flow of commit 0c18030 and the 8-connectivity script of
commit 6565534 built both revisions, sign-off with `--record` passed on
each (`SIGNOFF PASS`), every own check passed, and `signoff run --release`
then passed on both with nothing open. Release 1.1 changes the clock tree
and the repair margins; outline, pins, pin order, macro places and the LEF
are release 1.0's. The figures below come from r17's build, whose views
and record are committed at commit 590c2c0. The steps of `make signoff`
and `make signoff-eco` were run one by one in that clone, so that the
revision's layout could be built beside the base's sign-off; the record
lists them, and a single fresh `make signoff` at commit 590c2c0 has not
been run.

Release 1.0 is run r14 (`runs/r14_release.rst`) at commit 61d7ac1, which
rebuilt run r12's and r13's databases byte for byte; it stays buildable
from that commit, and its figures stay in its records.

## Targets and results

Base revision, run r17 (`runs/r17_release.rst`), with release 1.0's
figures (run r12) beside them. Sign-off's timing is the flat timing of the
block, since the design is one level.

| target | specification or goal | release 1.1 (r17) | release 1.0 (r12) |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.333 ns; release 1.1's goal +0.100 ns of setup slack | +0.333 ns setup slack at the slow corner (sign-off, extracted wires); +2.970 typical, +3.633 fast | +0.016 ns |
| hold at slow and fast corners, 50 ps uncertainty | no negative slack | +0.182 ns slow, +0.101 typical, +0.039 fast in functional mode; +0.182, +0.101, +0.039 in shift mode | +0.166, +0.087, +0.033 |
| register port clock, 600 ps setup uncertainty | 20 ns | met (sign-off slack passes in both modes) | met |
| modes | functional and scan shift | both timed by sign-off at slow, typical and fast corners | same |
| labeler decision loop slack after routing | at least 1.5 ns | +4.132 ns (flow report, extracted wires) | +4.333 ns |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | final database 1.097 to 1.388 ns slow, 0.523 ns or more fast; clock-tree database 1.120 to 1.346 ns and 0.520 ns | 1.152 to 1.395 ns, 0.499 ns |
| clock tree budget (specification) | skew 0.30 ns, insertion 4.3 ns slow and 2.3 ns fast | final database: slow 3.083 to 3.247 ns, skew 0.165 ns; fast 1.348 to 1.469 ns, skew 0.121 ns; reg_clk skew 0.025 ns | slow 3.563 to 3.793 ns, skew 0.231 ns; fast 1.517 to 1.687 ns, skew 0.170 ns |
| clock power, bench workload | release 1.1's goal: at most 25.0 mW | 20.8 mW | 39.4 mW |
| total power, bench workload | release 1.1's goal: at most 155 mW | 149.5 mW: 105.8 mW in the macros, 20.8 in the clock, 19.9 sequential, 3.0 combinational | 168.2 mW |
| SRAM pin limits | the kit's | met (sign-off electrical, 19 of 19) | met |
| clock pin slew, typical corner | at most 150 ps | 63 ps | 54 ps |
| throughput | a line every 1,040 cycles or fewer | 1,024 cycles (`bench_line_cycles`) | same |
| outline | at most 1.6:1 at 56% starting utilization | 1.445:1 at 56.00%: core 1904.64 x 2751.84 um, die 1915.20 x 2766.96 um (5,299,282 um2, goal 5,300,000) | same |
| size | about 29,000 cells, 16 macros | 32,519 logic cells at synthesis, 16 macros; 50,655 cells and 61.6% of the core with macros after routing | 50,645 cells, 62.6% |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing above | same |
| TopMetal2 | none | 0 shapes (`check-tm2` on the flow's GDS) | same |
| static IR drop | at most 3% per rail (block share 2%) | 0.080% worst static drop (0.95 mV) | 0.121% (1.45 mV) |
| DRC and LVS | clean | clean (sign-off, the kit's extra rules in the recorded run; metal density not checked) | clean |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches (both revisions) | same |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (both revisions) | same |

8-connectivity revision, run r17 on r17's base final database:

| target | specification | release 1.1 (r17) | release 1.0 (r13) |
|---|---|---|---|
| sign-off at the base's targets and release 1.1's goals | SIGNOFF PASS | SIGNOFF PASS with `--record` (32 checks, goals 7 of 7) and with `--release` | SIGNOFF PASS |
| core clock and hold | no negative slack; goal +0.100 ns setup | setup +0.271 ns slow; hold +0.215 ns slow, +0.050 ns fast, both modes (sign-off) | +0.229 ns; +0.173 / +0.037 ns |
| clock and total power, bench workload | goals 25.0 and 155 mW | 20.8 mW and 149.3 mW | not recorded |
| labeler decision loop slack | at least 1.5 ns | +2.147 ns (flow report) | +2.284 ns |
| cells added or moved | at most 300 | 61 by sign-off (`eco_cells`); `check-eco` counts 61 added and 3 moved, 11 resized; the script's round on its routed wires sized up one buffer | 61 |
| outline, pins, macros, clock tree | unchanged | unchanged but for the 7 new clock sinks (sign-off's frozen check, `check-eco`) | same |
| equivalence | patched RTL | proved, no undecided point (sign-off equiv 6 of 6) | same |
| new flip-flops | on existing leaves and scan chains | 7, on existing leaves; chains of 1,052 to 1,059 flip-flops | same |
| macro clock lead | 1.0 to 1.4 ns slow, 0.45 ns fast | 1.098 to 1.389 ns slow, 0.524 ns or more fast | 1.140 to 1.386 ns, 0.497 ns |
| clock tree budget | skew 0.30 ns, insertion 4.3 ns slow and 2.3 ns fast | slow 3.084 to 3.245 ns, skew 0.161 ns; fast 1.348 to 1.472 ns, skew 0.124 ns | slow 3.556 to 3.798 ns, fast 1.516 to 1.691 ns |
| testbench | both connectivity modes | 12 runs in both modes, 100% lines, 99.6% branches, mutants 29 of 30 and 19 of 20 | same |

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

Release 1.1 changes the base's clock-tree stage and repair margins for
such reasons: the clock power report of release 1.0's final database
(`make clock-power`, `runs/r15_clock_trials.rst`), the review of the new
clock structure (`doc/design_review.rst`, C1 to C9) and the setup paths of
runs r16 and r17 (`runs/r17_setup_trials.rst`, `runs/r17_release.rst`). Pins, pin order, outline, macro
places and the LEF stay as released, and release 1.0 stays buildable from
commit 61d7ac1.

## Release 1.1

Release 1.1 recovers clock power with a new clock tree below the taps
(specification, Clocking and Clock power) and meets a setup margin of
+0.1 ns, with the abstract of release 1.0. Its goals are set in
`signoff/kpsd.toml`, and sign-off judged them in both revisions of r17:

| goal | release 1.0 (r12, r13) | r16, first build | r17, base | r17, 8-connectivity |
|---|---|---|---|---|
| clock power at most 25.0 mW | 39.4 mW | 21.7 mW | 20.8 mW | 20.8 mW |
| total power at most 155 mW | 168.2 mW | 150.3 mW | 149.5 mW | 149.3 mW |
| setup slack at the slow corner at least +0.100 ns | +0.016 ns (base) | +0.006 ns | +0.333 ns | +0.271 ns |
| hold met, slow and fast | +0.166 / +0.033 ns | +0.190 / +0.041 ns | +0.182 / +0.039 ns | +0.215 / +0.050 ns |
| skew at most 0.30 ns, slow / fast (final) | 0.231 / 0.170 ns | 0.153 / 0.106 ns | 0.165 / 0.121 ns | 0.161 / 0.124 ns |
| insertion at most 4.3 ns slow, 2.3 ns fast (final) | 3.793 / 1.687 ns | 3.186 / 1.426 ns | 3.247 / 1.469 ns | 3.245 / 1.472 ns |
| macro lead 1.0 to 1.4 ns slow, 0.45 ns fast (final) | 1.152 to 1.395 / 0.499 ns | 1.134 to 1.367 / 0.513 ns | 1.097 to 1.388 / 0.523 ns | 1.098 to 1.389 / 0.524 ns |

The setup goal took three attempts. r16 missed it at the labeler's slot
clock gate, whose registers in the spine hung on channel buffers three
stages deeper than its near ones (+0.006 ns). r17's base keeps those
registers on the gate's tree and repairs to 0.2 ns, and 0.25 ns in the
round (`runs/r17_setup_trials.rst`). r17's first build of the
8-connectivity revision then kept +0.030 ns, because its script repaired
on placement estimates that read its rerouted nets short; the script now
repairs once more on its extracted routed wires (+0.271 ns in the flow's
report).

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
- release 1.1 (run r17): both revisions from one clean checkout with the
  goals of `signoff/kpsd.toml` judged, `SIGNOFF PASS` with `--record` and
  then with `--release` on each, and every own check; `runs/signoff.csv`
  holds r17's figures
- the clock power report by part of the tree, clock and channel
  (`make clock-power`, run at the end of `make signoff`), whose sum equals
  sign-off's clock power on r14, r16 and r17
- the new clock tree and its review (`doc/design_review.rst`, C1 to C9),
  20.8 mW of clock power in r17's base
- the setup margin: +0.333 ns in r17's base, +0.271 ns in its
  8-connectivity revision
- the legs' tuner in the round judges a step back to cells that a leg has
  had by the margin measured there; in r16 and r17 it stopped after two
  passes, where r12's toggled one delay cell for all 32
- the stages' stamps hold paths relative to the checkout, so a build folder
  taken to another checkout of the same commit reruns no stage
- `make digests` writes the SHA-256 of every stage database, netlist and
  view of both revisions; r17's list is in its record

Open:
- the flag delay's odd-line flag and the merge table's index nets are still
  buffered by repair buffers of low drive (a sg13g2_buf_2 at 0.62 ns of
  slew on 194 fF on the north label's path in r17); that path keeps
  +0.539 ns through the new tree, not through a fix of its buffering, and
  the index nets give both revisions' worst paths (+0.333 ns base). A
  placement and buffer-tree change for them was tried to global route on
  release 1.0's tree and is not in the flow; its root buffer drove ten
  loads, over the fanout limit
- the round's full reroute moves clock arrivals and leads by up to about
  40 ps; the repairs aim 0.15 ns above the goal to cover it; keeping the
  clock wires through it failed in the router (r10's record)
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
  extra rules; r17's recorded runs before the releases ran them and passed
- the clock-tree stage estimates 0.483 ns of slew at the inputs of the
  labeler's table gate's three level buffers, which one sg13g2_buf_16
  drives across 360 to 590 um of spine; on r17's final database with
  extracted wires no clock cell input sees more than 0.240 ns, and register
  clock pins 63 ps at the typical corner in sign-off
- the 8-connectivity script's round on its routed wires reports 0 nets
  taken up for the one buffer that it sized up: those two nets had no
  wires left when it looked, and the router gave them new ones that reach
  the new pins (read from the revision's DEF); sign-off's LVS passed on it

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
