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
The routed figures come from run S5: a clean clone of this repository that
ran the flow through routing at commit `c86a7e6`, was updated to commit
`9d085fa` (which changed only the routed repair stage and the checks), and ran
`make signoff` from the repair stage on. Run names refer to `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, sign-off | 0 ns at 8.51 ns | -0.016 ns, 1 of 13,054 endpoints | S5 |
| Hold at every corner and mode, sign-off | 0 ns | met | S5 |
| Slew, capacitance and fanout | Liberty, SDC, fanout 8 | met (electrical passes) | S5 |
| Port skew and clock slew | sign-off's clocks check | met | S5 |
| `out_ready` to the macro enables, slow | 0 ns | +0.564 ns | S5, `runs/routed_measurements.txt` |
| `out_ready` to the clock-gate enables, slow | 0 ns | +0.166 ns | S5, `runs/routed_measurements.txt` |
| Return bus register stages | exactly two | 2 on all 193 bits | S5, `runs/routed_measurements.txt` |
| Standard cells | about 32,000 | 33,290 logic cells, 34,832 in all (synthesized) | S5 |
| Outline | 2:1 at 53% starting utilization | 2,494.80 x 1,247.40 um die, 53.15% | S5, `runs/routed_floorplan_check.txt` |
| Scan chains | 8, balanced within one flop | 6 x 521 and 2 x 520, all 4,166 flops, shift passes | S5 |
| Channel density after repair, placed | at most 60% | 46.0% (A), 46.4% (B) | P3 |
| Hold cells | reported | 1,109 cells, 18,099 um2 | S5 |
| j-particle throughput | at most 1000 cycles per kparticle | 1000 | bench `test=workload` |
| Write-back throughput | at most 4000 cycles per kparticle | 4000 | bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | CI selection, commit `4b03c2e` |
| Line and branch coverage | sign-off's bars | 98.9% and 97.2% | CI, commit `25973db` |
| Static IR drop | 3% per rail | passes | S5 |
| Sign-off | SIGNOFF PASS | not signed off (one setup endpoint, see below) | S5 |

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

Closed: the specification, interface and review documents; the RTL, frozen
at `e158450`; the reference model and bench, with coverage now in CI; the flow
from synthesis to GDS with a routed repair stage; the scan-shift simulation of
the eight chains, the floorplan check and the four-state check, run in CI on
the placed design and by `make signoff` on the routed one; the routed
measurements in `runs/routed_measurements.txt`. In the sign-off run S5 every
check that had finished when these figures were taken passed except slack,
and DRC had not finished.

Open:

- Setup misses by 16 ps at one endpoint at the slow corner (S5,
  `u_packet_decoder/block_time[1]` to lane z's `dt_capture[15]`), listed in
  `signoff/pending`. A 0.72 ns hold delay cell sits at the start register's
  output, and after the detailed reroute a walker `xnor2_1` drives 81 fF at
  1.06 ns slew on the path. A second repair round, tried once outside the
  committed flow, left -3 ps on the same endpoint, so the fix belongs on
  those two cells (`runs/routed_closure.rst`).
- Neither whole sign-off run has a verdict yet. Every other check had a
  result, but DRC was still running when this commit was made: two parts of
  the kit's deck (the well rules and the latch-up rules) had run for 110
  minutes in S4 and 55 minutes in S5, while the others took 20 to 40. So
  `runs/signoff.csv`, which `--record` writes at the end of a run, does not
  exist yet, and the DRC of this layout is unknown.
- Four control mutants of the CI selection survive, and one of them is
  equivalent. The lane's `s1_low_2a[2]` stuck at 1 can never change a result,
  because no other addend of `s2_sum` has a bit below bit 8, so forcing bit 2
  sets only bit 2 of the sum, which is below the 15 bits that are dropped.
  The coefficient read enables held high and the decoder's wait for a pending
  old-tail write are visible only at the memory pins. A bench monitor on the
  macros caught all three, but the sign-off command's design check rejects a
  bench that reaches inside the design, so it was taken out.
- Runs repeat closely but not exactly at 8 threads: a clean clone matched
  this checkout's synthesis and floorplan byte for byte, and its placement
  mirrored one cell more (14,770 against 14,769), which changed the routed
  slack by a few picoseconds.
- Hand-off views (LEF, a Liberty timing model per corner) are not written.

The design is not signed off.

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
it in 27 min 38 s on a loaded machine (commit `9d085fa`).

Other targets: `make final` (the flow to GDS), `make signoff` (the flow, the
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
