# Birdwing-LTM

Birdwing-LTM is the local tone mapper of a monochrome HDR camera SoC. It takes
20-bit linear pixels on AXI4-Stream, one per clock at 77.76 MHz, and sends
12-bit display pixels six lines and 45 clocks later. A self-guided filter over
a 7x7 window in the log domain splits each pixel into a base and a detail
layer. The base goes through a programmable curve of 64 segments and the
detail is added back with a gain. The curve, the filter strength and the frame
size sit behind a 32-bit AXI4-Lite slave on a half-rate configuration clock.
The block is one flat hard macro on sky130hd with ten 512x32 SRAMs, signed off
at ss, 1.60 V, 100 C with 5% OCV.

![Placed layout](runs/place.png)

**Status: not signed off.** The full-size design is synthesized, floorplanned,
scan-stitched and placed, and meets the placed timing target at ss. Clock
tree, routing, the hand-off views and the whole sign-off run are open, and
every check that waits for them stands in `signoff/pending`. The RTL is not
frozen yet. The figures below come from commit `bbe0f8a` unless a row's run
says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | bench `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, CI of `bbe0f8a` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Synthesized cells | about 36,000 (at most 72,000) | 39,537 | `place-3` |
| Setup slack at ss, placed | no worse than -0.64 ns | -0.21 ns, TNS -0.35 ns | `place-3` |
| Hold slack, placed | not negative | +0.32 ns at ss, +0.06 ns at ff | `place-3` |
| Starting utilization | 46% | 46.0%, 49% after repair | `place-3` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2 | `place-3` |
| Insertion delay, skew | at most 3.5 ns, under 0.6 ns | 3.26 to 3.68 ns, 0.43 ns (clk, global-route estimates) | `route-3`, open |
| Gate-level bench, synthesized netlist | every run from random and all-ones starts | passes on the netlist of `bbe0f8a` | sign-off `gatesim`, run `gatesim-3` |

Every figure names its run; `runs/table.rst` lists the flow runs and their
records. Flat timing across levels does not apply, since the block has one
level. Figures that depend on the SRAM's timing or power rest on its
typical-only model and are estimates.

## What is open

- Clock tree: insertion at ss reads 3.26 to 3.68 ns on clk and 3.37 to
  3.61 ns on cfg_clk against 3.5 ns, with 0.43 ns of skew, at global-route
  estimates (`route-3`). The gated pass-2 branch sets the latest arrival.
- Routing: the first detailed route of the placed design reached zero
  violations, and its antenna reroute was stopped before it ended
  (`route-3`). Fill, GDS, the hand-off views, the own checks on the final
  netlist and the whole sign-off run have not run on this design, so
  `make signoff` has not yet run end to end. The RTL is not frozen.
- Two mutants survive with no port-level test that sees them: the reset of
  a coefficient tag in the timing unit, whose stale value leaves the solver
  before pass 2 reads it, and a constant in the pass-2 gate's closing count,
  which only keeps the gate open longer. Both change only internal state or
  power, and the bench may not reach inside the design.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | The specification: arithmetic, pipeline, memories, clocking, floorplan |
| `doc/interface.rst` | Ports, registers and every rule seen at the pins |
| `doc/design_review.rst` | Findings of the plan review and the test or run for each |
| `rtl/` | Verilog, one module per file |
| `model/` | Reference model, its self-test, and the generator of `tests/cases/` |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `tests/` | Generated test cases, four-state reset bench, scan shift bench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks: floorplan and scan, reset, scan shift, clocks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records, report excerpts and layout pictures |

## Tools

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the sky130A kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test, the four-state reset check, `signoff run
signoff/birdwing_ltm.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the floorplan and scan check, and the early
sign-off of the placed database.

Stages: `make synth`, `make floorplan`, `make pdn`, `make place`, then
`make cts`, `make route`, `make finish`, `make gds` and `make views`.
`make eco` is a trial stage outside that chain: it extracts the routed
database at both corners, repairs against those parasitics with every
untouched cell locked, and reroutes only the nets that changed. Its first run
on the design (`eco-1`) made setup worse, so the final database comes from
the route. Each
stage writes a database under `build/birdwing_ltm/` and reruns only when the
content of its inputs changes. `make signoff` builds every stage, runs the
project's own checks (scan shift through every chain, the four-state reset
check on the final netlist, the floorplan and scan check, clock insertion and
skew at each corner) and then `signoff run signoff/birdwing_ltm.toml`.

CI's run of `make ci` took 7.4 minutes on this machine.
