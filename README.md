# Malahide-VRD

Malahide-VRD (`vrd`) is the video-region detector of a remote-display
encoder. After each desktop frame it takes the damage tracker's dirty
bitmap of 64 x 64-pixel tiles (up to 120 x 68), keeps a 56-frame change
history per tile, finds tiles that change at a film cadence (24, 25 and
30 fps on a 60 Hz desktop), keeps those whose neighbors share the cadence,
grows and verifies rectangles, and sends each as a 48-bit descriptor to the
codec router. It is one flat block on the ASAP7 kit with ten SRAM macros,
closing at 1.05 GHz.

![Routed vrd: eight history banks in two columns per side, the data path in the centre](runs/images/vrd_routed.png)

Release 1.2 is revision 2 of the block. It adds a programmable neighbor
minimum (`NEIGHBOR_MIN`, bits 22:20 of `SCORE`, where 0 keeps the minimum
of 2), reads `ID` 0x56524402, and was made as a functional ECO on the
routed database of release 1.1: 171 cells copied from the fan-in cones of
23 changed registers, 9 new scan flops, 95 frozen gates removed, and no
cell of release 1.1 moved or resized.

The releases are named by commit in the table below, since the repository
keeps no tags. Each one builds from a clean checkout of its commit with
`make signoff`, beside the locked limits, with an empty `build/`.

| Release | Commit | What | Run |
|---|---|---|---|
| 1.2 | `3afc69f` (flow of `e9ff6ab`) | revision 2, ECO on the database of 1.1, signed off as `signoff/vrd_eco.toml`; `make signoff` rebuilds 1.1 first | R21 |
| 1.1 | `d35671b` (flow of `a5c3a72`) | area recovered, same RTL and outline as 1.0 | R19 |
| 1.0 | `a1d66da` | first release | R16 |

