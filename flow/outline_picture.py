# Stacks the routed pictures of both outlines, drawn at one scale, into one
# image with a label under each. Run by klayout -zz with -rd first, second,
# first_label, second_label and out.
import pya

images = [pya.QImage(path) for path in (first, second)]
for path, image in zip((first, second), images):
    if image.isNull():
        raise RuntimeError(f"can't read {path}")
label_height = 48
width = max(image.width() for image in images)
height = sum(image.height() + label_height for image in images)
result = pya.QImage(width, height, pya.QImage.Format_RGB32)
result.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(result)
font = painter.font
font.setPixelSize(28)
painter.setFont(font)
top = 0
for image, label in zip(images, (first_label, second_label)):
    painter.drawImage(0, top, image)
    top += image.height()
    painter.drawText(pya.QRect(8, top, width - 16, label_height), pya.Qt.AlignLeft | pya.Qt.AlignVCenter, label)
    top += label_height
painter.end()
if not result.save(out):
    raise RuntimeError(f"can't write {out}")
