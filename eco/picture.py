# Renders where the ECO's cells are, from two cell lists of eco/list_cells.tcl:
# release cells that kept their place and size in grey, release cells that
# were resized or moved in blue, new cells in red.
# Run with: klayout -b -r eco/picture.py -rd start=LIST -rd final=LIST -rd output=PNG
import os
import shutil
import tempfile

import klayout.db as db
import klayout.lay as lay

SIZE = 900
MARK = 3000  # each cell is drawn as a 3 um square at its origin (database units)
KINDS = {'release': (1, 0xc8c8c8), 'changed': (2, 0x2f6fd0), 'new': (3, 0xd0302f)}


def read(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit('%s: unparsed line %r' % (path, line))
        name, master, x, y, orient = fields
        cells[name] = (master, int(x), int(y), orient)
    return cells


start_cells = read(start)
final_cells = read(final)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('cells')
layers = {kind: layout.layer(number, 0) for kind, (number, color) in KINDS.items()}
counts = dict.fromkeys(KINDS, 0)
for name, place in final_cells.items():
    if name.startswith('FILLER') or place[0].startswith('sg13g2_fill'):
        continue
    if name not in start_cells:
        kind = 'new'
    elif start_cells[name] != place:
        kind = 'changed'
    else:
        kind = 'release'
    counts[kind] += 1
    top.shapes(layers[kind]).insert(db.Box(place[1], place[2], place[1] + MARK, place[2] + MARK))

# The view reads a file: the marks go to a scratch GDS outside the
# repository, which is removed after.
scratch = tempfile.mkdtemp()
marks = os.path.join(scratch, 'cells.gds')
layout.write(marks)
view = lay.LayoutView()
view.load_layout(marks, True)
view.clear_layers()
for kind in ('release', 'changed', 'new'):
    number, color = KINDS[kind]
    props = lay.LayerPropertiesNode()
    props.source = '%d/0@1' % number
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(output, SIZE, SIZE)
shutil.rmtree(scratch)
print('wrote %s: %d release cells in place, %d resized or moved, %d new' % (
    output, counts['release'], counts['changed'], counts['new']))
