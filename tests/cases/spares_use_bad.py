#!/usr/bin/env python3
# Copy of a DEF with two spares taken into use wrongly
# A free NAND2 spare gets input A on a logic net and output Y on a new net, and input B is lifted off its tie net and
# left open. A free NOR2 spare drives its own tie net. The spare check must list both as used and fail on the open
# input and on the tie net with two drivers.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# Pick a free NAND2 and a free NOR2 spare, the first of each by name
tied = {}
for net, pins in re.findall(r"^\s*- (spare_c\d+_tie_\d+) ([^;+]*)", nets, re.M):
    for component, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
        tied[(component, pin)] = net


def first_free(kind):
    found = sorted(component for component, pin in tied
                   if pin == "A" and re.match(rf"spare_c\d+_{kind}_\d+$", component))
    if not found:
        sys.exit(f"spares_use_bad: no free {kind} spare in {source}")
    return found[0]


nand, nor = first_free("nand2x1"), first_free("nor2x1")
nor_tie = tied[(nor, "A")]
logic = next(name for name in re.findall(r"^\s*- (\S+) \( \S+ \S+ \) \( \S+ \S+ \)", nets, re.M)
             if not name.startswith("spare_"))

# Lift both inputs of the NAND2 off its tie net and put A on the logic net
nets = nets.replace(f" ( {nand} A )", "").replace(f" ( {nand} B )", "")
nets = re.sub(rf"^(\s*- {re.escape(logic)} )", rf"\1( {nand} A ) ", nets, count=1, flags=re.M)

# Let the NOR2 drive its own tie net
nets = re.sub(rf"^(\s*- {nor_tie} )", rf"\1( {nor} Y ) ", nets, count=1, flags=re.M)

# Give the NAND2 output a net of its own
count = int(re.match(r"\nNETS (\d+) ;", nets).group(1))
nets = nets.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1) + f"\n    - bad_spare_y ( {nand} Y ) + USE SIGNAL ;"

open(target, "w").write(text[:start] + nets + text[end:])
print(f"spares_use_bad: {nand} A on {logic}, B open, Y on bad_spare_y; {nor} Y on {nor_tie}")
