"""layout_overview.py : picture of a layout's floorplan, density and pins

Reads a DEF and the LEFs of LEF_LIST (one path a line) and draws,
without wires: the die, the SRAM outlines with short names, the placement
density of the standard cells in 10 um bins, and the ports by interface. The
picture is drawn and saved with the KLayout module.

usage: python3 layout_overview.py DEF LEF_LIST PICTURE [WIDTH]
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

BIN_UM = 10.0
# Density bands of the legend: upper bound in percent, fill colour
BANDS = [(30, 0x1F3B73), (45, 0x2E6DB4), (55, 0x3FA34D), (62, 0xC9C33A),
         (70, 0xE08A2B), (1000, 0xC0392B)]
# Interfaces by port prefix, with their colours; the first match counts
GROUPS = [("s_axi_", "s_axi", 0x00E5FF), ("m_axi_", "m_axi", 0xFF4FD8),
          ("tlb_req_", "tlb_req", 0xFFFFFF), ("tlb_rsp_", "tlb_rsp", 0xB0B0B0),
          ("page_req_", "page_req", 0xFFE14D), ("page_rsp_", "page_rsp", 0xFFA64D),
          ("csr_", "csr", 0x7CFF4F), ("scan_", "scan", 0xA98BFF),
          ("", "clocks, resets", 0xFF3030)]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")


def fail(message):
    print(f"layout overview: FAIL, {message}")
    sys.exit(1)


def read_lef_sizes(lef_list):
    sizes = {}
    for path in open(lef_list).read().split():
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    components = []
    for match in re.finditer(
            r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
            section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        placed = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
        if placed:
            pins.append((name, float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, components, pins


def short_name(name):
    name = name.replace("\\", "")
    match = re.search(r"g_bank\[(\d+)\]\.u_(data_high|data_low|strobe)", name)
    if match:
        kind = {"data_high": "data hi", "data_low": "data lo", "strobe": "strobe"}[match.group(2)]
        return f"{kind} {match.group(1)}"
    match = re.search(r"g_tag_bank\[(\d+)\]\.u_tag_(high|low)", name)
    if match:
        return f"tag {match.group(1)} {'hi' if match.group(2) == 'high' else 'lo'}"
    match = re.search(r"g_link_bank\[(\d+)\]", name)
    if match:
        return f"link {match.group(1)}"
    if "u_group_table" in name:
        return "group table"
    return name


def main():
    if len(sys.argv) < 4:
        fail("usage: layout_overview.py DEF LEF_LIST PICTURE [WIDTH]")
    def_path, lef_list, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1100
    sizes = read_lef_sizes(lef_list)
    die, components, pins = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    um = lambda v: int(round(v / layout.dbu))

    def box(x0, y0, x1, y1):
        return kdb.Box(um(x0), um(y0), um(x1), um(y1))

    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # SRAMs and the standard cells' area in bins
    macros = []
    nx = int((die[2] - die[0]) / BIN_UM + 0.999)
    ny = int((die[3] - die[1]) / BIN_UM + 0.999)
    cell_area = [[0.0] * ny for _ in range(nx)]
    blocked = [[0.0] * ny for _ in range(nx)]
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            macros.append((name, x, y, x + w, y + h))
            continue
        if PHYSICAL.match(master):
            continue
        i = min(nx - 1, int((x + w / 2 - die[0]) / BIN_UM))
        j = min(ny - 1, int((y + h / 2 - die[1]) / BIN_UM))
        cell_area[i][j] += w * h
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    if not macros:
        fail(f"no SRAM in {def_path}")
    for _, x0, y0, x1, y1 in macros:
        for i in range(nx):
            for j in range(ny):
                bx0, by0 = die[0] + i * BIN_UM, die[1] + j * BIN_UM
                ox = min(x1, bx0 + BIN_UM) - max(x0, bx0)
                oy = min(y1, by0 + BIN_UM) - max(y0, by0)
                if ox > 0 and oy > 0:
                    blocked[i][j] += ox * oy

    for i in range(nx):
        for j in range(ny):
            bx0, by0 = die[0] + i * BIN_UM, die[1] + j * BIN_UM
            bx1, by1 = min(bx0 + BIN_UM, die[2]), min(by0 + BIN_UM, die[3])
            free = (bx1 - bx0) * (by1 - by0) - blocked[i][j]
            if free < 0.2 * BIN_UM * BIN_UM:
                continue
            density = 100.0 * cell_area[i][j] / free
            band = next(k for k, (limit, _) in enumerate(BANDS) if density < limit)
            top.shapes(layer(("band", band))).insert(box(bx0, by0, bx1, by1))

    for name, x0, y0, x1, y1 in macros:
        top.shapes(layer("sram")).insert(box(x0, y0, x1, y1))
        label = kdb.Text(short_name(name), kdb.Trans(kdb.Trans.R90, um((x0 + x1) / 2), um((y0 + y1) / 2)))
        label.size = um(4.5)
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(layer("sram_name")).insert(label)

    # Ports as marks on the die edge, by interface
    mark = 1.2
    group_points = {}
    for name, x, y in pins:
        key = next(k for k, (prefix, _, _) in enumerate(GROUPS) if name.startswith(prefix))
        top.shapes(layer(("pins", key))).insert(box(x - mark, y - mark, x + mark, y + mark))
        edge = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        group_points.setdefault(key, {}).setdefault(edge, 0)
        group_points[key][edge] += 1
    top.shapes(layer("die")).insert(box(*die))

    # Legend below the die
    legend_y = die[1] - 14
    previous = 0
    for k, (limit, _) in enumerate(BANDS):
        x = die[0] + k * 46
        top.shapes(layer(("band", k))).insert(box(x, legend_y, x + 6, legend_y + 6))
        words = f"{previous}-{limit}%" if limit < 1000 else f"{previous}% and more"
        top.shapes(layer("legend")).insert(kdb.Text(words, kdb.Trans(um(x + 8), um(legend_y + 1)), um(4), -1))
        previous = limit
    top.shapes(layer("legend")).insert(kdb.Text(
        "placement density of the standard cells in 10 um bins", kdb.Trans(um(die[0]), um(legend_y - 7)), um(4), -1))
    for k, key in enumerate(sorted(group_points)):
        x = die[0] + (k % 3) * 100
        y = legend_y - 16 - (k // 3) * 8
        top.shapes(layer(("pins", key))).insert(box(x, y, x + 4, y + 4))
        edges = ", ".join(f"{n} {edge}" for edge, n in sorted(group_points[key].items()))
        top.shapes(layer(("pin_name", key))).insert(
            kdb.Text(f"{GROUPS[key][1]}: {edges}", kdb.Trans(um(x + 6), um(y)), um(4), -1))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "3.0")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(key, fill, frame, dither=0, text=False, width=1):
        props = klay.LayerPropertiesNode()
        props.source_layer_index = layers[key]
        props.source_cellview = index
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for (key, value) in list(layers.items()):
        if isinstance(key, tuple) and key[0] == "band":
            style(key, BANDS[key[1]][1], BANDS[key[1]][1])
    style("sram", 0x3A3A3A, 0xFFFFFF, dither=0, width=2)
    for (key, value) in list(layers.items()):
        if isinstance(key, tuple) and key[0] == "pins":
            style(key, GROUPS[key[1]][2], GROUPS[key[1]][2])
        if isinstance(key, tuple) and key[0] == "pin_name":
            style(key, GROUPS[key[1]][2], GROUPS[key[1]][2])
    style("sram_name", 0xFFFFFF, 0xFFFFFF)
    style("die", 0x000000, 0xFFFFFF, dither=1, width=2)
    style("legend", 0xFFFFFF, 0xFFFFFF)

    rows = (len(group_points) + 2) // 3
    bottom = legend_y - 16 - (rows - 1) * 8 - 4
    view.zoom_box(kdb.DBox(die[0] - 6, bottom, die[2] + 6, die[3] + 6))
    height = int(width * (die[3] + 6 - bottom) / (die[2] - die[0] + 12))
    view.save_image(picture, width, height)
    print(f"layout overview: {len(macros)} SRAMs, {len(pins)} ports, {nx} x {ny} bins, picture {picture}")


if __name__ == "__main__":
    main()
