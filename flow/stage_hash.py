#!/usr/bin/env python3
# Content hash of a flow stage's inputs

import hashlib
import os
import sys


SECTIONS = ("Synthesis", "Floorplan", "Placement", "Clock tree", "Routing", "Final", "ECO", "Views")


def section(path, name):
    """Lines of a configuration before its first stage section, and those of the named section."""
    kept = []
    current = None
    with open(path) as config:
        for line in config:
            if line.startswith("# ") and line[2:].strip() in SECTIONS:
                current = line[2:].strip()
            if current is None or current == name:
                kept.append(line)
    return "".join(kept).encode()


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    # Name each input relative to the checkout, so that a build folder moved with another checkout stays valid
    items = []
    for item in sys.argv[2:]:
        path, _, name = item.partition(":")
        items.append((os.path.relpath(path) + (":" + name if name else ""), path, name))
    for key, path, name in sorted(items):
        if not os.path.isfile(path):
            print(f"stage_hash: missing input {path}", file=sys.stderr)
            return 1
        data = section(path, name) if name else open(path, "rb").read()
        digest.update(key.encode() + b"\0" + hashlib.sha256(data).digest())
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that make sees a new date only then
    old = open(stamp).read() if os.path.isfile(stamp) else ""
    if old != text:
        os.makedirs(os.path.dirname(stamp), exist_ok=True)
        with open(stamp, "w") as out:
            out.write(text)
        print(f"stage_hash: inputs of {os.path.basename(stamp)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
