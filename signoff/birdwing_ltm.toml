# Sign-off of the flat block
include = "signoff/birdwing_ltm.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/birdwing_ltm/1_synth.v"
odb = "build/birdwing_ltm/6_final.odb"
gds = "build/birdwing_ltm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]


# The flow reads a copy of the macro's LEF with gate areas on its inputs, so that antenna repair protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM Liberty limits its address and mask pins to a 0.04 ns transition,
# which no cell meets at ss. The flow reads a copy without that limit, and the
# SDC holds these pins to its 0.75 ns, which a buf_8 meets.
[[timing.macro_pin]]
name = ["u_pass*.g_macro*.u_sram.u_macro/addr0*", "u_pass*.g_macro*.u_sram.u_macro/addr1*",
        "u_pass*.g_macro*.u_sram.u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns limit on addr0, addr1 and wmask0 is below any driver at ss; held to the SDC's 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after global placement"
