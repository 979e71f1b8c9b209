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

The picture shows release 1.2's layout, the reset build.

**Status: release 1.2 (`full-6`, `update-5`, `reset-2`, flow at `0835336`) is the last release and the build to hand over. Each of its three builds passes sign-off of record (SIGNOFF PASS, 30 checks), the reset build its release run (31 checks), and every own check, the antenna ratios on each GDS among them.** Release 1.1 passed
sign-off's `antenna` check while its GDS had nets over the ratio. The kit's
LEF gives the antenna diode a gate area besides its diffusion, and
`check_antennas` added it to the gates of each net, so one diode hid a long
wire. The route stage now takes that gate area out of the database before
its antenna repair, and an own check measures the ratios on each build's
final GDS with the layouts of the cells and SRAMs in it (record of the
antenna ratios on the GDS). All three builds of release 1.2 have no net
over the ratio there. The log table now has a test of its own:
every pixel value through the log unit against the model, and a frame in
the bench whose pixels sit on the luma rounding edges, so that any table
entry one LSB off fails at the ports.

The kit-update ECO on `full-6` needed two changes to its stage. The
resizer stopped on a net whose global route reaches only one of its loads
(RSZ-0074), and such a net is now held while the repair starts again. On
the nets around the worst path the same routes also made the resizer's
estimate 0.2 ns too hopeful, so in the kit-update build the cells of the
worst path are first sized on their extracted wires.

Since release 1.1 the active set is reset from one `cfg_clk` register of
both resets (`runs/reset_pairing.rst`). That change is an ECO on the
kit-update build's final database: the RTL of release 1.0 stays in `rtl/`,
and `eco/reset_pairing.patch` mends a copy of the RTL and bench under the
reset build (`build/birdwing_ltm_reset/`), which is the build to hand over.

`make signoff` builds the installed design, the kit-update ECO and the reset
ECO in turn, each with its own checks and `signoff run`. The power recovery on the kit-update layout
(`flow/power.tcl`, `flow/power_route.tcl`, `flow/power_check.tcl`,
`flow/power.mk`) is not part of any release and is outside the build: its
stage runs at commit `b742989` with `make eco-power`, and its record is
`runs/power_recovery.rst`.

## Targets and results

Every figure of release 1.2 comes from its build's sign-off of record and
the own checks on its final database: `full-6` for the installed kit,
`update-5` for the kit update and `reset-2` for the reset ECO.

