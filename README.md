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

Release 1.3 is revision 2 of the block, built from its own RTL through the
whole flow. Revision 2 adds a programmable neighbor minimum
(`NEIGHBOR_MIN`, bits 22:20 of `SCORE`, where 0 keeps the minimum of 2)
and reads `ID` 0x56524402. Release 1.2 made the same change as a
functional ECO on the routed database of release 1.1. Release 1.3 also
moves every check of the neighbor minimum into the twelve testbench runs,
brings the mutant draws of seeds 2 and 3 over both bars, repairs setup at
global route by resizing where a placement leaves paths short, and tests
the stage margins on builds of the flow that it signs off.

The releases are named by commit in the table below, since the repository
keeps no tags. Each one builds from a clean checkout of its commit with
`make signoff`, beside the locked limits, with an empty `build/`.

| Release | Commit | What | Run |
|---|---|---|---|
| 1.3 | `2ebb4f8` (flow of `5c70e08`) | revision 2 from its RTL through the full flow | R24 |
| 1.2 | `3afc69f` (flow of `e9ff6ab`) | revision 2, ECO on the database of 1.1, signed off as `signoff/vrd_eco.toml`; `make signoff` rebuilds 1.1 first | R21 |
| 1.1 | `d35671b` (flow of `a5c3a72`) | area recovered, same RTL and outline as 1.0 | R19 |
| 1.0 | `a1d66da` | first release | R16 |

R24 ran `make signoff SIGNOFF_ARGS=--record` once, without a break, from
an empty build of a clean clone of `5c70e08` beside the locked limits, and
the record it wrote in `runs/signoff.csv` is committed in `2ebb4f8`, which
changes nothing else that the build reads. `signoff run signoff/vrd.toml
--release` followed on the same build, from a checkout of `2ebb4f8`. An
earlier closing run of `3531faf` (R23) passed sign-off but read 46.70 mW
of power, and its release run was stopped when the machine ran out of
memory. Release 1.2 was rebuilt after its release, outside the runs
recorded here, by one uninterrupted `make signoff` from an empty build of
`a247c36` (46 minutes), with both of its configurations signed off and
every figure as in R21.

## Targets

The table gives each target with the figures of the release runs R24
(v1.3), R21 (v1.2, the ECO block) and R19 (v1.1); those of v1.0 (R16)
stand in `runs/R16_release.rst`. Figures that rest on the typical-only
SRAM views (timing through the macros, power, IR drop) are estimates.

| Target | Limit | v1.3, R24 | v1.2, R21 | v1.1, R19 | Check |
|---|---|---|---|---|---|
| Placed cells (no macros, taps or fill) | <= 55,000 | 53,682 | 53,951 | 53,810 | `make cell-count` |
| Hold cells | <= 3,000 | 1,505 | 1,431 | 1,437 | `make cell-count` |
| Cell area | <= 8,300 um2 | 7,943.7 um2 | 7,859.3 um2 | 7,845.6 um2 | sign-off |
| Core clock, setup at SS | 0.952 ns, >= +58.5 ps | +85.0 ps (func), TNS 0 | +71.2 ps (func), TNS 0 | +72.5 ps (func), TNS 0 | sign-off |
| Setup at TT and FF | >= 0 | +215.9 ps and +284.9 ps (func) | +208.6 ps and +279.0 ps (func) | +208.4 ps and +279.2 ps (func) | sign-off |
| Hold at SS, TT and FF | >= 0 | +47.3, +30.4, +18.1 ps (every mode) | +46.4, +30.1, +17.6 ps (worst mode) | +46.5, +30.1, +17.6 ps (worst mode) | sign-off |
| Shift mode, setup at SS | >= 0 | +4,823.5 ps | +4,842.3 ps | +4,842.6 ps | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2, core 287.3 x 191.7 um | 57,170 um2 | 57,170 um2 | sign-off |
| Clock insertion at SS | <= 350 ps | 318.3 ps max, 305.2 ps mean | 318.3 ps max, 308.2 ps mean | 318.2 ps max, 308.1 ps mean | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 19.2 ps (sign-off: latency 282.7 ps, skew 18.3 ps) | 19.1 ps (sign-off: latency 285.3 ps, skew 19.1 ps) | 19.2 ps (sign-off: latency 285.2 ps, skew 19.1 ps) | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles (field value 0) | 2,093 cycles (field value 0) | 2,093 cycles | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698, 14,452 (field value 0) | 2,698, 14,452 (field value 0) | 2,698 (workload), 14,452 (worst case) | bench `test=workload`, `test=stripes` |
| Scan | 16 chains within 2% | 16 chains of 712 to 713 flops, 4,099 bits shifted, 0 mismatches | 16 chains of 712 to 718 flops (0.8%), 4,179 bits, 0 mismatches | 16 chains of 712 to 713 flops, 4,108 bits, 0 mismatches | `make check`, `make scan-shift` |
| SLVT share | <= 28% of instances | 3.3% of 53,682 logic cells | 3.5% of 53,951 logic cells | 3.5% of 53,810 logic cells | `make routed-targets` |
| Static IR drop | <= 3% per rail | 1.72% (estimate) | 1.70% (estimate) | 1.70% (estimate) | sign-off |
| Power | <= 46.5 mW (v1.0) | **46.72 mW, missed** (32.6 mW in the macros, estimate) | 46.35 mW (estimate) | 46.3 mW (estimate) | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | 15.5 ps, +3.0 ps | not repeated by the ECO | 18.5 ps, -0.4 ps | `make correlation` |
| Setup and hold margins | no endpoint of the 1,000 worst below its stage slack less its margin | 0 misses at every stage, setup and hold | not repeated by the ECO | 0 misses | `make correlation` |
| Capture-mode hold at FF | >= 0 | +18.1 ps every path, +22.6 ps core to ring, +22.0 ps ring to core | +17.6, +22.8, +18.1 ps | +17.6, +22.9, +19.1 ps | `make capture-timing` |
| Equivalence, RTL to routed netlist | every compare point proved | 25,462 points register by register, 2,652 at outputs and macro pins | 25,462 and 2,652 (patched RTL) | 25,444 and 2,652 | `make equivalence-final` |
| Mutants | 26 of 30 and 14 of 20, three draws | default 29 and 19, seed 2 28 and 19, seed 3 29 and 19 | 29 and 19 (default draw) | 29 and 19 (default draw) | sign-off, `make mutant-draws` |

