# Layout picture, scaled down for the documents
import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG"):
    raise RuntimeError(f"cannot write {target}")
print(f"picture: {source} {image.width()}x{image.height()} to {target} {small.width()}x{small.height()}")