| Target | Limit | Installed kit (`full-6`) | Kit update (`update-5`) | Reset ECO (`reset-2`) | Check |
|---|---|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0 | 1.0 | 1.0 | bench `workload`, sign-off `bench` |
| Latency | 3,456 to 3,504 clocks | 3,501 | 3,501 | 3,501 | sign-off `bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (mended RTL and bench) | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Synthesized cells | about 36,000 (at most 72,000) | 39,532 (37,569 logic, 6,906 registers); 55,412 placed | 39,532 synthesized (the installed netlist); 55,419 placed | 39,291 in the mended RTL's synthesis (37,338 logic); 55,419 placed | sign-off `size` |
| Setup slack, func | not negative | ss +0.046 ns, tt +3.256 ns, ff +4.059 ns | ss +0.010 ns, tt +3.221 ns, ff +4.035 ns | ss +0.010 ns, tt +3.221 ns, ff +4.035 ns | sign-off `slack` |
| Hold slack, func | not negative | ss +0.291 ns, tt +0.105 ns, ff +0.047 ns | ss +0.283 ns, tt +0.079 ns, ff +0.027 ns | ss +0.283 ns, tt +0.079 ns, ff +0.027 ns | sign-off `slack` |
| Utilization | 46% at the floorplan | 46.0%, 50.2% final | 50.2% final | 50.2% final | own floorplan check, sign-off |
| Die, core | 7.186 mm2, 2% either way | 3,283.23 x 2,188.82 um (7.186 mm2), core 3,223.22 x 2,148.80 um | the same (frozen outline) | the same (frozen outline) | sign-off `goals`, `frozen` |
| Scan chains | 8, longest at most 10% over the mean | 8, longest 866 against a mean of 863.2; every chain shifts | every chain shifts in the ECO netlist | every chain shifts in the reset netlist | own scan check and scan shift |
| Insertion delay | at most 3.5 ns | ss clk 3.363 ns, cfg_clk 3.387 ns; tt 1.927, 1.947 ns; ff 1.302, 1.335 ns | ss clk 3.481 ns, cfg_clk 3.364 ns; tt 2.006, 1.939 ns; ff 1.355, 1.333 ns | as the kit update | own clock check |
| Clock skew | under 0.6 ns | ss clk 0.471 ns, cfg_clk 0.239 ns; tt 0.273, 0.138 ns; ff 0.175, 0.095 ns | ss clk 0.517 ns, cfg_clk 0.161 ns; tt 0.311, 0.096 ns; ff 0.202, 0.068 ns | as the kit update, but cfg_clk 0.163 ns at ss, 0.097 ns at tt, 0.069 ns at ff | own clock check |
| Clock slew | at most 150 ps at tt | 121.85 ps | 119.73 ps | 119.73 ps | sign-off `clocks` |
| Data slew and load | SDC limits | no pin over | no pin over | no pin over | sign-off `electrical` |
| Routing | met1 to met4, no violations | 0 router violations, 0 antenna violations, no met5 signal wire | 0 router violations, 0 antenna violations | 0 router violations, 0 antenna violations | sign-off `routing`, `antenna` |
| Antenna ratios on the GDS | the technology LEF's rules | 0 nets over (7,600 diodes) | 0 nets over | 0 nets over | own antenna check |
| DRC, LVS | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Withdrawn cells | none in the ECO build | - | none in the netlist, DEF or final netlist | none in the netlist, DEF or final netlist | own withdrawn-cell check |
| Frozen by the ECO | ports, pins, pin order, outline, logic (kit update); also placement, clock tree and base layers (reset) | - | kept | kept, with the pairing register renamed in place | sign-off `frozen`, own floorplan check against the start |
| Power, IR drop | | 172.1 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | 173.3 mW, of which 118.4 mW in the SRAMs (typical-only model, estimate); drop 1.19 mV (0.07%) | 173.3 mW (estimate, as the kit update); drop 1.19 mV (0.07%) | sign-off `power`, `ir` |
| Gate-level bench | every run on the final netlist | passes | passes | passes (mended bench) | sign-off `gatesim` |

Every figure names its run; `runs/table.rst` lists the flow runs and their
records. `runs/antenna_repair.rst` holds the report lines of release 1.2's
builds, and `runs/signoff_closure.rst`, `runs/kit_update_eco.rst` and
`runs/reset_pairing.rst` those of the earlier ones.
Flat timing across levels does not apply, since the block has one level.
Figures that depend on the SRAM's timing or power rest on its typical-only
model and are estimates.

## What is open

- The kit-update and reset builds close with little margin: ss setup
  +0.010 ns, ff hold +0.027 ns, and the latest clock sink at ss 3.481 ns
  against 3.5 ns with a skew of 0.517 ns against 0.6 ns (`update-5`,
  `reset-2`). The ECO's third round, the insertion trim, read the latest
  sink at 3.394 ns and the extraction put it 0.019 ns later than before,
  which the stage's check lets pass (it rejects from 0.02 ns on), and that
  round also took ff hold from +0.051 to +0.027 ns.
- The sizing on extracted wires (`ECO_EXTRACTED_SIZING`) is set for the kit
  update only, so that the installed build's ECO stays as `full-6` was
  signed off. It sizes the cells of one worst path a pass and does not see
  how legalization and routing move their pins: in `update-5`'s first round
  it read +0.038 ns and the extraction -0.009 ns.
- Why the global routes of `u_pass1.g_square.old_low[3]` and its neighbours
  miss loads (RSZ-0074, RSZ-0075) was not found. In a trial, a full global route
  before the ECO's repair gave the same error. The stage holds such nets and goes
  on.
- Sign-off's `antenna` check counts the gate area that the kit's LEF gives
  the antenna diode, so it passed release 1.1 with nets over the ratio on
  its GDS. The own antenna check on each build's GDS stands in for it
  (`tool:` row in `signoff/pending`).
- The own antenna check reads ratios 0.2% to 0.9% below the GDS measure of
  release 1.1 on the same nets, so a net within 1% of its limit could pass
  it. It reads the kit's layers of li1 to met5 and their cuts only.
- The power recovery is not part of any release. The limits of the block
  ask for at most 168.0 mW; release 1.2's reset build draws 173.3 mW, as its
  kit-update build does, and `full-6` 172.1 mW. The power stage's own extracted check rejected
  every result it made (`power-2` to `power-6c`, record of the power
  recovery), and the stage is outside the build; the power goal and the
  power build's sign-off and own checks stand in `signoff/pending`.
- `rtl/` is release 1.0's, so a reader of `rtl/ltm_regs.v` sees
  the old pairing; the design handed over is that RTL with
  `eco/reset_pairing.patch`, which `make reset-source` applies to a copy.
- The abstract of the block covers the whole die with a met5 obstruction,
  including the 30 um between the ends of the met5 supply straps and the
  die's east and west edges, where a top has to join them (integration
  notes, Power).
- Synthesis reports four `Latch inferred` warnings on the loop index `r`
  in `rtl/ltm_regs.v` (process at line 254), in the mended copy too;
  sign-off's structure check finds no latch in the netlist (`0 unlisted
  latches`). The reset pairing patch changes the pairing only, so the
  warnings stay (record of the power recovery).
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
| `tb/` | Self-checking top-level testbench, twelve runs (with the `logedge` frames in `small`), the clock-gate window bench and the log unit bench |
| `eco/` | The reset pairing patch of the RTL and bench, applied to a copy by make |
| `tests/` | Generated test cases, fault patches, four-state reset bench, scan shift bench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks: floorplan and scan, reset, scan shift, clocks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records, report excerpts and layout pictures |

## Tools

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU patch, the sky130A kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test, the four-state reset check, the log unit bench
(every pixel value against the model, on the RTL and on a copy with one log
table entry one LSB high, where it must fail), the clock-gate window bench on
the RTL, the antenna check on a one-transistor layout where it must fail, `signoff run
signoff/birdwing_ltm.toml --only lock,design,bench,coverage,mutants`, the
mended bench on the mended RTL (`signoff run signoff/birdwing_ltm_reset.toml
--only lock,design,bench`), the flow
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
untouched cell locked and the touched nets estimated (a net whose global
route misses some of its loads is held and the repair starts again; the
kit update, which sets `ECO_EXTRACTED_SIZING`, first sizes the cells of
the worst path on their extracted wires), buffers nets still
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
database (`build/birdwing_ltm_update/`), and `make eco-reset` the reset
pairing ECO on the kit-update build's final database
(`build/birdwing_ltm_reset/`), each through a make of its own from the ECO
stage on. `make eco-reset` first writes the mended RTL and bench
(`make reset-source`, `flow/eco_source.py` with `eco/reset_pairing.patch`)
and synthesizes the mended RTL again as the equivalence check's reference.
Its stage (`flow/reset.tcl`) extracts the start at ss and ff, rewires the
pairing register and its gate, routes the three changed nets again, and
fails where its own extraction of the result shows a negative worst slack.
`make bench-reset` runs sign-off's bench on the mended RTL, as CI does.
`make views` writes the views of every build, and `make check-views` reads
a build's view constraints in plain OpenSTA against the flow's own slack.
`make ir-edge` runs sign-off's `power` and `ir` on the reset build with the
met5 straps fed only at their ends.
`make check-antenna` (`-update`, `-reset`) checks a build's final GDS
against the technology LEF's antenna rules with the metal, gates and
diffusion inside the cells and SRAM layouts, layer by layer
(`scripts/check_antenna.py`, about 16 minutes). Sign-off's `antenna` check
runs `check_antennas` on the routed wires, which sees a macro or cell only
as its LEF states it.

`make signoff` builds the installed design to its views, then the
kit-update ECO, then the reset ECO, one after another. As soon as a
build's database and views exist, its own checks (scan shift through every
chain, the four-state reset check and the clock-gate window bench on the
final netlist, the floorplan check, against its start for the ECO builds,
the withdrawn-cell check, clock insertion and skew at ss, tt and ff, the
view constraints in plain OpenSTA, the antenna ratios on the final GDS) and its `signoff run` start in the
background with their output in `build/logs/` (`make signoff-installed-run`,
`signoff-update-run`, `signoff-reset-run`). The target fails at the end if
any build, check or sign-off run failed. `make signoff SIGNOFF_FLAGS=--record`
also writes `runs/signoff.csv`. From an empty build folder the installed
build took about 3 h 20 min to its views on this machine (`full-6`:
synthesis to the clock tree 57 min, route stage 1 h, ECO stage in two
rounds 1 h 13 min), and its own checks and sign-off 57 minutes more. The
kit-update ECO took 56 minutes to its views in three rounds and the reset
ECO 19 minutes (`update-5`, `reset-2`), and each one's own checks and
sign-off about an hour more.

CI's run of `make ci` on a clean clone with an empty HOME took about 15 minutes on this machine (commit `c55dfd8`).
