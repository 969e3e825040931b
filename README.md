# Witham-BTS

Witham-BTS is the block-timestep scheduler and Hermite predictor of a
direct-summation N-body accelerator. It keeps 512 particles in seven SRAM
macros, picks each block time from a 16-level bin table, and streams the
active particles and then every particle, predicted to that time, to the force
pipelines on its east side. It also carries their 193-bit result return bus
from east to west through exactly two register stages. The block is one flat
hard macro, `witham_bts`, in IHP SG13G2, for 117.5 MHz (8.51 ns) at the slow
corner. Release 1.1 adds the occupied-level mask to every status reply, as an
ECO on release 1.0's signed-off layout that keeps its outline, pins and
abstract.

![Routed design](runs/layout_small.png)

The picture is release 1.0's routed layout. Release 1.1's, with the ECO's
cells marked, is `runs/level_mask_layout.png`.

## Releases

| Release | Commit | What changed | Runs | What the chip replaces |
|---|---|---|---|---|
| 1.0 | `aacd7a7` | the first release of the block | S10 (`make signoff` in a clean clone), L10 (`--release`), B10 (a second clean clone, identical databases), C10 (rebuilt from synthesis in the clean clone of 1.1's release commit, identical databases, SIGNOFF PASS) | every view |
| 1.1 | `f2a816d` | the occupied-level mask in bits 79:64 of every status reply, as an ECO on 1.0's final routed database | C11 (`make signoff` in one clean clone of `f2a816d`, after C10), L11 (`--release` on C11's files) | the GDS, the netlist, the SPEF and the Liberty models; the LEF abstract is unchanged |

## Targets and results

