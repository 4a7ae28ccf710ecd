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

def build(variant):
    comps, nets = [], []
    spare_area = 0
    tie_pins = {}
    chain = [("PIN", "scan_in[0]")]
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
            comps.append(f"    - {name} {master} + {status} ( {x} {row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;")
            spare_area += sizes[master][0] * sizes[master][1]
            x += sizes[master][0]
            if kind == "flop":
                tie_pins[tag].append(f"( {name} D )")
                clocked["clknet_0_core_clk" if name.endswith("_0") else "rx_clk"].append(f"( {name} CLK )")
                enabled.append(f"( {name} SE )")
                chain.append((name, "SI"))
                chain.append((name, "QN"))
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
    link = 0
    chain.append(("PIN", "scan_out[0]"))
    for (driver, driver_pin), (sink, sink_pin) in zip(chain[0::2], chain[1::2]):
        name = "scan_in[0]" if driver == "PIN" else "scan_out[0]" if sink == "PIN" else f"scan_link{link}"
        link += 1
        nets.append(f"    - {name} ( {driver} {driver_pin} ) ( {sink} {sink_pin} ) + USE SIGNAL ;")
    for tag, pins in tie_pins.items():
        nets += wrapped(f"{tag}_tie_lo", pins, "+ USE SIGNAL ;")
    net_count = sum(1 for line in nets if line.startswith("    - "))

    pins = []
    for name, direction, use, y in (("core_clk", "INPUT", "SIGNAL", 10800), ("rx_clk", "INPUT", "SIGNAL", 11880),
                                    ("scan_en", "INPUT", "SIGNAL", 540), ("scan_in[0]", "INPUT", "SIGNAL", 1080),
                                    ("scan_out[0]", "OUTPUT", "SIGNAL", 1620)):
        pins += [f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}",
                 "      + PORT", "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + FIXED ( 42 {y} ) N ;"]
    return comps, pins, nets, net_count, spare_area / 1e6, cell_area / 1e6

titles = {
    "good": "Two complete spare groups among ordinary cells",
    "missing_kind": "Second spare group without its NOR3",
    "untied": "One spare NAND2 input off its tie net",
    "out_of_reach": "One ordinary cell beyond the spare reach",
    "small_area": "Spares under 1.5% of the cell area",
}
for variant, title in titles.items():
    comps, pins, nets, net_count, spare, cells = build(variant)
    name = f"spares_{variant}.def"
    lines = ["# " + "=" * 76, f"# {name}   {title}", "# " + "=" * 76,
             "# Generated by tests/cases/spare_cases.py, do not edit",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60480 21600 ) ;",
             f"COMPONENTS {len(comps)} ;", *comps, "END COMPONENTS",
             f"PINS {len(pins) // 4} ;", *pins, "END PINS",
             f"NETS {net_count} ;", *nets, "END NETS", "END DESIGN"]
    open(os.path.join(os.path.dirname(os.path.abspath(__file__)), name), "w").write("\n".join(lines) + "\n")
    total = spare + cells
    print(f"{name}: {len(lines)} lines, spares {spare:.2f} um2, cells {cells:.2f} um2, {100 * spare / total:.2f}%")
