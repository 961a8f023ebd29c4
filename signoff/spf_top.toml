# Stub-pair finder top sign-off

include = ["signoff/spf_top.limits.toml", "signoff/spf_top.power.toml"]
design = "designs/spf_top.json"

# The flat layout holds four partitions, so every tool gets three times its
# time-out
patience = 3

# axi_clk is core_clk divided by two outside the block, rising with it
related_clocks = [["core_clk", "axi_clk"]]

# Build folders, which a run on another build can name with -D
[vars]
top_results = "build/spf_top/results/ihp-sg13g2/spf_top/eco"
sector_views = "build/spf_sector/handoff_views"


[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# Sector partitions, hardened once and placed four times
[[macro]]
name = "spf_sector"
lef = "$sector_views/spf_sector.lef"
gds = "build/spf_sector/results/ihp-sg13g2/spf_sector/eco/6_final.gds"
lib = { slow = "$sector_views/spf_sector_slow.lib", typical = "$sector_views/spf_sector_typ.lib", fast = "$sector_views/spf_sector_fast.lib" }

# Bin banks inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Readout buffer
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_16_0"]
reason = "scan lockup latch (sg13g2_dllrq_1, transparent while its clock is low) where chain 16 passes from one clock branch to the next, so that a flop on a later branch still takes the old value"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spf_top.sdc"]
vars = { SPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_top.sdc"]
vars = { SPF_MODE = "shift" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through spf_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the flops directly while the chains shift"

# Read data bits above the partition's widest register field
# The partition drives cfg_rdata[31:26] low (listed there as constant
# outputs), so its timing view gives them no arc and they reach the port
# stage's read-data registers as untimed inputs.
[[crossing]]
scheme = "static"
from = ["u_sector*.cfg_rdata[26]", "u_sector*.cfg_rdata[27]", "u_sector*.cfg_rdata[28]",
  "u_sector*.cfg_rdata[29]", "u_sector*.cfg_rdata[30]", "u_sector*.cfg_rdata[31]"]
reason = "the partition ties these read data bits low; they never change"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after synthesis"

# Scan ports in functional mode
# The requirements give scan ports a budget only in shift. In func, scan_en is 0 and
# the chains are idle, so they keep the partition boundary's 4.5 ns on each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
