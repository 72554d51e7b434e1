#!/usr/bin/env python3
# Copy of a GDS under another library name, every other record unchanged

import struct
import sys

LIBNAME = 0x02
ENDLIB = 0x04
ASCII = 0x06

source, target, name = sys.argv[1:4]
data = open(source, "rb").read()

records = []
position = 0
renamed = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"{source}: a record is cut off at byte {position}")
    length, kind, datatype = struct.unpack(">HBB", data[position:position + 4])
    if length < 4 or position + length > len(data):
        sys.exit(f"{source}: record of {length} bytes at byte {position}")
    record = data[position:position + length]
    if kind == LIBNAME:
        # A string of odd length is padded with a zero byte to an even one.
        text = name.encode("ascii")
        text += b"\0" * (len(text) % 2)
        record = struct.pack(">HBB", 4 + len(text), LIBNAME, ASCII) + text
        renamed += 1
    records.append(record)
    position += length
    if kind == ENDLIB:
        break

if renamed != 1:
    sys.exit(f"{source}: {renamed} library names, not one")
# Some writers pad the file to a whole block with zeros.
if kind != ENDLIB or data[position:].strip(b"\0"):
    sys.exit(f"{source}: no end of library at the end of the file")
with open(target, "wb") as out:
    out.write(b"".join(records) + data[position:])
print(f"{target}: library {name}")
