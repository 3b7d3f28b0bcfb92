#!/usr/bin/env python3
# Take the spare cluster nearest the core's middle out of a DEF

import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
middle = ((int(die.group(1)) + int(die.group(3))) / 2, (int(die.group(2)) + int(die.group(4))) / 2)

# Find the clusters and their places
places = defaultdict(list)
for name, x, y in re.findall(r"^\s*- (spare_c\d+)_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)", text, re.M):
    places[name].append((int(x), int(y)))
if not places:
    sys.exit(f"spares_remove_cluster: no spare cluster in {source}")
cluster = min(places, key=lambda name: sum(abs(x - middle[0]) + abs(y - middle[1]) for x, y in places[name]) / len(places[name]))

# Drop its components and count them out of the section's total
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end].splitlines(keepends=True)
kept = [line for line in section if not re.match(rf"^\s*- {cluster}_\S+ ", line)]
removed = len(section) - len(kept)
head = re.sub(r"COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", kept[1], count=1)
text = text[:start] + "".join(kept[:1] + [head] + kept[2:]) + text[end:]
open(target, "w").write(text)
print(f"spares_remove_cluster: took {removed} cells of {cluster} out")
