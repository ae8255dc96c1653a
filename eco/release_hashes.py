#!/usr/bin/env python3
"""Final layout hashes of released levels"""

import argparse
import hashlib
import struct
import sys

# GDS records whose payload is a date pair: library and structure headers
DATED = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as gds:
        data = gds.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL release hashes: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL release hashes: {path} has a bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="level release def_sha256 gds_sha256, one a line")
    parser.add_argument("--build", default="build")
    parser.add_argument("--write", action="store_true", help="write the list from the build instead of checking")
    parser.add_argument("--levels", nargs="*", help="levels and releases to write, as LEVEL=RELEASE")
    args = parser.parse_args()

    if args.write:
        with open(args.list, "w") as out:
            out.write("# Final DEF and GDS of released levels; the GDS hash leaves out the header dates\n")
            for entry in args.levels:
                level, release = entry.split("=")
                folder = f"{args.build}/{level}/final"
                out.write(f"{level} {release} {file_digest(folder + '/ezhou_ldpc.def')} {gds_digest(folder + '/ezhou_ldpc.gds')}\n")
        print(f"release hashes: wrote {len(args.levels)} levels to {args.list}")
        return

    misses = 0
    checked = 0
    with open(args.list) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            level, release, def_hash, gds_hash = line.split()
            folder = f"{args.build}/{level}/final"
            for kind, expected, actual in (("DEF", def_hash, file_digest(folder + "/ezhou_ldpc.def")),
                                           ("GDS", gds_hash, gds_digest(folder + "/ezhou_ldpc.gds"))):
                state = "equal" if expected == actual else "DIFFERS"
                print(f"release hashes: {level} (release {release}) {kind} {actual[:16]} {state}")
                misses += expected != actual
                checked += 1
    if checked == 0:
        sys.exit("FAIL release hashes: empty list")
    if misses:
        sys.exit(f"FAIL release hashes: {misses} of {checked} files differ from their releases'")
    print(f"PASS release hashes: {checked} files equal their releases'")


if __name__ == "__main__":
    main()
