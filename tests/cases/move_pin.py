# ======================================================================
# move_pin.py: database with one pin moved by a track
# ======================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="copy a database with one pin moved one track along its edge")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", default="score_valid")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.source)
block = database.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm(arguments.port)
if bterm is None or len(bterm.getBPins()) != 1 or len(bterm.getBPins()[0].getBoxes()) != 1:
    sys.exit(f"move_pin: {arguments.port} is no port with exactly one pin box")
bpin = bterm.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
status = bpin.getPlacementStatus()

# Pins on the west and east edges move north, the others east
pitch = layer.getPitch()
if x0 == die.xMin() or x1 == die.xMax():
    y0, y1 = y0 + pitch, y1 + pitch
else:
    x0, x1 = x0 + pitch, x1 + pitch

odb.dbBPin.destroy(bpin)
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, layer, x0, y0, x1, y1)
moved.setPlacementStatus(status)

odb.write_db(database, arguments.target)
print(f"move_pin: {arguments.port} on {layer.getName()} now at ({x0}, {y0}) - ({x1}, {y1}) in {arguments.target}")
