#!/usr/bin/env python3
# Copy of a GDS with one standard cell shifted by a site
# The cell nearest the middle of the layout moves 0.054 um (one ASAP7 site) to the right. Its base layers then differ
# from the start, which the mask comparison must report.

import re
import sys

import klayout.db as db

SITE = 0.054
source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
middle = top.bbox().center()

# Pick the logic cell nearest the middle
logic = re.compile(r"^(?!FILLER|TAPCELL|DECAP).*_ASAP7_75t_(R|L|SL)$")
candidates = [instance for instance in top.each_inst() if logic.match(instance.cell.name)]
if not candidates:
    sys.exit(f"masks_shift_cell: no standard cell in the top cell of {source}")
chosen = min(candidates, key=lambda instance: (instance.bbox().center().distance(middle), instance.trans.disp.x,
                                               instance.trans.disp.y))
before = chosen.dcplx_trans.disp

# Shift it and write the copy
step = round(SITE / layout.dbu)
chosen.transform(db.Trans(step, 0))
layout.write(target)
print(f"masks_shift_cell: {chosen.cell.name} at ({before.x:.3f}, {before.y:.3f}) um moved {step * layout.dbu:.3f} um "
      f"in x, written to {target}")
