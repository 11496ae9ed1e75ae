# Malahide-VRD

Malahide-VRD (`vrd`) is the video-region detector of a remote-display
encoder. After each desktop frame it takes the damage tracker's dirty
bitmap of 64 x 64-pixel tiles (up to 120 x 68), keeps a 56-frame change
history per tile, finds tiles that change at a film cadence (24, 25 and
30 fps on a 60 Hz desktop), keeps those whose neighbors share the cadence,
grows and verifies rectangles, and sends each as a 48-bit descriptor to the
codec router. It is one flat block on the ASAP7 kit with ten SRAM macros,
built in two speed grades from one RTL: `vrd` closes at 1.05 GHz
(0.952 ns) and `vrd_1200` at 1.2 GHz (0.833 ns).

![Routed vrd_1200: eight history banks in two columns per side, the data path in the centre](runs/images/vrd_1200_routed.png)

Release 1.4 is revision 2 of the block (`ID` 0x56524402) in both grades,
in the frozen outline with the same macros, pins and port budgets. The
RTL copies the read select of each bank group and of the scorer once per
byte lane, so that no select net crosses the read bus (`doc/plan.rst`,
section 12.2); the ports behave as in release 1.3, cycle for cycle. The
flow takes the grade from `GRADE` and builds each grade in its own folder
with its own stage margins. The repairs after detailed placement and
after the tree now resize cells, and clock-gate enables are endpoints of
every stage's slack table, the correlation and the margin test.

The releases are named by commit in the table below, since the repository
keeps no tags. Each one builds from a clean checkout of its commit with
`make signoff`, beside the locked limits, with an empty `build/`.

| Release | Commit | What | Run |
|---|---|---|---|
| 1.4 | `b6796f4` (flow of `ecda615`) | revision 2 in two speed grades, `vrd` and `vrd_1200`, from one RTL | R27 |
| 1.3 | `2ebb4f8` (flow of `5c70e08`) | revision 2 from its RTL through the full flow | R24 |
| 1.2 | `3afc69f` (flow of `e9ff6ab`) | revision 2, ECO on the database of 1.1, signed off as `signoff/vrd_eco.toml`; `make signoff` rebuilds 1.1 first | R21 |
| 1.1 | `d35671b` (flow of `a5c3a72`) | area recovered, same RTL and outline as 1.0 | R19 |
| 1.0 | `a1d66da` | first release | R16 |

R27 ran `make signoff SIGNOFF_ARGS=--record SIGNOFF_GRADES="vrd_1200 vrd"`
once, without a break, from an empty build of a clean clone of `ecda615`
beside the locked limits (78 minutes); the grade list only puts the faster grade's sign-off
first. An earlier closing run of `087e9e4`
signed off `vrd` with the same layout and figures, and failed `vrd_1200`
on sign-off's crossing check, which the scan stitching of `ecda615` mends
(R27). Both grades passed sign-off and renewed their rows of
`runs/signoff.csv`, which `b6796f4` commits and which changes nothing else
that the build reads. The command then ended with failure, as it must, because the global-route
correlation missed its limits on both grades, the margin test missed on
`vrd_1200` and the hand-off check failed on `vrd` (open points).
`signoff run signoff/vrd_1200.toml --release` followed on the same
build from a checkout of `b6796f4` and ended with SIGNOFF FAIL: 29 checks
passed, record 18 of 18, and faults 7 of 9, because the two margin faults
(`low_placement_margin`, `low_route_hold_margin`) need a margin test that
passes without them, and the build's own test misses at global route.
`signoff run signoff/vrd.toml --release` was not run for lack of time
(open points).

## Targets

The table gives each target of release 1.4 with the figures of its
release run R27 for both grades, beside those of release 1.3 (R24). Those
of releases 1.2, 1.1 and 1.0 stand in their records (`runs/R21_release_1_2.rst`,
`runs/R19_release_1_1.rst`, `runs/R16_release.rst`). Figures that rest on
the typical-only SRAM views (timing through the macros, power, IR drop)
are estimates.

