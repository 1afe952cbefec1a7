import os
import sys

import pya

# cells of every threshold voltage may stand in the layout
cell_tags = ["L", "R", "SL"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# the layer map comes from the platform's .lyt, whose LEF paths count from the DEF's folder, so they are set here
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in cell_tags]
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in cell_tags]

# a level with macros names their LEFs and drawn layouts. the kit ships no layout for its fake SRAMs,
# so those cells may stay empty in the stream when they are named in allow_empty.
macro_lef_list = globals().get("macro_lefs", "").split()
macro_gds_list = globals().get("macro_gds", "").split()
empty_allowed = globals().get("allow_empty", "").split()
if macro_lef_list:
    lefdef.lef_files = lefdef.lef_files + macro_lef_list
if macro_gds_list:
    lefdef.macro_layout_files = lefdef.macro_layout_files + macro_gds_list

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# every placed cell must have taken its drawn layout from the kit
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
left_empty = [name for name in empty if name in empty_allowed]
empty = [name for name in empty if name not in empty_allowed]
if left_empty:
    print(f"stream: left without layout, as the kit ships none: {' '.join(left_empty)}")
if empty:
    print(f"stream: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
    sys.exit(1)

# no timestamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"stream: {top.name}, {top.child_instances()} instances, {layout.cells()} cells, written to {out_gds}")
