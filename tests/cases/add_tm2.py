# Deliberate fault for sign-off's fault check: draws one TopMetal2 shape into
# the routed GDS, which check-tm2 must then report.
import sys

import klayout.db as db

gds, layer_map = sys.argv[1:3]
number = None
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and not line.startswith("#"):
            number = (int(fields[2]), int(fields[3]))
            break
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
top.shapes(layout.layer(*number)).insert(db.Box(0, 0, 10000, 10000))
layout.write(gds)
