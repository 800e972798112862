"""Zero the creation and modification dates of a GDS, as KLayout writes them without timestamps.

The flow's GDS carries the time of the run in its library and in every cell, so two builds of the same layout
differ in those bytes alone. With the dates zeroed, equal layouts give equal files and equal checksums.
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def main(source, target):
    data = bytearray(open(source, "rb").read())
    position = 0
    dates = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL gds_fixed_dates: {source}: record header cut off at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL gds_fixed_dates: {source}: record of {length} bytes at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"FAIL gds_fixed_dates: {source}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended or dates == 0:
        sys.exit(f"FAIL gds_fixed_dates: {source}: no ENDLIB or no date record")
    open(target, "wb").write(data)
    print(f"gds_fixed_dates: {dates} date records zeroed in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_dates.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
