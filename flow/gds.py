# ============================================================================
# gds.py                 Streams the final DEF to GDS in KLayout
# ============================================================================
# klayout -b -r flow/gds.py [-rd out_dir=build/cell_searcher]

import os
import re
import sys

import pya

design = "cell_searcher"
out_dir = globals().get("out_dir") or os.environ.get("OUT_DIR", "build/cell_searcher")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
macro_dir = os.path.join(out_dir, "macros")

def_file = os.path.join(out_dir, "final.def")
gds_file = os.path.join(out_dir, "final.gds")
lyt_file = os.path.join(out_dir, "final.lyt")

with open(os.path.join(macro_dir, "macros.list")) as handle:
    macros = handle.read().split()

lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
] + [os.path.join(macro_dir, name + ".lef") for name in macros]
gds_files = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(macro_dir, name + ".gds") for name in macros
]

# ----------------------------------------------------------------------------
# Technology copy
# ----------------------------------------------------------------------------
# KLayout looks for the LEF files relative to the DEF's real folder, after
# symbolic links (build/ is one). A path that does not resolve there only
# gives a warning, and the vias of that LEF are lost, so every path is
# written from the real folder.
def_folder = os.path.dirname(os.path.realpath(def_file))
relative = [os.path.relpath(os.path.realpath(path), def_folder) for path in lef_files]

# The platform's map has no entry for fill shapes, which would otherwise land
# on layers of their own. Each metal's fill goes to its fill datatype.
fill_map = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
fill_entries = "".join(f";'{layer}.FILL : {target}'" for layer, target in fill_map.items())

with open(os.path.join(platform, "sky130hd.lyt")) as handle:
    tech_text = handle.read()
tech_text = re.sub(r"<lef-files>.*?</lef-files>",
                   "".join(f"<lef-files>{path}</lef-files>" for path in relative), tech_text)
tech_text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\(.*?)\)</layer-map>",
                           lambda match: match.group(1) + fill_entries + ")</layer-map>",
                           tech_text, count=1, flags=re.S)
if count != 1:
    sys.exit("gds: no LEF/DEF layer map in the platform's technology file")
tech_text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{platform}</base-path>", tech_text)
with open(lyt_file, "w") as handle:
    handle.write(tech_text)

# A failed run leaves no GDS behind.
if os.path.exists(gds_file):
    os.remove(gds_file)

for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------
tech = pya.Technology()
tech.load(lyt_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The DEF reader makes each cell from its LEF outline. They are emptied and
# filled again from the GDS files. Via cells stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
errors = []
for cell in result.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# Every via that the DEF routes through must come out as a via cell.
with open(def_file) as handle:
    def_text = handle.read()
via_names = set()
for section in re.findall(r"^VIAS\s.*?^END VIAS", def_text, re.M | re.S):
    via_names.update(re.findall(r"^\s*-\s+(\S+)", section, re.M))
for path in lef_files:
    with open(path) as handle:
        via_names.update(re.findall(r"^\s*VIA\s+(\S+)", handle.read(), re.M))

routing = "".join(re.findall(r"^(?:SPECIAL)?NETS\s.*?^END (?:SPECIAL)?NETS", def_text, re.M | re.S))
used = {}
for token in re.findall(r"\)\s+(\S+)", routing):
    if token in via_names:
        used[token] = used.get(token, 0) + 1

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.size()

for name, count in sorted(used.items()):
    if placed.get(name, 0) < count:
        errors.append(f"via {name}: {count} in the DEF, {placed.get(name, 0)} in the GDS")

if re.search(r"^FILLS\s", def_text, re.M):
    print("gds: the DEF holds fill shapes, streamed to the fill datatypes")

print(f"gds: {sum(used.values())} vias of {len(used)} kinds in the DEF, "
      f"{sum(placed.get(name, 0) for name in used)} streamed")
if errors:
    for line in errors[:20]:
        print(f"gds: {line}")
    sys.exit(f"gds: {len(errors)} errors, {gds_file} not written")

result.write(gds_file)
print(f"gds: {gds_file} written")
