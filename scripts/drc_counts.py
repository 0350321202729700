# Markers of a KLayout report database, counted by rule
import sys

import klayout.rdb as rdb

database = rdb.ReportDatabase("drc")
database.load(sys.argv[1])
total = 0
for category in database.each_category():
    count = category.num_items()
    if count == 0:
        continue
    # One category of the deck has a blank name; its rule stands first in its description
    rule = category.name().strip() or category.description.split(" ")[0]
    print(f"FIGURE drc_markers {rule} {count}")
    total += count
print(f"FIGURE drc_markers_total {total}")
