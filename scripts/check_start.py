#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sums(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: cannot read {line!r}")
        entries[words[1]] = words[0]
    return entries


def main():
    parser = argparse.ArgumentParser(description="Hold copies of a released layout to its hand-off sums.")
    parser.add_argument("manifest")
    parser.add_argument("gds_body", help="file with the released GDS's body hash")
    parser.add_argument("copies", nargs="+", help="COPY=NAME, a copy and its name in the manifest")
    args = parser.parse_args()

    try:
        released = sums(args.manifest)
        bodies = sums(args.gds_body)
    except (OSError, ValueError) as error:
        print(f"start check: {error}")
        return 1

    status = 0
    for pair in args.copies:
        copy, _, name = pair.partition("=")
        if name not in released:
            print(f"start check: {args.manifest} lists no {name}")
            status = 1
            continue
        try:
            actual = hashlib.sha256(Path(copy).read_bytes()).hexdigest()
        except OSError as error:
            print(f"start check: {error}")
            status = 1
            continue
        if actual == released[name]:
            print(f"start check: {copy} is the release's {name}")
            continue

        # A GDS written again carries the time of writing in its library and
        # structure records, so its body with those dates zeroed is compared.
        if name.endswith(".gds") and name in bodies:
            body = subprocess.run([sys.executable, str(Path(__file__).with_name("gds_body_hash.py")), copy],
                                  capture_output=True, text=True)
            if body.returncode == 0 and body.stdout.strip() == bodies[name]:
                print(f"start check: {copy} differs from the release's {name} in its record dates only")
                continue
        print(f"start check: {copy} differs from the release's {name} ({actual}, released {released[name]})")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
