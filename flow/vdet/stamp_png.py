#!/usr/bin/env python3
"""Copy a PNG picture with a text chunk that names its generator."""

import struct
import sys
import zlib


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stamp_png.py INPUT OUTPUT TEXT")
    source, target, text = sys.argv[1:]
    with open(source, "rb") as handle:
        data = handle.read()
    signature = b"\x89PNG\r\n\x1a\n"
    if not data.startswith(signature):
        sys.exit(f"stamp_png.py: {source} is not a PNG file")

    # Put the comment right behind the header chunk, ahead of the image data
    header_end = len(signature) + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(target, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])
    print(f"Wrote {target}")


if __name__ == "__main__":
    main()
