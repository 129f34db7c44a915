#!/usr/bin/env python3
"""List the hand-off views with their size in bytes and SHA-256."""
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="manifest to write, beside the views")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.out))
    rows = []
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"{path}: missing or empty")
        rows.append((os.path.relpath(os.path.abspath(path), folder), os.path.getsize(path), sha256(path)))

    width = max(len(name) for name, _, _ in rows)
    with open(args.out, "w") as manifest:
        manifest.write(f"{'file':<{width}}  {'bytes':>11}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name:<{width}}  {size:>11}  {digest}\n")
    print(f"{args.out}: {len(rows)} files, {sum(size for _, size, _ in rows)} bytes")


if __name__ == "__main__":
    main()
