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

![Routed vrd_1200 of release 1.7: eight history banks in two columns per side, the data path in the centre, the spare groups marked](runs/images/vrd_1200_routed.png)

Release 1.7 is revision 3 of the block (`ID` 0x56524403) in both grades,
laid out anew from its RTL with the outline, macros, pins, grid and port
budgets of release 1.6. Revision 3 adds the sticky error flag
`ERROR_SEEN` in bit 18 of `STATUS` (`doc/interface.rst`, section 7.3).
It also mends two faults of the configuration handover that every earlier
release has. The core now takes a handover in the cycle in which a frame
ends, so a tracker that offers its next bitmap early no longer keeps a
configuration write out for good. A reset of both domains now leaves the
core on the defaults even where the core reset is shorter than a
`ring_clk` cycle or ends before the ring clock's first edge, and at
power-up from any state once `ring_rst_n` stays low until a `ring_clk`
edge at least three `clk` cycles after the first rising edge of `clk`
(sections 5.1, 8 and 10; `doc/plan.rst`, section 15).
The shift mode now times `scan_en` in sign-off and in the hand-off
constraints, and the clock tree of `vrd_1200` takes a leaf cluster size
of 64, which brought the grade back under its power target (R40).

The closing run R42 signed both grades off and wrote their rows of
`runs/signoff.csv` once (record commit `3b21721`). `signoff run
signoff/vrd_1200.toml --release` and `signoff run signoff/vrd.toml
--release` then passed side by side on that build from a checkout of
`3b21721`: 30 checks each, faults 9 of 9 and record 18 of 18
(`runs/R42_release_1_7.rst`).
Every own check passed on `vrd_1200`. On `vrd` the hand-off check failed
3 of its 21 items by 0.4 to 1.6 ps over its tolerances, and `vrd` still
misses its power target (open points below).

Revision 3 was first made as a metal-only change on the layouts of
release 1.6 (run R38, `doc/plan.rst`, section 14), which left slew misses
on both grades and was not released. Its patches stand in
`eco/revision3`, and the metal ECO's make stages and
`signoff/vrd_metal.toml` and `signoff/vrd_1200_metal.toml` stay in the
tree, outside `make signoff` and CI. They run at commit `49abbf7`.

The releases are named by commit in the table below, since the repository
keeps no tags. Each one builds from a clean checkout of its commit with
`make signoff`, beside the locked limits, with an empty `build/`.

| Release | Commit | What | Run |
|---|---|---|---|
| 1.7 | `3b21721` (flow of `0500f8c`) | revision 3 in both grades from its RTL: `ERROR_SEEN`, the handover mends, `scan_en` timed in shift; `vrd` still misses its power target and its hand-off check | R42 |
| 1.6 | `794b0a4` (flow of `8f4362f`) | release 1.5's function in both grades with spare cell groups and a metal-settable revision byte, ruled nets estimated at the plain layer values; `vrd` still misses its power target | R37 |
| 1.5 | `274c772` (flow of `6ec8c6c`) | release 1.4's RTL in both grades, with the correlation, margins and hand-off views closed; `vrd` still misses its power target | R30 |
| 1.4 | `b6796f4` (flow of `ecda615`) | revision 2 in two speed grades, `vrd` and `vrd_1200`, from one RTL; missed the correlation on both grades, the margin test on `vrd_1200`, the hand-off check and power on `vrd`, and had no passing release run | R27 |
| 1.3 | `2ebb4f8` (flow of `5c70e08`) | revision 2 from its RTL through the full flow | R24 |
| 1.2 | `3afc69f` (flow of `e9ff6ab`) | revision 2, ECO on the database of 1.1, signed off as `signoff/vrd_eco.toml`; `make signoff` rebuilds 1.1 first | R21 |
| 1.1 | `d35671b` (flow of `a5c3a72`) | area recovered, same RTL and outline as 1.0 | R19 |
| 1.0 | `a1d66da` | first release | R16 |

