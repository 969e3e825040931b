# Witham-BTS

Witham-BTS is the block-timestep scheduler and Hermite predictor of a
direct-summation N-body accelerator. It keeps 512 particles in seven SRAM
macros, picks each block time from a 16-level bin table, and streams the
active particles and then every particle, predicted to that time, to the force
pipelines on its east side. It also carries their 193-bit result return bus
from east to west through exactly two register stages. The block is one flat
hard macro, `witham_bts`, in IHP SG13G2, for 117.5 MHz (8.51 ns) at the slow
corner.

![Routed design](runs/layout_routed.png)

## Targets and results

The RTL is frozen at commit `e158450` (doc/specification.rst, RTL freeze).
The routed figures come from run S9, `make signoff` (the routed checks and
the whole sign-off run) on the database of run T9, which this checkout built
from synthesis on with the flow of commit 257694b. Run names refer to
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, sign-off | 0 ns at 8.51 ns | +0.168 ns | S9 |
| Hold at every corner and mode, sign-off | 0 ns | +0.016 ns, worst of both modes and three corners | S9 |
| Slew, capacitance and fanout | Liberty, SDC, fanout 8 | met (electrical passes) | S9 |
| Port skew and clock slew | sign-off's clocks check | port skew 0.308 ns (at most 0.5), clock slew 94 ps (at most 150) | S9 |
| DRC, the kit's main rules | no marker | 0 markers, 590 rules; extra rules and density not run | S9 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults | S9 |
| `out_ready` to the macro enables, slow | 0 ns | +0.768 ns | S9, `runs/routed_measurements.txt` |
| `out_ready` to the clock-gate enables, slow | 0 ns | +0.516 ns | S9, `runs/routed_measurements.txt` |
| Return bus register stages | exactly two | 2 on all 193 bits | S9, `runs/routed_measurements.txt` |
| Standard cells | about 32,000 | 33,290 logic cells, 34,832 in all (synthesized) | F6 |
| Outline | 2:1 at 53% starting utilization | 2,494.80 x 1,247.40 um die, 53.15% | S9, `runs/routed_floorplan_check.txt` |
| Scan chains | 8, balanced within one flop | 6 x 521 and 2 x 520, all 4,166 flops, shift passes | S9 |
| Channel density after repair, placed | at most 60% | 46.4% (A), 46.1% (B) | F6 |
| Hold cells | reported | 1,185 cells, 19,349 um2 | S9 |
| j-particle throughput | at most 1000 cycles per kparticle | 1000 | bench `test=workload` |
| Write-back throughput | at most 4000 cycles per kparticle | 4000 | bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | CI selection, commit `4b03c2e` |
| Line and branch coverage | sign-off's bars | 98.9% and 97.2% | CI, commit `25973db` |
| Power, sustained workload | reported | 85.18 mW at the typical corner, `test=workload` | S9 |
| Static IR drop | 3% per rail | 0.063% (VDD), 0.055% (VSS), ideal supplies at the TopMetal1 pins | S9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with the kit's extra DRC rules left out | S9 |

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
derivation.

## What is closed and what is open

Closed: the specification, interface, integration and review documents; the
RTL, frozen at `e158450`; the reference model and bench, with coverage in CI;
the flow from synthesis to GDS with two routed repair stages; the hand-off
views (`make views`); the scan-shift simulation of the eight chains, the
floorplan check and the four-state check, run in CI on the placed design and
by `make signoff` on the routed one; the routed measurements in
`runs/routed_measurements.txt`. `make signoff` in run S9 gave SIGNOFF PASS
on the routed database of run T9, with the kit's extra DRC rules left out
(below), and its routed checks all passed.

Open, and what was not checked:

- The whole sign-off runs leave out the kit's extra DRC rule set
  (`decks.extra_rules = false` in `signoff/witham_bts.toml`), as a release run
  does above 10,000 cells, because its parts run on one core each and take
  hours on this die. They were run once, with `--only drc`, on the
  layout of S5, which still had abutted macros: the parts other than
  latch-up ended with no marker, the largest after 2 h 10 min, and the
  latch-up part (LU.c and LU.c1) had not ended at the command's limit of
  180 minutes. They were not run on T9's layout.
- The kit's density rules were not run, and the block has no metal fill.
- Setup at the slow corner passes by 0.168 ns, worst on one endpoint from
  lane y's position capture through its final add to `out_data[127]` of the
  output register, whose gated clock arrives 0.48 ns before the launch
  register's. A full detailed reroute moved that path by up to 0.2 ns, so any
  later edit of the routed database needs the sign-off run again. The flow's
  own slack read 14 to 15 ps better than sign-off's in S6 and S8.
- S9 ran in this checkout, in which every stage was rebuilt from synthesis
  with the committed flow. No `make signoff` from a clean clone has yet given
  SIGNOFF PASS, which is what signed off means here, so the design is not
  yet signed off. An earlier clean clone matched this checkout's synthesis
  and floorplan byte for byte and placed one cell differently
  (`runs/routed_closure.rst`).
- Four control mutants of the CI selection survive, and one of them is
  equivalent. The lane's `s1_low_2a[2]` stuck at 1 can never change a result,
  because no other addend of `s2_sum` has a bit below bit 8, so forcing bit 2
  sets only bit 2 of the sum, which is below the 15 bits that are dropped.
  The coefficient read enables held high and the decoder's wait for a pending
  old-tail write are visible only at the memory pins. A bench monitor on the
  macros caught all three, but the sign-off command's design check rejects a
  bench that reaches inside the design, so it was taken out.
- The typical-corner model has no sign-off behind it and is an estimate, and
  no chip-level timing has been run with any of the models.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/witham_bts.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks (`make place`), `signoff run --early` on the placed database, and the
project's own checks (`check-floorplan`, `check-four-state`,
`check-four-state-rtl`, `check-selftest`, and the scan-shift simulation on the
placed netlist with its negative tests). A clean clone with an empty HOME ran
`.ci/run` in 31 min 13 s on a loaded machine (commit `3be4fd8`).

Other targets: `make final` (the flow to GDS), `make views` (the hand-off
views in `build/witham_bts/views`), `make signoff` (the flow, the
own checks on the routed design, which write `runs/routed_*.txt`, and the
whole sign-off run, recorded in `runs/signoff.csv`), `make bench` (the bench alone), `make bench-lanes2` (the
bench on a copy of the RTL with two lanes), `make check-collision-selftest`
(the collision assertion seen to fail). Make `build/` a link to a scratch
folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library and its make rules |
| `scripts/`, `tests/cases/` | own checks and their negative tests |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
