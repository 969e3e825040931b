# Witham-BTS

Witham-BTS is the block-timestep scheduler and Hermite predictor of a
direct-summation N-body accelerator. It keeps 512 particles in seven SRAM
macros, picks each block time from a 16-level bin table, and streams the
active particles and then every particle, predicted to that time, to the force
pipelines on its east side. It also carries their 193-bit result return bus
from east to west through exactly two register stages. The block is one flat
hard macro, `witham_bts`, in IHP SG13G2, for 117.5 MHz (8.51 ns) at the slow
corner.

![Placed design](runs/layout_small.png)

## Targets and results

The figures come from the RTL and flow of commit `c86cbaa` unless the row
says otherwise. Run names refer to `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, placed | within 5% of 8.51 ns (-0.43 ns) | +0.009 ns | P3 |
| Setup at the slow corner, after the clock tree | 0 ns | +0.002 ns | P3 |
| Hold at slow and fast, after the clock tree | 0 ns | +0.055 / +0.049 ns | P3 |
| Slack of `out_ready` paths, placed | reported | +1.195 ns | P3 |
| Slack of SRAM read paths, placed | reported | +1.006 ns | P3 |
| Standard cells | about 32,000 | 33,290 logic cells, 34,832 in all | P3 |
| Outline | 2:1 at 53% starting utilization | 2,494.80 x 1,247.40 um die, 53.2% | P3 |
| Channel density after repair | at most 60% | 46.0% (A), 46.4% (B) | P3 |
| Global-route overflow, placed | none | 0 | P3 |
| j-particle throughput | at most 1000 cycles per kparticle | 1000 | bench `test=workload`, commit `ec33ee3` |
| Write-back throughput | at most 4000 cycles per kparticle | 4000 | bench `test=workload`, commit `ec33ee3` |
| Random `out_ready` over 20,000 cycles | same output as ready high | same | bench `test=stalls`, commit `ec33ee3` |
| Return bus delay | exactly two cycles | two cycles | bench `test=rbus`, commit `ec33ee3` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | CI selection, bench of this commit |
| Routed timing, sign-off | setup and hold met at every corner | setup -0.987 ns (`out_ready` to `u_mem_pos_z` enable), hold -0.019 ns at fast | S3 |
| Static IR drop | 3% per rail | 0.06% on VDD, 0.05% on VSS | S3 |
| Sign-off | SIGNOFF PASS | not signed off | S3 |

## What is closed and what is open

Closed: the specification, interface and review documents; the full RTL with
`LANES` = 3, chosen from measured cell counts (`runs/lanes_decision.rst`); the
reference model and bench, with its throughput figures at their goals; the
flow library through GDS; the trial placement on the planned floorplan within
5% of the period (`runs/placement.rst`); the floorplan, four-state and
collision checks with their negative tests.

Open. The sign-off misses are listed with their figures in
`runs/first_pass.rst`; `tb/pending` is empty and there is no `signoff/pending` yet,
because CI runs only the function checks, which pass.

- Coverage met its bars in the sign-off run S3 but is not yet part of CI.
- Five mutants of the CI selection survive. One changes a low bit of a
  lane's partial product that reaches a result only through a rounding carry,
  and needs a directed arithmetic run. Two hold a coefficient memory's read
  enable high, which rereads the held address during a stall. One drops the
  decoder's wait for a pending old-tail write, which the kit's behavioural
  model does not punish; the collision assertion catches it in the bench, but
  mutants are judged without assertions. One inverts the CLEAR term of the
  input hold, which no run yet distinguishes. Two earlier survivors on level
  8 are caught since the lists run walks every level on its own.
- Routed timing: the committed RTL's route (F3) misses setup by 0.99 ns at
  sign-off on the stall tree to the farthest macro enable, and fast hold by
  0.02 ns; there is no ECO stage yet. Electrical limits (slew, capacitance,
  one clock buffer with 16 sinks) also fail.
- Port skew failed on the earlier trial (S1) and passes on F3 (S3).
- Scan-shift simulation through the eight chains, the routed measurement
  script, the ECO stage, RTL freeze and the hand-off views (LEF, Liberty
  timing models).

The design is not signed off.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/witham_bts.toml --only lock,design,bench,mutants`,
the flow through placement with its checks (`make place`), `signoff run --early`
on the placed database, and the project's own checks (`check-floorplan`,
`check-four-state`, `check-four-state-rtl`, `check-selftest`).

Other targets: `make final` (the flow to GDS), `make signoff` (the flow and the
full sign-off run), `make bench` (the bench alone), `make bench-lanes2` (the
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
