#!/usr/bin/env python3
# A level's files of two builds compared by hash

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GDS_HASH = os.path.join(ROOT, "flow", "eco", "gds_hash.py")

# netlists, layout, GDS and views of each level, and the scan chains
LEVELS = {"part": "sfe_part", "top": "sfe_top"}


def level_files(level):
    design = LEVELS[level]
    files = [f"syn/{level}/net/synth.v"]
    files += [f"{design}/eco.{kind}" for kind in ("odb", "def", "v", "gds")]
    files += [f"{design}/{design}.lef", f"{design}/{design}.sdc"]
    files += [f"{design}/{design}_{corner}.lib" for corner in ("slow", "typical", "fast")]
    return files, [f"{design}/scan_chains.tsv"]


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


# A GDS is compared byte for byte where both were written without time
# stamps, as from release 1.5 on. A GDS of release 1.4 or before carries its
# dates, which are zeroed in both before the hash.
def content_hashes(paths):
    if not all(os.path.isfile(path) for path in paths):
        return [file_hash(path) if os.path.isfile(path) else None for path in paths], "bytes"
    if not paths[0].endswith(".gds"):
        return [file_hash(path) for path in paths], "bytes"
    plain = [file_hash(path) for path in paths]
    zeroed = [gds_hash(path) for path in paths]
    if plain == zeroed:
        return plain, "bytes"
    return zeroed, "dates zeroed"


def main():
    parser = argparse.ArgumentParser(description="Compare a level's files of two build folders.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="part", help="level to compare (default part)")
    parser.add_argument("reference", help="build folder of the reference, such as a release's")
    parser.add_argument("new", help="build folder to compare")
    arguments = parser.parse_args()

    files, optional = level_files(arguments.level)
    label = f"{arguments.level} match"
    rows = []
    failed = False
    for name in files + optional:
        print(f"{label}: hashing {name}", flush=True)
        try:
            hashes, compared = content_hashes([os.path.join(folder, name) for folder in (arguments.reference, arguments.new)])
        except (OSError, RuntimeError) as error:
            print(f"{label}: {error}")
            hashes, compared = ["error", "error"], "bytes"
        if compared != "bytes":
            print(f"{label}: {name} of one build or both carries time stamps, compared with the dates zeroed")
        if hashes == [None, None] and name in optional:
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

    print(f"{label}: reference {arguments.reference}")
    print(f"{label}: new       {arguments.new}")
    titles = ("file", "sha256 of reference", "new", "result")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(4)]
    for row in [titles] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
