# Stacks the routed pictures of both outlines, drawn at one scale, into one
# image, the first above the second with a white gap between them. Run by
# klayout -zz with -rd first, second and out.
import pya

images = [pya.QImage(path) for path in (first, second)]
for path, image in zip((first, second), images):
    if image.isNull():
        raise RuntimeError(f"can't read {path}")
gap = 40
width = max(image.width() for image in images)
height = images[0].height() + gap + images[1].height()
result = pya.QImage(width, height, pya.QImage.Format_RGB32)
result.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(result)
painter.drawImage(0, 0, images[0])
painter.drawImage(0, images[0].height() + gap, images[1])
painter.end()
if not result.save(out):
    raise RuntimeError(f"can't write {out}")
