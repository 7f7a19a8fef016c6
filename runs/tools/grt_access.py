# ============================================================================
# grt_access.py  Pin access data of a global route database, as text
# ============================================================================
# Run inside OpenROAD's Python, one database a session:
#   SVW_DB=DB SVW_OUT=F openroad -no_splash -no_init -threads 1 -python -exit runs/tools/grt_access.py
# Writes one line for each instance's pin access index (P), each preferred
# access point of an instance pin with its id and place (I), and each access
# point of a block pin (B), in the database's order, so that two builds of
# the global route stage can be compared with cmp. Used for the release 1.1
# run record, section 2.
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SVW_DB"])
block = db.getChip().getBlock()
if block is None:
    raise SystemExit("grt_access: %s holds no block" % os.environ["SVW_DB"])
counts = {"P": 0, "I": 0, "B": 0}
with open(os.environ["SVW_OUT"], "w") as out:
    for inst in block.getInsts():
        out.write("P %s %d\n" % (inst.getName(), inst.getPinAccessIdx()))
        counts["P"] += 1
    for iterm in block.getITerms():
        for point in iterm.getPrefAccessPoints():
            x, y = point.getPoint()
            out.write("I %s/%s %d %d %d %s\n" % (iterm.getInst().getName(), iterm.getMTerm().getName(),
                                                 point.getId(), x, y, point.getLayer().getName()))
            counts["I"] += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for point in bpin.getAccessPoints():
                x, y = point.getPoint()
                out.write("B %s %d %d %s\n" % (bterm.getName(), x, y, point.getLayer().getName()))
                counts["B"] += 1
print("grt_access: %d instances, %d preferred access points, %d block pin access points"
      % (counts["P"], counts["I"], counts["B"]))
