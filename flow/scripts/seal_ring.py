# Seal ring from the kit's PCell

import pya

DIE_AREA = (189, 4)
SEAL_BOUNDARY = (39, 4)

layout = pya.Layout()
layout.read(input)
chip = layout.cell(top)
if chip is None:
    raise RuntimeError(f"seal_ring: {input} has no cell {top}")

die = pya.Region(chip.shapes(layout.layer(*DIE_AREA))).bbox()
if die.empty():
    raise RuntimeError("seal_ring: the top cell has no die area")
if not chip.bbox().inside(die):
    raise RuntimeError(f"seal_ring: shapes reach past the die {die.to_dtype(layout.dbu)}")

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("seal_ring: KLayout has no SG13_dev library; run it with -n sg13g2 and the kit's KLAYOUT_PATH")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}

# The PCell's w and l leave out its edgeBox on each side, so the ring's boundary is the die.
edge = float(defaults["edgeBox"].rstrip("u"))
width = die.width() * layout.dbu - 2 * edge
height = die.height() * layout.dbu - 2 * edge
ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width:.3f}u", "l": f"{height:.3f}u"})
instance = chip.insert(pya.CellInstArray(ring, pya.Trans(die.p1)))
instance.flatten()
layout.cleanup()

placed = pya.Region(chip.shapes(layout.layer(*SEAL_BOUNDARY))).bbox()
if placed != die:
    raise RuntimeError(f"seal_ring: the ring's boundary {placed} is not the die {die}")
print(f"seal_ring: {width:.3f} x {height:.3f} um ring inside the die {die.to_dtype(layout.dbu)}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(output, options)
