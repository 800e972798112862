# Top cell and pin labels of the hand-off GDS. Run by klayout -zz -r with gds, top, ports and report set by -rd.
import pya

layout = pya.Layout()
report = open(report, "w")


def verdict(check, passed, message):
    report.write("%s %s: %s\n" % ("PASS" if passed else "FAIL", check, message))


try:
    layout.read(gds)
except RuntimeError as error:
    verdict("gds_top", False, "cannot read %s: %s" % (gds, error))
    report.close()
    raise SystemExit(0)

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
verdict("gds_top", tops == [top], "top cells %s, expected %s" % (", ".join(tops) or "none", top))

# PIN LABELS
# A port counts as labelled where a text of its name lies in the top cell on any layer.
labels = {}
if layout.has_cell(top):
    cell = layout.cell(top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(pya.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add("%d/%d" % (info.layer, info.datatype))
names = [line.strip() for line in open(ports) if line.strip()]
missing = [name for name in names if name not in labels]
layers = sorted(set(layer for name in names if name in labels for layer in labels[name]))
if missing:
    verdict("gds_pins", False, "%d of %d ports have no label in %s: %s" % (len(missing), len(names), top, ", ".join(missing[:10])))
else:
    verdict("gds_pins", True, "all %d ports and supplies labelled in %s, on layers %s" % (len(names), top, ", ".join(layers)))
report.close()
