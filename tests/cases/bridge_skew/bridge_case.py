#!/usr/bin/env python3
"""Register bridge cases of both levels."""

import pathlib
import sys

VARIANTS = ("balanced", "apart", "one_way", "bare", "garbled")

SECTOR = """module spf_sector (core_clk, in_valid, out_valid);
  input core_clk;
  input in_valid;
  output out_valid;
  wire captured;
  sg13g2_dfrbpq_1 in_reg (.CLK(core_clk), .D(in_valid), .RESET_B(1'b1), .Q(captured));
  sg13g2_dfrbpq_1 out_reg (.CLK(core_clk), .D(captured), .RESET_B(1'b1), .Q(out_valid));
endmodule
"""

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def register(name, clock, data, output):
    return f"  sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B(1'b1), .Q({output}));"


def spef_net(name, driver, loads):
    """One net as a star of 0.1 kohm branches from its driver, 1 fF a node."""
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {0.001 * len(nodes):.3f}", "*CONN"]
    for node in nodes:
        if ":" in node:
            lines.append(f"*I {node} {'O' if node == driver else 'I'}")
        else:
            lines.append(f"*P {node} {'I' if node == driver else 'O'}")
    lines.append("*CAP")
    lines += [f"{index} {node} 0.001" for index, node in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [f"{index} {driver} {load} 0.1" for index, load in enumerate(loads, 1)]
    lines += ["*END", ""]
    return "\n".join(lines)


def top(variant):
    """The top's netlist and its clock nets as (net, driver, loads)."""
    cells = []
    nets = []

    # Delay the axi_clk tree where the case wants the clocks apart
    axi_source = "axi_clk"
    if variant == "apart":
        for index in range(1, 3):
            cells.append(f"  sg13g2_dlygate4sd3_1 axi_delay_{index} (.A({axi_source}), .X(axi_late_{index}));")
            nets.append((axi_source, axi_source if index == 1 else f"axi_delay_{index - 1}:X",
                         [f"axi_delay_{index}:A"]))
            axi_source = f"axi_late_{index}"
    cells.append(f"  sg13g2_buf_4 axi_tap (.A({axi_source}), .X(axi_tree));")
    cells.append("  sg13g2_buf_4 core_tap (.A(core_clk), .X(core_tree));")
    cells.append("  sg13g2_buf_4 sector_tap (.A(core_clk), .X(sector_clk));")
    nets.append((axi_source, "axi_clk" if axi_source == "axi_clk" else "axi_delay_2:X", ["axi_tap:A"]))

    # Hand the request over and the acknowledge back
    ack_data = "s_axi_awvalid" if variant == "one_way" else "access_ack"
    cells.append(register("request_reg", "axi_tree", "s_axi_awvalid", "access_request"))
    cells.append(register("seen_reg", "core_tree", "access_request", "core_seen"))
    cells.append(register("ack_reg", "core_tree", "core_seen", "access_ack"))
    cells.append(register("bvalid_reg", "axi_tree", ack_data, "s_axi_bvalid"))
    cells.append(register("stub_reg", "core_tree", "stub_valid", "to_sector"))
    cells.append(register("pair_reg", "core_tree", "from_sector[0]", "pair_valid"))
    for sector in range(4):
        cells.append(f"  spf_sector u_sector{sector} (.core_clk(sector_clk), .in_valid(to_sector), "
                     f".out_valid(from_sector[{sector}]));")
    nets.append(("axi_tree", "axi_tap:X", ["request_reg:CLK", "bvalid_reg:CLK"]))
    nets.append(("core_tree", "core_tap:X", ["seen_reg:CLK", "ack_reg:CLK", "stub_reg:CLK", "pair_reg:CLK"]))
    nets.append(("core_clk", "core_clk", ["core_tap:A", "sector_tap:A"]))
    nets.append(("sector_clk", "sector_tap:X", [f"u_sector{sector}:core_clk" for sector in range(4)]))

    wires = ["axi_tree", "core_tree", "sector_clk", "access_request", "core_seen", "access_ack", "to_sector"]
    wires += [f"axi_late_{index}" for index in range(1, 3) if variant == "apart"]
    netlist = "\n".join([
        "module spf_top (core_clk, axi_clk, s_axi_awvalid, s_axi_bvalid, stub_valid, pair_valid);",
        "  input core_clk;",
        "  input axi_clk;",
        "  input s_axi_awvalid;",
        "  output s_axi_bvalid;",
        "  input stub_valid;",
        "  output pair_valid;",
        f"  wire {', '.join(wires)};",
        "  wire [3:0] from_sector;",
        *cells,
        "endmodule",
        "",
    ])
    return netlist, nets


# Write both levels as sign-off lays out its outputs
folder = pathlib.Path(sys.argv[1])
variant = sys.argv[2] if len(sys.argv) > 2 else "balanced"
if variant not in VARIANTS:
    sys.exit(f"bridge_case: variant must be one of {', '.join(VARIANTS)}")
netlist, nets = top(variant)

# Break the netlist or the parasitics where the case asks
if variant == "garbled":
    netlist = netlist[:netlist.index("sg13g2_dfrbpq_1 seen_reg")]
top_spef = HEADER.format(design="spf_top", ports="core_clk I\naxi_clk I") + "\n"
for name, driver, loads in nets:
    if variant == "bare" and name == "axi_tree":
        name = "axi_clock_tree"
    top_spef += spef_net(name, driver, loads)
sector_spef = HEADER.format(design="spf_sector", ports="core_clk I\nin_valid I") + "\n"
sector_spef += spef_net("core_clk", "core_clk", ["in_reg:CLK", "out_reg:CLK"])
sector_spef += spef_net("in_valid", "in_valid", ["in_reg:D"])

for design, text, spef in (("spf_top", netlist, top_spef), ("spf_sector", SECTOR, sector_spef)):
    (folder / design / "layout").mkdir(parents=True, exist_ok=True)
    (folder / design / "parasitics").mkdir(parents=True, exist_ok=True)
    (folder / design / "layout" / "final.v").write_text(text)
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (folder / design / "parasitics" / f"{corner}.spef").write_text(spef)
print(f"bridge_case: wrote the {variant} case to {folder}")
