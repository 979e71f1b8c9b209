Run table
=========

Every run of the flow that decided something. Slacks are at ss, 1.60 V,
100 C with 5% OCV and the SDC's uncertainty, in func mode, with estimated
wires before routing. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-r1
     - a960870
     - synthesis
     - -3.98 (ideal wires)
     - -1,664
     - -
     - -
     - -
     - 29,934 cells
     - synth_trial
   * - synth-ks32
     - a960870
     - synthesis
     - +1.13 (ideal wires)
     - 0
     - -
     - -
     - -
     - 33,126 cells
     - synth_trial
   * - synth-ks64
     - a960870
     - synthesis
     - +1.31 (ideal wires)
     - 0
     - -
     - -
     - -
     - 37,934 cells
     - synth_trial
   * - gpl-td1
     - f15f9f3
     - global placement (timing-driven), first netlist
     - -8.03
     - -2,124
     - -
     - -
     - -
     - 48%
     - global_place
   * - gpl-td2
     - f15f9f3
     - global placement (timing-driven)
     - -5.54
     - -164.9
     - -
     - -
     - -
     - 48%
     - global_place
   * - gpl-ci
     - 565ae17
     - global placement, scan stitched
     - before repair
     - -
     - -
     - -
     - -
     - 47%, 37,910 cells
     - global_place
   * - cts-trial
     - 565ae17
     - clock tree and global route, first netlist's placement
     - -5.29 (after repair)
     - -1,792
     - +0.05 (ff)
     - 0
     - -
     - 49%, 42,123 cells
     - clock_tree_trial
   * - full-1
     - 565ae17
     - sign-off, every check, before layout
     - -
     - -
     - -
     - -
     - -
     - 35,701 cells
     - signoff_first
   * - place-1
     - 3c0c264
     - placement, electrical repair, legalized
     - -9.12
     - -262.4
     - +0.32 (ss), +0.06 (ff)
     - -
     - -
     - 49%
     - placement_first
   * - place-3
     - bbe0f8a
     - placement, electrical and timing repair, legalized
     - -0.21
     - -0.35
     - +0.32 (ss), +0.06 (ff)
     - -
     - -
     - 49%, 39,537 cells synthesized
     - placement_second
   * - gatesim-3
     - bbe0f8a
     - sign-off gatesim on the synthesized netlist, 12 runs from three random starts and all ones
     - -
     - -
     - -
     - -
     - -
     - 39,537 cells
     - README
   * - cts-3
     - a556ecf
     - clock tree, setup and hold repair
     - -0.12
     - -0.15
     - +0.20 (ss), +0.05 (ff)
     - -
     - -
     - insertion 2.78-3.64 ns (clk), skew 0.87 ns
     - route_first
   * - route-3
     - a556ecf
     - global route with repair, antennas, detailed route; stopped in the antenna reroute
     - -0.12 (global route)
     - -0.77
     - +0.27 (ss), +0.05 (ff)
     - 0 (77 with 0.1 on met3 and met4)
     - 0 after the first detailed route
     - insertion 3.26-3.68 ns (clk), skew 0.43 ns
     - route_first
   * - cts-4
     - c70a17b
     - clock tree (leaves 24/0.25 pF, upper 6/0.5 pF), setup and hold repair
     - -0.11
     - -0.22
     - +0.21 (ss), +0.05 (ff)
     - -
     - -
     - insertion 3.10-3.48 ns (clk, global route), skew 0.39 ns
     - full_pass
   * - route-4
     - c70a17b
     - global route with repair, antennas, detailed route, three antenna rounds
     - -0.15 (global route)
     - -0.77
     - +0.31 (ss), +0.05 (ff)
     - 0
     - 0, antennas 0
     - insertion 3.09-3.50 ns (clk, global route), skew 0.41 ns
     - full_pass
   * - full-2
     - c70a17b
     - fill, GDS, views, own checks, sign-off (extracted); make signoff from a fresh clone
     - -0.130 (extracted)
     - -0.149
     - +0.303 (ss), +0.029 (ff)
     - -
     - 79 npc.2 in the GDS
     - 49.5%, insertion 3.33 ns (clk, ss), skew 0.56 ns
     - full_pass
   * - eco-1
     - defbce3
     - trial post-route repair on a copy of route-4; not adopted
     - -3.004 (extracted)
     - -210
     - +0.322 (ss), +0.054 (ff)
     - 2,315
     - 0, antennas 39
     - 276 cells added
     - full_pass
   * - full-3
     - 0e049dc
     - own checks and recorded sign-off on the full-2 databases; SIGNOFF OPEN, 25 passed
     - -0.130 (extracted)
     - -0.149
     - +0.303 (ss), +0.029 (ff)
     - -
     - 79 npc.2 in the GDS
     - 49.5%, runs/signoff.csv
     - full_pass
   * - eco-2, eco-3
     - 6a52227 (the stage before its kit-update options)
     - post-route repair on a copy of route-4 with its own extraction; repair, reroute of changed nets, antenna rounds; eco-2 stopped by DRT-0352 in its first antenna round; eco-3 cleared the congested marks, routed round 1 to 0 violations and was stopped in round 2
     - +0.182 (repair estimate)
     - 0
     - +0.317 (ss), +0.051 (ff)
     - 3,033 (incremental, cleared by the router)
     - 0 after the first route and after round 1
     - 152 cells added, 1,524 nets rerouted; 155 slew pins left at the estimate
     - closure
   * - whatif-1
     - e66b8a6
     - full-2 database timed with installed and kit-update extraction rules, own session a corner
     - -0.539 (update, ss)
     - -29.46
     - +0.288 (ss), +0.031 (ff)
     - -
     - -
     - insertion 3.416 ns (clk, ss, update)
     - kit_update_whatif
   * - cts trials
     - e66b8a6
     - tree with leaf reach on place-3 and on the closure placement, eleven variants
     - -
     - -
     - -
     - -
     - -
     - latest sink 3.33 to 3.56 ns, tt clock slew 120 to 304 ps at the estimate
     - clock_slew
   * - place-5
     - e66b8a6
     - synthesis to placement with and2_0 barred, outline in rows and sites
     - -0.271 (placement)
     - -0.29
     - +0.057 (all corners)
     - -
     - -
     - 39,542 synthesized cells
     - closure
   * - cts-6
     - 6a52227
     - tree with leaves of 0.22 pF and 200 um reach, repair to 0.5 ns
     - +0.191
     - 0
     - +0.243 (ss), +0.049 (ff)
     - -
     - -
     - insertion 2.72-3.33 ns (clk), skew 0.61 ns
     - closure
   * - route-5, route-6
     - e66b8a6
     - stopped: ten upper clock nets at 0.82 ns (route-5, sibling leaves); EST-0104 in the second repair (route-6)
     - -0.145 (global route, route-5)
     - -0.20
     - -
     - 0
     - -
     - -
     - closure
   * - route-7
     - 6a52227
     - antennas, repair with the diodes in, antennas, detailed route to 0 violations; stopped in the first antenna round at the end of the session
     - -0.004 (global route)
     - -0.004
     - +0.329 (ss), +0.026 (ff)
     - 0
     - 0 after the first detailed route; 146 antenna nets, round 1 not finished
     - 4,502 diodes before detailed route; insertion 3.19-3.49 ns (clk, global route)
     - closure
   * - upd-1
     - 6a52227
     - kit-update ECO trial on the full-2 databases; stopped in its first antenna round
     - +0.042 (repair estimate, update)
     - 0
     - +0.304 (ss), +0.051 (ff)
     - 5,660 (incremental)
     - 0 after the first route, 40 antenna nets
     - 270 cells added, 2,580 nets rerouted
     - kit_update_eco
   * - route-8
     - c9a3947
     - detailed route from route-7's global-route database, to 0 violations in 22 passes (77 min); antenna rounds left to the ECO
     - -0.041 (own extraction), -0.016 (sign-off trial8)
     - -0.041
     - +0.302 (ss), +0.054 (ff)
     - 0
     - 0, 62 antenna nets
     - 123 slew pins at ss on 21 detoured nets; clock slew at tt 91.5 ps (trial8)
     - closure
   * - eco-4
     - acf4722
     - post-route repair on route-8; stopped in its detailed route
     - +0.089 (repair estimate)
     - 0
     - +0.302 (ss), +0.054 (ff)
     - 16 (incremental)
     - -
     - 32 slew and 2 load pins left by repair (detours); 264 diodes on the 62 antenna nets
     - closure
   * - eco-5
     - ac148b8
     - post-route repair on route-8 with detour buffers, routed and two antenna rounds to 0; rejected by its extracted check
     - -0.108 (own extraction)
     - -0.317
     - +0.312 (ss), +0.057 (ff)
     - 17 (incremental)
     - 0, 0 antenna
     - 53 slew pins at ss on rerouted nets in the north-east hotspot; 292 cells added, 279 nets rerouted
     - closure
   * - gp-A to gp-G
     - bfade3b
     - placement trials from place-5's grid database, one global route each without a tree
     - -0.15 to -1.74 (clk at placement)
     - -
     - -
     - 0 after extra iterations
     - -
     - detoured nets 653 (base) to 402 (density 0.35); hotspot 238 to 69; F (routability with the route's adjustments) 90 at -0.20 ns
     - routing_hotspot
   * - place-6
     - efecf75
     - placement, routability-driven with the route's layer adjustments
     - -0.202 (clk), -0.01 (cfg_clk)
     - -0.420
     - +0.057
     - -
     - -
     - -
     - closure
   * - cts-7
     - efecf75
     - tree and repair on place-6
     - -0.432 (40-cell rebuffer chain on u_solver.variance_4)
     - -0.692
     - +0.247 (ss), +0.050 (ff)
     - -
     - -
     - -
     - closure
   * - cts-8
     - 05e547a
     - tree and repair, rebuffer chains taken out
     - +0.422
     - 0
     - +0.247 (ss), +0.050 (ff)
     - -
     - -
     - -
     - closure
   * - route-9
     - 05e547a
     - global route with three repair rounds, detailed route 14 passes (22.7 min)
     - +0.319 (round 3 estimate), +0.523 (own extraction)
     - 0
     - +0.050 (ss), -0.004 (ff, own extraction)
     - 0
     - 0, 73 antenna nets
     - 37 slew pins, 1 load pin at ss; hotspot detoured nets 94 (route-8: 248)
     - closure
   * - eco-6
     - efecf75, with the detour pass of 2d124d8
     - post-route repair on route-8 with detour buffers after its global route; stopped at its end (script changed while it ran)
     - -
     - -
     - -
     - 0 (incremental)
     - 0 after 43 passes
     - 16 detoured nets buffered
     - closure
   * - eco-7
     - 2d124d8
     - post-route repair on route-9 in three rounds, insertion trim in the third
     - +0.363 (own extraction)
     - 0
     - +0.198 (ss), +0.012 (ff)
     - 0 (incremental)
     - 0, 0 antenna
     - 0 slew and load pins; latest clock sink 3.451 ns at ss; 20 stand buffers out
     - closure
   * - trim-a to trim-c
     - 2d124d8, with trial trims
     - third ECO round on eco-7's round 2 with a guarded insertion trim (scratch sessions)
     - -
     - -
     - trim-c: -0.202 (ss), -0.226 (ff), extracted
     - -
     - -
     - trim-a and trim-b stopped at 3.565 and 3.563 ns; trim-c 3.802 ns extracted, 7 clock slew pins, rejected by the check
     - closure
   * - full-4
     - 2d124d8
     - sign-off of the closure run (eco-7's final database), recorded
     - +0.395 (extracted)
     - 0
     - +0.225 (ss), +0.036 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 30 checks; own clock check fails clk skew at ss (0.674 ns)
     - signoff_closure
   * - eco-update-1
     - 2d124d8
     - kit-update ECO on full-4's database, three rounds (third rejected), finish, stream, views
     - +0.148 (own extraction)
     - 0
     - +0.228 (ss), +0.055 (ff)
     - 1 (incremental, round 1)
     - 0
     - 19 scan-enable slew pins at ss (update-trial1); clk insertion 3.535 ns and skew 0.708 ns at ss (own clock check)
     - kit_update_eco
   * - se-1
     - 2d124d8, with the case analysis lifted in a scratch copy
     - one ECO round on eco-update-1's database with scan_en free during repair_design
     - +0.148 (own extraction)
     - 0
     - +0.228 (ss), +0.055 (ff)
     - 0 (incremental)
     - 0
     - 3 drivers resized; slew pins 19 -> 16 at the stage's extraction (0 at its estimate)
     - kit_update_eco
   * - tree-a
     - 3dcf39a, upper level 0.35 pF in a scratch session
     - tree stage to its trim on place-6
     - -
     - -
     - -
     - -
     - -
     - latest sink 3.487 ns untrimmed, 3.247 to 3.513 ns trimmed (global route)
     - closure
   * - tree-b
     - 3dcf39a, upper level 0.3 pF in a scratch session
     - tree stage to its trim on place-6
     - -
     - -
     - -
     - -
     - -
     - latest sink 3.572 ns untrimmed, 3.332 to 3.579 ns trimmed (global route)
     - closure
   * - tree-c
     - 3dcf39a, upper level fanout 8 and 0.35 pF in a scratch session
     - tree stage to its trim on place-6
     - -
     - -
     - -
     - -
     - -
     - latest sink 3.414 ns untrimmed, 3.174 to 3.502 ns trimmed (global route)
     - closure
   * - cts-9
     - 7b0dd6e
     - tree and repair on place-6
     - +0.139
     - 0
     - +0.221 (ss), +0.050 (ff)
     - -
     - -
     - clk 3.247 to 3.513 ns trimmed at global route
     - closure
   * - route-10
     - 662eac6 with cts-9
     - global route, first repair round
     - -
     - -
     - -
     - -
     - -
     - stopped: RSZ-0074 in setup repair on net270
     - closure
   * - route-11
     - 7b0dd6e with three repair rounds
     - global route, three repair rounds
     - -0.022, -1.707, -4.755 (rounds 1 to 3)
     - -13.670
     - +0.314
     - 0
     - -
     - 40 pins over; repeater chains on SRAM read-data nets; detailed route stopped
     - closure
   * - se-2
     - 7b0dd6e without its rule that rejects a later latest sink
     - kit-update ECO on full-4's database, three rounds (third rejected)
     - +0.148 (own extraction)
     - 0
     - +0.227 (ss), +0.054 (ff)
     - 0
     - 0
     - slew pins 61 -> 28 -> 0; trim round 3.419 ns estimated, 3.696 ns extracted, rejected
     - kit_update_eco
   * - route-12
     - 7b0dd6e
     - global route, one repair round, detailed route
     - -0.022 (global route)
     - -0.022
     - +0.314
     - 0
     - 0 router violations
     - 12 pins over at global route; clk 2.847 to 3.306 ns, cfg_clk 3.180 to 3.437 ns at the ECO's extraction
     - closure
   * - eco-8
     - 7b0dd6e (round 1), cdb550f
     - post-route repair, three rounds
     - +0.262 (own extraction)
     - 0
     - +0.264 (ss), +0.052 (ff)
     - 0
     - 0
     - slew pins 30 -> 42 -> 0 -> 0, load pins 4 -> 0; latest sink 3.439 -> 3.337 ns
     - closure
   * - full-5
     - cdb550f
     - sign-off of eco-8's final database, recorded
     - +0.294 (extracted)
     - 0
     - +0.285 (ss), +0.038 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 30 checks; own checks pass (ss clk 3.279 ns, skew 0.434 ns)
     - signoff_closure
   * - eco-update-2
     - cdb550f
     - kit-update ECO on full-5's database, round 1
     - +0.015 (own extraction)
     - 0
     - +0.309 (ss), +0.052 (ff)
     - 0
     - 0
     - rejected: scan-enable branch 0.76 -> 1.03 ns after a buffer beside its driver; setup -0.168 -> +0.015 ns
     - kit_update_eco
   * - eco-update-3
     - f19953e
     - kit-update ECO on full-5's database, two rounds; finish, stream, views
     - +0.046 (own extraction)
     - 0
     - +0.309 (ss), +0.052 (ff)
     - 0
     - 0
     - slew pins 14 -> 2 -> 0; latest sink 3.395 ns
     - kit_update_eco
   * - update-3
     - f19953e
     - sign-off of eco-update-3's final database, recorded
     - +0.078 (extracted, updated rules)
     - 0
     - +0.280 (ss), +0.039 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 30 checks with frozen; own checks pass (ss clk 3.374 ns, skew 0.454 ns)
     - kit_update_eco
   * - full-5 release
     - cdb550f
     - signoff run --release on full-5's database
     - +0.294
     - 0
     - +0.038 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 31 checks, figures as recorded
     - release
   * - update-3 release
     - f19953e
     - signoff run --release on eco-update-3's database
     - +0.078
     - 0
     - +0.039 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 31 checks with frozen, figures as recorded
     - release
   * - views-dev
     - 2f08522
     - views of update-3's database with self-contained SDC, read in plain OpenSTA
     - +0.078
     - 0
     - +0.280 (ss), +0.039 (ff)
     - -
     - -
     - view check passes at ss and ff in both modes, its fault fails
     - release
   * - ir-edge-1
     - ef6bf74
     - sign-off power and ir on update-3's database, straps fed at both ends
     - -
     - -
     - -
     - -
     - -
     - 173.2 mW, drop 10.27 mV (VPWR), 10.26 mV (VGND)
     - ir_edge_fed
   * - power-1
     - 3fb1693
     - power stage on update-3's database, stopped in the antenna round
     - -
     - -
     - -
     - 597 (incremental)
     - 0 before the antenna round
     - 747 tree cells and 2,101 buffers resized; DRT-0352
     - power_recovery
   * - power-2
     - 3fb1693 and guide fix
     - power stage, changed nets through an incremental global route
     - -0.070 (own extraction)
     - -
     - +0.021 (ff)
     - 597 (incremental)
     - 0
     - rejected: latest sink 3.877 ns, 139 slew pins over
     - power_recovery
   * - power-3
     - old guides
     - power stage, changed nets in their old guides
     - -0.004 (own extraction)
     - -
     - -0.012 (ff)
     - 0
     - 0
     - rejected: latest sink 3.498 ns, skew 0.619 ns at ss
     - power_recovery
   * - power-4
     - 45c0816
     - power stage, input nets kept with each cell's input pin where it was
     - -
     - -
     - -
     - 0
     - -
     - stopped in the detailed route: pins not visited
     - power_recovery
   * - power-3-eval
     - 45c0816
     - sign-off power alone on power-3's rejected database
     - -
     - -
     - -
     - -
     - -
     - 166.67 mW
     - power_recovery
   * - power-5
     - cells placed to keep input wires
     - power stage, 1,785 cells keep their input wires
     - -
     - -
     - -
     - 0
     - -
     - stopped in the detailed route: pins not visited
     - power_recovery
   * - power-6
     - da3726d
     - power stage in rounds: round 1 as power-3, round 2 stopped in its sizing guard
     - -0.004 (round 1, own extraction)
     - -
     - -0.012 (ff, round 1)
     - 0
     - 0
     - round 1 named 52 tree cells; round 2 stopped on a port path 0.3 ps under its floor
     - power_recovery
   * - power-6b
     - da3726d
     - round 2 again, sessions of the stage outside make
     - +0.005 (own extraction)
     - -
     - +0.051 (ff)
     - 0
     - 0
     - rejected on ss setup under its 0.046 ns floor only; latest sink 3.407 ns, skew 0.525 ns; named 6 cells
     - power_recovery
   * - power-6c
     - da3726d
     - round 3 by hand, 58 cells left alone
     - +0.043 (own extraction)
     - -
     - +0.047 (ff)
     - 0
     - 0
     - rejected on the typical clock slew floor only (0.131 against 0.129 ns); latest sink 3.401 ns, skew 0.516 ns
     - power_recovery
   * - rebuild-1
     - b742989
     - make gds views-installed and make eco-update from an empty build folder on a new machine, with both sign-offs
     - +0.294 (installed), +0.078 (kit update)
     - 0
     - +0.038, +0.039 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS for both, every figure as full-5 and update-3
     - reset_pairing
   * - reset-dev
     - 4f2863b
     - reset pairing stage on the installed build's routed database (trial)
     - +0.314 (own extraction)
     - -
     - +0.045 (ff)
     - -
     - 0
     - three nets rerouted, 78 start antenna nets repaired in its rounds
     - reset_pairing
   * - reset-1
     - 4f2863b
     - make eco-reset on rebuild-1's kit-update database, own checks, sign-off
     - +0.047 (own extraction)
     - 0
     - +0.052 (ff, own extraction)
     - -
     - 0 router, 0 antenna
     - own checks pass; first sign-off failed frozen on the renamed register only
     - reset_pairing
   * - reset-1 record
     - 0a3f45e
     - signoff run --record on reset-1's database, frozen with the renamed register listed
     - +0.079
     - 0
     - +0.280 (ss), +0.039 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 30 checks with frozen (placement, clock tree, base layers kept)
     - reset_pairing
   * - reset-1 release
     - 0a3f45e
     - signoff run --release on reset-1's database
     - +0.079
     - 0
     - +0.039 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 31 checks, figures as recorded
     - release
   * - ir-edge-3
     - 0a3f45e
     - sign-off power and ir on reset-1's database, straps fed at both ends
     - -
     - -
     - -
     - -
     - -
     - 173.2 mW, drop 10.27 mV (VPWR), 10.26 mV (VGND)
     - ir_edge_fed
   * - rebuild-2
     - 0999549
     - make route from an empty build folder (release 1.1's flow), routed database streamed to GDS for the own antenna check
     - -
     - -
     - -
     - 0
     - 0 router violations, 78 antenna nets left for the ECO
     - 4,371 diodes; GDS check finds the seven nets of release 1.1 over the antenna ratio
     - antenna_repair
   * - full-6
     - 103fb88
     - installed build with the diode's gate area taken out before antenna repair: route, ECO in two rounds, finish, views
     - +0.046 (own extraction)
     - 0
     - +0.045 (ff, own extraction)
     - 0
     - 0 router violations, 0 antenna violations
     - 7,600 diodes, 50.2% final
     - antenna_repair
   * - full-6 record
     - 5edfa8b
     - make signoff-installed-run on full-6: own checks with the GDS antenna check, signoff run --record
     - +0.046
     - 0
     - +0.047 (ff)
     - -
     - 0 DRC, LVS clean, GDS antenna check 0 violations
     - SIGNOFF PASS, 30 checks, 172.07 mW
     - antenna_repair
   * - update-4a
     - 5edfa8b
     - kit-update ECO on full-6, detour buffer buf_8 at the loads
     - -0.137 (own extraction, round 1)
     - -0.137
     - +0.051 (ff)
     - -
     - -
     - round 1 rejected by the stage's check: slew worst -0.095 to -0.222 ns
     - antenna_repair
   * - update-4b
     - 087d76a
     - kit-update ECO on full-6, detour buffer buf_4 at the loads
     - -0.128 (own extraction, round 1)
     - -0.128
     - +0.051 (ff)
     - -
     - -
     - round 1 passed its check; round 2 stopped with RSZ-0074 in repair_timing
     - antenna_repair
   * - update-4c
     - cbaf9de
     - kit-update ECO on full-6, nets whose global route misses loads held in repair
     - -0.107 (own extraction, round 2)
     - -0.107
     - +0.051 (ff)
     - -
     - 0 router violations
     - round 2 read +0.099 ns in repair; round 3 (-0.109) rejected
     - antenna_repair
   * - update-5
     - 0835336
     - kit-update ECO on full-6 with the worst path sized on its extracted wires, three rounds, finish, views
     - +0.010 (own extraction)
     - 0
     - +0.027 (ff, own extraction)
     - 0
     - 0 router violations, 0 antenna violations
     - 14 cells sized in round 1; 7 stand buffers out in round 3
     - antenna_repair
   * - reset-2
     - 0835336
     - reset pairing ECO on update-5, finish, views
     - +0.010 (own extraction)
     - 0
     - +0.027 (ff, own extraction)
     - -
     - 0 router violations, 0 antenna violations
     - 3 nets routed again
     - antenna_repair
   * - full-6 ECO again
     - 0835336
     - installed build's ECO stage run again after the two ECO changes
     - -
     - -
     - -
     - -
     - -
     - 6_eco.odb byte for byte as full-6's
     - antenna_repair
   * - update-5 record
     - 0835336
     - make signoff-update-run on update-5: own checks with the GDS antenna check, signoff run --record
     - +0.010
     - 0
     - +0.027 (ff)
     - -
     - 0 DRC, LVS clean, GDS antenna check 0 violations
     - SIGNOFF PASS, 30 checks, 173.29 mW; the two floorplan checks, stopped in this run, passed when run again on their own
     - antenna_repair
   * - reset-2 record
     - 0835336
     - make signoff-reset-run on reset-2: own checks with the GDS antenna check, signoff run --record
     - +0.010
     - 0
     - +0.027 (ff)
     - -
     - 0 DRC, LVS clean, GDS antenna check 0 violations
     - SIGNOFF PASS, 30 checks with frozen, 173.29 mW
     - antenna_repair
   * - ir-edge-4
     - 0835336
     - sign-off power and ir on reset-2's database, straps fed at both ends
     - -
     - -
     - -
     - -
     - -
     - 173.3 mW, drop 10.27 mV (VPWR), 10.25 mV (VGND)
     - ir_edge_fed
   * - reset-2 release
     - 0835336
     - signoff run --release on reset-2's database
     - +0.010
     - 0
     - +0.027 (ff)
     - -
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 31 checks, figures as recorded
     - release