| Target | `vrd_1200` limit | `vrd_1200`, R27 | `vrd` limit | `vrd`, R27 | `vrd` 1.3, R24 | Check |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, >= 0 | +15.5 ps (func), TNS 0 | 0.952 ns, >= +58.5 ps | +73.8 ps (func), TNS 0 | +85.0 ps | sign-off |
| Setup at TT and FF | >= 0 | +110.4 and +155.9 ps | >= 0 | +209.2 and +270.8 ps | +215.9 and +284.9 ps | sign-off |
| Hold at SS, TT and FF, every mode | >= 0 | +30.8, +20.8, +7.4 ps | >= 0 | +45.8, +29.7, +17.4 ps | +47.3, +30.4, +18.1 ps | sign-off |
| Shift mode, setup at SS | >= 0 | +4,812.9 ps | >= 0 | +4,816.5 ps | +4,823.5 ps | sign-off |
| Placed cells (no macros, taps or fill) | <= 57,000 | 55,136 | <= 55,000 | 54,004 | 53,682 | `make cell-count` |
| Hold cells | <= 3,000 | 876 | <= 3,000 | 1,178 | 1,505 | `make cell-count` |
| Cell area | <= 8,700 um2 | 8,301.1 um2 | <= 8,300 um2 | 8,256.6 um2 | 7,943.7 um2 | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2 | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | sign-off |
| Clock insertion at SS | <= 350 ps | 326.8 ps max, 313.9 ps mean | <= 350 ps | 320.2 ps max, 307.8 ps mean | 318.3 ps max | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 21.7 ps (sign-off: latency 290.8 ps, skew 24.3 ps) | <= 80 ps | 20.8 ps (sign-off: latency 284.9 ps, skew 20.1 ps) | 19.2 ps | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles (1.74 us) | <= 2,200 cycles | 2,093 cycles | 2,093 cycles | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698, 14,452 (12.0 us) | <= 16,000 cycles | 2,698, 14,452 | 2,698, 14,452 | bench `test=workload`, `test=stripes` |
| Scan | 16 chains within 2% | 16 chains of 720 to 724 flops, 4,120 bits, 0 mismatches | 16 chains within 2% | 16 chains of 722 to 723 flops, 4,104 bits, 0 mismatches | 712 to 713, 4,099 bits, 0 | `make check`, `make scan-shift` |
| SLVT share | <= 28% | 3.4% | <= 28% | 2.8% | 3.3% | `make routed-targets` |
| Static IR drop | <= 3% per rail | 2.49% (estimate) | <= 3% per rail | 2.20% (estimate) | 1.72% | sign-off |
| Power | <= 50.7 mW | 50.58 mW (estimate) | <= 46.5 mW | **47.59 mW, missed** (estimate) | 46.72 mW, missed | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | **25.1 ps, +3.8 ps, missed** | p95 <= 20 ps, bias < 5 ps | **23.1 ps, +5.0 ps, missed** | 15.5 ps, +3.0 ps | `make correlation` |
| Setup and hold margins | 0 misses | **2 misses at global route, missed** | 0 misses | 0 misses at every stage, setup and hold | 0 misses | `make correlation` |
| Capture-mode hold at FF | >= 0 | +13.2, +21.6, +25.8 ps (every path, core to ring, ring to core) | >= 0 | +17.3, +23.3, +21.3 ps | +18.1, +22.6, +22.0 ps | `make capture-timing` |
| Equivalence, RTL to routed netlist | every point proved | 25,772 register points, 2,652 at outputs and macro pins | every point proved | 25,772 and 2,652 | 25,462 and 2,652 | `make equivalence-final` |
| Mutants | 26 of 30 and 14 of 20, three draws | default 29 and 19, seed 2 28 and 19, seed 3 29 and 19 (one RTL) | same | same | same figures | sign-off, `make mutant-draws` |

