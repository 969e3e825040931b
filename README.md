# Witham-BTS

Witham-BTS is the block-timestep scheduler and Hermite predictor of a
direct-summation N-body accelerator. It keeps 512 particles in seven SRAM
macros, picks each block time from a 16-level bin table, and streams the
active particles and then every particle, predicted to that time, to the force
pipelines on its east side. It also carries their 193-bit result return bus
from east to west through exactly two register stages. The block is one flat
hard macro, `witham_bts`, in IHP SG13G2, for 117.5 MHz (8.51 ns) at the slow
corner. Release 1.1 added the occupied-level mask to every status reply, as
an ECO on release 1.0's signed-off layout. Release 2.0 is a new layout of
the block with that function merged into the RTL, at 1.1's outline and pins,
with a redesigned clock tree and flow timing that agrees with sign-off.

![Routed design](runs/layout_small.png)

The picture is the routed layout of release 2.0, run C21
(`runs/layout_routed.png` at full size). Its routed clock tree, drawn from the
final database with the clock gates in orange and the clock buffers in black,
is below; the memories are grey. One tree serves each floorplan region, and
the trunks that feed them run from the root beside the `clk` pin along the
west column and the channels.

![Clock tree of release 2.0, run C21](runs/clock_tree.png)

Release 1.0's routed layout is `runs/layout_routed.png` at commit `aacd7a7`,
and release 1.1's, with the ECO's cells marked, is
`runs/level_mask_layout.png`.

## Releases

