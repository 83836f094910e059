import sys

import klayout.db as db

# klayout -zz -r scripts/handoff_gds_check.py -rd top_gds=T -rd block_gds=B -rd block=NAME
# The top's stream can carry the block as an empty cell or as the pin shapes of its
# abstract, so the block's instances and its shapes on every layer are compared with
# the partition's own stream.


def census(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(block):
        return None
    cell = layout.cell(block)
    counts = {"instances": cell.child_instances()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts["%d/%d" % (info.layer, info.datatype)] = total
    return counts


top_counts = census(top_gds)
block_counts = census(block_gds)
if block_counts is None:
    print("FAIL gds: no cell %s in %s" % (block, block_gds))
    sys.exit(1)
if top_counts is None:
    print("FAIL gds: no cell %s in %s" % (block, top_gds))
    sys.exit(1)
if top_counts["instances"] == 0:
    print("FAIL gds: %s in %s holds no cell instances, only an abstract" % (block, top_gds))
    sys.exit(1)
differing = sorted(key for key in set(top_counts) | set(block_counts) if top_counts.get(key) != block_counts.get(key))
if differing:
    for key in differing:
        print("FAIL gds: %s %s has %s in %s and %s in %s" % (block, key, top_counts.get(key), top_gds, block_counts.get(key), block_gds))
    sys.exit(1)
print("PASS gds: %s in %s matches %s, %d instances, %d layers" % (block, top_gds, block_gds, top_counts["instances"], len(top_counts) - 1))
