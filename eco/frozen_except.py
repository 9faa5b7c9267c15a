"""Writes the cells that the ECO stage added, removed or resized into [frozen] except of a sign-off configuration.

The frozen check takes only names that one of its kept items finds changed,
so the added cells listed are the flops, which the clock tree gains. The
gates that the stage adds change neither the release's places nor its
tree, and are counted in the check's figures alone.
"""
import argparse
import fnmatch
import re
from pathlib import Path

# added cells that share a name pattern are listed by it, where the pattern
# matches none of the release's cells
PATTERNS = ["u_completion.reject_*"]
FLOP = re.compile(r"^(SDF|DFF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="changes.txt of the ECO stage")
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    arguments = parser.parse_args()

    added, others = [], []
    for line in Path(arguments.changes).read_text().splitlines():
        fields = line.split()
        kind, name = fields[:2]
        name = name.replace("\\", "")
        if kind == "added" and FLOP.match(fields[2]):
            added.append(name)
        elif kind in ("removed", "resized"):
            others.append(name)
    names = []
    for pattern in PATTERNS:
        if any(fnmatch.fnmatchcase(name, pattern) for name in others):
            raise SystemExit(f"{pattern} matches a cell of the release")
        if any(fnmatch.fnmatchcase(name, pattern) for name in added):
            names.append(pattern)
    names += sorted(name for name in added if not any(fnmatch.fnmatchcase(name, pattern) for pattern in PATTERNS))
    names += sorted(others)

    text = Path(arguments.config).read_text()
    listing = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
    text, count = re.subn(r"(?ms)^except = \[.*?^\]\n", lambda match: listing, text)
    if count == 0:
        text, count = re.subn(r"(?m)^(\[frozen\]\n(?:(?!\[).*\n)*?)(reason = .*\n)",
                              lambda match: match.group(1) + listing + match.group(2), text)
    if count != 1:
        raise SystemExit(f"{arguments.config}: no [frozen] table with a reason")
    Path(arguments.config).write_text(text)
    print(f"{arguments.config}: {len(names)} names in [frozen] except, "
          f"{len(added)} flops added, {len(others)} cells removed or resized")


if __name__ == "__main__":
    main()
