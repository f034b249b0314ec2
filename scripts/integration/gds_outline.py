# =============================================================================
# gds_outline.py : hand-off GDS against sign-off's, and its outline
# =============================================================================

# Run as: klayout -b -r gds_outline.py -rd gds=HANDOFF.gds -rd config=signoff/NAME.toml
#         -rd root=PROJECT -rd output=OUTLINE.txt
# The hand-off GDS must be the file that sign-off judged, the one that
# [files] gds names. The outline is the bounding box of the top cell's
# own boundary shapes.

import hashlib
import os
import tomllib

import pya

BOUNDARY = (235, 4)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def files_table(path):
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    if "files" in settings:
        return settings["files"]
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = files_table(os.path.join(root, name))
        if found is not None:
            return found
    return None


files = files_table(config)
if files is None or "gds" not in files:
    raise SystemExit(f"gds_outline: no [files] gds in {config} or its includes")
signed_off = os.path.join(root, files["gds"])

handoff_hash = file_hash(gds)
signed_off_hash = file_hash(signed_off)
print(f"gds_outline: hand-off  {handoff_hash}  {gds}")
print(f"gds_outline: sign-off  {signed_off_hash}  {signed_off}")
if handoff_hash != signed_off_hash:
    raise SystemExit("gds_outline: the hand-off GDS is not the one that sign-off judged")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
boundary = layout.find_layer(*BOUNDARY)
if boundary is None:
    raise SystemExit(f"gds_outline: no boundary layer {BOUNDARY[0]}/{BOUNDARY[1]} in {gds}")
box = pya.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu)
if box.empty():
    raise SystemExit(f"gds_outline: the boundary layer of {top.name} is empty")

with open(output, "w") as stream:
    stream.write(f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
print(f"gds_outline: {top.name} {box.width():.3f} x {box.height():.3f} um")
