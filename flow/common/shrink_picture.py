# Scales a picture to a width in pixels: klayout -zz -rd source=A.png -rd target=B.png -rd width=N -r this
import pya

image = pya.QImage(source)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(target)
