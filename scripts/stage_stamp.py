#!/usr/bin/env python3
"""Tell whether a make target is current by the content of its inputs, not by dates."""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="first output of the rule")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--key", default="", help="command and settings of the rule")
    parser.add_argument("--outputs", nargs="*", default=[], help="further outputs that must exist")
    parser.add_argument("--stamps", help="folder of the stamps; default: stamps beside the target")
    parser.add_argument("--write", action="store_true", help="record the inputs after a run")
    args = parser.parse_args()

    target = Path(args.target)
    if args.stamps:
        stamp = Path(args.stamps) / (str(target).replace("/", "%") + ".sha256")
    else:
        stamp = target.parent / "stamps" / f"{target.name}.sha256"
    lines = [f"key {args.key}"] + [f"{digest(path)}  {path}" for path in sorted(set(args.inputs))]
    text = "\n".join(lines) + "\n"

    if args.write:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        return 0

    outputs = [target] + [Path(path) for path in args.outputs]
    if all(path.exists() for path in outputs) and stamp.exists() and stamp.read_text() == text:
        print(f"{target}: inputs unchanged")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
