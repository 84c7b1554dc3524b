#!/usr/bin/env python3
# Partition files of two builds compared by hash

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GDS_HASH = os.path.join(ROOT, "flow", "eco", "gds_hash.py")

FILES = [
    "syn/part/net/synth.v",
    "sfe_part/eco.odb",
    "sfe_part/eco.def",
    "sfe_part/eco.v",
    "sfe_part/eco.gds",
    "sfe_part/sfe_part.lef",
    "sfe_part/sfe_part.sdc",
    "sfe_part/sfe_part_slow.lib",
    "sfe_part/sfe_part_typical.lib",
    "sfe_part/sfe_part_fast.lib",
]
OPTIONAL = ["sfe_part/scan_chains.tsv"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Hash a GDS with its dates zeroed, since every stream carries the time it
# was written
def gds_hash(path):
    result = subprocess.run([sys.executable, GDS_HASH, path], capture_output=True, text=True)
    words = result.stdout.split()
    if result.returncode != 0 or len(words) != 2 or len(words[0]) != 64:
        raise RuntimeError(f"gds_hash.py failed on {path}: {(result.stderr or result.stdout).strip()}")
    return words[0]


def content_hash(path):
    if not os.path.isfile(path):
        return None
    return gds_hash(path) if path.endswith(".gds") else file_hash(path)


def main():
    parser = argparse.ArgumentParser(description="Compare the partition's files of two build folders.")
    parser.add_argument("reference", help="build folder of the reference, such as a release's")
    parser.add_argument("new", help="build folder to compare")
    arguments = parser.parse_args()

    rows = []
    failed = False
    for name in FILES + OPTIONAL:
        print(f"partition match: hashing {name}", flush=True)
        try:
            hashes = [content_hash(os.path.join(folder, name)) for folder in (arguments.reference, arguments.new)]
        except (OSError, RuntimeError) as error:
            print(f"partition match: {error}")
            hashes = ["error", "error"]
        if hashes == [None, None] and name in OPTIONAL:
            rows.append((name, "absent from both", "", "PASS"))
            continue
        if None in hashes or "error" in hashes:
            result = "FAIL"
        else:
            result = "PASS" if hashes[0] == hashes[1] else "FAIL"
        failed |= result == "FAIL"
        reference_text = hashes[0] or "missing"
        new_text = "equal" if result == "PASS" else (hashes[1] or "missing")
        rows.append((name, reference_text, new_text, result))

    print(f"partition match: reference {arguments.reference}")
    print(f"partition match: new       {arguments.new}")
    titles = ("file", "sha256 of reference", "new", "result")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(4)]
    for row in [titles] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("partition match: GDS hashed with its dates zeroed")
    print(f"partition match: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
