#!/usr/bin/env python3
# ==============================================================================
# routes.py
# Routing statements of named nets from a DEF file
# ==============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: routes.py ROUTED.def NETS.txt OUT.txt")
with open(sys.argv[1]) as handle:
    text = handle.read()
with open(sys.argv[2]) as handle:
    wanted = set(handle.read().split())

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"routes: no NETS section in {sys.argv[1]}")

found = {}
for statement in text[start:end].split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in wanted:
        continue
    routed = statement.find("+ ROUTED")
    if routed < 0:
        sys.exit(f"routes: net {words[1]} has no routing")
    wiring = statement[routed + len("+ ROUTED"):]
    wiring = re.split(r"\s\+\s", wiring)[0]
    found[words[1]] = " ".join(wiring.split())

missing = sorted(wanted - set(found))
if missing:
    sys.exit(f"routes: {len(missing)} nets not routed in {sys.argv[1]}: {missing[:10]}")
with open(sys.argv[3], "w") as handle:
    for name in sorted(found):
        handle.write(f"{name}\t{found[name]}\n")
print(f"routes: {len(found)} nets")
