# =============================================================================
# add_m7_wire.py
# Copy of a database with a stray M7 wire
# =============================================================================

# Run as: openroad -python -exit add_m7_wire.py DATABASE NET X_UM OUTPUT.odb

import sys

import odb

if len(sys.argv) != 5:
    sys.exit("add_m7_wire: usage: add_m7_wire.py DATABASE NET X_UM OUTPUT.odb")
database, net_name, x_um, output = sys.argv[1:5]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layer = db.getTech().findLayer("M7")
net = block.findNet(net_name)
if net is None:
    sys.exit(f"add_m7_wire: no net {net_name} in {database}")

# A minimum-width wire centred on x over the middle third of the die
centre = die.xMin() + round(float(x_um) * dbu)
half = layer.getWidth() // 2
low = die.yMin() + die.dy() // 3
high = die.yMin() + 2 * die.dy() // 3
swire = odb.dbSWire.create(net, "ROUTED")
odb.dbSBox.create(swire, layer, centre - half, low, centre + half, high, "NONE")

odb.write_db(db, output)
print(f"add_m7_wire: M7 wire of net {net_name} at x {x_um} um, y {low / dbu:.3f} to {high / dbu:.3f} um, "
      f"wrote {output}")
