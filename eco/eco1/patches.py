#!/usr/bin/env python3
# ==============================================================================
# patches.py
# Wire patches of every routed net in a DEF file
# ==============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: patches.py PLACED.def OUT.txt")
with open(sys.argv[1]) as handle:
    text = handle.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"patches: no NETS section in {sys.argv[1]}")

# The writer puts each patch on a path of its own: NEW layer ( x y ) RECT ( ... )
PATCH = re.compile(r"(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
count = 0
with open(sys.argv[2], "w") as out:
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = " ".join(words)
        found = PATCH.findall(body)
        if body.count(" RECT ") != len(found):
            sys.exit(f"patches: net {words[1]} has a RECT outside the form NEW layer ( x y ) RECT ( ... )")
        for layer, x, y, x0, y0, x1, y1 in found:
            x, y = int(x), int(y)
            out.write(f"{words[1]}\t{layer}\t{x + int(x0)}\t{y + int(y0)}\t{x + int(x1)}\t{y + int(y1)}\n")
            count += 1
print(f"patches: {count} wire patches")
