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

**Status: release 1.0 (`full-5 release`, `update-3 release`: SIGNOFF PASS, 31 checks each); release 1.1 is under way and not signed off.** Both 1.0 builds pass sign-off: the installed-kit build
(`full-5`, flow at commit `cdb550f`) and the kit-update ECO build on its
database (`update-3`, flow at commit `f19953e`), each with `signoff run
--record` and then `signoff run --release`, and the own checks on each pass.
The picture above is the ECO build's routed layout. The closure run
(`runs/closure.rst`) rebuilt the tree with lighter upper levels (`cts-9`),
routed it (`route-12`) and repaired it after routing in three rounds
(`eco-8`); the kit update (`runs/kit_update_eco.rst`) took that database
onto the updated kit in two ECO rounds (`eco-update-3`). The release record
is `runs/release.rst`. Release 1.0 builds from commit `e82d8ec` with `make
signoff` in a clean checkout (installed build, then the kit-update ECO on
its final database); its builds came from make stage by stage (`make gds
views-installed`, `make eco-update`), and rounds 2 and 3 of the installed
build's ECO ran as sessions of its script outside make (closure record).

Release 1.1 adds a power-recovery ECO on the kit-update layout, since the
power limits of the block ask for at most 168.0 mW and `update-3` draws
173.16 mW. The stage (`flow/power.tcl`, `make eco-power`) resizes clock tree
cells and data buffers in place and reroutes the nets on them; sign-off's
power check on an early, rejected result read 166.67 mW (`power-3-eval`).
The routes of the changed nets move the clock arrivals away from what the
sizing timed, so the stage runs in rounds that leave out the cells a
rejected round names. Its own extracted check has rejected every result so
far; the latest (`power-6c`, a third round run by hand) held every timing
and clock floor (ss setup +0.043 ns, ff hold +0.047 ns, latest sink 3.401
ns, skew 0.516 ns) and missed only the start's typical clock slew, 131
against 129 ps, a floor that now has the same 5 ps tolerance as the others
(`runs/power_recovery.rst`). There is no
power build yet, so the power goal, its sign-off and its own checks stand
open in `signoff/pending`. The views now carry self-contained SDC for each corner
and mode, checked in plain OpenSTA (`make check-views`), on the installed
and kit-update builds; the integration notes give the drop with the met5
straps fed only at their ends (`ir-edge-1`, 10.3 mV).

## Targets and results

Installed-kit figures come from `full-5` and the own checks on its final
database, kit-update figures from `update-3` and the own checks on the ECO
build, unless a row says otherwise.

