# Run with: openroad -python -exit scripts/partition_power_sources.py TOP_DB PARTITION_DB
# Prints the partition's IR feed points as TOML: every crossing of a top M8
# stripe with a partition M5 strap of the same net, in partition coordinates.
import sys

import odb

top_path, partition_path = sys.argv[1:3]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wires(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no {net_name} net in {block.getName()}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                yield box


top = load(top_path)
partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() == "wcb_partition"]
if len(partitions) != 8:
    sys.exit(f"found {len(partitions)} partitions in the top, not 8")
origins = {(inst.getOrient(), inst.getBBox().yMin()) for inst in partitions}
if len(origins) != 1:
    sys.exit(f"partitions differ in orientation or height: {origins}")
orient, y0 = origins.pop()
if orient != "R0":
    sys.exit(f"partitions are placed {orient}, not R0")
height = partitions[0].getBBox().yMax() - y0

partition = load(partition_path)
dbu = partition.getDbUnitsPerMicron()
for net_name in ("VDD", "VSS"):
    rows = sorted({((box.yMin() + box.yMax()) // 2) - y0 for box in wires(top, net_name, "M8")
                   if box.yMin() >= y0 and box.yMax() <= y0 + height})
    columns = sorted({(box.xMin() + box.xMax()) // 2 for box in wires(partition, net_name, "M5")})
    if not rows or not columns:
        sys.exit(f"{net_name}: {len(rows)} M8 stripes over the partition, {len(columns)} M5 straps")
    points = [f'["M5", {x / dbu:.3f}, {y / dbu:.3f}]' for y in rows for x in columns]
    print(f"# {net_name}: {len(rows)} stripes x {len(columns)} straps")
    print(f"sources.{net_name} = [" + ", ".join(points) + "]")