Both releases are signed off and released. Release 1.0 is commit
`aacd7a7` (runs S10 and L10). Release 1.1 is commit `f2a816d`: in one
clean clone of it with an empty build folder, `make signoff` built 1.0 from
synthesis and signed it off (C10), built the ECO and signed it off (C11),
with every own routed check passing on both, and `signoff run
signoff/witham_bts_level_mask.toml --release` gave SIGNOFF PASS (L11). The
record is `runs/release_1_1.rst`. The 1.1 figures below come from C11 and
L11 at commit `f2a816d` unless the row names another run.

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
| `out_ready` to the macro enables, slow | 0 ns | +0.225 ns | S10, `runs/routed_measurements.txt` |
| `out_ready` to the clock-gate enables, slow | 0 ns | +0.121 ns | S10, `runs/routed_measurements.txt` |
| Return bus register stages | exactly two | 2 on all 193 bits | S10, `runs/routed_measurements.txt` |
| Standard cells | about 32,000 | 33,290 logic cells, 34,832 in all (synthesized) | S10 |
| Outline | 2:1 at 53% starting utilization | 2,494.80 x 1,247.40 um die (3,112,014 um2), 53.15% | S10, `runs/routed_floorplan_check.txt` |
| Scan chains | 8, balanced within one flop | 6 x 521 and 2 x 520, all 4,166 flops, shift passes | S10 |
| Channel density after repair, placed | at most 60% | 46.4% (A), 46.1% (B) | F6 |
| Hold cells | reported | 1,091 cells, 17,814 um2 (S9: 1,185 and 19,349) | S10 |
| j-particle throughput | at most 1000 cycles per kparticle | 1000 | S10, bench `test=workload` |
| Write-back throughput | at most 4000 cycles per kparticle | 4000 | S10, bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | S10 |
| Line and branch coverage | sign-off's bars | 98.9% and 97.2% | S10 |
| Power, sustained workload | reported | 87.08 mW at the typical corner, `test=workload` | S10 |
| Static IR drop | 3% per rail | 0.061% (VDD), 0.060% (VSS), ideal supplies at the TopMetal1 pins | S10 |
| Hand-off views | accepted by `make check-views` | 34 of 34 checks, chip-level slack within 20.3 ps (setup) and 13.9 ps (hold) of flat timing | S10, `runs/routed_views_check.txt` |
| Repeatable build | identical databases | two clean clones: every database and the routed DEF identical, the GDS geometry identical | T10, B10, `runs/clean_closure.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with the kit's extra DRC rules left out | S10 |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the record compared within its bars | L10 |

### Release 1.1

Release 1.1 puts the occupied-level mask into bits 79:64 of every status
reply: bit 64 + L is 1 when level L holds a particle after the answered
packet, and a level that the answered `STEP` detached reads zero. 1.0's RTL,
bench, constraints and flow are unchanged, so make still rebuilds 1.0's
database from them. The RTL and bench changes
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

The RTL is frozen at commit `e158450`, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message. The outline follows from it:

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

The floorplan step computes these from the synthesized netlist
(`flow/floorplan.tcl`), and the specification's RTL freeze section gives the
derivation. The locked limits hold the die area to 3,111,900 to
3,112,100 um2.

## What is closed and what is open

Closed: the specification, interface, integration and review documents; the
RTL, frozen at `e158450`; the reference model and bench, with coverage and
mutants in CI, and the project's own memory models; the flow from synthesis
to GDS with two routed repair stages and a useful-skew stage; the hand-off
views with standalone constraints (`make views`) and their acceptance check
(`make check-views`); the scan-shift simulation of the eight chains, the
floorplan check and the four-state check, run in CI on the placed design and
by `make signoff` on the routed one; the routed measurements in
`runs/routed_measurements.txt`. `make signoff` from a clean clone (S10)
gave SIGNOFF PASS, with the kit's extra DRC rules left out (below).
Release 1.1: the patch, its bench in CI, the ECO stages, the 1.1 views with
the comparison of their abstract against 1.0's, the release runs from one
clean clone of `f2a816d` (C10 and C11 SIGNOFF PASS with all own routed
checks passing, L11 `--release` SIGNOFF PASS), the review rows ECO-1 to
ECO-6, the picture of the ECO's cells, the mask's stuck-at sweep and the
guards of the bench's `errors` and `reset` runs seen to fail. CI's time is
19 min 14 s (Q6), within the aim, which closes row ECO-6.

Open, and what was not checked:

- Setup at the slow corner passes by 0.096 ns, short of the 0.20 ns that a
  full detailed reroute has moved single paths by. The worst paths are the
  port budgets of `scan_en` and `out_ready` into the lane clock gates, whose
  clock arrives about 0.9 ns before their registers'. Balancing the clock
  branches after the tree narrowed their spread on placement estimates
  (0.48 to 0.26 ns) but not once routed (0.64 ns over registers and macros
  at slow, against 0.58 ns in S9).
- 1.0's flow reads the port paths about 0.11 ns better than sign-off does.
  The cause is traced in `runs/flow_signoff_gap.rst`: the constraints pick
  the port budgets' reference register at the mean clock arrival when they
  are read, and every stage reads them before extraction, where on S10's
  database that register's clock was 0.11 ns early; sign-off also scales
  only capacitance. The ECO stages time as sign-off does
  (`eco/signoff_timing.tcl`, within 0.3 ps of sign-off on S10). 1.0's flow is
  left as it is, because every stage of 1.0 hashes it, and its fix waits for
  a new layout of the block.
- The 1.1 layout, like 1.0's, was checked with the kit's main DRC rules only
  in its sign-off runs. Run D11 ran the kit's extra rules, latch-up among them, on M6's GDS
  on one core (`--only drc`, `decks.extra_rules = true`, `runs/release_1_1.rst`).
  The sign-off command ran the whole extra deck as one KLayout process, which
  had not ended after 5 h 19 min and was stopped, so no part of it ended and
  the main and well rules queued behind it did not start. The latch-up rules,
  and the other extra rules, are not checked on 1.1.
- The 1.1 change had no review by anyone outside the work that made it. Its
  cases are the rows ECO-1 to ECO-6 of `doc/design_review.rst`. Row ECO-6
  reads open there, as it was written at `f2a816d` before Q6 ran.
- The final adds and the output register are not placed from the data flow;
  the useful-skew stage takes the output register's clock later instead.
- The kit's extra DRC rule set is left out of the whole sign-off runs
  (`decks.extra_rules = false`), as a release run leaves it out above
  10,000 cells, and it was not run on S10's layout. A run with `--only drc`
  on T9's layout, with patience for ten hours, is described in
  `runs/clean_closure.rst`: the main rules and five of the six extra parts
  ended with no marker, and the latch-up part (LU.c and LU.c1) had not ended
  after 4 h 43 min and was stopped. The latch-up rules are not checked.
- The kit's density rules were not run, and the block has no metal fill.
- S10's clone took a later commit before `make signoff`, as above, so S10
  is not a build of one commit from an empty folder. C10 is: it built
  1.0's unchanged files from synthesis in a clean clone of `f2a816d`, and
  every stage database, the final DEF and the netlist matched S10's byte
  for byte, the GDS all but its dates.
- Mutant 19 survives and is equivalent: the lane's `s1_low_2a[2]` stuck at
  1 can never change a result, because no other addend of `s2_sum` has a
  bit below bit 8, so forcing bit 2 sets only bit 2 of the sum, which is
  below the 15 bits that are dropped. Mutants 91 and 108 are caught by the
  single-port memory model's write-through flag, which holds the block to
  its own interface rule; the macro's datasheet allows write-through.
- The mask's stuck-at sweep (`make sweep-level-mask`, outside CI, into
  `runs/level_mask_stuck_at.txt`) catches 63 of the 64 faults on the mask's
  operands. `detach_mask[15]` stuck at 1 survives and is unreachable: it can
  clear bit 79 only in a reply loaded while `step_walk` is high, which is
  only the closing reply of an accepted `STEP`, and every such `STEP`
  detaches an occupied level 15. A particle joins level L at block time T
  only when the level's next time is T + step(L), and T moves only to the
  nearest next time of an occupied level, so an occupied level is always 1
  to step(L) ahead of T. For level 15 that distance is 1, the smallest that
  any level can have, so the scan detaches it. `SET_TIME` is taken only with
  no valid particle, when every level is empty. In test mode the acceptance
  read returns a held word and, by reading only, a long sequence of
  write-backs could leave level 15 occupied and not detached; the packet
  ports have no function in test mode and a reset must follow it, so this
  was not simulated.
- The per-case guards of the patched bench's `errors` and `reset` runs
  (`make check-level-mask-guards`, outside CI) were each seen to fail by
  leaving their case out of the count in a copy of the bench, not by
  removing the case's stimulus, because every run starts with a reset and
  a reply. The bench's general guard, that some reply was checked at all,
  was not seen to fail.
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
lock,design,bench,coverage,mutants`, the flow through placement with its
checks (`make place`), `signoff run --early` on the placed database, and the
project's own checks (`check-floorplan`, `check-four-state`,
`check-four-state-rtl`, `check-selftest`, the scan-shift simulation on the
placed netlist with its negative tests, and the memory models' negative test
`check-memory-model-selftest`), and the bench of release 1.1 on the patched
copy (`make bench-level-mask`, `--only lock,design,bench` on the ECO's
configuration). Make runs three steps at a time, the two sign-off benches first, with every step's thread
count fixed (`TEST_JOBS` in the Makefile).

