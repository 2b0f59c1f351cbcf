import sys

import pya

# KLayout passes -rd values as globals
if not all(name in globals() for name in ("source", "output", "width")):
    sys.exit("scale_image: give source, output and width")
image = pya.QImage(source)
if image.isNull():
    sys.exit(f"scale_image: {source} is no image")

# A palette of 256 colours keeps the picture small enough to commit.
small = image.scaled(int(width), 10 * int(width), pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(output):
    sys.exit(f"scale_image: could not write {output}")
print(f"scale_image: {output}, {small.width()} x {small.height()}")
