#!/usr/bin/env python3
# =============================================================================
# apply_edits.py : copies of the RTL with one one-line edit each
# =============================================================================
#
# usage: apply_edits.py EDITS ROOT OUT
#
# EDITS holds one edit a line, tab-separated: the file (from ROOT), the line
# number, the text on that line and its replacement. '#' starts a comment
# line. For each edit OUT/mNN/ gets a copy of the design's RTL (the files of
# ROOT/design.json) with the edit made, and OUT/base/ a copy with none. Each
# folder gets sources.f, which names the copy's RTL, then the bench's model
# and testbench from ROOT. OUT/cases.txt lists the folders, tab-separated
# from their edits. A line that does not parse, a file outside the design or
# a text that is not on its line stops the script with exit 1.

import json
import os
import sys


def fail(text):
    print("apply_edits: " + text, file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: apply_edits.py EDITS ROOT OUT")
    edits_path, root, out = sys.argv[1:]
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = design["files"]
    bench = design["bench"]["files"]

    edits = []
    with open(edits_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail("%s:%d: expected 4 tab-separated fields, found %d" % (edits_path, number, len(fields)))
            path, line_text, old, new = fields
            if path not in files:
                fail("%s:%d: %s is not a file of the design" % (edits_path, number, path))
            if not line_text.isdigit():
                fail("%s:%d: line number '%s' is not a number" % (edits_path, number, line_text))
            if not old:
                fail("%s:%d: empty text to replace" % (edits_path, number))
            edits.append((path, int(line_text), old, new))
    if not edits:
        fail("%s holds no edit" % edits_path)

    sources = {}
    for path in files:
        with open(os.path.join(root, path)) as handle:
            sources[path] = handle.read().split("\n")

    cases = [("base", None)] + [("m%02d" % index, edit) for index, edit in enumerate(edits)]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cases.txt"), "w") as listing:
        for name, edit in cases:
            folder = os.path.join(out, name)
            os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
            copies = {path: list(lines) for path, lines in sources.items()}
            text = "no edit"
            if edit is not None:
                path, line, old, new = edit
                lines = copies[path]
                if line < 1 or line > len(lines):
                    fail("%s has no line %d" % (path, line))
                if old not in lines[line - 1]:
                    fail("line %d of %s does not hold '%s'" % (line, path, old))
                lines[line - 1] = lines[line - 1].replace(old, new, 1)
                text = "%s line %d: %s -> %s" % (path, line, old, new)
            with open(os.path.join(folder, "sources.f"), "w") as listing_f:
                for path in files:
                    target = os.path.join(folder, "rtl", os.path.basename(path))
                    with open(target, "w") as handle:
                        handle.write("\n".join(copies[path]))
                    listing_f.write(os.path.abspath(target) + "\n")
                for path in bench:
                    listing_f.write(os.path.abspath(os.path.join(root, path)) + "\n")
            listing.write("%s\t%s\n" % (name, text))
    print("apply_edits: %d edits of %s in %s" % (len(edits), edits_path, out))


if __name__ == "__main__":
    main()
