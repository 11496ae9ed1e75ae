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

![Routed vrd_1200 of release 1.6: eight history banks in two columns per side, the data path in the centre, the spare groups marked](runs/images/vrd_1200_routed.png)

Release 1.6 is revision 2 of the block (`ID` 0x56524402) in both grades,
with the function, outline, macros, pins and port budgets of release 1.5.
Both grades gain spare cell groups (39 groups of 14 cells on `vrd_1200`
and 38 on `vrd`, placed by region after global placement, `dont_touch`,
in no scan chain) and a revision byte of `ID` built from eight kept tie
cells, each with an opposite tie beside it, so that a later change can be
made in metal only (`doc/plan.rst`, section 13; `doc/integration.rst`,
section 16). The floorplan check (`make spare-check`) holds the groups to
their regions and fails as it must on its planted faults. In the flow, a
late net that its spacing rule would send round a bank column loses the
rule (section 12.7, run R31), and every estimate from the global routes
times the ruled nets at the plain layer values, because the layout tool's
credit for their free track is not found in extraction (section 9.3, run
R34). The stage margins were taken from sixteen margin builds of the
final flow, on which the correlation held on 15 and the floorplan check
on all (run R35).

Release 1.7, revision 3 of the block (`ID` 0x56524403, the sticky error
flag `ERROR_SEEN` in bit 18 of `STATUS`), is in work as a metal-only
change on the release 1.6 layouts of both grades (`doc/plan.rst`, section
14). Its RTL, model and bench changes stand as patches in `eco/`, so
`rtl/`, `model/` and `tb/` stay those of release 1.6. `make signoff` now
rebuilds both release 1.6 blocks, holds each to its committed base-layer
digest, signs both off against their R37 rows, makes each grade's metal
ECO from its spare cells and revision ties with the touched nets alone
routed, runs the ECO's own checks and signs off `signoff/vrd_metal.toml`
and `signoff/vrd_1200_metal.toml`; `METAL_SIGNOFF_ARGS=--record` writes
the revision 3 rows alone. Release 1.6 stays the signed release until
revision 3's closing run. The working runs are recorded in R38.

The releases are named by commit in the table below, since the repository
keeps no tags. Each one builds from a clean checkout of its commit with
`make signoff`, beside the locked limits, with an empty `build/`.

| Release | Commit | What | Run |
|---|---|---|---|
| 1.6 | `794b0a4` (flow of `8f4362f`) | release 1.5's function in both grades with spare cell groups and a metal-settable revision byte, ruled nets estimated at the plain layer values; `vrd` still misses its power target | R37 |
| 1.5 | `274c772` (flow of `6ec8c6c`) | release 1.4's RTL in both grades, with the correlation, margins and hand-off views closed; `vrd` still misses its power target | R30 |
| 1.4 | `b6796f4` (flow of `ecda615`) | revision 2 in two speed grades, `vrd` and `vrd_1200`, from one RTL; missed the correlation on both grades, the margin test on `vrd_1200`, the hand-off check and power on `vrd`, and had no passing release run | R27 |
| 1.3 | `2ebb4f8` (flow of `5c70e08`) | revision 2 from its RTL through the full flow | R24 |
| 1.2 | `3afc69f` (flow of `e9ff6ab`) | revision 2, ECO on the database of 1.1, signed off as `signoff/vrd_eco.toml`; `make signoff` rebuilds 1.1 first | R21 |
| 1.1 | `d35671b` (flow of `a5c3a72`) | area recovered, same RTL and outline as 1.0 | R19 |
| 1.0 | `a1d66da` | first release | R16 |

R37 ran `make signoff SIGNOFF_ARGS=--record SIGNOFF_GRADES="vrd_1200 vrd"`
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

The table gives each target of release 1.6 with the figures of its
release run R37 for both grades, beside those of release 1.5 (R30),
release 1.4 (R27) and, for `vrd`, release 1.3 (R24). Those of releases 1.2, 1.1 and 1.0 stand in
their records (`runs/R21_release_1_2.rst`, `runs/R19_release_1_1.rst`,
`runs/R16_release.rst`). Figures that rest on the typical-only SRAM views
(timing through the macros, power, IR drop) are estimates.

