# Sign-off of the reset pairing ECO on the kit-update layout
include = "signoff/birdwing_ltm.limits.toml"
design = "$build/src/design.json"
patience = 4

# cfg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "cfg_clk"]]

# The reset build carries the mended RTL and bench that make writes from
# eco/reset_pairing.patch, and the mended RTL synthesized again as the
# equivalence check's reference. flow/update_kit.py writes the kit folder.
[vars]
build = "build/birdwing_ltm_reset"
kit = "build/kit_update"
start = "build/birdwing_ltm_update"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Updated Liberty without the withdrawn cells, and extraction rules with
# met1 to met3 capacitance 12% up, at the kit's three corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
lib = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
lib = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
lib = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rules/rules.openrcx.sky130A.min.calibre"

# A metal change: the pairing register and its nor2 are wired anew, and no
# cell is added, removed or moved. The register keeps its place and clock
# and takes the mended RTL's name, which frozen reads as one cell removed
# and one added.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
except = ["u_regs.cfg_reset_seen_reg", "u_regs.reset_pair_reg"]
reason = "the reset pairing ECO rewires one register and one gate of the signed-off kit-update layout; the register u_regs.cfg_reset_seen_reg stays in place as u_regs.reset_pair_reg"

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
