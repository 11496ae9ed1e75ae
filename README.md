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

The block is signed off as release 1.0 (tag `v1.0`, commit `a1d66da`).
`make signoff` from a clean checkout of that commit with an empty build
ended in SIGNOFF PASS (run R16, `runs/R16_release.rst`), and the project's
own checks, the global-route correlation and the stage-margin test passed
on the same build. `signoff run signoff/vrd.toml --release` on that build
passed too, with all eight planted faults caught. The RTL is frozen as it stands since commit `3612663`, and the
outline is held by the specification's goal on the die area.

## Targets

The table gives each target with the figure of the release run R16 on
commit `a1d66da`. Runs R14 (`da14da3`) and R15 (`851efc0`), on the same
flow inputs, gave every figure equal. Figures that rest on the
typical-only SRAM views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured, R16 | Check |
|---|---|---|---|
| Core clock, setup at SS | 0.952 ns | +58.5 ps (func), TNS 0 | sign-off |
| Setup at TT and FF | >= 0 | +200.6 ps and +270.8 ps (func) | sign-off |
| Hold at SS, TT and FF | >= 0 | +51.7, +33.3, +20.4 ps (worst mode) | sign-off |
| Shift mode, setup at SS | >= 0 | +4,848.3 ps | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2 | sign-off goal |
| Clock insertion at SS | <= 350 ps | 324.5 ps max, 310.5 ps mean | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 24.7 ps (sign-off: latency 287.3 ps, skew 27.3 ps) | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698 (workload), 14,452 (worst case) | bench `test=workload`, `test=stripes` |
| Floorplan | 1.5:1, 54% start | core 287.3 x 191.7 um, 54.2% start | `make check` |
| Scan | 16 chains within 2% | 16 chains of 712 to 713 flops, 4,108 bits shifted, 0 mismatches | `make check`, `make scan-shift` |
| SLVT share | <= 28% of instances | 3.0% of 70,581 logic cells | `make routed-targets` |
| Static IR drop | <= 3% per rail | 1.80% (estimate) | sign-off |
| Power | (reported) | 46.5 mW, 32.5 mW of it in the macros (estimate) | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | 15.8 ps, -1.7 ps | `make correlation` |
| Stage margins | no endpoint of the 1,000 worst below its stage slack less its margin | 0 misses at every stage | `make correlation` |
| Capture-mode hold at FF | >= 0 | +17.8 ps every path, +26.7 ps core to ring, +27.4 ps ring to core | `make capture-timing` |
| Equivalence, RTL to routed netlist | every compare point proved | 25,444 points register by register, 2,652 at outputs and macro pins | `make equivalence-final` |

The stage margins (ps) and the error of each stage's slack against
extraction over the 1,000 worst setup endpoints of R16 are given below. The
margins were written from builds R10 and R13 before this run
(`doc/plan.rst`, section 9.3, and `doc/correlation.rst`).

| Stage | Margin | Bias | P95 error | Worst optimism | Misses |
|---|---|---|---|---|---|
| Synthesis | 185 | -17.5 | 115.5 | +171.5 | 0 |
| Floorplan | 410 | +222.6 | 343.1 | +407.0 | 0 |
| Global placement | 225 | +14.7 | 70.1 | +102.4 | 0 |
| Detailed placement | 160 | +0.2 | 68.3 | +107.0 | 0 |
| Clock tree | 110 | -14.9 | 79.8 | +47.3 | 0 |
| Global route | 40 | -1.6 | 15.8 | +36.6 | 0 |

## Open points

- The block has 70,581 placed logic cells against the planned 50,000 at
  `TILES_PER_CYCLE` = 4 (44,058 after synthesis). The slew limit of
  120 ps that the correlation needed added about 12,000 buffers at
  placement. Eight tiles per cycle is not built.
- Placement-stage slack lies within 68 ps of extraction at the 95th
  percentile (bias 0.2 ps), not the tens of ps aimed at. The rest is
  mostly hold buffers on register paths that also have short branches.
- Global route leaves 2 gcell edges over the adjusted capacity, each with
  free tracks, and detailed routing ends with no violation.
- The sign-off command's rtl check leaves 846 of 36,588 register next
  states (R16) (counts, sums and products in the tile scorers, the verifier and
  the bitmap input) to random cycles. The project's register-paired proof
  proves all of them (`tools/README.rst`).
- Two mutants survive, and no input at the ports can reveal either
  (`doc/verification.rst`, section 2).
- The DRC deck ran on a fifth of the die's windows, the macros are black
  boxes in DRC and LVS, and the kit has no device-level LVS deck.
- The ECO stage found nothing to repair, so its repair path has not been
  exercised on a real violation.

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
| `make correlation`, `make margin-test` | global-route correlation and the stage-margin test |
| `make worst-paths` | the worst setup and hold paths of each mode, with their delay shares |
| `make equivalence`, `make equivalence-final` | the stitched and the routed netlist proved against the RTL |
| `make signoff` | the whole sign-off run and the project's own checks |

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
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `doc/correlation.rst` | the correlation record of the release run |
| `runs/runs.rst` | the table of runs and a record of each |
