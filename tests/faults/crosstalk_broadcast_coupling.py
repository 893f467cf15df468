# Deliberate test fault: the row broadcasts' couplings five times too large
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
scale = 5.0
text = Path(source).read_text().splitlines()

# Find the tile instances in the name map
tiles = set()
for line in text:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and re.fullmatch(r"g_row\[\d+\]\.g_tile\[\d+\]\.u_tile", words[1].replace("\\", "")):
        tiles.add(words[0])
if not tiles:
    sys.exit(f"fault: no tile instance in the name map of {source}")

# Mark every net that reaches a tile's box or load inputs
broadcast = set()
net = None
for line in text:
    words = line.split()
    if words[:1] == ["*D_NET"]:
        net = words[1]
    elif words[:1] == ["*I"] and len(words) >= 3 and words[2] == "I":
        instance, _, pin = words[1].rpartition(":")
        if instance in tiles and pin.startswith(("box_", "load_")):
            broadcast.add(net)
if not broadcast:
    sys.exit(f"fault: no net of {source} reaches a tile's box or load inputs")

# Scale each coupling on both of its nets, and each net's total with it
def owner(node):
    return node.split(":")[0]

lines = []
added = {}
section = None
net = None
for line in text:
    words = line.split()
    if words and words[0].startswith("*"):
        section = words[0]
    if words[:1] == ["*D_NET"]:
        net = words[1]
    elif section == "*CAP" and len(words) == 4 and (owner(words[1]) in broadcast or owner(words[2]) in broadcast):
        value = float(words[3])
        added[net] = added.get(net, 0.0) + value * (scale - 1)
        line = " ".join(words[:3] + [f"{value * scale:g}"])
    lines.append(line)

# Write the totals again
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["*D_NET"] and words[1] in added:
        lines[index] = f"*D_NET {words[1]} {float(words[2]) + added[words[1]]:g}"

Path(target).write_text("\n".join(lines) + "\n")
print(f"fault: {target} holds {source} with the couplings of {len(broadcast)} broadcast nets times {scale:g}")
