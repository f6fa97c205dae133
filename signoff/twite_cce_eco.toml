include = ["signoff/twite_cce.limits.toml", "signoff/power_sources.toml"]
design = "$build/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# The ECO revision is the base RTL and bench with eco/ applied, copied to $build/src by make eco-rtl,
# which writes the design file beside the copy.
[vars]
build = "build/twite_cce_eco"
base = "build/twite_cce"

[files]
synth = "$build/synth/twite_cce.v"
def = "$build/layout/finish.def"
gds = "$build/layout/finish.gds"

# FROZEN
# The ECO is judged against the base layout it was built on: its clock tree, cells and their places, pins
# and outline stay. Fill is placed again after the patch's cells, and the patch's flops join existing leaves.
[frozen]
start = "$base/layout/finish.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_ctx_pipe.held_count*", "u_ctx_pipe.held_pulse*", "_17408_", "_17486_", "_18884_", "_18885_", "_18888_", "_18890_", "_18891_", "_18892_", "_18894_", "_18895_", "_18899_", "_18900_", "_18901_", "_18902_", "_18904_", "_18905_", "_18909_", "_18910_", "_18915_", "_18916_", "_18920_", "_18921_", "_20108_", "fanout50952", "load_slew50953"]
reason = "the patch's nine flops (the held count and its pulse) join existing clk_core leaves, and the 25 cells that the patched netlist replaces leave the base logic, 23 gates and two buffers of the base's repair on the nets that the patch rebuilds; the ECO stage's report (eco.rpt) lists both"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

# The layout is made with the kit's own LEF, whose via rules the platform's copy names otherwise.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# PORTS
# The specification gives the links' budgets in functional mode and the scan ports' in shift.
# In shift the links keep their budgets, and in functional mode the scan ports get a small one,
# since the ends of the chains are functional flops. Clocks and resets have the west ports' driver.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# In shift the tester drives the resets on each domain's clock with the scan ports' budget.
[[timing.port]]
name = "rst_*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

# In functional mode each reset pin is clocked by its own domain only so that the synchronizer's first
# stage is constrained; the path is bounded to one core cycle by an exception.
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "hdr_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "crd_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dma_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["scan_shift"]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

# POWER
# The recovery's target: a tenth below release 1.3's 25.47 mW on the same workload and period.
[[goal]]
figure = "power_mw"
max = 22.9

# DECKS
# Over 10,000 cells the kit's extra DRC rules take 100 minutes on this die, so the whole run leaves them
# out as a release run does. They ran clean on layout run 20 (runs/route-2.rst).
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched during placement, and the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dma_cmd_data[44]", "dma_cmd_data[45]", "dma_cmd_data[46]", "dma_cmd_data[47]", "dma_cmd_data[76]", "dma_cmd_data[86]", "dma_cmd_data[87]", "dma_cmd_data[88]", "dma_cmd_data[89]", "dma_cmd_data[90]", "dma_cmd_data[91]", "dma_cmd_data[92]", "dma_cmd_data[93]", "dma_cmd_data[94]", "dma_cmd_data[95]", "dma_cmd_data[96]", "dma_cmd_data[97]", "dma_cmd_data[98]", "dma_cmd_data[99]", "dma_cmd_data[100]", "dma_cmd_data[101]", "dma_cmd_data[102]", "dma_cmd_data[103]", "dma_cmd_data[104]", "dma_cmd_data[105]", "dma_cmd_data[106]", "dma_cmd_data[107]", "dma_cmd_data[108]", "dma_cmd_data[109]", "dma_cmd_data[110]", "dma_cmd_data[111]", "dma_cmd_data[112]", "dma_cmd_data[113]", "dma_cmd_data[114]", "dma_cmd_data[115]", "dma_cmd_data[116]", "dma_cmd_data[117]", "dma_cmd_data[118]", "dma_cmd_data[119]", "dma_cmd_data[120]", "dma_cmd_data[121]", "dma_cmd_data[122]", "dma_cmd_data[123]", "dma_cmd_data[124]", "dma_cmd_data[125]", "dma_cmd_data[126]", "dma_cmd_data[127]"]
reason = "the DMA command's reserved bits [127:86] and the high bit of its kind are 0, and a length of at most 2048 leaves length bits [15:12] at 0"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register slave answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["hdr_data[13]", "hdr_data[14]", "hdr_data[15]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]", "hdr_data[48]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]", "hdr_data[54]", "hdr_data[55]", "hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[59]", "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]", "crd_data[13]", "crd_data[14]", "crd_data[15]", "crd_data[16]", "crd_data[17]", "crd_data[18]", "crd_data[19]", "crd_data[20]", "crd_data[21]", "crd_data[22]", "crd_data[23]", "dma_cpl_data[0]", "dma_cpl_data[1]", "dma_cpl_data[2]", "dma_cpl_data[3]", "dma_cpl_data[4]", "dma_cpl_data[5]", "dma_cpl_data[6]", "dma_cpl_data[7]", "dma_cpl_data[8]", "dma_cpl_data[9]", "dma_cpl_data[10]", "dma_cpl_data[11]", "dma_cpl_data[12]", "dma_cpl_data[13]", "dma_cpl_data[14]", "dma_cpl_data[15]", "dma_cpl_data[30]", "dma_cpl_data[31]", "dma_cpl_data[32]", "dma_cpl_data[33]", "dma_cpl_data[34]", "dma_cpl_data[35]", "dma_cpl_data[36]", "dma_cpl_data[37]", "dma_cpl_data[38]", "dma_cpl_data[39]", "dma_cpl_data[40]", "dma_cpl_data[41]", "dma_cpl_data[42]", "dma_cpl_data[43]", "dma_cpl_data[44]", "dma_cpl_data[45]", "dma_cpl_data[46]", "dma_cpl_data[47]"]
reason = "reserved bits of the header, credit and completion formats, and the completion's byte count, which the engine does not use"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb"]
reason = "the register slave ignores protection and byte strobes, and every write writes the whole register"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset is asserted and released through a two-stage synchronizer on its own domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held high while the chains shift"

[power]
workload = "test=workload"
