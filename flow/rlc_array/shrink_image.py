#!/usr/bin/env python3
import sys
from PIL import Image

# Cells show only when drawn at under a quarter micron a pixel, so the picture is drawn large and reduced here.
source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = Image.open(source).convert("RGB")
image = image.resize((width, round(image.height * width / image.width)), Image.LANCZOS)
image.quantize(colors=128).save(target, optimize=True)