| Target | `vrd_1200` limit | `vrd_1200` 1.6, R37 | `vrd_1200` 1.5, R30 | `vrd_1200` 1.4, R27 | `vrd` limit | `vrd` 1.6, R37 | `vrd` 1.5, R30 | `vrd` 1.4, R27 | `vrd` 1.3, R24 | Check |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, >= 0 | +21.8 ps (func), TNS 0 | +14.3 ps (func), TNS 0 | +15.5 ps | 0.952 ns, >= +58.5 ps | +59.8 ps (func), TNS 0 | +61.3 ps (func), TNS 0 | +73.8 ps | +85.0 ps | sign-off |
| Setup at TT and FF | >= 0 | +120.9 and +169.8 ps | +117.6 and +159.7 ps | +110.4 and +155.9 ps | >= 0 | +199.5 and +271.4 ps | +197.7 and +261.0 ps | +209.2 and +270.8 ps | +215.9 and +284.9 ps | sign-off |
| Hold at SS, TT and FF, every mode | >= 0 | +40.8, +22.9, +10.5 ps | +40.3, +23.6, +13.9 ps | +30.8, +20.8, +7.4 ps | >= 0 | +47.5, +30.4, +16.4 ps | +38.4, +27.9, +17.6 ps | +45.8, +29.7, +17.4 ps | +47.3, +30.4, +18.1 ps | sign-off |
| Shift mode, setup at SS | >= 0 | +4,803.4 ps | +4,828.1 ps | +4,812.9 ps | >= 0 | +4,799.2 ps | +4,821.9 ps | +4,816.5 ps | +4,823.5 ps | sign-off |
| Placed cells (no macros, taps or fill) | <= 57,000 | 55,231 (554 spares) | 55,572 | 55,136 | <= 55,000 | 54,124 (540 spares) | 53,895 | 54,004 | 53,682 | `make cell-count` |
| Hold cells | <= 3,000 | 917 | 1,417 | 876 | <= 3,000 | 1,442 | 1,281 | 1,178 | 1,505 | `make cell-count` |
| Cell area | <= 8,700 um2 | 8,469.4 um2 (66.3 um2 spares) | 8,479.5 um2 | 8,301.1 um2 | <= 8,300 um2 | 8,246.1 um2 (64.6 um2 spares) | 8,281.3 um2 | 8,256.6 um2 | 7,943.7 um2 | sign-off |
| Die area (frozen outline) | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | 57,170 um2 | <= 57,200 um2 | 57,170 um2 | 57,170 um2 | 57,170 um2 | 57,170 um2 | sign-off |
| Clock insertion at SS | <= 350 ps | 321.4 ps max, 306.7 ps mean | 340.0 ps max, 322.6 ps mean | 326.8 ps max | <= 350 ps | 325.0 ps max, 310.9 ps mean | 335.4 ps max, 320.7 ps mean | 320.2 ps max | 318.3 ps max | `make routed-targets` |
| Clock skew at SS | <= 80 ps | 23.6 ps | 33.1 ps | 21.7 ps | <= 80 ps | 24.5 ps | 35.6 ps | 20.8 ps | 19.2 ps | `make routed-targets` |
| Classification | <= 2,200 cycles | 2,093 cycles (1.74 us) | 2,093 cycles (1.74 us) | 2,093 | <= 2,200 cycles | 2,093 cycles | 2,093 cycles | 2,093 | 2,093 | bench `test=workload` |
| Descriptor list | <= 16,000 cycles | 2,698, 14,452 (12.0 us) | 2,698, 14,452 (12.0 us) | same | <= 16,000 cycles | 2,698, 14,452 | 2,698, 14,452 | same | same | bench `test=workload`, `test=stripes` |
| Scan | 16 chains within 2% | 16 chains of 722 to 723 flops, 4,104 bits, 0 mismatches | 16 chains of 722 to 723 flops, 4,104 bits, 0 mismatches | 720 to 724, 4,120 bits, 0 | 16 chains within 2% | 722 to 723, 4,104 bits, 0 mismatches | 722 to 723, 4,104 bits, 0 mismatches | 722 to 723, 4,104 bits, 0 | 712 to 713, 4,099 bits, 0 | `make check`, `make scan-shift` |
| SLVT share | <= 28% | 3.2% | 3.2% | 3.4% | <= 28% | 3.1% | 2.9% | 2.8% | 3.3% | `make routed-targets` |
| Static IR drop | <= 3% per rail | 2.44% (estimate) | 2.37% (estimate) | 2.49% | <= 3% per rail | 1.98% (estimate) | 2.15% (estimate) | 2.20% | 1.72% | sign-off |
| Power | <= 50.7 mW | 50.54 mW (estimate) | 50.69 mW (estimate) | 50.58 mW | <= 46.5 mW | **47.54 mW, missed** (estimate) | **47.62 mW, missed** (estimate) | 47.59 mW, missed | 46.72 mW, missed | sign-off |
| Correlation, global route to extraction | p95 <= 20 ps, bias < 5 ps | 15.4 ps, +1.7 ps | 18.1 ps, +0.6 ps | 25.1 ps, +3.8 ps, missed | p95 <= 20 ps, bias < 5 ps | 17.1 ps, +2.2 ps | 14.1 ps, +3.6 ps | 23.1 ps, +5.0 ps, missed | 15.5 ps, +3.0 ps | `make correlation` |
| Setup and hold margins | 0 misses | 0 misses at every stage | 0 misses at every stage | 2 misses at global route, missed | 0 misses | 0 misses | 0 misses at every stage | 0 misses | 0 misses | `make correlation` |
| Hand-off views | `make handoff-check` passes | 21 of 21 | 21 of 21 | views not written | same | 21 of 21 | 21 of 21 | failed `sdc_shift_slack` | passed | `make handoff-check` |
| Capture-mode hold at FF | >= 0 | +10.5, +20.9, +23.7 ps | +13.9, +22.0, +19.7 ps (every path, core to ring, ring to core) | +13.2, +21.6, +25.8 ps | >= 0 | +16.6, +25.6, +21.6 ps | +17.6, +19.7, +22.2 ps | +17.3, +23.3, +21.3 ps | +18.1, +22.6, +22.0 ps | `make capture-timing` |
| Equivalence, RTL to routed netlist | every point proved | 25,772 and 2,652 | 25,772 register points, 2,652 at outputs and macro pins | same | every point proved | 25,772 and 2,652 | 25,772 and 2,652 | same | 25,462 and 2,652 | `make equivalence-final` |
| Mutants | 26 of 30 and 14 of 20, three draws | default 29 and 19, seed 2 28 and 19, seed 3 30 and 19 (one RTL, `794b0a4`) | default 29 and 19, seed 2 28 and 19, seed 3 30 and 19 (one RTL) | 29/19, 28/19, 29/19 | same | same | same | same | same | sign-off, `make mutant-draws` |
| Spare groups (floorplan check) | groups of 14, every site within its region's reach of a group (30 to 45 um), <= 600 cells and 80 um2 | 39 groups, 554 cells, 66.3 um2, PASS | none | none | same | 38 groups, 540 cells, 64.6 um2, PASS | none | none | none | `make spare-check` |

