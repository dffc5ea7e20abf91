#!/usr/bin/env python3
"""Copies of the final layouts' DEFs, parasitics and the tile abstract, with their hashes."""
import argparse
import hashlib
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from flat_session import CheckError, need_file, tile_spef, top_spef  # noqa: E402


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile abstract that the top was built with")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--stamp", required=True, help="hash list, rewritten only when a copy changes")
    args = parser.parse_args()

    try:
        sources = {
            "tile.def": need_file(os.path.join(args.tile_dir, "final.def")),
            "top.def": need_file(os.path.join(args.top_dir, "final.def")),
            "minotaur_tile.lef": need_file(args.tile_lef),
            "tile.spef": tile_spef(args.tile_dir),
            "top.spef": top_spef(args.top_dir),
        }
    except CheckError as error:
        print("FAIL %s" % error)
        return 1

    staging = args.out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    lines = []
    for name, source in sources.items():
        copy = os.path.join(staging, name)
        shutil.copyfile(source, copy)
        lines.append("%s  %s  %s\n" % (digest(copy), name, source))

    text = "".join(lines)
    if os.path.isfile(args.stamp) and open(args.stamp).read() == text:
        shutil.rmtree(staging)
        return 0
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    with open(args.stamp, "w") as stream:
        stream.write(text)
    print("layout copied:\n" + text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