| Target | Limit | Installed kit (`full-5`, `cdb550f`) | Kit update (`update-3`, `f19953e`) | Check |
|---|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | 3,501 | sign-off `bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Synthesized cells | about 36,000 (at most 72,000) | 39,532 (37,569 logic, 6,906 registers); 52,282 placed | 39,532 synthesized (the installed netlist); 52,297 placed | sign-off `size` |
| Setup slack, func | not negative | ss +0.294 ns, tt +3.487 ns, ff +4.222 ns | ss +0.078 ns, tt +3.446 ns, ff +4.195 ns | sign-off `slack` |
| Hold slack, func | not negative | ss +0.285 ns, tt +0.101 ns, ff +0.038 ns | ss +0.280 ns, tt +0.096 ns, ff +0.039 ns | sign-off `slack` |
| Utilization | 46% at the floorplan | 46.0%, 50.1% final | 50.1% final | own floorplan check, sign-off |
| Die, core | 7.186 mm2, 2% either way | 3,283.23 x 2,188.82 um (7.186 mm2), core 3,223.22 x 2,148.80 um | the same (frozen outline) | sign-off `goals`, `frozen` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2; every chain shifts | every chain shifts in the ECO netlist | own scan check and scan shift |
| Insertion delay | at most 3.5 ns | ss clk 3.279 ns, cfg_clk 3.337 ns; tt 1.889, 1.922 ns; ff 1.285, 1.325 ns | ss clk 3.374 ns, cfg_clk 3.395 ns; tt 1.943, 1.959 ns; ff 1.316, 1.347 ns | own clock check |
| Clock skew | under 0.6 ns | ss clk 0.434 ns, cfg_clk 0.161 ns; tt 0.234, 0.096 ns; ff 0.158, 0.072 ns | ss clk 0.454 ns, cfg_clk 0.159 ns; tt 0.254, 0.098 ns; ff 0.163, 0.072 ns | own clock check |
| Clock slew | at most 150 ps at tt | 123.05 ps | 121.80 ps | sign-off `clocks` |
| Data slew and load | SDC limits | no pin over | no pin over | sign-off `electrical` |
| Routing | met1 to met4, no violations | 0 router violations, 0 antenna violations, no met5 signal wire | 0 router violations, 0 antenna violations | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| Withdrawn cells | none in the ECO build | - | none in the netlist, DEF or final netlist | own withdrawn-cell check |
| Frozen by the ECO | ports, pins, pin order, outline, logic | - | kept | sign-off `frozen`, own floorplan check against the start |
| Power, IR drop | | 171.9 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | 173.2 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | sign-off `power`, `ir` |
| Gate-level bench | every run on the final netlist | passes | passes | sign-off `gatesim` |

Every figure names its run; `runs/table.rst` lists the flow runs and their
records, `runs/signoff_closure.rst` holds the report lines of the installed
build's sign-off and `runs/kit_update_eco.rst` those of the ECO build.
Flat timing across levels does not apply, since the block has one level.
Figures that depend on the SRAM's timing or power rest on its typical-only
model and are estimates.

## What is open

- Release 1.1. The power-recovery build does not exist yet: the power
  stage's extracted check has rejected every result (`power-2` to
  `power-6b`), because the nets of the level above each resized tree cell
  are routed again and their new wiring moves the clock arrivals by up to
  0.25 ns from what the sizing timed on the old wiring. The stage's rounds
  leave out the cells that a rejected round names; no make of the stage
  has yet run its rounds to the end (`power-6b` and `power-6c` ran the
  second and third rounds by hand; the third missed only the typical clock
  slew floor of the start, 131 against 129 ps). The
  power goal (168.0 mW), the power build's sign-off and its own checks
  stand in `signoff/pending`, and no clean `make signoff` of the three
  builds nor release run of release 1.1 has been made.
- The abstract of the block covers the whole die with a met5 obstruction,
  including the 30 um between the ends of the met5 supply straps and the
  die's east and west edges, where a top has to join them (integration
  notes, Power).
- Synthesis reports four `Latch inferred` warnings on the loop index `r`
  in `rtl/ltm_regs.v` (process at line 254); sign-off's structure check
  finds no latch in the netlist (`0 unlisted latches`). The RTL is frozen,
  so the warnings stay until the next RTL change that a report calls for
  (record of the power recovery).
- The installed build's ECO ran at `cdb550f`. The ECO stage's later change
  for the kit update (a buffer at the over-limit loads, `f19953e`) is
  behind `ECO_OVER_LIMIT_AT_LOADS`, which only the update's make sets, so
  the installed build's ECO takes the same steps with either script. Its
  database is eco-8's, kept under the stamp of `f19953e`'s script; a rerun
  of the installed ECO with that script has not been made.
- The repair at global route runs one round, since further rounds grew
  repeater chains on detoured SRAM read-data nets (`route-11`); the chains
  were not traced to a fix in the repair itself, and the ECO stage takes
  the pins left over.
- The ECO stage's retry of leftover router violations has not run in any
  ECO, and its Steiner estimate of the nets and clock nets it changes can
  miss a detour or load that the extraction then shows (`eco-5`, `se-2`);
  the stage's extracted check rejects such rounds.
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
over their limits at their drivers (at their over-limit loads in the kit update, which sets `ECO_OVER_LIMIT_AT_LOADS`) and changed nets that its global route
detours, reroutes only the nets that changed with its antenna rounds, and
rejects a round (kept as `6_eco_rejected.odb`) where its own extracted
figures come out worse. Its counts and its electrical repair run with the
case analysis on `scan_en` lifted. Once nothing else is open, a round takes
stand buffers out of the clock tree above the latest clock sink while that
sink is later than 3.4 ns at ss, where the subtree stays within 0.5 ns of
that sink, and a round whose latest sink ends later is rejected. Each
stage writes a database under `build/birdwing_ltm/` and reruns only when the
content of its inputs changes.

`make eco-update` builds the kit-update ECO on the installed build's final
database (`build/birdwing_ltm_update/`), and `make eco-power` the power
recovery on the kit-update build's final database
(`build/birdwing_ltm_power/`), each through a make of its own from the ECO
stage on. The power stage (`flow/power.tcl`) extracts its start at ss, tt
and ff, resizes clock tree leaves, the lowest upper tree level, stand
buffers and data buffers against that extraction with a guard that restores
any change on a path, clock sink or skew that falls below its floor, routes
again every net on a resized cell in its old guides, and checks its own
extraction of the result against the same floors. A rejected round names
the changed cells on what broke a floor, and the next round sizes again from
the start without them, up to three rounds. `make views` writes the views of every build
(the kit-update build's are those of release 1.0), and `make check-views`
reads a build's view constraints in plain OpenSTA against the flow's own
slack. `make ir-edge` runs sign-off's `power` and `ir` with the met5 straps
fed only at their ends.

`make signoff` builds the installed design to its views, then the
kit-update ECO, then the power recovery, one after another. As soon as a
build's database and views exist, its own checks (scan shift through every
chain, the four-state reset check and the clock-gate window bench on the
final netlist, the floorplan check, against its start for the ECO builds,
the withdrawn-cell check, clock insertion and skew at ss, tt and ff, the
view constraints in plain OpenSTA) and its `signoff run` start in the
background with their output in `build/logs/` (`make signoff-installed-run`,
`signoff-update-run`, `signoff-power-run`). The target fails at the end if
any build, check or sign-off run failed. `make signoff SIGNOFF_FLAGS=--record`
also writes `runs/signoff.csv`. From an empty build folder the installed
build took about three and a half hours on this machine (`full-2`).

CI's run of `make ci` on a clean clone with an empty HOME took about 10 minutes on this machine, beside a sign-off run (commit `f19953e`).
