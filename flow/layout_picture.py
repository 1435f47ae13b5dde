# Lewis-PCR layout picture

import os
import struct
import zlib

import klayout.db as db

# Read the DEF with the kit's views
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "asap7_tech_1x_201209.lef"]
    + [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
    + [platform + name + ".lef" for name in ("fakeram_256x128", "fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32")]
)
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()
print("layout_picture: read", os.environ["PICTURE_DEF"])

# Draw each instance as a box at 4 pixels a micron
pixels_per_unit = 4 * layout.dbu
die = top.bbox()
width = int(die.width() * pixels_per_unit) + 1
height = int(die.height() * pixels_per_unit) + 1
pixels = bytearray(b"\xff" * (width * height * 3))
colours = {"macro": (40, 80, 190), "cell": (150, 150, 150), "scan": (210, 100, 0), "tap": (200, 200, 200)}


def fill(box, colour):
    left = int(box.left * pixels_per_unit)
    right = max(left + 1, int(box.right * pixels_per_unit))
    bottom = int(box.bottom * pixels_per_unit)
    top_row = max(bottom + 1, int(box.top * pixels_per_unit))
    row = bytes(colour) * (right - left)
    for y in range(max(0, bottom), min(height, top_row)):
        start = ((height - 1 - y) * width + left) * 3
        pixels[start:start + len(row)] = row


for instance in top.each_inst():
    name = instance.cell.name
    if name.lower().startswith("via") or name.startswith(("FILLER", "DECAP")):
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("SDFH", "DLL")):
        kind = "scan"
    else:
        kind = "cell"
    fill(instance.bbox(), colours[kind])

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(os.environ["PICTURE_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print("layout_picture: wrote %s, %d x %d pixels" % (os.environ["PICTURE_PNG"], width, height))