Release 1.6 is revision 2 of the block (`ID` 0x56524402) in both grades,
with release 1.5's function, spare cell groups and a metal-settable
revision byte. R37 ran `make signoff SIGNOFF_ARGS=--record SIGNOFF_GRADES="vrd_1200 vrd"`
once, without a break, from an empty build of a clean checkout of
`8f4362f` beside the locked limits, at 8 threads (64 minutes). Every own
check passed on both grades, the correlation, the margin test, the
floorplan check and the hand-off check among them; both grades ended
with SIGNOFF PASS, 29 checks passed, and wrote their rows of
`runs/signoff.csv` once, and the command ended without failure. The
record commit `794b0a4` holds those rows and changes nothing else.
`signoff run signoff/vrd_1200.toml --release` and `signoff run
signoff/vrd.toml --release` then ran side by side on that build from a
checkout of `794b0a4` (28 minutes), and both ended with SIGNOFF PASS, 30
checks passed, faults 9 of 9 and record 18 of 18.
Every figure of both grades equals that of the working run R36 on
`6303a1e`, whose later commits change no layout stage: setup at SS
+21.8 ps on `vrd_1200` and +59.8 ps on `vrd` (target +58.5 ps), power
50.54 and 47.54 mW, cell area 8,469.4 and 8,246.1 um2 with 66.3 and
64.6 um2 of spares, correlation 15.4 ps / +1.7 ps and 17.1 ps / +2.2 ps
(`runs/R37_release_1_6.rst`, `doc/correlation.rst`).

