#!/usr/bin/env python3
"""Writes a text note into a PNG right after its header chunk."""
import struct
import sys
import zlib


def main():
    path, note = sys.argv[1], sys.argv[2]
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is not a PNG")
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as out:
        out.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
