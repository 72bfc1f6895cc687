#!/usr/bin/env python3
# Layout comparison

import argparse
import struct
import sys
from pathlib import Path

# GDSII records whose data start with the modification and access times
TIMESTAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    """Yield (offset, record type, data) for each record of a GDSII stream."""
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare_gds(first, second):
    """Return None when the streams match but for their timestamps, else the first difference."""
    count = 0
    stamps = 0
    for left, right in zip_longest_records(first, second):
        if left is None or right is None:
            return f"{first if left is None else second} ends after {count} records"
        offset, kind, data = left
        other_offset, other_kind, other_data = right
        if kind != other_kind:
            return f"record {count} (byte {offset}) is of type {kind:#06x} against {other_kind:#06x}"
        if kind in TIMESTAMPED:
            if len(data) != len(other_data) or data[24:] != other_data[24:]:
                return f"record {count} ({TIMESTAMPED[kind]}, byte {offset}) differs past its timestamps"
            stamps += 1
        elif data != other_data:
            return f"record {count} (type {kind:#06x}, byte {offset}) differs"
        count += 1
    print(f"layouts: {count} GDS records compared, {stamps} timestamps left out")
    return None


def zip_longest_records(first, second):
    left = gds_records(first)
    right = gds_records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            return
        yield a, b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="folder of the reference layout (final.def, final.gds)")
    parser.add_argument("rebuilt", type=Path, help="folder of the rebuilt layout")
    args = parser.parse_args()

    failures = []
    for name in ("final.def", "final.gds"):
        for folder in (args.reference, args.rebuilt):
            if not (folder / name).is_file():
                failures.append(f"{folder / name} is missing")
    if failures:
        for failure in failures:
            print(f"layouts: {failure}")
        print("LAYOUTS FAIL")
        return 1

    # Compare the DEFs byte for byte
    reference_def = (args.reference / "final.def").read_bytes()
    rebuilt_def = (args.rebuilt / "final.def").read_bytes()
    if reference_def == rebuilt_def:
        print(f"layouts: final.def identical, {len(reference_def)} bytes")
    else:
        line = next((number for number, (a, b) in enumerate(zip(reference_def.splitlines(), rebuilt_def.splitlines()), 1)
                     if a != b), min(reference_def.count(b"\n"), rebuilt_def.count(b"\n")) + 1)
        failures.append(f"final.def differs from line {line}")

    # Compare the GDS streams record by record, the writer's timestamps aside
    try:
        difference = compare_gds(args.reference / "final.gds", args.rebuilt / "final.gds")
    except ValueError as error:
        difference = str(error)
    if difference:
        failures.append(f"final.gds: {difference}")
    else:
        print("layouts: final.gds identical but for the timestamps")

    for failure in failures:
        print(f"layouts: {failure}")
    print(f"LAYOUTS {'FAIL' if failures else 'PASS'}: {args.rebuilt} against {args.reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
