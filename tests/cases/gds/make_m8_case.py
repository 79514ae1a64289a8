#!/usr/bin/env python3
import struct
import sys
from pathlib import Path

# GDSII RECORDS
HEADER = 0x0002
BGNLIB = 0x0102
LIBNAME = 0x0206
UNITS = 0x0305
ENDLIB = 0x0400
BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
BOUNDARY = 0x0800
SREF = 0x0A00
AREF = 0x0B00
LAYER = 0x0D02
DATATYPE = 0x0E02
XY = 0x1003
ENDEL = 0x1100
SNAME = 0x1206
COLROW = 0x1302

M1 = 19
M7 = 70
M8 = 80


def record(kind, payload=b""):
    return struct.pack(">HH", len(payload) + 4, kind) + payload


def integers16(*values):
    return b"".join(struct.pack(">h", value) for value in values)


def integers32(*values):
    return b"".join(struct.pack(">i", value) for value in values)


def text(value):
    data = value.encode("ascii")
    if len(data) % 2:
        data += b"\0"
    return data


def real8(value):
    # GDSII excess-64 base-16 floating point.
    if value == 0:
        return bytes(8)
    exponent = 64
    mantissa = value
    while mantissa >= 1:
        mantissa /= 16
        exponent += 1
    while mantissa < 1 / 16:
        mantissa *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(round(mantissa * (1 << 56))))


def box(layer, x0, y0, x1, y1):
    points = integers32(x0, y0, x1, y0, x1, y1, x0, y1, x0, y0)
    return (record(BOUNDARY) + record(LAYER, integers16(layer)) + record(DATATYPE, integers16(0))
            + record(XY, points) + record(ENDEL))


# Modification and access times are left zero.
STAMP = integers16(0, 0, 0, 0, 0, 0) * 2


def structure(name, elements):
    return record(BGNSTR, STAMP) + record(STRNAME, text(name)) + b"".join(elements) + record(ENDSTR)


def library(structures):
    # 1 nm database unit, 1e-3 user units per database unit.
    units = real8(1e-3) + real8(1e-9)
    return (record(HEADER, integers16(600)) + record(BGNLIB, STAMP) + record(LIBNAME, text("CASES"))
            + record(UNITS, units) + b"".join(structures) + record(ENDLIB))


def write(path, with_m8):
    # CELLS
    # The leaf is placed as a 2 x 3 array, so a flat count of its M1 box is 6.
    leaf = structure("leaf", [box(M1, 0, 0, 100, 50)])
    upper_shapes = [box(M7, 0, 0, 400, 400)]
    if with_m8:
        upper_shapes.append(box(M8, 0, 0, 400, 400))
    stack = structure("stack", upper_shapes)
    array = (record(AREF) + record(SNAME, text("leaf")) + record(COLROW, integers16(2, 3))
             + record(XY, integers32(0, 0, 400, 0, 0, 600)) + record(ENDEL))
    single = record(SREF) + record(SNAME, text("stack")) + record(XY, integers32(1000, 1000)) + record(ENDEL)
    top = structure("top", [array, single, box(M1, 0, 0, 2000, 20)])
    data = library([leaf, stack, top])
    path.write_bytes(data)
    return data


def main():
    directory = Path(sys.argv[1] if len(sys.argv) > 1 else "build/cases/gds")
    directory.mkdir(parents=True, exist_ok=True)

    # One M8 box in a placed subcell: the check must fail.
    data = write(directory / "m8_case.gds", True)

    # The same without M8: the check must pass with M1 7 and M7 1.
    write(directory / "clean_case.gds", False)

    # Cut in the middle of a record: the check must fail as unreadable.
    (directory / "truncated_case.gds").write_bytes(data[: len(data) // 2 + 1])

    print(f"wrote m8_case.gds, clean_case.gds and truncated_case.gds in {directory}")


if __name__ == "__main__":
    main()