Each step of `make test`, one after another, took the time below in a clean
clone of commit `c607600` with an empty HOME (run Q5), beside the latch-up
run on one core, other simulation builds and, from its 35th minute, the
first stages of the release run. The two sign-off benches spend
most of their time compiling one large bench file each.

| Step | Time (s) |
|---|---|
| `function` (bench, coverage and mutants of 1.0) | 777 |
| `place` (synthesis to placement, with its two timing checks) | 467 |
| `early` | 80 |
| `check-floorplan` | 7 |
| `check-four-state` | 9 |
| `check-four-state-rtl` | 1 |
| `check-selftest` | 17 |
| `check-scan-shift-place` | 96 |
| `check-scan-shift-selftest` | 213 |
| `check-memory-model-selftest` | 267 |
| `bench-level-mask` (bench of 1.1) | 921 |
| whole, one step after another | 2,855 |

With the steps three at a time, `.ci/run` in a clean clone of commit
`f2a816d` with an empty HOME took 19 min 14 s (run Q6, 1,154 s), beside the
first stages of the 1.1 release run and the latch-up run. The benches took
902 s (1.0) and 834 s (1.1) there, and the placement and the own checks ran
one after another in the third slot. Every step was kept, and no simulation
of the project's own checks is built twice: each compiles a different
netlist or RTL copy. Before, CI took 47 min 9 s at `17f7308`.

Other targets: `make final` (the flow to GDS), `make views` (the hand-off
views and standalone constraints in `build/witham_bts/views`), `make
check-views` (the views' acceptance check, into
`runs/routed_views_check.txt`), `make signoff` (the flow, the views, the own
checks on the routed design and its views, which write `runs/routed_*.txt`,
and the whole sign-off run, recorded in `runs/signoff.csv`), `make pictures`
(the README's layout pictures from the final GDS, resized with ImageMagick's
`convert`), `make bench` (the bench alone), `make bench-lanes2` (the bench on
a copy of the RTL with two lanes), `make check-collision-selftest` (the
collision assertion seen to fail). For release 1.1: `make eco-source` (the
patched copy), `make level-mask` (the ECO to GDS in `build/witham_bts_eco`),
`make views-level-mask` (its views), `make routed-checks-level-mask` (its own
routed checks, into `runs/level_mask_*.txt`), `make function-level-mask`
(coverage and mutants on the patched copy), `make bench-lanes2-level-mask`,
`make sweep-level-mask` (the mask's stuck-at sweep, into
`runs/level_mask_stuck_at.txt`, with `make check-level-mask-sweep-selftest`),
`make check-level-mask-guards` (the bench's case guards seen to fail) and
`make picture-level-mask` (the 1.1 layout with the ECO's cells marked, into
`runs/level_mask_layout.png`, with `make check-picture-selftest`).
`make signoff` also builds and signs off release 1.1 after 1.0. Make
`build/` a link to a scratch folder; every stage is redone when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library and its make rules |
| `eco/` | release 1.1: the patch, the ECO stages and their make rules |
| `scripts/`, `tests/cases/`, `tests/sweep/` | own checks, their negative tests, and the mask's fault sweep |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