Release 1.5 changed the flow only. At global route the long nets of the
latest paths keep the next track free, because the router had packed
them beside their neighbours with up to three times the coupling that the
wire estimate assumes (`doc/plan.rst`, section 12.7, run R28). Before the
tree, each clock gate's clock pin takes the lead that the tree gives it
over its registers, so that placement times the gates' enables as the
tree will (section 12.6). The repairs take targets of their own, and the
stage margins, taken from eight builds of each grade by a tolerance
bound, are tested only (section 12.5, run R29). The hand-off SDC names
reference registers that match sign-off's at every corner. R30 ran `make
signoff SIGNOFF_ARGS=--record SIGNOFF_GRADES="vrd_1200 vrd"` once, without
a break, from an empty build of a clean clone of `6ec8c6c` (70 minutes);
every own check passed on both grades, both passed sign-off and renewed
their rows once (`274c772`). The first pair of `--release` runs failed
`vrd`'s fault check at `slow_ring_branch`, whose planted copy swapped only
one of the two buffers that feed the ring domain on that build; the fault
now swaps both (`44cb700`, not read by any build), and the repeated pair
ended with SIGNOFF PASS on both grades, 30 checks passed, faults 9 of 9
and record 18 of 18 (R30).

## Targets

The table gives each target of release 1.7 with the figures of its
closing run R42 for both grades, beside those of release 1.6 (R37).
Those of earlier releases stand in their records (`runs/runs.rst`). The
layout of `vrd` in R42 is that of the working run R39, file for file.
Figures that rest on the typical-only SRAM views (timing through the
macros, power, IR drop) are estimates.

| Target | `vrd_1200` limit | `vrd_1200` 1.7, R42 | `vrd_1200` 1.6, R37 | `vrd` limit | `vrd` 1.7, R42 | `vrd` 1.6, R37 | Check |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, >= 0 | +10.5 ps (func), TNS 0 | +21.8 ps (func), TNS 0 | 0.952 ns, >= +58.5 ps | +81.2 ps (func), TNS 0 | +59.8 ps (func), TNS 0 | sign-off |
| Setup at TT and FF | >= 0 | +125.1 and +167.4 ps | +120.9 and +169.8 ps | >= 0 | +212.9 and +266.4 ps | +199.5 and +271.4 ps | sign-off |
| Hold at SS, TT and FF, every mode | >= 0 | +39.1, +23.2, +11.8 ps | +40.8, +22.9, +10.5 ps | >= 0 | +46.3, +26.8, +11.7 ps | +47.5, +30.4, +16.4 ps | sign-off |
| Shift mode, setup at SS (`scan_en` timed from 1.7) | >= 0 | +4,826.5 ps | +4,803.4 ps | >= 0 | +4,835.5 ps | +4,799.2 ps | sign-off |
| Placed cells (no macros, taps or fill) | <= 57,000 | 54,730 (540 spares) | 55,231 (554 spares) | <= 55,000 | 54,219 (540 spares) | 54,124 (540 spares) | `make cell-count` |
| Hold cells | <= 3,000 | 744 | 917 | <= 3,000 | 1,221 | 1,442 | `make cell-count` |
| Cell area | <= 8,700 um2 | 8,437.9 um2 (64.6 um2 spares) | 8,469.4 um2 (66.3 um2 spares) | <= 8,300 um2 | 8,206.5 um2 (64.6 um2 spares) | 8,246.1 um2 (64.6 um2 spares) | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | sign-off |
| Clock insertion at SS | <= 350 ps | 342.9 ps max, 328.4 ps mean | 321.4 ps max, 306.7 ps mean | <= 350 ps | 326.8 ps max, 311.2 ps mean | 325.0 ps max, 310.9 ps mean | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 25.1 ps | 23.6 ps | <= 80 ps | 27.3 ps | 24.5 ps | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles (1.74 us) | 2,093 cycles | <= 2,200 cycles | 2,093 cycles | 2,093 cycles | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698, 14,452 (12.0 us) | 2,698, 14,452 | <= 16,000 cycles | 2,698, 14,452 | 2,698, 14,452 | bench `test=workload`, `test=stripes` |
| Scan | 16 chains within 2% | 16 chains of 722 to 723 flops, 4,100 bits, 0 mismatches | 722 to 723, 4,104 bits, 0 mismatches | 16 chains within 2% | 722 to 723, 4,100 bits, 0 mismatches | 722 to 723, 4,104 bits, 0 mismatches | `make check`, `make scan-shift` |
| SLVT share | <= 28% | 3.2% | 3.2% | <= 28% | 2.9% | 3.1% | `make routed-targets` |
| Static IR drop | <= 3% per rail | 2.39% (estimate) | 2.44% (estimate) | <= 3% per rail | 1.90% (estimate) | 1.98% (estimate) | sign-off |
| Power | <= 50.7 mW | 50.42 mW (estimate) | 50.54 mW (estimate) | <= 46.5 mW | **47.40 mW, missed** (estimate) | **47.54 mW, missed** (estimate) | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | 13.3 ps, +0.5 ps | 15.4 ps, +1.7 ps | p95 <= 20 ps, bias < 5 ps | 16.3 ps, +2.3 ps | 17.1 ps, +2.2 ps | `make correlation` |
| Setup and hold margins | 0 misses | 0 misses at every stage | 0 misses at every stage | 0 misses | 0 misses | 0 misses | `make correlation` |
| Hand-off views | `make handoff-check` passes | 21 of 21 | 21 of 21 | same | **18 of 21, missed** | 21 of 21 | `make handoff-check` |
| Capture-mode hold at FF (every path, core to ring, ring to core) | >= 0 | +11.8, +22.3, +23.6 ps | +10.5, +20.9, +23.7 ps | >= 0 | +12.8, +26.8, +22.6 ps | +16.6, +25.6, +21.6 ps | `make capture-timing` |
| Equivalence, RTL to routed netlist | every point proved | 25,780 and 2,652 | 25,772 and 2,652 | every point proved | 25,780 and 2,652 | 25,772 and 2,652 | `make equivalence-final` |
| Power-up from a random state | 16 of 16 start states | passed | not tested | same | one RTL | not tested | `make sim-powerup` |
| Mutants | 26 of 30 and 14 of 20, three draws | default 29 and 19, seed 2 28 and 19, seed 3 29 and 19 (one RTL) | default 29 and 19, seed 2 28 and 19, seed 3 30 and 19 | same | same | same | sign-off, `make mutant-draws` |
| Spare groups (floorplan check) | groups of 14, every site within its region's reach of a group (30 to 45 um), <= 600 cells and 80 um2 | 38 groups, 540 cells, 64.6 um2, PASS | 39 groups, 554 cells, 66.3 um2, PASS | same | 38 groups, 540 cells, 64.6 um2, PASS | 38 groups, 540 cells, 64.6 um2, PASS | `make spare-check` |

The stage margins (ps) of each grade are the tolerance bound of eight
builds of its own final flow with placer seeds 2 to 9 (`doc/plan.rst`,
section 12.5, run R35). The error of each stage's slack against
extraction over the 1,000 worst endpoints of R42 other than scan inputs
is given below (setup, and hold over the routed block's worst hold
endpoints). `doc/correlation.rst` gives the whole record of release 1.6
(R37).

| Stage | `vrd_1200` margin | bias | p95 error | worst optimism | misses | `vrd` margin | bias | p95 error | worst optimism | misses |
|---|---|---|---|---|---|---|---|---|---|---|
| Synthesis | 170 | -83.9 | 176.8 | +155.7 | 0 | 290 | -91.3 | 165.3 | +159.9 | 0 |
| Floorplan | 360 | +83.0 | 201.1 | +253.9 | 0 | 495 | +104.1 | 222.6 | +366.5 | 0 |
| Global placement | 240 | -67.6 | 204.7 | +113.3 | 0 | 235 | -24.1 | 155.8 | +154.7 | 0 |
| Detailed placement | 250 | -36.3 | 165.2 | +108.7 | 0 | 220 | -9.0 | 134.9 | +146.8 | 0 |
| Clock tree | 225 | -4.2 | 46.5 | +64.2 | 0 | 210 | -13.4 | 67.0 | +77.2 | 0 |
| Global route | 70 | +0.6 | 13.3 | +21.7 | 0 | 100 | +2.5 | 16.4 | +50.2 | 0 |
| Global route, hold | 15 | +0.1 | 1.9 | +6.9 | 0 | 20 | +0.2 | 1.3 | +8.6 | 0 |

## Open points

Release 1.7 is open on the points below, beside those that release 1.6
left and that still hold, which follow.

- `vrd`'s hand-off check fails 3 of its 21 items on the layout of release
  1.7 (R39, R42): its shift constraints meet the project's within 2.43 ps
  at SS against a tolerance of 2.0 ps, and its Liberty views are 2.58 and
  1.83 ps looser than the netlist at SS and TT on the setup of
  `ring_in_data`, against 1 ps. The hand-off script's choice of the
  sign-off register at SS agrees with a session of that corner alone,
  while the check's own session of the project's constraints picked
  another register; the cause of that, and of the views' error, was not
  found. On the trial build of R40 the same checks passed on `vrd` and
  `vrd_1200` failed its functional constraints by 2.27 ps on the
  `ring_clk` ports, where sign-off picks a different ring register at SS
  than at TT and FF and no register lies within 2 ps of both. One pin per
  side of the budgets did not help, since the timer keeps one reference
  pin per port (R40). The row `vrd_handoff_check` of `tb/pending` holds
  the miss.
- The RTL's synchronizer of the ring reset on `clk` and the handover's
  request for a snapshot make the reset of both domains hold from power-up,
  where `clk` runs while `ring_rst_n` is low as the specification's
  section 10 asks, and for a core reset of three `clk` cycles inside a
  ring reset (`make sim-powerup`, `test=midreset`). The power-up test runs
  `clk` from time 0 only. The bench makes the short core
  reset at one phase of the two clocks only, and with a ring reset of
  eight cycles (`doc/verification.rst`, section 10).
- The sign-off command's `tool:` rows of the revision 3 metal ECO
  (`*_metal:goals:cells_added` and `cells_removed`) were tried again in
  R43, on both grades rebuilt at `49abbf7`, where the metal ECO runs
  outside `make signoff`; it is not released. The command again counted
  one cell added and one removed on each grade, the revision ties, with
  `base_layers` unchanged, so both rows stay. In the same run `vrd_metal`
  touched 77 nets against its bound of 76, which R38 measured before the
  binding change `8f5e1d0`; the bound at `49abbf7` is one net short.
- At detailed placement the margin test reports the scan inputs and does
  not count them, since their slack there lacks the scan ports' clock
  arrival and hold cells (413 to 440 ps optimistic on `vrd_1200` in R42).

- `vrd` misses its power target: 47.40 mW against 46.5 mW in release 1.7
  (R42), 47.54 mW in release 1.6 (R37) and 47.62 mW in release 1.5 (R30).
  Three attempts were made: threshold voltages kept in the resizing repair
  (R22), a power recovery on the setup slack (R25, about 0.1 mW), and
  repair targets after detailed placement and after the tree set to what
  the later stages need (R28, 0.05 mW, at a cost of 60 ps on the
  functional paths, not taken). A leaf cluster size of 64 in the tree
  gave 47.29 mW but cost 40 ps of setup, to +41.1 ps against the +58.5 ps
  target, and was not taken on `vrd` (R40). Of the cells' 14.8 mW, 9.0 mW
  is in the flip-flops that the workload clocks and 4.3 mW in the clock
  buffers, both set by the workload's activity, and 32.6 mW is in the
  SRAMs. The 1,407 flip-flops with an enable but no clock gate draw
  0.86 mW, so gating them could not recover the 0.9 mW either. The miss
  stands in `tb/pending` as `vrd_power`. `vrd_1200` met its 50.7 mW by
  0.28 mW (50.42 mW) in release 1.7, by 0.16 mW (50.54 mW) in release 1.6
  and by 0.006 mW (50.694 mW) in release 1.5. The spare cells draw
  0.0531 uW of leakage on each grade (`make spare-power`, R42).
- The worst functional setup path of both grades at SS is a scan link
  from a `scan_in` port to the scan input of a ring-domain chain head:
  the kit's scan flop keeps a setup check at SI with `scan_en` held at 0,
  the path falls under the one-period bound of the crossing from `clk` to
  `ring_clk`, which gives the capture side no clock latency, its budget
  counts from the mean clock arrival, and it carries the hold cells that
  the shift mode's hold at FF needs. It reads +10.5 ps on `vrd_1200` and
  +81.2 ps on `vrd` in R42 (+21.8 and +59.8 ps in R37). A later tree moves
  these paths one for one, which is why `vrd` keeps the builder's default
  cluster size (R40); a draw whose ring chain heads need more hold delay
  would miss, as seed 4 of R35 did on `vrd` (+55.5 ps).
- The open items stand in `tb/pending`, the one list that the sign-off
  command takes: it refuses a second list in `signoff/pending` while the
  locked `tb/pending` exists. The rows carry keys of the project's own,
  without a colon, which the command does not read, with their figure and
  cause.
- The correlation limits held on the seed-1 release builds of release 1.5
  only, and on none of the sixteen margin builds of R29; in release 1.6
  they hold on both grades' release builds (R37: 15.4 ps / +1.7 ps and
  17.1 ps / +2.2 ps) and on 15 of the 16 margin builds. R31 took the
  detours round the inner bank columns out. The layout tool's estimate
  took about 14% off the capacitance of each ruled net, which extraction
  does not give back (1.03 of extraction at the plain values, 0.89 with
  the credit, over the sixteen builds of R33); with the ruled nets timed at
  the plain values the bias fell on every trial build (R34), and the
  limits held on 7 of the 8 `vrd` and all 8 `vrd_1200` margin builds of
  the final flow (R35). `vrd` seed 6 misses by p95 (25.8 ps at a bias of
  +2.5 ps): one plain net of 19 um, routed onto M6 and M7 with twice its
  estimated capacitance, lies on 46 of its 1,000 worst paths at +12.5 ps
  each, and its cause in the router was not traced. Ruled nets
  that the detailed router moves down to M2 and M3 are not fixed; on `vrd`
  seed 6 they account for +0.11 ps of error per endpoint (`make
  ruled-moves`, R34). The row `correlation_draws` of `tb/pending` holds
  the draws that miss.
- The global-route estimate is about 12% light on every plain net: 0.889
  of the extracted capacitance over the builds of R33 (0.872 to 0.912 by
  build, R34), 0.878 over the sixteen margin builds of R35 (0.867 to
  0.900 by build), and 0.886 and 0.871 on the release builds of `vrd` and
  `vrd_1200` (R37), while the ruled nets, timed at the plain layer values,
  are estimated 3 to 5% heavy (1.032, 1.045, and 1.055 and 1.043). Nothing in the flow
  corrects the plain nets; only the stage margins absorb their lightness,
  and it enters the correlation's bias. Scaling all nets to match turned
  the bias pessimistic by 2.8 to 6.3 ps on the two worst builds of R33
  and was not taken (R34). It stands as a weakness of the estimate beside
  the fitted capacitance factor of 0.97 (`doc/plan.rst`, section 9.3).
- The floorplan check failed its scorer region on four of the sixteen
  margin builds of R33 (50.4 um against 45 um), at one corner tile whose
  checkerboard point was left out. The checkerboard's points are now
  placed where their tile would lie over 40 um from every group, and the
  check passes on all sixteen margin builds of R35, at 39.2 um. A tile
  whose unit changed between global placement and the check would be held
  to the other unit's limit; none changed on the builds of R33.
- `vrd`'s cell area with its spares depends on the draw: 8,219.5 to
  8,333.0 um2 on the eight margin builds of R35, over the 8,300 um2 target
  on four of them (8,302.9, 8,311.6, 8,312.4 and 8,333.0 um2), against
  three of eight in R33. The target is judged on the sign-off build (seed
  1). The two recovery attempts measured so far added area (`doc/plan.rst`,
  section 13.5).
- On `vrd` the global-route margin is 100 ps (R35), 40 ps above the 60 ps
  of optimism that its repair target allows for, since seeds 4 and 7 read
  +72.3 and +65.0 ps of optimism at single endpoints; a further build may
  end up to 40 ps under the setup goal of 60 ps at an endpoint. On the
  release build the worst global-route optimism is +64.0 ps (R37).
- The margins before the tree are wide (170 to 495 ps, R35), since those
  stages time unbuffered nets or the M2 and M3 average wire.
- At the end of global route the builds of R35 have 5 to 22 gcell edges
  over the adjusted capacity and both release builds of R37 have 25, all
  with free tracks (266 on `vrd_1200` in release 1.5), from the incremental update that routes the repairs'
  newly ruled nets. Detailed route ended clean on every build. Sign-off's routing check
  holds the ruled nets to the technology's spacing, not to their rule.
- The port copies of the core reset's last synchronizer stage fail
  sign-off's crossing check and were taken out in release 1.4. The one
  flop gates both ports, and they met 0.833 ns on every build.
- The worst paths still depend on the placement draw. At 0.833 ns the
  worst extracted endpoint of the margin builds read +1.7 to +22.2 ps
  (R35).
- Six mutants survive the three draws (`doc/verification.rst`, sections
  2 and 6), and each draw meets both bars.
- The block has about 54,000 to 56,000 placed cells against about 50,000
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
checks on the delivered RTL, the power-up test from 16 random start
states, the flow through scan stitching with its own checks and the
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
| `make sim-powerup`, `make sim-powerup-verilator` | the power-up test from 16 random start states of every flop |
| `make film-latency` | the frames that the reference model takes to find film content after a history restart |
| `make sim-reset-x`, `make sim-reset-x-netlist` | four-state reset simulation of the control outputs, on the RTL and on the grade's routed netlist |
| `make correlation`, `make margin-test` | global-route correlation and the setup and hold margin tests |
| `make net-error` | the nets of the 1,000 worst extracted paths, global-route estimate against extraction, with lengths, layers and capacitance parts |
| `make ruled-cap`, `make ruled-moves` | wire capacitance of ruled and plain nets, global-route estimate with the rules credited and lifted against extraction; ruled nets that the detailed router moved down to M2 and M3 and their share of the slack error |
| `make spare-power` | power of the spare cells at TT against the block's leakage |
| `scripts/margin_builds.sh OUT SEED...` | each grade on the given placer seeds from a clean copy of HEAD, side by side, the margin basis of the builds and their capacitance table |
| `make cell-count` | placed cells by class and by the step that added them, at every stage, spares apart |
| `make spare-check`, `make spare-check-fault` | spare groups and revision ties against the floorplan on the tree stage and the final block, and the check on a copy with three planted faults, which it must fail |
| `make worst-paths` | the worst setup and hold paths of each mode, with their delay shares |
| `make equivalence`, `make equivalence-final` | the stitched and the routed netlist proved against the RTL |
| `make mutant-draws` | the sign-off command's mutant check at the default draw and with seeds 2 and 3 |
| `make eco-source` ... `make eco-checks` | the functional and metal ECO stages, on patches placed in `eco/` (`doc/plan.rst`, sections 11 and 14); each stops with a plain message while `eco/` holds none, and the metal ECO of revision 3 runs at `49abbf7` |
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
| `doc/plan.rst` | specification: sizes, units, cycle budget, floorplan, clocking, margins, the procedure of the functional ECO (section 11), the 1.2 GHz grade (section 12), spare cells (13), the metal ECO (14) and release 1.7 (15) |
| `doc/interface.rst` | ports, algorithm, descriptors, registers, crossing, resets, for revisions 1 to 3 |
| `doc/design_review.rst` | findings of the plan review and the test of each |
| `doc/verification.rst` | bench runs, mutants and the project's own checks |
| `doc/integration.rst` | hand-off views, pins and budgets, clocks, constraints, resets, power, scan and the check of the views |
| `doc/correlation.rst` | the correlation record of the release run of both grades |
| `runs/runs.rst` | the table of runs and a record of each |
