#!/usr/bin/env python3
import argparse
import struct
import sys

# Record types whose data starts with two dates (modified, accessed) of six
# 16-bit words each.
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = bytes(24)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Every record is copied as it is, except that the library's and each
    # cell's dates become zero, as KLayout writes them without timestamps,
    # so that the same layout always gives the same bytes.
    cleared = 0
    with open(args.source, "rb") as source, open(args.target, "wb") as target:
        while True:
            header = source.read(4)
            if not header:
                break
            if len(header) < 4:
                print(f"error: {args.source} ends inside a record header", file=sys.stderr)
                return 1
            length, kind = struct.unpack(">HH", header)
            data = source.read(length - 4)
            if length < 4 or len(data) != length - 4:
                print(f"error: {args.source} has a record cut short at byte {source.tell()}", file=sys.stderr)
                return 1
            if kind >> 8 in (BGNLIB, BGNSTR):
                if len(data) != len(DATES):
                    print(f"error: {args.source} has a date record of {len(data)} bytes", file=sys.stderr)
                    return 1
                data = DATES
                cleared += 1
            target.write(header + data)
            if kind >> 8 == ENDLIB:
                # padding after the library's end is kept as it is
                target.write(source.read())
                break

    print(f"{args.target}: dates cleared in {cleared} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
