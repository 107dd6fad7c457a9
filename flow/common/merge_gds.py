# GDS of a routed level: its DEF with the layouts of the cells merged in
#
# Run by klayout -zz with -rd for: def_file, lef_files, gds_files, tech_file,
# allow_empty (a regular expression) and gds_out.

import re
import sys

import pya

lef_files = lef_files.split()
gds_files = gds_files.split()

# The technology's DEF reader settings: its layer map, with pins on their
# own datatype and labels beside them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells come from their own layouts, not from their LEF outlines. A macro
# with no layout stays an empty cell, which the checks read as a black box.
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"merge_gds: {len(top)} top cells in {def_file}")
top = top[0]

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty)[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(gds_out, save)
print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells to {gds_out}")