| Release | Commit | What changed | Runs | What the chip replaces |
|---|---|---|---|---|
| 1.0 | `aacd7a7` | the first release of the block | S10 (`make signoff` in a clean clone), L10 (`--release`), B10 (a second clean clone, identical databases), C10 (rebuilt from synthesis in the clean clone of 1.1's release commit, identical databases, SIGNOFF PASS) | every view |
| 1.1 | `f2a816d` | the occupied-level mask in bits 79:64 of every status reply, as an ECO on 1.0's final routed database | C11 (`make signoff` in one clean clone of `f2a816d`, after C10), L11 (`--release` on C11's files) | the GDS, the netlist, the SPEF and the Liberty models; the LEF abstract is unchanged |
| 2.0, first layout | `e6a1dbf` | a new layout: the 1.1 function in the RTL (frozen at `6f16c84`), 1.1's die and pins from a table, the tree builder's clock tree balanced on global routes, flow timing equal to sign-off's | C20 (`make signoff` in one clean clone of `e6a1dbf`, databases identical to Z1's), L20 (`--release` on C20's files) | superseded by `f245792`, whose views replace these |
| 2.0 | `f245792` | the second layout of 2.0: as the first, with the clock tree built by position (form H1), one tree for each floorplan region fed by a trunk, each clock gate at its registers | C21 (`make signoff` in one clean clone of `f245792`), L21 (`--release` on C21's files) | every view; the die and pins are 1.1's, and the abstract's obstructions were allowed to change; C21's LEF abstract came out equal to 1.0's (`runs/release_2_0_abstract_check.txt`) |

Each release is rebuilt from its own commit: clone it, make `build/` a link
to an empty folder, and run `make signoff`. The locked bench is now 1.1's,
merged into `tb/` at `6f16c84`, while `aacd7a7` and `f2a816d` carry 1.0's
`tb/` (1.1 applied its bench changes to a copy). `signoff lock` and the
`lock` item of a sign-off run therefore fail on a rebuild of either commit,
where runs C10, C11 and L11 gave SIGNOFF PASS before the bench was locked.
No file of those commits is changed.

## Targets and results

Releases 1.0, 1.1 and 2.0 are signed off and released. Release 1.0 is commit
`aacd7a7` (runs S10 and L10). Release 1.1 is commit `f2a816d`: in one
clean clone of it with an empty build folder, `make signoff` built 1.0 from
synthesis and signed it off (C10), built the ECO and signed it off (C11),
with every own routed check passing on both, and `signoff run
signoff/witham_bts_level_mask.toml --release` gave SIGNOFF PASS (L11). The
record is `runs/release_1_1.rst`. The 1.1 figures below come from C11 and
L11 at commit `f2a816d` unless the row names another run.

### Release 2.0

Release 2.0 is commit `f245792`, the second layout of 2.0, built by `make
final` from the merged RTL. The floorplan reads 1.1's die, core and pins from
`flow/pins.tsv`; the placement gives the stall net and the clock gates' test
enables trees by position of their own; the clock tree is built by position
(`flow/clock_tree.tcl`, form H1): each clock gate moves to its registers and
drives them through one buffer and a tree at the fanout limit of 8, each
floorplan region gets a tree of its own, trunks of repeaters feed the regions
from a root beside the `clk` pin along the west column and the channels, and
the route stage balances the branches on global routes with the clock wires
priced as extraction prices them; every routed stage is timed as sign-off
times it; two routed repair rounds reroute only the nets they change. The
first layout, commit `e6a1dbf`, used the tree builder's tree in the same flow
and missed six of the job targets (column "first layout", runs C20 and L20);
the second replaces it. The placements and clock forms tried, the trace of
the clock estimates against the routed wires and the attempts after the
first layout are in `runs/clock_forms.rst`.

In one fresh clone of `f245792` with an empty build folder and an empty
HOME, `make signoff` built 2.0 from synthesis, wrote its views, signed it off
and ran the own routed checks (run C21), and `signoff run
signoff/witham_bts.toml --release` then read C21's files (run L21).
Every stage database of C21, its final DEF and netlist, and its LEF,
Liberty and SDC views are identical to those of run H1, built from Z1's
placement in a clone of its own; its SPEF files and GDS differ from H1's
only in their dates (KLayout found the layouts equal), so the figures of H1
and of S26 (`make signoff` on H1's build) are C21's. The record is `runs/release_2_0.rst`. The figures below come
from C21 and its own routed checks (`runs/routed_measurements.txt`) unless
the row names another run; 1.1's are its recorded totals (C11, L11).

| Target | Bound | 1.1 | 2.0, first layout (C20) | 2.0 | Run |
|---|---|---|---|---|---|
| Sign-off on the locked limits | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks, with `tb/pending` gone and the two missed job targets in `signoff/pending` under keys of the project's own | C21 |
| Setup at the slow corner, sign-off | at least +0.20 ns (job target) | +0.095 ns | +0.124 ns, missed | +0.258 ns (`out_ready` into lane z's `u_gate_1b`); the final adds into `out_data[127]` +0.317 ns in the flow | C21 |
| Hold at every corner and mode | at least +0.020 ns | +0.024 ns | +0.029 ns | +0.030 ns (func, fast) | C21 |
| Hold cells | at most 600 | 1,091, 17,814 um2 | 983, missed | 788, 12,866 um2, missed: SRAM inputs 718, functional 46, scan shift 24, return bus 0 | C21 |
| Power, sustained workload, typical | at most 84.0 mW | 87.09 mW | 87.45 mW, missed | 71.50 mW (sign-off); the measurement's 71.20 mW splits into clock network 16.58, registers 23.75, logic 13.01, macros 17.86 | C21 |
| Clock skew, registers and macro clock pins, slow | at most 0.30 ns | 0.640 ns | 0.311 ns, missed | 0.264 ns; insertion 1.864 to 2.129 ns, mean 1.979 | C21 |
| Clock gates within their derived bounds | each of 30 | about 0.9 ns early (lane gates) | 13 of 30, missed | 24 of 30, missed: the five gates of 64 registers 1 to 20 ps over, `u_output_register/u_gate_valid` 0.15 ns over | C21 |
| Longest clock net | at most 800 um | 2,341 um | 2,332 um, missed | 708 um (the top of lane z's `u_gate_2b` tree) | C21 |
| Clock wire and buffers | reported | 155.3 mm, 1,648 nets, 1,617 buffers | 154.0 mm, 1,747 nets, 1,716 buffers | 126.5 mm, 1,191 nets, 1,160 buffers (759 in the tree, 401 balancing at global route) | C21 |
| Release run | SIGNOFF PASS | SIGNOFF PASS (L11) | SIGNOFF PASS (L20) | SIGNOFF PASS, 30 checks, goals 4 of 4, record 17 of 17 within their bars | L21 |
| Synthesized cells | within 2% of 34,875 | 34,875 | 34,823 (-0.15%) | 34,823 (-0.15%) | C21 |
| Flow slack against sign-off's | within 10 ps, whole design and each port group | flow 0.11 ns kinder on the port paths | within 0.6 ps | within 0.4 ps on the whole design and every compared group at both corners (setup +0.2587 against +0.2583 ns, hold +0.0303 against +0.0303 ns); groups with more than 2 ns of setup not compared | C21, `runs/flow_signoff_slack.txt` |
| Die and pins | equal to `flow/pins.tsv` | | equal | 813 of 813 pins and the die equal, on the placed database (CI) and the LEF | C21 |
| Starting utilization | within half a point of 53% | 53.15% | 53.15% | 53.15% | C21 |
| Port skew, clock slew | sign-off's clocks check | 0.427 ns, 71 ps | 0.160 ns, 72 ps | 0.150 ns, 92 ps | C21 |
| DRC (main rules), LVS, IR drop | no marker, clean, 3% | 0, clean, 0.061% | 0, clean, 0.086% | 0, clean, 0.057% | C21 |
| Throughput, mutants, coverage | as 1.1 | 1000 and 4000 cycles, 30 of 30, 20 of 20 | as 1.1 | 1000 and 4000 cycles, 30 of 30, 20 of 20, lines 98.9%, branches 97.2% | C21 |

The two missed targets are listed under the open items below with what
limits each, and stand in `signoff/pending`. The attempts at them after H1,
runs H2 (memory clock pins a level up, hold repaired after the balance) and
H3 (two buffers behind the widest gates, a one-register gate driving its
register itself), are in `runs/clock_forms.rst`; neither is released.

### Release 1.0

Release 1.0 is signed off. Run S10 was `make signoff` in a clean clone with
an empty build folder, and gave SIGNOFF PASS with every own check on the
routed design and its views passing. The clone was made at commit
`f648326` and built every stage from synthesis to the second repair round
there; it then took commit `2acde98`, whose changes left those stages'
inputs unchanged, so `make signoff` built only the useful-skew stage, the
final database, the views and the checks. The figures below come from S10
at commit `2acde98` unless the row names another run, and the release run
L10 (`signoff run --release`) read the same database. Run names refer to
`runs/runs.rst`, and the record is `runs/clean_closure.rst`. The RTL is
frozen at commit `e158450`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, sign-off | 0 ns at 8.51 ns | +0.096 ns (`scan_en` to a lane clock gate) | S10 |
| Hold at every corner and mode, sign-off | 0 ns | +0.025 ns, worst of both modes and three corners | S10 |
| Slew, capacitance and fanout | Liberty, SDC, fanout 8 | met (electrical passes) | S10 |
| Port skew and clock slew | sign-off's clocks check | port skew 0.427 ns (at most 0.5), clock slew 71 ps (at most 150) | S10 |
| DRC, the kit's main rules | no marker | 0 markers, 590 rules; extra rules and density not run | S10 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults | S10 |
| `out_ready` to the macro enables, slow | 0 ns | +0.225 ns | S10, `runs/routed_measurements.txt` at `aacd7a7` |
| `out_ready` to the clock-gate enables, slow | 0 ns | +0.121 ns | S10, `runs/routed_measurements.txt` at `aacd7a7` |
| Return bus register stages | exactly two | 2 on all 193 bits | S10, `runs/routed_measurements.txt` at `aacd7a7` |
| Standard cells | about 32,000 | 33,290 logic cells, 34,832 in all (synthesized) | S10 |
| Outline | 2:1 at 53% starting utilization | 2,494.80 x 1,247.40 um die (3,112,014 um2), 53.15% | S10, `runs/routed_floorplan_check.txt` at `aacd7a7` |
| Scan chains | 8, balanced within one flop | 6 x 521 and 2 x 520, all 4,166 flops, shift passes | S10 |
| Channel density after repair, placed | at most 60% | 46.4% (A), 46.1% (B) | F6 |
| Hold cells | reported | 1,091 cells, 17,814 um2 (S9: 1,185 and 19,349) | S10 |
| j-particle throughput | at most 1000 cycles per kparticle | 1000 | S10, bench `test=workload` |
| Write-back throughput | at most 4000 cycles per kparticle | 4000 | S10, bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | S10 |
| Line and branch coverage | sign-off's bars | 98.9% and 97.2% | S10 |
| Power, sustained workload | reported | 87.08 mW at the typical corner, `test=workload` | S10 |
| Static IR drop | 3% per rail | 0.061% (VDD), 0.060% (VSS), ideal supplies at the TopMetal1 pins | S10 |
| Hand-off views | accepted by `make check-views` | 34 of 34 checks, chip-level slack within 20.3 ps (setup) and 13.9 ps (hold) of flat timing | S10, `runs/routed_views_check.txt` at `aacd7a7` |
| Repeatable build | identical databases | two clean clones: every database and the routed DEF identical, the GDS geometry identical | T10, B10, `runs/clean_closure.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with the kit's extra DRC rules left out | S10 |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the record compared within its bars | L10 |

### Release 1.1

Release 1.1 puts the occupied-level mask into bits 79:64 of every status
reply: bit 64 + L is 1 when level L holds a particle after the answered
packet, and a level that the answered `STEP` detached reads zero. At its
commit `f2a816d`, 1.0's RTL, bench, constraints and flow are unchanged, so
make rebuilds 1.0's database from them there. The RTL and bench changes
are the patch `eco/level_mask.patch`, which make applies to a copy in
`build/eco/source`. The ECO stages (`eco/layout.mk`) start from 1.0's final
database, copy the changed registers' input cones from the patched netlist,
place the new cells in free sites with every 1.0 cell locked, route only the
nets whose pins changed, repair fanout and slew on sign-off's parasitics,
and put the filler cells back. `signoff/witham_bts_level_mask.toml` signs the
result off with the locked limits, a `[frozen]` table against 1.0's final
database and the ECO's own goals. The record is `runs/level_mask_eco.rst`.

Runs M6 and N6 built and signed off the ECO earlier, on S10's database
copied from its clean clone, at commit `a5b7202`. C11's databases, DEF,
netlist and views are identical to M6's.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C11 |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 31 checks, goals 8 of 8, record 17 of 17 | L11 |
| Setup at the slow corner | at least 0, and at most 10 ps below 1.0's +0.096 ns | +0.0953 ns, on 1.0's worst path (`scan_en` to a lane clock gate) | C11, L11 |
| Hold at every corner and mode | at least 0, and at most 5 ps below 1.0's +0.025 ns | +0.0245 ns | C11, L11 |
| Paths into `out_data[79:64]` before repair | reported | setup at least +3.11 ns (slow), hold at least +0.42 ns (fast) | M6 |
| Cells added | 181 expected, at most 250 | 181: 117 copied, 64 fanout buffers, and 4 antenna diodes | C11, `runs/level_mask_layout.png` |
| Cells of 1.0 moved | 0 | 0; the 16 AND gates that the mask replaces are removed and listed | C11 |
| Pins, pin order, outline, clock tree | unchanged from 1.0 | unchanged (frozen check) | C11 |
| LEF abstract | equal to 1.0's | equal: 815 pins, 913 port shapes, 1,099 obstructions | C11, `runs/level_mask_abstract_check.txt` |
| Hand-off views | accepted by the views check | 34 of 34 checks | C11, `runs/level_mask_views_check.txt` |
| DRC (main rules) and LVS | no marker, clean | 0 markers, clean | C11, L11 |
| Equivalence and RTL | proved | equiv and rtl pass | C11, L11 |
| Mutants and coverage on the patched copy | sign-off's bars | 30 of 30 and 20 of 20; 98.9% lines, 97.2% branches | C11, L11 |
| Own routed checks | pass | all 9 pass | C11 |
| Power and IR drop | reported | 87.09 mW, 0.061% | C11 |
| Mask's stuck-at faults | reported | 63 of 64 caught, the 64th unreachable | `runs/level_mask_stuck_at.txt` at `f2a816d` |
| Repeatable ECO | identical databases | R6 and C11: every ECO database, the DEF, the netlist and the views identical to M6's | R6, C11 |

## RTL freeze

The RTL of release 2.0 is frozen at commit `6f16c84`, which merged the
occupied-level mask of release 1.1 into `rtl/` and `tb/` because the chip
asked for a new layout with the 1.1 function at the same outline and pins
(the specification's RTL freeze section). The RTL of releases 1.0 and 1.1 was
frozen at `e158450`. A later RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message.

The outline was derived at the first freeze from the synthesized netlist:

| Quantity | Value |
|---|---|
| Synthesized cells and standard-cell area | 34,832 cells, 530,999 um2 |
| Cell area at the floorplan (ABC buffers removed, one tie cell a load) | 558,884 um2 |
| Macro area (six 784.48 x 191.34 um, one 685.49 x 219.77 um) | 1,051,265 um2 |
| Core target, (558,884 + 1,051,265) / 0.53 | 3,038,017 um2 |
| 2:1 core from the target | 2,465.0 x 1,232.5 um |
| Core on the grid (324 rows of 3.78 um, 0.48 um sites) | 2,473.44 x 1,224.72 um |
| Die (core plus 10.56 um east and west, 11.34 um north and south) | 2,494.80 x 1,247.40 um |
| Starting utilization, 1,610,149 / 3,029,271 um2 | 53.15% |

At `aacd7a7` and `f2a816d` the floorplan step computed these from the
synthesized netlist. From release 2.0 on, it reads the die, the core and
every pin's layer and rectangle from `flow/pins.tsv`, which
`scripts/pin_table.tcl` wrote from the floorplan database of a clean build of
`f2a816d` (identical to 1.0's), and stops if the starting utilization leaves
53% by more than half a point. The merged netlist has 34,830 synthesized
cells and the same cell area at the floorplan, 558,884 um2, so the
utilization is again 53.15% and the macros stand where they stood. The
locked limits hold the die area to 3,111,900 to 3,112,100 um2.

## What is closed and what is open

At this commit releases 1.0 (`aacd7a7`), 1.1 (`f2a816d`) and 2.0
(`f245792`, its second layout) are released and signed off; 2.0's first
layout (`e6a1dbf`, runs C20 and L20) is superseded by the second. The figures
of this README for 2.0 come from runs C21 and L21 of commit `f245792`; the
commits after it change records, documents and the test command (the
two-lane bench and its negative test were added to CI), and no RTL, bench,
constraint or flow file.

Closed for 2.0: SIGNOFF PASS on the locked limits from one clean clone of
its release commit (C21) and under `--release` (L21), with every own routed
check passing (15 of 15) and `tb/pending` gone; the merged RTL and
bench (`6f16c84`), equal file for file to 1.1's patched copy, with
byte-identical synthesized netlists, the locked bench and `signoff lock`
passing; the mask's sweep, guards and wrong-mask test and the two-lane bench
moved to the merged design, and the two-lane bench in CI, seen to fail on a
copy whose coefficient reads come one stage early; the die and pin table with its check in CI and
in `make signoff`, seen to fail on a moved pin, and 813 of 813 pins and the
die equal on C21's placed database and LEF; the sign-off timing in the flow,
within 0.4 ps of sign-off on every compared port group; the trace of the
clock estimates against the routed wires, which on the second layout agree
within 0.05 ns on the branch means; the trees of the stall net and the
gates' test enables; the routed measurement of the job targets; the job
targets for setup (+0.258 ns), hold (+0.030 ns), power (71.50 mW), clock
skew (0.264 ns) and the longest clock net (708 um); synthesized cells within
2% of 1.1's; the views check and the abstract compared with 1.0's; the
review rows NL-1 to NL-7 and R20-1 to R20-5 (`doc/design_review.rst`), with
the statuses given there.

Open for 2.0: two job targets, each in `signoff/pending` under a key of the
project's own (these are not sign-off items, and L21 passed with them
listed), with its best figure and what limits it:

- `target-clock-gates`: 24 of the 30 gates within their derived bounds. The
  five gates of 64 registers are 1 to 20 ps over: the top of each gate's
  tree is one buffer driving 8 leaf buffers over up to 700 um, a line of
  capture flops along a memory edge or a lane's spread, where the bound
  counts 0.173 ns a level. `u_output_register/u_gate_valid` is 0.15 ns over:
  its one register sits behind the buffer that every gate drives, and the
  bound of a one-register gate allows no buffer. Attempts: A1 (gates on
  leaves of their own), Z1 (13 of 30), H1 (24 of 30) and H3 (26 of 30, with setup
  down to +0.069 ns in the flow, not released).
- `target-hold-cells`: 788 cells (12,866 um2) against 600; 718 delay SRAM
  inputs. The kit's fast Liberty asks up to 0.384 ns of hold on `A_DIN`,
  and each such pin takes two or three `sg13g2_dlygate4sd3_1` cells of
  about 0.24 ns. Fewer cells need the memory clock pins earlier than the
  registers, which the skew target over registers and memory clock pins
  limits. Attempts: Z1 (983), Z4, Z5 (773 with 0.390 ns of skew), H1 (788)
  and H2 (671 with 0.310 ns of skew, not released).

The attempts Z5, H2 and H3 are in `runs/clock_forms.rst`, their flow changes
and measurements in `runs/attempts_2_0/`.

Open from 1.0 and 1.1, and what was not checked:

- The kit's extra DRC rules, latch-up among them, did not end in two tries
  on this die. Run D11 ran them on M6's GDS on one core (`--only drc`,
  `decks.extra_rules = true`, `runs/release_1_1.rst`): the sign-off command
  ran the whole extra deck as one KLayout process, which had not ended after
  5 h 19 min and was stopped, so no part of it ended. A run on T9's layout
  (`runs/clean_closure.rst`) ended the main rules and five of the six extra
  parts with no marker, and the latch-up part had not ended after 4 h 43 min.
  The whole sign-off runs leave the extra rules out
  (`decks.extra_rules = false`), as a release run does above 10,000 cells.
  The latch-up rules, and on 1.1 the other extra rules, are not checked.
- The kit's density rules were not run, and the block has no metal fill.
- The 1.1 change had no review by anyone outside the work that made it, and
  neither has the 2.0 work. Their cases are the rows ECO-1 to ECO-6, NL-1 to
  NL-6 and R20-1 to R20-5 of `doc/design_review.rst`.
- S10's clone took a later commit before `make signoff`, so S10 is not a
  build of one commit from an empty folder. C10 is: it built 1.0's unchanged
  files from synthesis in a clean clone of `f2a816d`, and every stage
  database, the final DEF and the netlist matched S10's byte for byte, the
  GDS all but its dates.
- In 1.1's runs mutant 19 survived and was argued equivalent: the lane's
  `s1_low_2a[2]` stuck at 1 can never change a result, because no other
  addend of `s2_sum` has a bit below bit 8. On the merged design the sign-off
  command proved mutants 19 and 25 equivalent itself and drew others, and 30
  of 30 and 20 of 20 in control were caught. Mutants 91 and 108 are caught by
  the single-port memory model's write-through flag, which holds the block to
  its own interface rule; the macro's datasheet allows write-through.
- The mask's stuck-at sweep (`make sweep-level-mask`, outside CI, into
  `runs/level_mask_stuck_at.txt`) catches 63 of the 64 faults on the mask's
  operands, on the merged design as on 1.1's patched copy. `detach_mask[15]`
  stuck at 1 survives and is unreachable: it can clear bit 79 only in a reply
  loaded while `step_walk` is high, which is only the closing reply of an
  accepted `STEP`, and every such `STEP` detaches an occupied level 15. A
  particle joins level L at block time T only when the level's next time is
  T + step(L), and T moves only to the nearest next time of an occupied
  level, so an occupied level is always 1 to step(L) ahead of T. For level 15
  that distance is 1, the smallest that any level can have, so the scan
  detaches it. `SET_TIME` is taken only with no valid particle, when every
  level is empty. In test mode the acceptance read returns a held word and,
  by reading only, a long sequence of write-backs could leave level 15
  occupied and not detached; the packet ports have no function in test mode
  and a reset must follow it, so this was not simulated.
- The per-case guards of the bench's `errors` and `reset` runs (`make
  check-level-mask-guards`, outside CI) were each seen to fail by leaving
  their case out of the count in a copy of the bench, not by removing the
  case's stimulus, because every run starts with a reset and a reply. The
  bench's general guard, that some reply was checked at all, was not seen
  to fail.
- The typical-corner model has no sign-off behind it and is an estimate. The
  chip-level timing of `make check-views` uses only the block's own wrapper,
  not a chip.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`. `make pictures` also needs ImageMagick.

The test command, which CI runs:

    make test

It runs `signoff run signoff/witham_bts.toml --only
lock,design,bench,coverage,mutants` on the merged RTL and the locked bench,
the flow through placement with its checks (`make place`), the bench with
`LANES` = 2 (`make bench-lanes2`: every run of the locked bench on a copy of
the RTL with the other lane count, which the sign-off bench does not build)
with its negative test `check-bench-lanes2-selftest` (a copy whose
coefficient reads come one stage early must fail every run), `signoff run
--early` on the placed database, and the project's own checks
(`check-floorplan`, `check-pins-place` and `check-pins-selftest` on the die
and pins, `check-four-state`, `check-four-state-rtl`, `check-selftest`, the
scan-shift simulation on the placed netlist with its negative tests, and the
memory models' negative test `check-memory-model-selftest`). Make runs three
steps at a time, the sign-off bench first, with every step's thread count
fixed (`TEST_JOBS` in the Makefile).

`.ci/run` in a clean clone of `bbbb6c8`, the first commit with the
two-lane bench and its negative test in CI, with an empty HOME took 8 min
51 s (run Q14, 531 s) on an otherwise idle machine.
`.ci/run` in a clean clone of the release commit `f245792`, whose files
for CI are this commit's, with an empty HOME took 11 min 59 s (run Q11,
719 s), at a lower priority (`nice -n 5`) beside the placement, clock tree
and route stages of C21 and the routed repair of run H3. In a clean clone
of `0453be0` it took 12 min 46 s (run Q10, 766 s), and in one of the first
layout's release commit `e6a1dbf` 13 min 16 s (run Q9, 796 s). In a clean clone of
`07a9909` on an otherwise idle machine it took 13 min 49 s (run Q8, 829 s),
and in a clean clone of `6bd05b5` 16 min 30 s (run Q7, 990 s), at a lower
priority (`nice -n 5`) beside the route stage of run Z1 on eight threads.
Before, with 1.0's and 1.1's benches both in CI, it took 19 min 14 s (Q6 at
`f2a816d`). The 1.1 bench is now the one bench, so CI compiles one large
bench file where it compiled two.

Other targets: `make final` (the flow to GDS), `make views` (the hand-off
views and standalone constraints in `build/witham_bts/views`), `make
check-views` (the views' acceptance check, into
`runs/routed_views_check.txt`), `make signoff` (the flow, the views, the
whole sign-off run, recorded in `runs/signoff.csv`, then the own checks on the
routed design and its views, which read that run's parasitics, activity and
slack and write `runs/routed_*.txt`, `runs/flow_signoff_slack.txt` and
`runs/clock_estimate.txt`), `make measure-routed` (the routed measurements
with the job targets of 2.0), `make compare-slack` (the flow's final slack
against sign-off's), `make clock-estimate` (the clock estimates against the
routed wires, net by net), `make check-pins-lef` (the abstract's die and pins
against the table), `make pictures` (the README's layout pictures from the
final GDS, resized with ImageMagick's `convert`), `make bench` (the bench
alone), `make bench-lanes2` (the bench on a copy of the RTL with two lanes,
run by CI), `make check-bench-lanes2-selftest` (its negative test),
`make check-collision-selftest` (the collision assertion seen to fail), `make
sweep-level-mask` (the mask's stuck-at sweep, into
`runs/level_mask_stuck_at.txt`, with `make check-level-mask-sweep-selftest`),
`make check-level-mask-guards` (the bench's case guards seen to fail) and
`make check-level-mask-selftest` (the bench seen to fail on a wrong mask).
Make `build/` a link to a scratch folder; every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library, its make rules, and the table of the die and pins |
| `scripts/`, `tests/cases/`, `tests/sweep/` | own checks, their negative tests, and the mask's fault sweep |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
