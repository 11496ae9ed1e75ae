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

The block is signed off: the whole sign-off run R07 on the build of
commit `c45cc8f` ended in SIGNOFF PASS, and the project's own checks
passed on the same build (`runs/R07_signoff_third.rst`). `make signoff`
from an empty build on commit `a3009a1` rebuilt the block and passed
again with the same figures (run R08, `runs/R08_signoff_clean.rst`). No item is
pending. The RTL is frozen as it stands since commit `3612663`.

## Targets

The table gives each target with the figure measured on the signed-off
build of commit `c45cc8f`, and the run that measured it. Figures that rest
on the typical-only SRAM views (timing through the macros, power, IR drop)
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns | setup +52.4 ps | sign-off R07 |
| Hold, also at FF | >= 0 | +21.3 ps at FF (worst mode) | sign-off R07 |
| Clock insertion at SS | <= 350 ps | 315.3 ps max | `make routed-targets`, R07 build |
| Clock skew at SS | <= 80 ps | 20.4 ps | `make routed-targets`, R07 build |
| Classification | <= 2,200 cycles | 2,093 cycles | bench `test=workload`, R07 |
| Descriptor list | <= 16,000 cycles | 2,698 (workload), 14,452 (worst case) | bench `test=workload`, `test=stripes`, R07 |
| Floorplan | 1.5:1, 54% start | core 287.3 x 191.7 um, 53.9% start | `make check`, R07 build |
| Scan | 16 chains within 2% | 16 chains of 712 to 713 flops | `make check`, `make scan-shift`, R07 build |
| SLVT share | <= 28% of instances | 3.0% of logic cells | `make routed-targets`, R07 build |
| Static IR drop | <= 3% per rail | 1.98% (estimate) | sign-off R07 |
| Correlation, p95 and bias | <= 20 ps, < 5 ps | 17.2 ps, 0.0 ps | `make correlation`, R07 build |
| Capture-mode hold at FF | >= 0 | +24.6 ps | `make capture-timing`, R08 build |

## Open points

- `TILES_PER_CYCLE` = 8 is not built. At 4 the block has 55,348 placed
  cells with fill and taps left out, against the planned 50,000, so the
  parameter stays at 4 (`runs/R01_first_synthesis.rst`).
- Two mutants survive, and no input at the ports can reveal either
  (`doc/verification.rst`, section 2).
- The stage margins before the clock tree are large, because the early
  stages time with ideal clocks and before hold repair (`runs/runs.rst`).
- The DRC deck ran on a fifth of the die's windows, the macros are black
  boxes in DRC and LVS, and the kit has no device-level LVS deck.
- The capture-mode hold figure of the R08 build (+24.6 ps) differs from
  the +18.8 ps recorded for R07, although every sign-off figure is equal;
  the cause was not traced (`runs/R08_signoff_clean.rst`).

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
| `make signoff` | the whole sign-off run and the project's own checks |

`build/` is best made a link to a folder on a large disk before the first
build. Every stage is redone when the content of its inputs changes.

## Tools

The project needs the `signoff` command, whose verdict alone is sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also lists their versions and the step each one
runs. OpenROAD, OpenSTA, OpenRCX, Verilator, Yosys and KLayout do the rest.
The ASAP7 kit and its platform are read where they are installed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `runs/runs.rst` | the table of runs and the stage margins |
