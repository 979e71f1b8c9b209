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

**Status: not signed off; RTL frozen; closure run under way.** The last
design that went through sign-off is `full-2` (commit `c70a17b`, recorded as
`full-3` at `0e049dc`, `runs/signoff.csv`): SIGNOFF OPEN with 25 checks
passed and four misses, each in `signoff/pending`. The cause of each miss has
a record in `runs/` (`drc_npc`, `setup_cfg`, `clock_slew`, `data_slew`), and
the fixes are in the flow: and2_0 is barred, leaves of the clock tree have a
200 um reach, the route stage repairs with a 25% slew margin and a 0.5 ns
setup target after the antenna repair, and a post-route repair stage on the
stage's own extraction now sits between route and finish. The closure run of
these fixes (`runs/closure.rst`) reached detailed routing with no violations
and stopped in its first antenna round at the end of the session, so no new
sign-off figures exist yet. Figures below come from `full-2` unless a row's
run says otherwise. The outline is frozen in rows and sites at the RTL-freeze
size.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | bench `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, `full-2` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage`, `full-2` and CI |
| Synthesized cells | about 36,000 (at most 72,000) | 39,527 (37,569 logic, 6,906 registers) | sign-off `size`, `full-2` |
| Setup slack, func | not negative | ss -0.130 ns (3 endpoints, TNS -0.149 ns), tt +3.574 ns, ff +4.879 ns | sign-off `slack`, `full-2`, open |
| Hold slack, func | not negative | ss +0.303 ns, tt +0.098 ns, ff +0.029 ns | sign-off `slack`, `full-2` |
| Utilization | 46% at the floorplan | 46.0%, 49.5% final | `full-2` |
| Die, core | | 3,283.23 x 2,188.82 um, core 3,223.22 x 2,148.80 um | `full-2` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2; every chain shifts in the final netlist | `full-2`, `full-3` |
| Insertion delay | at most 3.5 ns at ss | clk 3.327 ns, cfg_clk 3.346 ns (ff 1.291, 1.328) | own clock check, `full-2` |
| Clock skew | under 0.6 ns | clk 0.557 ns, cfg_clk 0.271 ns at ss | own clock check, `full-2` |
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

- `signoff/pending` lists the four sign-off misses of `full-2` with their
  causes: 79 npc.2 errors on and2_0, setup -0.130 ns at ss on the AXI4-Lite
  read path, clock slew 338 ps against 150 ps at tt on 34 leaf pins, and
  data slew over 0.75 ns on 1,555 pins at ss. Each fix is in the flow, and
  none has been through sign-off.
- The closure run (`route-7`) stopped in its first antenna round. The route,
  the post-route repair (`make eco`), finish, views, own checks and `signoff
  run` have still to run on it. The post-route repair stage has run on a copy
  of route-4 (`eco-2`, `eco-3`): its repair took setup at ss from -0.145 to
  +0.182 ns and slew misses from 1,555 to 155 at its own estimate, and its
  reroute of the 1,524 changed nets and its first antenna round routed to no
  violations, but no run has yet reached its extracted check.
- The clock-tree fix costs about 0.1 ns of insertion delay (3.33 ns for clk
  at the tree stage of `cts-6`, against a 3.5 ns limit), and the kit update
  adds about 0.09 ns (`whatif-1`). Setup repair reached +0.105 ns at global
  route, not the 0.5 ns asked for; the kit update takes the configuration
  read paths to -0.539 ns on the `full-2` database (`whatif-1`).
- Route stage: after its repair, legalization moves some buffers off their
  wires, so a few nets read over the slew limit again at the global-route
  estimate (worst 1.70 ns in `route-7`), and the second antenna repair adds
  about 770 diodes on the nets that repair made. The post-route repair is
  meant to take the rest.
- Kit update (`runs/kit_update_technology.rst`, `kit_update_whatif.rst`,
  `kit_update_eco.rst`): the updated technology, the withdrawn-cell check,
  the what-if and the ECO targets (`make eco-update`, `make signoff-update`)
  are in place; the ECO trial on the `full-2` databases (`upd-1`) was stopped
  in its first antenna round. `make signoff` does not yet run the ECO build,
  and no hand-off views or integration figures of an ECO build exist.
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
`make cts`, `make route`, `make finish`, `make gds` and `make views`.
`make eco` sits between route and finish: it extracts the routed database
at both corners, repairs against those parasitics with every untouched cell
locked and the nets it touches estimated, reroutes only the nets that
changed, and fails where its own extracted figures come out worse. Each stage writes a database under `build/birdwing_ltm/` and reruns only when the
content of its inputs changes. `make signoff` builds every stage, runs the
project's own checks (scan shift through every chain, the four-state reset
check and the clock-gate window bench on the final netlist, the floorplan and
scan check, clock insertion and skew at each corner) and then `signoff run signoff/birdwing_ltm.toml`;
`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. It
fails at the end if any of them failed. From an empty build folder it took
about three and a half hours on this machine (`full-2`), two of them in detailed routing
and its antenna rounds.

CI's run of `make ci` took about 8 minutes on this machine, with a route running beside it (commit `f974d24`).