The stage margins (ps) of each grade rest on four builds of its own flow
with placer seeds 2 to 5 (`doc/plan.rst`, section 12.5, run R26). The
error of each stage's slack against extraction over the 1,000 worst
endpoints of R27 is given below (setup, and hold over the routed block's
worst hold endpoints).

| Stage | `vrd_1200` margin | bias | p95 error | worst optimism | misses | `vrd` margin | bias | p95 error | worst optimism | misses |
|---|---|---|---|---|---|---|---|---|---|---|
| Synthesis | 170 | -58.6 | 178.0 | +142.7 | 0 | 210 | -89.3 | 204.5 | +176.3 | 0 |
| Floorplan | 365 | +137.0 | 293.4 | +350.2 | 0 | 405 | +120.4 | 308.5 | +372.0 | 0 |
| Global placement | 155 | -28.2 | 139.5 | +124.2 | 0 | 185 | -17.1 | 145.9 | +144.1 | 0 |
| Detailed placement | 225 | -26.0 | 125.3 | +119.7 | 0 | 200 | +9.1 | 114.3 | +164.2 | 0 |
| Clock tree | 175 | +15.4 | 65.7 | +100.2 | 0 | 120 | -10.8 | 79.8 | +119.5 | 0 |
| Global route | 60 | +3.9 | 25.1 | +70.4 | 2 | 60 | +5.1 | 24.0 | +54.7 | 0 |
| Global route, hold | 15 | +0.1 | 1.7 | +6.0 | 0 | 20 | +0.2 | 1.3 | +6.6 | 0 |

## Open points

