# Copy of a level's GDS with one Metal4 shape of its top cell moved 10 nm east
# python3 tests/cases/base_digest/metal4_shift.py IN OUT

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
shapes = top.shapes(layout.layer(50, 0))

# The lowest, then leftmost, shape, so the pick does not follow the file's order
picked = min(shapes.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left), default=None)
if picked is None:
    sys.exit(f"no Metal4 shape in {top.name}")
step = round(0.010 / layout.dbu)
print(f"Metal4 shape at {picked.bbox()} of {top.name} moved by {step} database units in x")
shapes.transform(picked, db.Trans(step, 0))
layout.write(sys.argv[2])
