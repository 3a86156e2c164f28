#!/usr/bin/env python3
"""Digests of layouts that leave out what changes from one writing to the next.

A DEF digests as it stands. A GDS digests with the dates of its library and
structure records zeroed, since the writer stamps each with the time of
writing; every other record counts. With --expect FILE, each digest must
equal the one that FILE gives for the same label, and the script fails on a
difference, a label missing from FILE or a file that cannot be read.
"""
import argparse
import hashlib
import struct
import sys

# record types whose data is a pair of dates
DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0 or kind != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", help="LABEL=PATH, a .def or a .gds")
    parser.add_argument("--expect", help="file of 'LABEL DIGEST' lines to compare with")
    args = parser.parse_args()

    expected = {}
    if args.expect:
        with open(args.expect) as file:
            for line in file:
                words = line.split()
                if words and not words[0].startswith("#"):
                    expected[words[0]] = words[1]

    failures = 0
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give LABEL=PATH")
        try:
            digest = gds_digest(path) if path.endswith(".gds") else def_digest(path)
        except (OSError, ValueError) as error:
            print(f"{label} FAIL {error}")
            failures += 1
            continue
        if args.expect:
            want = expected.get(label)
            verdict = "same" if want == digest else ("no expected digest" if want is None else f"differs from {want}")
            failures += want != digest
            print(f"{label} {digest} {verdict}")
        else:
            print(f"{label} {digest}")
    if failures:
        print(f"FAIL {failures} of {len(args.layouts)} layouts")
        sys.exit(1)
    if args.expect:
        print(f"PASS {len(args.layouts)} layouts equal their expected digests")


if __name__ == "__main__":
    main()