The stage margins (ps) of each grade are the tolerance bound of eight
builds of its own final flow with placer seeds 2 to 9 (`doc/plan.rst`,
section 12.5, run R35). The error of each stage's slack against
extraction over the 1,000 worst endpoints of R37 other than scan inputs
is given below (setup, and hold over the routed block's worst hold
endpoints). `doc/correlation.rst` gives the whole record.

| Stage | `vrd_1200` margin | bias | p95 error | worst optimism | misses | `vrd` margin | bias | p95 error | worst optimism | misses |
|---|---|---|---|---|---|---|---|---|---|---|
| Synthesis | 170 | -78.8 | 166.6 | +133.8 | 0 | 290 | -100.9 | 207.8 | +140.1 | 0 |
| Floorplan | 360 | +106.3 | 213.2 | +275.4 | 0 | 495 | +91.6 | 208.2 | +264.6 | 0 |
| Global placement | 240 | -29.5 | 175.1 | +154.5 | 0 | 235 | -34.2 | 151.9 | +120.4 | 0 |
| Detailed placement | 250 | -6.2 | 133.2 | +161.9 | 0 | 220 | -6.8 | 113.0 | +162.7 | 0 |
| Clock tree | 225 | +9.0 | 77.0 | +94.9 | 0 | 210 | -7.9 | 72.7 | +81.6 | 0 |
| Global route | 70 | +1.8 | 15.4 | +38.1 | 0 | 100 | +2.3 | 17.2 | +64.0 | 0 |
| Global route, hold | 15 | +0.0 | 1.5 | +6.1 | 0 | 20 | +0.1 | 1.3 | +4.9 | 0 |

## Open points

Release 1.7 (revision 3 by metal ECO) is in work, and its first working
run R38 (`runs/R38_metal_eco_working.rst`) left these open:

- Slew: two pins of each grade's revision 3 block exceed 320 ps at SS
  (346 and 362 ps), on long nets of the weak spare gates or long branches
  of start nets; the binding now weighs such branches, which left
  `vrd_1200` at 352 ps. Repeaters from spare buffers and a slew target in
  the ECO's round judge are not made (`tb/pending`,
  `*_metal:electrical:slew/*`).
