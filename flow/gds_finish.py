import pya

layout = pya.Layout()
# gds comes from klayout's -rd gds=FILE
layout.read(gds)
top = layout.top_cell()

# the merge puts the metal fill in a cell of its own, so move it into the top cell
fill = layout.cell(top.name + "_DEF_FILL")
moved = 0
if fill is not None:
    for inst in list(top.each_inst()):
        if inst.cell_index == fill.cell_index():
            for layer in layout.layer_indexes():
                for shape in fill.shapes(layer).each():
                    top.shapes(layer).insert(shape.polygon.transformed(inst.cplx_trans))
                    moved += 1
            inst.delete()
    fill.delete()

# the ports are streamed on the pin datatype (16) alone. Copy them to the drawing datatype (20)
# so that the metal is whole for the checks and for wires of the level above.
copied = 0
for layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(gds)
print(f"gds_finish: {moved} fill shapes moved into {top.name}, {copied} pin shapes copied to datatype 20")
