import pya

lefs = lefs.split()
cell_gds = gds.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# standard cells come from their own GDS, not from the LEF abstracts
cells = pya.Layout()
for path in cell_gds:
    cells.read(path)
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(layout_def, options)
block = layout.cell(top)
if block is None:
    raise SystemExit(f"gds merge: no cell {top} in {layout_def}")

# The top's router reaches a pin on the drawing datatype, so the block's pin shapes are copied there.
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    block.shapes(drawing).insert(block.shapes(pin))

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top and not cell.name.startswith("VIA")]
if missing:
    print(f"gds merge: {len(missing)} empty cells, such as {missing[:5]}")
layout.write(out)
print(f"gds merge: wrote {out} with {layout.cells()} cells")
