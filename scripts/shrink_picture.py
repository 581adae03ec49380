import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
