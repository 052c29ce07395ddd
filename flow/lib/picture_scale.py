import pya

# INPUTS
# raw, labels, kind (layout or clock), png and width come from klayout's -rd options. The script runs under klayout -z
# with QT_QPA_PLATFORM=offscreen, because text needs the GUI application that -z starts and -zz crashes on it.
area = None
source = None
blocks = []
legend = []
with open(labels) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "area":
            area = [float(value) for value in fields[1:5]]
        elif fields[0] == "source":
            source = fields[1]
        elif fields[0] == "block":
            blocks.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "legend" and fields[1] == kind:
            legend.append((fields[2], " ".join(fields[3:])))
if area is None or source is None or not legend:
    raise RuntimeError(f"{labels}: no area, source or {kind} legend")
image = pya.QImage(raw)
if image.isNull():
    raise RuntimeError(f"{raw}: not read")

# ORIENTATION
# A tall die is turned a quarter counter-clockwise, so the north edge is on the left and the west edge at the bottom.
x0, y0, x1, y1 = area
turned = image.height() > image.width()
if turned:
    image = image.transformed(pya.QTransform().rotate(-90))

# SCALING
image = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
microns = (y1 - y0 if turned else x1 - x0) / image.width()


def pixel(x, y):
    if turned:
        return (y1 - y) / microns, (x1 - x) / microns
    return (x - x0) / microns, (y1 - y) / microns


# LEGEND STRIP
strip = 22
canvas = pya.QImage(image.width(), image.height() + strip, pya.QImage.Format_RGB32)
canvas.fill(pya.QColor("#000000"))
painter = pya.QPainter(canvas)
painter.drawImage(0, 0, image)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(12)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
baseline = image.height() + 16

# Scale bar, a round length up to a tenth of the width
length = 1.0
for step in (1, 2, 5, 10, 20, 50, 100, 200, 500):
    if step / microns <= image.width() / 10:
        length = step
bar = round(length / microns)
painter.fillRect(8, baseline - 5, bar, 3, pya.QColor("#ffffff"))
painter.setPen(pya.QColor("#ffffff"))
painter.drawText(14 + bar, baseline, f"{length:g} um")
left = 14 + bar + metrics.horizontalAdvance(f"{length:g} um") + 20

for colour, text in legend:
    painter.fillRect(left, baseline - 10, 10, 10, pya.QColor("#" + colour))
    painter.setPen(pya.QColor("#" + colour))
    painter.drawText(left + 14, baseline, text)
    left += 14 + metrics.horizontalAdvance(text) + 16
if turned:
    painter.setPen(pya.QColor("#ffffff"))
    painter.drawText(left + 8, baseline, "north to the left, west at the bottom")

# BLOCK NAMES
# Names go on a dark box, so they read over dense routing.
font.setPixelSize(13)
font.setBold(True)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
for name, x, y in blocks:
    column, row = pixel(x, y)
    text_width = metrics.horizontalAdvance(name)
    painter.fillRect(round(column - text_width / 2 - 3), round(row - 9), text_width + 6, 18, pya.QColor("#000000"))
    painter.setPen(pya.QColor("#ffffff"))
    painter.drawText(round(column - text_width / 2), round(row + 5), name)
painter.end()

# PALETTE
# An indexed palette makes the file about ten times smaller than the smoothed RGB picture.
canvas = canvas.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
canvas.setText("Software", "make pictures: flow/lib/pictures.tcl and flow/lib/picture_scale.py")
canvas.setText("Source", source)
if not canvas.save(png, "PNG"):
    raise RuntimeError(f"{png}: not written")
print(f"{png}: {canvas.width()} x {canvas.height()}, {microns:.3f} um per pixel")
