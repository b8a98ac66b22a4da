#!/usr/bin/env python3
"""Compare built files with the SHA-256 digests of a release, or write those digests."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"{path}:{number}: cannot parse '{line}'")
        entries.append((fields[1], fields[0]))
    if not entries:
        sys.exit(f"{path}: no digests")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digests", help="the release's digest list")
    parser.add_argument("--write", nargs="+", metavar="FILE",
                        help="write the list for these files, under the header given by --header")
    parser.add_argument("--header", default="", help="comment lines for a written list")
    parser.add_argument("--root", default=".", help="folder that the listed paths start from")
    args = parser.parse_args()

    root = Path(args.root)
    if args.write:
        lines = [f"# {line}" for line in args.header.splitlines()]
        lines += [f"{digest(root / name)}  {name}" for name in args.write]
        Path(args.digests).write_text("\n".join(lines) + "\n")
        return

    failed = 0
    for name, expected in read_list(args.digests):
        path = root / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed += 1
        elif digest(path) != expected:
            print(f"FAIL {name}: differs from the release")
            failed += 1
        else:
            print(f"same {name}")
    print("RELEASE LAYOUTS " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