R21 rebuilt release 1.1 with `make signoff` from an empty build of
`3b8b3cf`, and `signoff/vrd.toml` passed there with its record of R19
unchanged (SIGNOFF PASS, 30 passed, record 18 of 18). The ECO stage then
stopped on a missing report folder of its new build. After the fix in
`e9ff6ab`, which changes only that rule, the ECO's targets and `signoff
run signoff/vrd_eco.toml --record` ran on the same build (SIGNOFF PASS,
29 passed). The ECO's record in `runs/signoff.csv` was written once, in
that run, and `3afc69f` commits it. `signoff run signoff/vrd_eco.toml
--release` followed on the same build (SIGNOFF PASS, 31 passed, the
ECO's planted fault caught, record 18 of 18). The RTL of release 1.1 is
frozen as it stands since commit `3612663`, and release 1.2 changes it
only through the patches of `eco/` (`doc/plan.rst`, section 11).

## Targets

The table gives each target with the figures of the release runs R21
(v1.2, the ECO block), R19 (v1.1) and R16 (v1.0). Figures that rest on
the typical-only SRAM views (timing through the macros, power, IR drop)
are estimates.

| Target | Limit | v1.2, R21 | v1.1, R19 | v1.0, R16 | Check |
|---|---|---|---|---|---|
| Placed cells (no macros, taps or fill) | <= 55,000 | 53,951 | 53,810 | 70,581 | ECO round count, `make cell-count` |
| Hold cells | <= 3,000 | 1,431 | 1,437 | 13,744 | ECO round count, `make cell-count` |
| Cell area | <= 8,300 um2 | 7,859.3 um2 | 7,845.6 um2 | 8,946.1 um2 | sign-off |
| Core clock, setup at SS | 0.952 ns, >= +58.5 ps | +71.2 ps (func), TNS 0 | +72.5 ps (func), TNS 0 | +58.5 ps (func), TNS 0 | sign-off |
| Setup at TT and FF | >= 0 | +208.6 ps and +279.0 ps (func) | +208.4 ps and +279.2 ps (func) | +200.6 ps and +270.8 ps (func) | sign-off |
| Hold at SS, TT and FF | >= 0 | +46.4, +30.1, +17.6 ps (worst mode) | +46.5, +30.1, +17.6 ps (worst mode) | +51.7, +33.3, +20.4 ps (worst mode) | sign-off |
| Shift mode, setup at SS | >= 0 | +4,842.3 ps | +4,842.6 ps | +4,848.3 ps | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | 57,170 um2 | sign-off goal |
| Clock insertion at SS | <= 350 ps | 318.3 ps max, 308.2 ps mean | 318.2 ps max, 308.1 ps mean | 324.5 ps max, 310.5 ps mean | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 19.1 ps (sign-off: latency 285.3 ps, skew 19.1 ps) | 19.2 ps (sign-off: latency 285.2 ps, skew 19.1 ps) | 24.7 ps (sign-off: latency 287.3 ps, skew 27.3 ps) | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles (field value 0) | 2,093 cycles | 2,093 cycles | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698, 14,452 (field value 0) | 2,698 (workload), 14,452 (worst case) | 2,698, 14,452 | bench `test=workload`, `test=stripes` |
| Floorplan | 1.5:1, 54% start | the outline of 1.1, kept | core 287.3 x 191.7 um, 54.2% start | the same | `make check`, frozen outline |
| Scan | 16 chains within 2% | 16 chains of 712 to 718 flops (0.8%), 4,179 bits shifted, 0 mismatches | 16 chains of 712 to 713 flops, 4,108 bits shifted, 0 mismatches | the same as 1.1 | `make check`, `make scan-shift` |
| SLVT share | <= 28% of instances | 3.5% of 53,951 logic cells | 3.5% of 53,810 logic cells | 3.0% of 70,581 | `make routed-targets` |
| Static IR drop | <= 3% per rail | 1.70% (estimate) | 1.70% (estimate) | 1.80% (estimate) | sign-off |
| Power | <= 46.5 mW (v1.0) | 46.35 mW, 32.5 mW in the macros (estimate) | 46.3 mW, 32.5 mW in the macros (estimate) | 46.5 mW, 32.5 mW in the macros (estimate) | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | not repeated by the ECO | 18.5 ps, -0.4 ps | 15.8 ps, -1.7 ps | `make correlation` |
| Setup and hold margins | no endpoint of the 1,000 worst below its stage slack less its margin | not repeated by the ECO | 0 misses at every stage, setup and hold | 0 misses (setup only) | `make correlation` |
| Capture-mode hold at FF | >= 0 | +17.6 ps every path, +22.8 ps core to ring, +18.1 ps ring to core | +17.6 ps every path, +22.9 ps core to ring, +19.1 ps ring to core | +17.8, +26.7, +27.4 ps | `make capture-timing` |
| Equivalence, RTL to routed netlist | every compare point proved | 25,462 points register by register, 2,652 at outputs and macro pins (patched RTL) | 25,444 points register by register, 2,652 at outputs and macro pins | the same counts as 1.1 | `make equivalence-final` |
| Frozen (ECO) | cells moved and resized 0, M8 and M9 unchanged, tree but for added sinks | moved 0, resized 0, added 236 (goal <= 360), removed 95, M8, M9, V7, V8 unchanged, 9 sinks added | - | - | sign-off frozen and goals |

The stage margins (ps) and the error of each stage's slack against
extraction over the 1,000 worst endpoints of R19, the flow of release
1.1 and of the frozen block under release 1.2, are given below (setup,
and hold over the routed block's worst hold endpoints). The
margins were written from the four builds of R18 before this run
(`doc/plan.rst`, sections 9.4 and 9.5, and `doc/correlation.rst`).

| Stage | Margin | Bias | P95 error | Worst optimism | Misses |
|---|---|---|---|---|---|
| Synthesis | 205 | -9.5 | 144.3 | +175.0 | 0 |
| Floorplan | 460 | +226.1 | 355.5 | +391.0 | 0 |
| Global placement | 145 | -19.3 | 127.6 | +72.4 | 0 |
| Detailed placement | 115 | -11.6 | 117.4 | +77.6 | 0 |
| Clock tree | 115 | -18.9 | 106.3 | +62.3 | 0 |
| Global route | 35 | -0.4 | 18.5 | +24.1 | 0 |
| Global route, hold | 20 | +0.2 | 1.2 | +9.2 | 0 |

## Open points

- Release 1.2 was not built by one uninterrupted `make signoff` on one
  commit. R21 ran `make signoff` from an empty build of `3b8b3cf`, which
  rebuilt and signed off release 1.1 and then stopped in the ECO on a
  missing report folder. The ECO's targets and its sign-off ran on that
  same build after the one-rule fix of `e9ff6ab`.
- The ECO's repair rounds on an extraction have not met a violation: the
  extraction of round 0 met the targets in R20 and R21, so round 1 only
  judged it. Round 0's repair did act on the patch's nets (47 buffers for
  the slew limit, 7 hold cells).
- Registers outside the three patched units are compared by simulation
  alone in the cone search (8,868 of them). The equivalence of the routed
  ECO netlist to the patched RTL then proves every register.
- The run `test=neighbor_min` is an extra bench of the ECO configuration,
  because the bench holds twelve runs at most, so it counts for mutants
  and coverage in every sign-off run but not at a release. No mutant of
  the default draw fell on the new neighbor-minimum logic, whose test rests
  on six hand-made faults (`doc/verification.rst`, section 4). A second
  mutant draw (`--seed 2`) of the patched copy failed the all-modules bar
  with 23 of 30 caught, all survivors in units that the ECO does not
  touch, and is not answered.
- The ECO build repeats neither the global-route correlation nor the
  margin test nor `make check`: its hand-off carries the margin table of
  release 1.1, and the chain balance is read from its scan shift list.
- The block has 53,810 placed cells against about 50,000 planned at
  `TILES_PER_CYCLE` = 4 (44,344 after synthesis). Design repair adds 7,137
  buffers for the slew limit of 120 ps and the load limits, which the
  global-route correlation needs (run R17). Eight tiles per cycle is not
  built.
- The global-route correlation rests on a capacitance factor of 0.97 that
  was fitted to this block's routing (`doc/plan.rst`, section 9.3). Over
  four other placements of the same flow its p95 ran from 15.6 to 21.6 ps
  (run R18), so the criterion of 20 ps lies within the spread of the
  placements. The sign-off build read 18.5 ps.
- The result depends on the placement draw. Of the four placements of R18,
  one ended with +14.5 ps of setup slack on the tile scorers' count trees,
  where detailed placement could not repair them; the sign-off placement
  ended at +72.5 ps.
- Placement-stage slack lies within 117 ps of extraction at the 95th
  percentile (bias -11.6 ps), not the tens of ps aimed at.
- The hold margin of 20 ps leaves a wall of endpoints at +17.6 to +21 ps
  of hold at FF, and 877 of the 1,437 hold cells sit on scan inputs.
- Paths into the macros read up to 11.8 ps optimistic in hold at global
  route in the builds of `eabaa28`, and have no margin of their own. Their
  hold stayed above +16 ps there.
- Global route leaves 12 gcell edges over the adjusted capacity, and
  detailed routing ends with no violation.
- The sign-off command's rtl check leaves 825 of 36,585 register next
  states to random cycles. The project's register-paired proof proves all of them
  (`tools/README.rst`).
- Two mutants survive, and no input at the ports can reveal either
  (`doc/verification.rst`, section 2).
- The DRC deck ran on a fifth of the die's windows, the macros are black
  boxes in DRC and LVS, and the kit has no device-level LVS deck.
- The ECO stage found nothing to repair in R18 and R19, so its repair path
  has not been exercised on a real violation.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through scan stitching with its own checks and the
equivalence proof, and the sign-off command's early run on the stitched
layout. Other targets:

| Target | What it does |
|---|---|
| `make flow` | RTL to routed, extracted GDS, with the correlation and floorplan checks |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, technology set-up, margins and manifest in `build/vrd/handoff/` |
| `make handoff-check` | the hand-off views read and timed in the open tools, as the top would |
| `make handoff-fault` | the hand-off check on a copy with one Liberty arc planted too loose, which it must fail |
| `make routed-targets` | Vt mix, insertion and skew on the extracted block |
| `make capture-timing` | scan capture timing between the clock domains |
| `make scan-shift` | shift simulation through all 16 chains of the routed netlist |
| `make sim`, `make sim-verilator` | the twelve testbench runs in each simulator |
| `make sim-reset-x` | four-state reset simulation of the control outputs |
| `make correlation`, `make margin-test` | global-route correlation and the setup and hold margin tests |
| `make cell-count` | placed cells by class and by the step that added them, at every stage |
| `make worst-paths` | the worst setup and hold paths of each mode, with their delay shares |
| `make equivalence`, `make equivalence-final` | the stitched and the routed netlist proved against the RTL |
| `make eco-source`, `make eco-synth` | the patched copy of release 1.2 in `build/eco/src/`, and its synthesis with the frozen script |
| `make eco-patch` | the changed registers' cones, proved cuts and removed gates (`build/vrd_eco/reports/eco_cones.txt`) |
| `make eco-layout` | the ECO rounds on the routed block of release 1.1, to the extracted, routed ECO block and its GDS in `build/vrd_eco/final/` |
| `make eco-checks` | the project's own checks and the hand-off views on the ECO block |
| `make eco-sim`, `make eco-sim-verilator` | the thirteen testbench runs of the patched copy in each simulator |
| `make eco-fault-layout` | the ECO with one decision bit left on its old cone, the planted fault of the ECO's equivalence |
| `make signoff` | the whole sign-off run and the project's own checks, for release 1.1 (`signoff/vrd.toml`) and then the ECO (`signoff/vrd_eco.toml`) |

`build/` is best made a link to a folder on a large disk before the first
build. Every stage is redone when the content of its inputs changes.

## Tools

The project needs the `signoff` command first, whose verdict alone is
sign-off. It also needs the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which lists their versions and the step
each one runs. OpenROAD, OpenSTA, OpenRCX, Verilator, Yosys and KLayout do the rest.
The ASAP7 kit and its platform are read where they are installed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking, and the procedure of the functional ECO (section 11) |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets, for revisions 1 and 2 |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `doc/correlation.rst` | the correlation record of the release run |
| `eco/` | the patches of release 1.2 to the RTL, model, testbench and design description |
| `runs/runs.rst` | the table of runs and a record of each |