Points that release 1.3 left open and release 1.4 closes: the tile
scorers' paths no longer start at a select net that crosses the read bus
(after detailed placement the worst functional path of `vrd` reads
+131.3 ps, where release 1.3's read -231.1 ps); the repairs after
detailed placement and after the tree change cells (8,099 and 3,332
resized on `vrd`, R27); no written margin stands below the basis from
which it was raised; `make signoff` ends with failure after the sign-off
runs where the correlation or the margin test missed; the interface
specification states when `test_mode` may change; the comment on
threshold-voltage swaps in `tools/flow.mk` is corrected; and the cause of
release 1.3's power rise is traced. What stays open is listed below.

- The global-route correlation misses its limits on both grades: p95
  25.1 ps and bias +3.8 ps on `vrd_1200`, 23.1 ps and +5.0 ps
  on `vrd` (R27), and 22.3 to 33.7 ps and +1.5 to +8.4 ps on every margin
  build (R26). Long nets from the lane muxes to the tile scorers read a
  third more capacitance after extraction than in the estimate (R25). The
  kit's rules as the estimate turned the bias to -5.3 and -9.1 ps without
  bringing the p95 under 20 ps, and no other fix was tried. `make signoff`
  therefore ends with failure and names it.
- The margin test of the `vrd_1200` sign-off build misses at global route:
  two write-data pins of the east banks read +70.4 and +65.7 ps of
  optimism over the 60 ps margin. The build's hand-off views, which are
  written only once the margin test passes, were therefore not written,
  and `make handoff-check` did not run on that grade.
- The margins of both grades were raised once to the basis of four builds
  and the builds repeated (R26). On the repeat, each `vrd` build and one
  `vrd_1200` build exceeded a margin at one or two stages (by 1.1 to
  29.2 ps, and 2.3 and 16.2 ps at synthesis and floorplan), and the
  margins were not raised again.
- `vrd` misses its power target: 47.59 mW against 46.5 mW. Against
  release 1.3 the 160 select copies and their decode and slew buffers add
  about 0.8 mW; release 1.3's own rise from 46.35 mW was in clock and
  slew buffers, not in the cells that the global-route resizing touched
  (R25). Two attempts were made, threshold voltages kept in the resizing
  repair (R22) and a power recovery on the setup slack (R25, about 0.1 mW
  by the flow's estimate), so the third that the rule asks for is missing.
  This is the project's pending list for the target, since no power limit
  of the sign-off command applies. `vrd_1200` meets its 50.7 mW by
  0.12 mW.
- The hand-off check of `vrd` fails on the shift mode's stand-alone SDC
  (`sdc_shift_slack`): the hold slack of its output ports reads 2.51 ps
  under that of the project's constraints, against a limit of 2.0 ps,
  because the reference pin that stands for the mean clock arrival
  arrives early by that much at hold. The views were written; the check
  stays failed and `make signoff` names it.
- Release 1.4 has no passing release run. `signoff run
  signoff/vrd_1200.toml --release` on the build of R27 failed only its
  fault check, 7 of 9 faults, since the two margin faults cannot be shown
  where the margin test already misses (the point above). `signoff run
  signoff/vrd.toml --release` was not run, for lack of time. Both grades
  passed the whole sign-off run of R27, and `vrd`'s identical layout
  passed it in the earlier closing run too.
- The port copies of the core reset's last synchronizer stage (SG-3) fail
  sign-off's crossing check and were taken out. The one flop gates both
  ports; they met 0.833 ns on every build of both grades, by +32.5 ps at
  the least (R26).
- The worst paths still depend on the placement draw (RV-13). At 0.833 ns
  the worst endpoint after extraction was a clock-gate enable, a scan
  input or a bitmap-buffer pin depending on the seed, and after detailed
  placement two seeds read about -70 ps at the bitmap buffer's enable
  (R26). Every build of seeds 1 to 5 met 0 ps after extraction.
- Seven mutants survive the three draws, the same as in release 1.3
  (`doc/verification.rst`, section 2), and each draw meets both bars.
- The block has about 54,000 to 55,000 placed cells against about 50,000
  planned at `TILES_PER_CYCLE` = 4, and 160 of its flops are select
  copies. Eight tiles per cycle is not built.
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
layout. Every layout target takes the speed grade as `GRADE=vrd` (the
default, 1.05 GHz) or `GRADE=vrd_1200` (1.2 GHz) and builds in
`build/GRADE/`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | RTL to routed, extracted GDS, with the correlation and floorplan checks |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, technology set-up, margins and manifest in `build/GRADE/handoff/` |
| `make handoff-check` | the hand-off views read and timed in the open tools, as the top would |
| `make handoff-fault` | the hand-off check on a copy with one Liberty arc planted too loose, which it must fail |
| `make routed-targets` | Vt mix, insertion and skew on the extracted block |
| `make capture-timing` | scan capture timing between the clock domains |
| `make scan-shift` | shift simulation through all 16 chains of the routed netlist |
| `make sim`, `make sim-verilator` | the twelve testbench runs in each simulator |
| `make sim-reset-x`, `make sim-reset-x-netlist` | four-state reset simulation of the control outputs, on the RTL and on the grade's routed netlist |
| `make correlation`, `make margin-test` | global-route correlation and the setup and hold margin tests |
| `make cell-count` | placed cells by class and by the step that added them, at every stage |
| `make worst-paths` | the worst setup and hold paths of each mode, with their delay shares |
| `make equivalence`, `make equivalence-final` | the stitched and the routed netlist proved against the RTL |
| `make mutant-draws` | the sign-off command's mutant check at the default draw and with seeds 2 and 3 |
| `make eco-source` ... `make eco-checks` | the functional ECO stage, on patches placed in `eco/` (`doc/plan.rst`, section 11); each stops with a plain message while `eco/` holds none |
| `make signoff` | both grades' layouts, then for each grade its own checks and the whole sign-off run of `signoff/GRADE.toml`; fails at the end where a grade's correlation or margin test missed. `SIGNOFF_GRADES=vrd_1200` runs one grade, as does `make signoff-grade GRADE=...` |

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
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking, margins, the procedure of the functional ECO (section 11) and the 1.2 GHz grade (section 12) |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets, for revisions 1 and 2 |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `doc/correlation.rst` | the correlation record of the release run |
| `runs/runs.rst` | the table of runs and a record of each |
