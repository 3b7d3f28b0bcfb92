#!/usr/bin/env python3
# Take out of a DEF the spare cluster whose loss leaves a placed cell furthest from the others

import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit(f"spares_remove_cluster: no UNITS DISTANCE MICRONS in {source}")

# Find the clusters, their centres and the other placed standard cells
places = defaultdict(list)
cells = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    cluster = re.match(r"spare_c\d+", name)
    if cluster:
        places[cluster.group(0)].append((int(x), int(y)))
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP", "fake")):
        cells.append((int(x), int(y)))
if len(places) < 2 or not cells:
    sys.exit(f"spares_remove_cluster: fewer than two spare clusters or no placed cell in {source}")
centres = {name: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots)) for name, spots in places.items()}

# Take out the cluster whose loss leaves a cell furthest from the clusters that stay: for every cell, its distance to
# the second nearest cluster counts against its nearest one. Cell origins stand in for their centres here, the check
# measures exactly.
loss = defaultdict(float)
for x, y in cells:
    first, second = sorted(centres, key=lambda name: abs(centres[name][0] - x) + abs(centres[name][1] - y))[:2]
    loss[first] = max(loss[first], abs(centres[second][0] - x) + abs(centres[second][1] - y))
cluster = max(loss, key=loss.get)

# Drop its components and count them out of the section's total
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end].splitlines(keepends=True)
kept = [line for line in section if not re.match(rf"^\s*- {cluster}_\S+ ", line)]
removed = len(section) - len(kept)
head = re.sub(r"COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", kept[1], count=1)
text = text[:start] + "".join(kept[:1] + [head] + kept[2:]) + text[end:]
open(target, "w").write(text)
print(f"spares_remove_cluster: took {removed} cells of {cluster} out, a cell left {loss[cluster] / int(units.group(1)):.2f} um from the next cluster by origin")
