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

**Status: SIGNOFF PASS (`full-4`, flow at commit `2d124d8`); RTL frozen; one
own clock target missed.** The closure run (`runs/closure.rst`) placed,
routed and repaired the design again: routability-driven placement
(`place-6`), the tree stage with rebuffer chains taken out (`cts-8`), global
route with repair rounds and a detailed route to no violations (`route-9`),
and the post-route repair in three rounds (`eco-7`). `signoff run
signoff/birdwing_ltm.toml --record` on its final database passed all 30
checks, DRC and LVS among them (`runs/signoff_closure.rst`,
`runs/signoff.csv`). The own clock check, which `make signoff` runs beside
sign-off, fails one figure: the skew of `clk` at ss is 0.674 ns against
0.6 ns, after the third ECO round took stand buffers out of the tree to
bring insertion delay under 3.5 ns (3.567 ns before it). The kit-update ECO
build misses data slew and clock targets (`eco-update-1`), and release 1.0
is not done. Figures below come from `full-4` and
the own checks on its database unless a row says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | bench `workload`, sign-off `full-4` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, `full-4` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage`, `full-4` and CI |
| Synthesized cells | about 36,000 (at most 72,000) | 39,532 (37,569 logic, 6,906 registers); 52,407 placed | sign-off `size`, `full-4` |
| Setup slack, func | not negative | ss +0.395 ns, tt +3.365 ns, ff +4.152 ns | sign-off `slack`, `full-4` |
| Hold slack, func | not negative | ss +0.225 ns, tt +0.089 ns, ff +0.036 ns | sign-off `slack`, `full-4` |
| Utilization | 46% at the floorplan | 46.0%, 50.1% final | own floorplan check, sign-off `full-4` |
| Die, core | 7.186 mm2, 2% either way | 3,283.23 x 2,188.82 um (7.186 mm2), core 3,223.22 x 2,148.80 um | sign-off `goals`, `full-4` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2; every chain shifts in the final netlist | own scan check and scan shift, `full-4` |
| Insertion delay | at most 3.5 ns | ss clk 3.451 ns, cfg_clk 3.295 ns; tt 1.990, 1.912 ns; ff 1.373, 1.314 ns | own clock check, `full-4` |
| Clock skew | under 0.6 ns | ss clk 0.674 ns (missed), cfg_clk 0.416 ns; tt 0.444, 0.236 ns; ff 0.324, 0.157 ns | own clock check, `full-4`, open |
| Clock slew | at most 150 ps at tt | 104.09 ps | sign-off `clocks`, `full-4` |
| Data slew and load | SDC limits | no pin over | sign-off `electrical`, `full-4` |
| Routing | met1 to met4, no violations | 0 router violations, 0 antenna violations, no met5 signal wire | sign-off `routing`, `antenna`, `full-4` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs`, `full-4` |
| Power, IR drop | | 171.0 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | sign-off `power`, `ir`, `full-4` |
| Gate-level bench | every run on the final netlist | passes | sign-off `gatesim`, `full-4` |

Every figure names its run; `runs/table.rst` lists the flow runs and their
records, and `runs/signoff_closure.rst` holds the report lines of the
closure sign-off. Flat timing across levels does not apply, since the block
has one level. Figures that depend on the SRAM's timing or power rest on its
typical-only model and are estimates.

## What is open

- Clock skew at ss: 0.674 ns on `clk` against 0.6 ns (own clock check on
  `full-4`'s database). The tree stage's skew trim pads early subtrees
  towards a latest sink of 3.631 ns at global route on this placement, and
  insertion came out at 3.567 ns; the ECO's insertion trim then took 20
  stand buffers out and left one subtree at 2.777 ns. Guarded trims
  (`trim-a` to `trim-c`) did not reach both limits, and one was rejected by
  the ECO's extracted check. The fix belongs in the tree stage, with the
  chain from there. Sign-off's `clocks` check, which judges skew among the
  port registers (0.238 ns against 0.5 ns), passes.
- Kit update and release (`runs/kit_update_*.rst`): the first ECO build
  from `full-4`'s database (`eco-update-1`) kept setup at ss at +0.148 ns
  and hold at ff at +0.055 ns, but left 19 scan-enable pins over the slew
  limit at ss, since the ECO repairs in func mode with `scan_en` held at 0,
  and its latest `clk` sink at 3.535 ns with 0.708 ns of skew at ss
  (partial sign-off `update-trial1` and the own clock check). The ECO build's
  other own checks, its full sign-off and release 1.0 are not done. `make
  signoff` runs the installed build and then the ECO build with both
  sign-off configurations and the own checks on each.
- The ECO stage's retry of leftover router violations has not run in any
  ECO, and its Steiner estimate of the nets it changes can miss a detour
  that the detailed route then takes (`eco-5`).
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
session of its own. Each repair at global route routes the buffers of
its electrical pass before its timing repair. `make eco` runs the post-route
repair in up to three rounds, each from the last one's database while items
stay open: it extracts the database at both corners, repairs the antenna
violations it finds, repairs against the extracted parasitics with every
untouched cell locked and the touched nets estimated, buffers nets still
over their limits at their drivers and changed nets that its global route
detours, reroutes only the nets that changed with its antenna rounds, and
rejects a round (kept as `6_eco_rejected.odb`) where its own extracted
figures come out worse. Its counts and its electrical repair run with the
case analysis on `scan_en` lifted. Once nothing else is open, a round takes
stand buffers out of the clock tree above the latest clock sink while that
sink is later than 3.4 ns at ss, where the subtree stays within 0.5 ns of
that sink, and a round whose latest sink ends later is rejected. Each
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

CI's run of `make ci` took about 12 minutes on this machine, with the kit-update ECO beside it (commit `3dcf39a`).
