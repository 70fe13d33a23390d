# ------------------------------------------------------------------
# layout_picture.py
# Placement picture as a PNG, from layout_dump.tcl boxes
# ------------------------------------------------------------------

import struct
import sys
import zlib

PIXEL_UM = 0.5
COLOURS = {"cell": (70, 130, 200), "region": (230, 150, 40), "macro": (120, 120, 120)}


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, units=1000):
    boxes = []
    die = None
    with open(boxes_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit("layout_picture: unreadable line: " + line.strip())
            values = [int(value) / units for value in fields[1:]]
            if fields[0] == "die":
                die = values
            elif fields[0] in COLOURS:
                boxes.append((fields[0], values))
            else:
                raise SystemExit("layout_picture: unknown kind " + fields[0])
    if die is None or not boxes:
        raise SystemExit("layout_picture: no die or no instances")

    width = int((die[2] - die[0]) / PIXEL_UM) + 1
    height = int((die[3] - die[1]) / PIXEL_UM) + 1
    cover = [[[0.0, 0.0, 0.0, 0.0] for _ in range(width)] for _ in range(height)]

    # Area-weighted colour per pixel
    for kind, (x0, y0, x1, y1) in boxes:
        colour = COLOURS[kind]
        area = max((x1 - x0) * (y1 - y0), 1e-6)
        px0 = int((x0 - die[0]) / PIXEL_UM)
        py0 = int((y0 - die[1]) / PIXEL_UM)
        px1 = int((x1 - die[0]) / PIXEL_UM)
        py1 = int((y1 - die[1]) / PIXEL_UM)
        share = 1.0 if kind == "macro" else area / (PIXEL_UM * PIXEL_UM)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            row = cover[height - 1 - py]
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                pixel = row[px]
                weight = share / ((px1 - px0 + 1) * (py1 - py0 + 1)) if kind != "macro" else 1.0
                pixel[0] += colour[0] * weight
                pixel[1] += colour[1] * weight
                pixel[2] += colour[2] * weight
                pixel[3] += weight

    rows = []
    for row in cover:
        line = []
        for red, green, blue, weight in row:
            if weight <= 0:
                line += [255, 255, 255]
                continue
            fill = min(weight, 1.0)
            line += [int(255 - fill * (255 - red / weight)),
                     int(255 - fill * (255 - green / weight)),
                     int(255 - fill * (255 - blue / weight))]
        rows.append(line)
    write_png(png_path, width, height, rows)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: layout_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
