"""Where an ECO's new cells stand: for each 10 um window, the cells that the
patched database has and the start database lacks, and the window's cell
area share (standard cells only, fillers and decaps left out).
usage: openroad -python -no_init -exit scripts/new_cell_density.py  (START_ODB, PATCHED_ODB)"""
import collections
import os
import sys

from openroad import Design, Tech  # noqa: F401  (loads the odb module's bindings)
import odb

WINDOW = 10


def block_of(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f'new_cell_density: cannot read {path}')
    return db.getChip().getBlock()


start = {inst.getName() for inst in block_of(os.environ['START_ODB']).getInsts()}
block = block_of(os.environ['PATCHED_ODB'])
dbu = block.getDbUnitsPerMicron()
area = collections.Counter()
new = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(('FILLER', 'DECAP')):
        continue
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / dbu // WINDOW) * WINDOW,
           int((box.yMin() + box.yMax()) / 2 / dbu // WINDOW) * WINDOW)
    area[key] += box.getDX() * box.getDY() / dbu / dbu
    if inst.getName() not in start:
        new[key] += 1
if not new:
    sys.exit('new_cell_density: the patched database has no new cell')
print(f'{sum(new.values())} new cells in {len(new)} windows of {WINDOW} um')
for (x, y), count in new.most_common(8):
    print(f'  ({x}, {y}): {count} new cells, cell area {100 * area[(x, y)] / WINDOW / WINDOW:.0f}%')
