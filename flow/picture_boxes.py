import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
groups = [line.split(None, 1) for line in open(sys.argv[2]).read().splitlines() if line.strip() and not line.startswith("#")]
patterns = [(name, re.compile(pattern.strip())) for name, pattern in groups]

# one line a box: group, x0, y0, x1, y1 in um
with open(sys.argv[3], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / unit} {die.yMin() / unit} {die.xMax() / unit} {die.yMax() / unit}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.isBlock():
            group = "macro"
        elif master.isSequential():
            name = inst.getName()
            group = next((label for label, pattern in patterns if pattern.search(name)), "flop")
        else:
            group = "logic"
        box = inst.getBBox()
        out.write(f"{group} {box.xMin() / unit} {box.yMin() / unit} {box.xMax() / unit} {box.yMax() / unit}\n")
