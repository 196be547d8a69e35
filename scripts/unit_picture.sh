#!/bin/sh
# usage: unit_picture.sh PLACED.def OUTPUT.png [WIDTH]
set -e
export PICTURE_DEF="$1" PICTURE_PNG="$2" PICTURE_WIDTH="${3:-1200}"
export QT_QPA_PLATFORM=offscreen
PICTURE_WORK=$(mktemp -d "${TMPDIR:-/tmp}/unit_picture.XXXXXX")
export PICTURE_WORK
trap 'rm -rf "$PICTURE_WORK"' EXIT

# Highlights need the GUI, which runs hidden here; -exit ends it and makes an error fail.
timeout 1200 openroad -gui -no_init -no_splash -exit "$(dirname "$0")/unit_picture.tcl"

# UNIT COLOURS OVER THE PLAIN IMAGE
python3 - <<'EOF'
import os
import re
import struct
import zlib

import numpy

work = os.environ["PICTURE_WORK"]


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        raise SystemExit(f"{path} is not an 8-bit PPM image")
    width, height = int(header.group(1)), int(header.group(2))
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, header.end())
    return pixels.reshape(height, width, 3)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


base = read_ppm(os.path.join(work, "base.ppm"))
picture = base.copy()
with open(os.path.join(work, "layers.txt")) as handle:
    layers = [line.split() for line in handle if line.strip()]
if not layers:
    raise SystemExit("no unit was highlighted")
for name, colour, shade in layers:
    image = read_ppm(os.path.join(work, name))
    if image.shape != base.shape:
        raise SystemExit(f"{name} is {image.shape}, the plain image {base.shape}")
    changed = numpy.any(image != base, axis=2)
    rgb = [int(colour[i:i + 2], 16) * float(shade) for i in (1, 3, 5)]
    picture[changed] = numpy.array(rgb, numpy.uint8)

height, width, _ = picture.shape
rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), picture.reshape(height, -1)], axis=1)
with open(os.environ["PICTURE_PNG"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    handle.write(chunk(b"IEND", b""))
EOF
test -s "$PICTURE_PNG"
