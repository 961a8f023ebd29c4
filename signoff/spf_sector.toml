# Sector partition sign-off

include = "signoff/spf_sector.limits.toml"
design = "designs/spf_sector.json"

# Build folders, which a run on another build can name with -D
[vars]
synth_results = "build/spf_sector/results/ihp-sg13g2/spf_sector/base"
layout_results = "build/spf_sector/results/ihp-sg13g2/spf_sector/eco"

[files]
synth = "$synth_results/1_2_yosys.v"
odb = "$layout_results/6_final.odb"
gds = "$layout_results/6_final.gds"

# Port budgets
# Every partition port is registered inside, and the top leaves 4.5 ns
# outside in functional operation.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Register fields
# The partition's registers are word-addressed and no field is wider than
# 26 bits (the interface description's register map), so the byte-lane
# address bits and the data bits above the widest field are never read,
# and the return bits above it are zero. Bits 14 and 15 of a write fall
# between the tolerance table's two fields and no other register uses them.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "word addressing, and write data bits that no register field holds"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "read data bits above the widest register field read as zero"

# Bin banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Readout buffer of the top, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spf_sector.sdc"]
vars = { SPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_sector.sdc"]
vars = { SPF_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after synthesis"
