# Pictures of a routed level from its DEF, one PNG for each window
# Run as klayout -zz -rd def_file=... -rd lefs="..." -rd windows="SET WHAT WIDTH FILE; ..."
# WHAT is the die or an instance, which is shown with a margin and the die's full height
import re

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 6
config.instance_property_name = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()


def outline(box, width):
    corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    return pya.DPath(corners, width)


# Macro sizes and classes from the LEF, since the DEF reader leaves the
# cells empty
sizes = {}
blocks = set()
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))


# Windows
names = {str(instance.property(1)): instance for instance in top.each_inst()}
outline_layer = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"][0]
die = top.dbbox_per_layer(outline_layer)
views = []
for window in windows.split(";"):
    words = window.split()
    if not words:
        continue
    name, what, width, out = words
    if what == "die":
        box = die
    else:
        instance = names[what]
        found = sizes[instance.cell.name].transformed(instance.dcplx_trans)
        margin = 0.05 * found.width()
        box = pya.DBox(found.left - margin, die.bottom, found.right + margin, die.top)
    views.append((name, box, int(width), out))


# Kinds of cell by master and instance name, after the cell classes report
def kind(name, master):
    name = name.split("/")[-1]
    if master not in sizes or re.match(r"(FILL|DECAP|TAPCELL|TIE)", master):
        return None
    if master in blocks:
        return "stops"
    if re.match(r"hold\d+$", name):
        return "hold"
    if re.match(r"(input|output)\d+$", name) or re.match(r"scan_chain\d+_(in|out)_buffer$", name):
        return "ports"
    if re.match(r"(clkbuf|clkload|delaybuf|clock_)", name) or master.startswith("ICG"):
        return "clock"
    if re.match(r"(SDF|DFF|DLL|DHL)", master):
        return "flops"
    return "logic"


colours = {
    "stops": 0xe8e8e8,
    "logic": 0xa8a8a8,
    "flops": 0xe08000,
    "hold": 0xc02060,
    "ports": 0x2070d0,
    "clock": 0x109040,
}
targets = {name: layout.layer(pya.LayerInfo(1000 + index, 0, name)) for index, name in enumerate(colours)}
outlines = layout.layer(pya.LayerInfo(1100, 0, "stop_outlines"))
for instance in top.each_inst():
    master = instance.cell.name
    found = kind(str(instance.property(1)), master)
    if found is None:
        continue
    box = sizes[master].transformed(instance.dcplx_trans)
    top.shapes(targets[found]).insert(box)
    if found == "stops":
        top.shapes(outlines).insert(outline(box, 0.6))

# The close views' windows, marked on the whole row
frames = layout.layer(pya.LayerInfo(1101, 0, "frames"))
for name, box, _, _ in views:
    if name == "close":
        top.shapes(frames).insert(outline(box, 1.6))
view.add_missing_layers()

view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Layer sets. The whole row shows the cells and the M9 straps under the
# bumps, and the close view adds routing, with the M8 straps dotted and the
# M9 ones hollow so that they hide nothing. Later entries are drawn on top.
cells = [
    ("logic", colours["logic"], 0),
    ("flops", colours["flops"], 0),
    ("ports", colours["ports"], 0),
    ("hold", colours["hold"], 0),
    ("clock", colours["clock"], 0),
]
sets = {
    "row": [
        ("stops", colours["stops"], 0),
        ("M9.SPECIAL", 0xb8a0d8, 0),
        ("stop_outlines", 0x505050, 0),
    ] + cells + [
        ("frames", 0xc00000, 0),
    ],
    "close": [
        ("stops", colours["stops"], 0),
        ("M4", 0xd0dcf0, 0),
        ("M5", 0xd0ecd8, 0),
        ("M6", 0xf0dcc8, 0),
        ("M7.SPECIAL", 0xc0d8ee, 0),
        ("M7", 0x1040a0, 0),
        ("M8.SPECIAL", 0xd8c8a0, 3),
        ("M9.SPECIAL", 0x8060b0, 1),
        ("stop_outlines", 0x505050, 0),
    ] + cells,
    "stop": cells + [
        ("M5.SPECIAL", 0x3060c0, 0),
        ("M6.SPECIAL", 0x8090b0, 0),
        ("M3.PIN", 0xc00000, 0),
        ("M4.PIN", 0xc00000, 0),
    ],
}


def show(entries):
    shown = {name: (colour, pattern) for name, colour, pattern in entries}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source.split()[0].split("@")[0]
        properties.visible = name in shown
        if name in shown:
            colour, pattern = shown[name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    # KLayout draws the last layer of its list on top, so each shown layer
    # goes to the front of the list, the topmost one first
    for name, _, _ in reversed(entries):
        layer = view.begin_layers()
        while not layer.at_end():
            if layer.current().source.split()[0].split("@")[0] == name:
                properties = layer.current().dup()
                view.delete_layer(layer)
                view.insert_layer(view.begin_layers(), properties)
                break
            layer.next()


for name, box, width, out in views:
    show(sets[name])
    view.update_content()
    view.zoom_box(box)
    view.save_image(out, width, round(width * box.height() / box.width()))
