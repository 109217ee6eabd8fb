#!/usr/bin/env python3
import struct
import sys

BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07

# Copies a GDS stream without one structure, leaving the references to it.
name, source, target = sys.argv[1:4]
with open(source, "rb") as handle:
    data = handle.read()

# structures of that name, as byte spans
spans = []
offset = 0
start = None
current = None
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, offset)
    if length < 4:
        sys.exit(f"{source}: bad record at byte {offset}")
    if record == BGNSTR:
        start = offset
    elif record == STRNAME:
        current = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
    elif record == ENDSTR:
        if current == name:
            spans.append((start, offset + length))
        current = None
    offset += length
if not spans:
    sys.exit(f"{source}: no structure {name}")

with open(target, "wb") as handle:
    position = 0
    for begin, end in spans:
        handle.write(data[position:begin])
        position = end
    handle.write(data[position:])
print(f"{target}: {source} without structure {name}")
