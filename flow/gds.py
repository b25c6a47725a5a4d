# GDS from the routed DEF
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
settings = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), 'settings.tcl')).read()
macros = re.findall(r'^set (?:input|lane)_macro (\S+)', settings, re.M)

# Read the DEF with the platform's layer map and absolute LEF paths. The technology file
# names its LEF relative to the DEF's folder, which would drop the vias without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
lefdef = options.lefdef_config
# Take the SLVT cells' views too where the DEF places SLVT cells (the 1.55 GHz grade)
with open(def_file) as channel:
    flavours = ['L', 'SL'] if re.search(r'_ASAP7_75t_SL\b', channel.read()) else ['L']
lefdef.lef_files = [os.path.join(platform, 'lef', name) for name in
                    ['asap7_tech_1x_201209.lef'] + [f'asap7sc7p5t_28_{tag}_1x_220121a.lef' for tag in flavours] +
                    [f'{macro}.lef' for macro in macros]]
lefdef.read_lef_with_def = False

# Leave every cell of the DEF empty, to be filled from the kit's GDS below
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
print(f'gds: reading {def_file}')
layout.read(def_file, options)
top = layout.top_cell()

# Fill the cells from the kit's layouts, keeping them as instances
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for tag in flavours:
    kit_gds = os.path.join(platform, 'gds', f'asap7sc7p5t_28_{tag}_220121a.gds')
    print(f'gds: reading {kit_gds}')
    layout.read(kit_gds, cells)

# Every cell under the top must now have a layout, but the register files, which the kit
# has none of
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
allowed = [name for name in empty if name in macros]
missing = sorted(set(empty) - set(allowed))
print(f'gds: {len(top.called_cells())} cells under {top.name}, empty: {", ".join(sorted(allowed)) or "none"}')
if missing:
    print(f'gds: no layout for {len(missing)} cells, such as {missing[0]}')
    sys.exit(1)

# Write the top and the cells that it uses alone
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
writer = pya.SaveLayoutOptions()
writer.format = 'GDS2'
layout.write(gds_file, writer)
print(f'gds: wrote {gds_file}')
