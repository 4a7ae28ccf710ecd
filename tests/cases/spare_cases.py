# ============================================================================
# spare_cases.py   Writes the spare check's DEF cases
# ============================================================================

import os
import re
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")
sizes = {}
for m in re.finditer(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(LEF).read(), re.S):
    sizes[m.group(1)] = (round(float(m.group(2)) * 1000), round(float(m.group(3)) * 1000))
# The mix of flow/common/spares.tcl
mix = []
text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/common/spares.tcl")).read()
block = re.search(r"set spare_mix \{(.*?)\}", text, re.S).group(1)
for line in block.strip().splitlines():
    kind, master, count = line.split()
    mix.append((kind, master, int(count)))
inputs = {"ao21":["A1","A2","B"],"ao22":["A1","A2","B1","B2"],"oa21":["A1","A2","B"],"nand2":["A","B"],
"nor2":["A","B"],"nand3":["A","B","C"],"nor3":["A","B","C"],"and2":["A","B"],"or2":["A","B"],"xor2":["A","B"],
"inv":["A"],"buf":["A"],"bufx4":["A"],"hold":["A"]}
ROW = 270
# One M5 strap pair, between the two groups and clear of both
STRAPS = (("VSS", 20736), ("VDD", 20976))

def build(variant):
    comps, nets = [], []
    spare_area = 0
    tie_pins = {}
    spare_flops = []
    clocked = {"clknet_0_core_clk": [], "rx_clk": []}
    enabled = []
    # Two groups, each in one row around its center
    for group, (center_x, row) in enumerate(((12000, 40), (30000, 40))):
        tag = "spare_g%02d" % group
        cells = [(f"{tag}_tie", "TIELOx1_ASAP7_75t_R", "tie")]
        for kind, master, count in mix:
            cells += [(f"{tag}_{kind}_{copy}", master, kind) for copy in range(count)]
        width = sum(sizes[m][0] for _, m, _ in cells)
        x = (center_x - width // 2) // 54 * 54
        tie_pins[tag] = [f"( {tag}_tie L )"]
        for name, master, kind in cells:
            if variant == "missing_kind" and name == "spare_g01_nor3_0":
                x += sizes[master][0]
                continue
            status = "FIXED" if kind == "tie" else "PLACED"
            place = x
            if variant == "under_strap" and name == "spare_g00_hold_1":
                place = (STRAPS[1][1] - sizes[master][0] // 2) // 54 * 54
            comps.append(f"    - {name} {master} + {status} ( {place} {row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;")
            spare_area += sizes[master][0] * sizes[master][1]
            x += sizes[master][0]
            if kind == "flop":
                tie_pins[tag].append(f"( {name} D )")
                clocked["clknet_0_core_clk" if name.endswith("_0") else "rx_clk"].append(f"( {name} CLK )")
                enabled.append(f"( {name} SE )")
                spare_flops.append(name)
            elif kind != "tie":
                for pin in inputs[kind]:
                    if variant == "untied" and name == "spare_g00_nand2_0" and pin == "B":
                        continue
                    tie_pins[tag].append(f"( {name} {pin} )")

    # Ordinary cells over x 2 to 40 um, y 1 to 20.5 um: all within 14 um of a group
    masters = ["ICGx8DC_ASAP7_75t_R", "ICGx4DC_ASAP7_75t_R", "ICGx2p67DC_ASAP7_75t_R", "ICGx5p33DC_ASAP7_75t_R"]
    cell_area = 0
    count = 0
    for row in range(4, 76, 2 if variant == "small_area" else 4):
        for column in range(15 if variant == "small_area" else 14):
            master = masters[count % len(masters)]
            name = f"u_core.slice\\[{count}\\]$_SDFF_PP0_" if count % 9 == 0 else f"_{count + 1000:05d}_"
            x = 2160 + column * 2700
            y = row * ROW
            if variant == "out_of_reach" and count == 200:
                x, y = 45036, 74 * ROW
            comps.append(f"    - {name} {master} + PLACED ( {x} {y} ) {'N' if row % 2 == 0 else 'FS'} ;")
            cell_area += sizes[master][0] * sizes[master][1]
            count += 1
    clock_buffer = ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R")
    scan_buffer = ("port_buffer1", "BUFx2_ASAP7_75t_R")
    comps.append(f"    - {clock_buffer[0]} {clock_buffer[1]} + PLACED ( 21060 {36 * ROW} ) N ;")
    comps.append(f"    - {scan_buffer[0]} {scan_buffer[1]} + PLACED ( 8640 {2 * ROW} ) N ;")
    cell_area += sum(sizes[m][0] * sizes[m][1] for m in (clock_buffer[1], scan_buffer[1]))

    # Scan chain: a design flop ahead of each group's spare flops and one
    # after the first group, buffers on two hops, the output port north of
    # the second group
    scan_flops = [("u_core.scan_q\\[0\\]$_DFF_P_", 7020, 38), ("u_core.scan_q\\[1\\]$_DFF_P_", 9720, 42),
                  ("u_core.scan_q\\[2\\]$_DFF_P_", 25056, 38)]
    if variant == "long_hop":
        scan_flops[2] = (scan_flops[2][0], 2160, 36)
        # A flop of the design beside the second group, which the chain passes by
        comps.append(f"    - u_core.near_q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30780 {36 * ROW} ) N ;")
        cell_area += sizes["SDFHx1_ASAP7_75t_R"][0] * sizes["SDFHx1_ASAP7_75t_R"][1]
    chain_buffers = [("load_slew1", "BUFx2_ASAP7_75t_R", 8640, 42), ("hold1", "HB1xp67_ASAP7_75t_R", 26460, 38),
                     ("load_slew2", "BUFx2_ASAP7_75t_R", 27000, 42)]
    for name, master, x, row in [(n, "SDFHx1_ASAP7_75t_R", x, r) for n, x, r in scan_flops] + chain_buffers:
        comps.append(f"    - {name} {master} + PLACED ( {x} {row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;")
        cell_area += sizes[master][0] * sizes[master][1]
    for name, _, _ in scan_flops:
        clocked["clknet_0_core_clk"].append(f"( {name} CLK )")
        enabled.append(f"( {name} SE )")
    flop, buffer = ("SI", "QN"), ("A", "Y")
    chain = [("PIN", None, "scan_in[0]"), (scan_flops[0][0], *flop), (spare_flops[0], *flop),
             (spare_flops[1], *flop), (chain_buffers[0][0], *buffer), (scan_flops[1][0], *flop),
             (scan_flops[2][0], *flop), (chain_buffers[1][0], *buffer), (spare_flops[2], *flop),
             (spare_flops[3], *flop), (chain_buffers[2][0], *buffer), ("PIN", "scan_out[0]", None)]

    # Macro, taps and fill, all beyond the reach and none of them counted
    comps.append("    - u_ram fakeram7_64x21\n      + FIXED ( 48060 4860 ) N ;")
    for row in range(2, 78, 6):
        comps.append(f"    - TAP_{row} TAPCELL_ASAP7_75t_R + FIXED ( 58320 {row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;")
    for row in range(0, 78, 8):
        comps.append(f"    - FILLER_{row}_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 57780 {row * ROW} ) N ;")
        comps.append(f"    - FILLER_{row}_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 56700 {row * ROW} ) N ;")

    # Nets
    def wrapped(head, pins, tail):
        lines = [f"    - {head}"]
        for index in range(0, len(pins), 6):
            lines.append("      " + " ".join(pins[index:index + 6]))
        lines[-1] += f" {tail}"
        return lines
    nets += wrapped("core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A )", [], "+ USE SIGNAL ;")
    escaped = [f"( u_core.slice\\[{n}\\]$_SDFF_PP0_ CLK )" for n in range(0, count, 9)
               if not (variant == "out_of_reach" and n == 200)]
    nets += wrapped("clknet_0_core_clk ( clkbuf_0_core_clk Y )", clocked["clknet_0_core_clk"] + escaped,
                    "+ USE CLOCK\n      + ROUTED M4 ( 21400 9860 ) ( 22600 * ) VIA45 ( * * )\n"
                    "      NEW M5 ( 22600 9860 ) ( * 11200 ) ;")
    nets += wrapped("rx_clk ( PIN rx_clk )", clocked["rx_clk"], "+ USE SIGNAL ;")
    nets.append("    - scan_en ( PIN scan_en ) ( port_buffer1 A ) + USE SIGNAL ;")
    nets += wrapped("net1 ( port_buffer1 Y )", enabled, "+ USE SIGNAL ;")
    for link, ((driver, _, driver_pin), (sink, sink_pin, _)) in enumerate(zip(chain, chain[1:])):
        name = "scan_in[0]" if driver == "PIN" else "scan_out[0]" if sink == "PIN" else f"scan_link{link}"
        nets.append(f"    - {name} ( {driver} {driver_pin} ) ( {sink} {sink_pin} ) + USE SIGNAL ;")
    for tag, pins in tie_pins.items():
        nets += wrapped(f"{tag}_tie_lo", pins, "+ USE SIGNAL ;")
    net_count = sum(1 for line in nets if line.startswith("    - "))

    pins = []
    for name, direction, use, x, y in (("core_clk", "INPUT", "SIGNAL", 42, 10800),
                                       ("rx_clk", "INPUT", "SIGNAL", 42, 11880),
                                       ("scan_en", "INPUT", "SIGNAL", 42, 540),
                                       ("scan_in[0]", "INPUT", "SIGNAL", 42, 1080),
                                       ("scan_out[0]", "OUTPUT", "SIGNAL",
                                        2160 if variant == "long_hop" else 27000, 21588)):
        pins += [f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}",
                 "      + PORT", "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + FIXED ( {x} {y} ) N ;"]

    # Power: the M5 strap pair, with a via and the M2 rails of the groups' rows
    special = []
    for net, x in STRAPS:
        use = "POWER" if net == "VDD" else "GROUND"
        special += [f"    - {net} ( * {net} ) + USE {use}",
                    f"      + ROUTED M5 120 + SHAPE STRIPE ( {x} 0 ) ( * 21600 )"]
        special += [f"      NEW M2 18 + SHAPE FOLLOWPIN ( 0 {y} ) ( 60480 {y} )"
                    for y in range(36 * ROW if net == "VSS" else 37 * ROW, 44 * ROW + 1, 2 * ROW)]
        special.append(f"      NEW M5 0 + SHAPE STRIPE ( {x} 10800 ) via5_6_120_288_1_2_58_322 ;")
    return comps, pins, special, nets, net_count, spare_area / 1e6, cell_area / 1e6

titles = {
    "good": "Two complete spare groups among ordinary cells",
    "missing_kind": "Second spare group without its NOR3",
    "untied": "One spare NAND2 input off its tie net",
    "out_of_reach": "One ordinary cell beyond the spare reach",
    "small_area": "Spares under 1.5% of the cell area",
    "under_strap": "One spare of the first group under the strap pair",
    "long_hop": "Spare flops that lengthen their chain by more than the reach",
}
for variant, title in titles.items():
    comps, pins, special, nets, net_count, spare, cells = build(variant)
    name = f"spares_{variant}.def"
    lines = ["# " + "=" * 76, f"# {name}   {title}", "# " + "=" * 76,
             "# Generated by tests/cases/spare_cases.py, do not edit",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60480 21600 ) ;",
             f"COMPONENTS {len(comps)} ;", *comps, "END COMPONENTS",
             f"PINS {len(pins) // 4} ;", *pins, "END PINS",
             f"SPECIALNETS {len(STRAPS)} ;", *special, "END SPECIALNETS",
             f"NETS {net_count} ;", *nets, "END NETS", "END DESIGN"]
    open(os.path.join(os.path.dirname(os.path.abspath(__file__)), name), "w").write("\n".join(lines) + "\n")
    total = spare + cells
    print(f"{name}: {len(lines)} lines, spares {spare:.2f} um2, cells {cells:.2f} um2, {100 * spare / total:.2f}%")
