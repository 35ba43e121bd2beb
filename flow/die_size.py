import sys

import odb

# die width and height in um of a database, for the seal ring
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
print(f"{die.dx() / dbu:.3f} {die.dy() / dbu:.3f}")