- The sign-off command counts the revision move as one cell added and one
  removed, since it counts an instance as a cell only once a pin of it is
  connected, and the opposite revision tie has none in release 1.6. No cell
  is added or removed (base digest, `[frozen]` `base_layers` 0 changes);
  the goals stay at 0 and open with a `tool:` reason, so no revision 3
  configuration can pass sign-off as they stand.
- The own equivalence of the ECO netlists failed in R38 on the spare
  flops' inverse polarity; the fixed proof passed on both of R38's
  netlists, but no `make signoff` has run with the fix.
- The held nets' rule spacing is not kept to the ECO's new wires; the ECO
  estimate is up to 79 ps optimistic on the patch's endpoints; the hold
  rounds take spare buffers only, within 30 um, and were tested only with
  a raised target.
- At detailed placement the margin test reports the scan inputs and does
  not count them, since their slack there lacks the scan ports' clock
  arrival and hold cells (360 to 450 ps optimistic).

Release 1.6 is open on the points below.

Release 1.5 closed the correlation, the margin test and the hand-off
views on its release builds (R30). Release 1.6 adds the spare groups and
the metal-settable revision byte, and narrows what 1.5 left open: the
global-route correlation now holds on 15 of the 16 margin builds of the
final flow (R35) where it held on none in R29, and the floorplan check
passes on every build. What stays open is listed below.

- `vrd` misses its power target: 47.54 mW against 46.5 mW in release 1.6
  (R37), 47.62 mW in release 1.5 (R30). Three
  attempts were made: threshold voltages kept in the resizing repair
  (R22), a power recovery on the setup slack (R25, about 0.1 mW), and
  repair targets after detailed placement and after the tree set to what
  the later stages need (R28, 0.05 mW, at a cost of 60 ps on the
  functional paths, not taken). Of the cells' 15 mW, 9.0 mW is in the
  11,566 flip-flops that the workload clocks and 4.3 mW in the clock
  buffers, both set by the workload's activity, and 32.6 mW is in the
  SRAMs. The 1,407 flip-flops with an enable but no clock gate draw
  0.86 mW, so gating them could not recover the 1.1 mW either. The miss
  stands in `tb/pending` as `vrd_power`. `vrd_1200` met its 50.7 mW by
  0.006 mW (50.694 mW) in release 1.5 and by 0.16 mW (50.54 mW) in
  release 1.6. The spare cells draw 0.0531 uW (`vrd`) and 0.0545 uW
  (`vrd_1200`) of leakage (`make spare-power`, R37).
- `vrd`'s functional setup at SS, +59.8 ps, meets its +58.5 ps target by
  only 1.3 ps (R37). The worst path is the scan link from `scan_in[7]` to
  the scan input of `u_cdc.config_snapshot[9]`, the ring-domain head of
  chain 7: the kit's scan flop keeps a setup check at SI with `scan_en`
  held at 0, the path falls under the one-period bound of the crossing
  from `clk` to `ring_clk`, which gives the capture side no clock latency,
  and two hold cells that the shift mode's hold at FF needs take 142.3 ps
  of it at SS. The worst endpoint other than a scan input reads +94.7 ps
  (`runs/R37_release_1_6.rst`, section 4). On `vrd_1200` the same kind of
  link is the second worst path (+22.1 ps). The flow, the chain order and
  the constraints stand as they are; a draw whose ring chain heads need
  more hold delay would miss, as seed 4 of R35 did (+55.5 ps).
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
| `make net-error` | the nets of the 1,000 worst extracted paths, global-route estimate against extraction, with lengths, layers and capacitance parts |
| `make ruled-cap`, `make ruled-moves` | wire capacitance of ruled and plain nets, global-route estimate with the rules credited and lifted against extraction; ruled nets that the detailed router moved down to M2 and M3 and their share of the slack error |
| `make spare-power` | power of the spare cells at TT against the block's leakage |
| `scripts/margin_builds.sh OUT SEED...` | each grade on the given placer seeds from a clean copy of HEAD, side by side, the margin basis of the builds and their capacitance table |
| `make cell-count` | placed cells by class and by the step that added them, at every stage, spares apart |
| `make spare-check`, `make spare-check-fault` | spare groups and revision ties against the floorplan on the tree stage and the final block, and the check on a copy with three planted faults, which it must fail |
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
| `doc/correlation.rst` | the correlation record of the release run of both grades |
| `runs/runs.rst` | the table of runs and a record of each |