The stage margins (ps) and the error of each stage's slack against
extraction over the 1,000 worst endpoints of R24 are given below (setup,
and hold over the routed block's worst hold endpoints). The margins rest
on four builds of the signed flow (`doc/plan.rst`, sections 9.4 and 9.5,
and run R22).

| Stage | Margin | Bias | P95 error | Worst optimism | Misses |
|---|---|---|---|---|---|
| Synthesis | 205 | -58.3 | 162.0 | +105.0 | 0 |
| Floorplan | 460 | +177.2 | 297.1 | +336.7 | 0 |
| Global placement | 145 | -62.3 | 261.9 | +81.5 | 0 |
| Detailed placement | 125 | -53.5 | 191.5 | +94.5 | 0 |
| Clock tree | 115 | -90.3 | 264.1 | +46.6 | 0 |
| Global route | 55 | +3.0 | 15.6 | +37.0 | 0 |
| Global route, hold | 20 | +0.3 | 1.4 | +9.5 | 0 |

## Open points

Points that release 1.2 left open and release 1.3 closes: the
neighbor-minimum checks run inside the twelve bench runs, so a release run
counts them; the mutant draws of seeds 2 and 3 meet both bars; the block
is built through the whole flow, so the correlation, the margin test and
`make check` run on it and its hand-off carries its own margins; and the
margins are tested on four builds of the flow that is signed off (R22).
What stays open is listed below.

- Power misses its target: 46.72 mW against 46.5 mW (sign-off's
  typical-corner estimate, R24). Release 1.2 read 46.35 mW. The resizing
  repair at global route once swapped cells to SLVT, and keeping their
  threshold voltage (R22, round 6) left the power at 46.72 mW, so that was
  not the cause, which is not traced. Power recovery on the setup slack
  (+85.0 ps at SS) was not tried. This is the project's pending list
  for the target, since the sign-off command's own power limit passes.
- The margin test on the four builds of the signed flow (R22, round 6)
  found seed 5 over the detailed-placement margin of 125 ps by 5.0 ps at
  two endpoints. The margin had been raised once and the builds repeated
  (rounds 4 and 5) and was not raised again. Every other stage of every
  build, and every stage of the sign-off build, met its margin.
- The setup repairs after detailed placement and the clock tree change no
  cell (R22, and the logs of R19), so only global route repairs setup
  before routing. Their margins are only tested.
- Seven mutants survive the three draws (15 and 97 of the default draw,
  27, 28 and 95 of seed 2, 24 and 90 of seed 3). Each stands on reasoning
  from the RTL that no input at the ports can reveal it, not on a test
  (`doc/verification.rst`, section 2), and each draw meets both bars.
- The block has 53,682 placed cells against about 50,000 planned at
  `TILES_PER_CYCLE` = 4. Design repair adds about 7,000 buffers for the slew
  limit of 120 ps and the load limits (run R17). Eight tiles per cycle is
  not built.
- The global-route correlation rests on a capacitance factor of 0.97 that
  was fitted to this block's routing (`doc/plan.rst`, section 9.3). It met
  its limits on the five builds of the signed flow, but not while the
  resizing repair swapped threshold voltages (R22, round 5).
- The worst paths depend on the placement draw. Under the flow of release
  1.1 the tile scorers' paths from the bank-group select failed on one
  build of five (R22, round 0); the resizing repair mends them. The RTL
  fix, a copy of the select per side, is left to the faster speed grade.
- Placement-stage slack lies within about 230 ps of extraction at the 95th
  percentile, not the tens of ps aimed at.
- The hold margin of 20 ps leaves a wall of endpoints at +17.6 to +21 ps
  of hold at FF, and most hold cells sit on scan inputs.
- The sign-off command's rtl check leaves some register next states to
  random cycles. The project's register-paired proof proves all of them
  (`tools/README.rst`).
- The DRC deck ran on a fifth of the die's windows, the macros are black
  boxes in DRC and LVS, and the kit has no device-level LVS deck.
- The flow's ECO stage (`13_eco`) and the functional ECO's repair rounds
  have not met a real violation. The functional ECO stage last ran for
  release 1.2, and main holds no patch for it.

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
| `make mutant-draws` | the sign-off command's mutant check at the default draw and with seeds 2 and 3 |
| `make eco-source` ... `make eco-checks` | the functional ECO stage, on patches placed in `eco/` (`doc/plan.rst`, section 11); each stops with a plain message while `eco/` holds none |
| `make signoff` | the project's own checks and then the whole sign-off run of `signoff/vrd.toml` |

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
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking, margins, and the procedure of the functional ECO (section 11) |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets, for revisions 1 and 2 |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `doc/correlation.rst` | the correlation record of the release run |
| `runs/runs.rst` | the table of runs and a record of each |
