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

![Routed layout](runs/route.png)

**Status: not signed off; RTL frozen; closure in progress.** The last design
that went through a whole sign-off run is `full-2` (commit `c70a17b`,
recorded as `full-3` at `0e049dc`, `runs/signoff.csv`): SIGNOFF OPEN with 25
checks passed. The closure run (`runs/closure.rst`) has routed the design
again with the fixes of its four misses (`route-8`, no router violations).
On that routed database a partial sign-off run (`trial8`: clocks, slack,
electrical) passed the clock checks, with clock slew at tt 91.5 ps against
150 ps (338 ps in `full-2`), and read setup at ss -0.016 ns, 123 pins over
the slew limit and 5 over their load limit. The post-route repair (`eco-5`)
left setup at ss at -0.108 ns and 53 slew pins at its own extraction and was
rejected by its check: the nets it changed were rerouted into the same
detours around a routing hotspot in the north-east cluster, which is to be
fixed at placement. No closure GDS, views or full sign-off run exist yet.
Figures below come from `full-2` unless a row's run says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | bench `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, `full-2` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage`, `full-2` and CI |
| Synthesized cells | about 36,000 (at most 72,000) | 39,527 (37,569 logic, 6,906 registers) | sign-off `size`, `full-2` |
| Setup slack, func | not negative | ss -0.130 ns (3 endpoints, TNS -0.149 ns), tt +3.574 ns, ff +4.879 ns; route-8 ss -0.016 ns | sign-off `slack`, `full-2` and `trial8`, open |
| Hold slack, func | not negative | ss +0.303 ns, tt +0.098 ns, ff +0.029 ns | sign-off `slack`, `full-2` |
| Utilization | 46% at the floorplan | 46.0%, 49.5% final | `full-2` |
| Die, core | | 3,283.23 x 2,188.82 um, core 3,223.22 x 2,148.80 um | `full-2` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2; every chain shifts in the final netlist | `full-2`, `full-3` |
| Insertion delay | at most 3.5 ns | clk 3.327 ns, cfg_clk 3.346 ns (ff 1.291, 1.328); route-8: ss 3.373, 3.381 ns, tt 1.918, 1.935 ns, ff 1.294, 1.321 ns | own clock check, `full-2` and `route-8` |
| Clock skew | under 0.6 ns | clk 0.557 ns, cfg_clk 0.271 ns at ss; route-8 at ss 0.464, 0.316 ns | own clock check, `full-2` and `route-8` |
| Clock slew | at most 150 ps at tt | 338 ps (`full-2`, open); 91.5 ps (`trial8` on route-8) | sign-off `clocks` |
| Routing | met1 to met4, no violations | 0 router violations, 0 antenna violations, no met5 signal wire | `route-4`, sign-off `routing`, `antenna` |
| DRC, LVS | clean | LVS clean; DRC 79 npc.2 | sign-off `drc`, `lvs`, `full-2`, DRC open |
| Power, IR drop | | 170.0 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | sign-off `power`, `ir`, `full-2` |
| Gate-level bench | every run on the final netlist | passes | sign-off `gatesim`, `full-2` |

Every figure names its run; `runs/table.rst` lists the flow runs and their
records, and `runs/full_pass.rst` holds the report lines of this pass. Flat
timing across levels does not apply, since the block has one level. Figures
that depend on the SRAM's timing or power rest on its typical-only model and
are estimates.

## What is open

- `signoff/pending` lists the misses as they stand: npc.2 (and2_0 is
  barred, but no closure GDS has been through DRC), setup at ss, data slew
  and load at ss on `route-8`. The clock slew row is out, since `trial8`
  passes it.
- Routing hotspot: the global router detours nets around the north-east
  cluster of the curve registers and the output unit's curve select (guides
  3 to 13 times the half perimeter of their pins, `route-8`). These nets
  carry the slew and load misses, and the post-route repair reroutes the
  nets it changes into the same detours (`eco-5`). The fix belongs in
  placement, and the closure run has to go again from there. Placement
  trials (`runs/routing_hotspot.rst`) cut the hotspot's detoured nets at
  global route by 42% (routability-driven placement, no setup cost at
  placement), 62% (the same with the route stage's layer adjustments set
  before it, 0.05 ns) and 71% (density 0.35, 0.9 ns of setup at placement),
  and none took them away.
- Kit update and release (`runs/kit_update_*.rst`): the updated technology,
  the withdrawn-cell check, the what-if and the ECO targets are in place,
  and `make signoff` now runs the installed build and then the ECO build with
  both sign-off configurations and the own checks on each (the clock check
  now also at tt), and `make views` builds the ECO build's views. No ECO
  build exists, since it starts from a signed-off installed build.
  `doc/integration.rst` gives the routed installed build's insertion delays
  (`route-8`), not the ECO build's.
- Two mutants survive sign-off's mutation run. Without the reset of the
  coefficient tags in the timing unit (`coef_tag`), tags from before a core
  reset run on for up to 22 clocks and make pass 2 write columns that the
  frame's first pass-2 row clears before anything reads them; no output is
  valid before line 6. With the pass-2 closing count stuck, the pass-2 gate
  stays open, which only costs power. The sign-off bench may not reach inside
  the design, so both stay survivors there; the clock-gate window bench
  (`tb/gate_window_tb.sv`, `make gate-window`), which checks each gate enable
  against its window at the gate cells and the SRAM macros, fails on both.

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

It runs the model self-test, the four-state reset check, the clock-gate
window bench on the RTL, `signoff run
signoff/birdwing_ltm.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the floorplan and scan check, and the early
sign-off of the placed database.

Stages: `make synth`, `make floorplan`, `make pdn`, `make place`, then
`make cts`, `make route`, `make eco`, `make finish`, `make gds` and `make
views`. `make route` runs the global route with its antenna and timing
repairs and decap (`6_1_global_route.odb`), then the detailed route in a
session of its own. `make eco` extracts the routed database at both corners,
repairs the antenna violations it finds, repairs against the extracted
parasitics with every untouched cell locked and the touched nets estimated,
buffers nets still over their limits at their drivers, reroutes only the
nets that changed with its antenna rounds, and rejects the result (kept as
`6_eco_rejected.odb`) where its own extracted figures come out worse. Each
stage writes a database under `build/birdwing_ltm/` and reruns only when the
content of its inputs changes.

`make signoff` builds every stage and runs `make signoff-installed` (the own
checks: scan shift through every chain, the four-state reset check and the
clock-gate window bench on the final netlist, the floorplan and scan check,
clock insertion and skew at ss, tt and ff; then `signoff run
signoff/birdwing_ltm.toml`), then `make signoff-update` (the kit-update ECO
on the installed build's final database, its own checks, and `signoff run
signoff/birdwing_ltm_update.toml`). It fails at the end if either failed.
`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. From an
empty build folder the installed build took about three and a half hours on
this machine (`full-2`); the route and post-route repair of the closure run
took about 80 minutes of detailed routing each, and each antenna round of the
repair another 7 to 45 minutes (`route-8`, `eco-5`).

CI's run of `make ci` took about 10 minutes on this machine, with two placement trials beside it (commit `e3b7d84`).
