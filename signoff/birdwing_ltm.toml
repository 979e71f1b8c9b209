# Sign-off of the flat block
include = "signoff/birdwing_ltm.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "cfg_clk"]]

# The build folder can be pointed elsewhere (-D build=...) to judge a trial database
[vars]
build = "build/birdwing_ltm"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Constant outputs and unread inputs that the register map calls for
# (Birdwing-LTM interface, Registers and Ports)
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has bits 28, 29 or 31 set: ID reads 0x4C54 in [31:16], and every other register is narrower than 26 bits"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies above bit 25 (GEOMETRY HEIGHT ends at bit 25); writes to those bits are ignored"

# The clock-gate window bench must fail with the pass-2 gate held open in blanking
[[fault]]
name = "gate_open_in_blanking"
patch = "tests/faults/gate_open_in_blanking.patch"
command = "tb/gate_window.sh build/checks/gate_window_fault rtl"
says = "pass 2 enable 1 after edge"

# The log unit bench must fail with one log table entry one LSB high
[[fault]]
name = "log_table_entry"
patch = "tests/faults/log_table_entry.patch"
command = "tb/log_unit.sh build/checks/log_unit_signoff_fault rtl"
says = "BENCH FAIL"
