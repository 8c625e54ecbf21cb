# ============================================================================
# dump_placement.py : cell locations, run inside nextpnr before routing
# ============================================================================
import os

path = os.environ.get("NPB_PLACEMENT", "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        bel = cell.bel
        if bel is None:
            continue
        location = ctx.getBelLocation(bel)
        handle.write(f"{location.x} {location.y} {cell.type} {name}\n")
