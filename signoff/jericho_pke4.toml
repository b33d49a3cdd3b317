include = "signoff/jericho_pke4.limits.toml"
design = "pke4/design.json"

# cfg_clk is core_clk divided by two outside the block, and each of its
# rising edges coincides with one of core_clk's at the pins.
related_clocks = [["cfg_clk", "core_clk"]]

# Four elements make the largest netlist the project signs off (81,000
# synthesized cells): every tool's time-out is tripled.
patience = 3

[files]
synth = "build/pke4/synth.v"
odb = "build/pke4/final.odb"
gds = "build/pke4/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jericho_pke_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jericho_pke_shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops before the power grid and the chains are stitched by location after global placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters core_clk through a two-stage synchroniser for assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage"]
modes = ["func"]
reason = "the configuration reset pin is asynchronous and enters cfg_clk through a two-stage synchroniser for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronisers are bypassed, so that the tester drives both resets directly and holds them inactive during shift"

# Constant and unread ports
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is an aligned 32-bit word, so the two low address bits are ignored"

# Outline set from the first synthesis at four elements
[[goal]]
figure = "core_area_um2"
max = 1923174
