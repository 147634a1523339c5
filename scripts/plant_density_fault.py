# two bad copies of a finished GDS for the density window analysis: one without the AFE, one without Metal2
import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
cell = layout.cell(afe_cell)
if cell is None:
    sys.exit(f"plant_density_fault: {input} has no cell {afe_cell}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
for instance in [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]:
    instance.delete()
layout.write(f"{output}_no_afe.gds", options)

layout = pya.Layout()
layout.read(input)
for datatype in range(256):
    index = layout.find_layer(10, datatype)
    if index is not None:
        layout.delete_layer(index)
layout.write(f"{output}_no_metal2.gds", options)
