# Deliberate test fault: half of a DEF's LVT cells renamed to their SLVT twins
import sys
from pathlib import Path

source, target = sys.argv[1:3]
inside = False
swapped = 0
lines = []

# Rename every second LVT component, fill and taps aside
for line in Path(source).read_text().splitlines():
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    words = line.split()
    if inside and len(words) > 2 and words[0] == "-" and words[2].endswith("_ASAP7_75t_L") \
            and not words[2].startswith(("TAPCELL", "FILLER", "DECAP")):
        swapped += 1
        if swapped % 2:
            line = line.replace(words[2], words[2][:-1] + "SL", 1)
    lines.append(line)
Path(target).write_text("\n".join(lines) + "\n")
print(f"fault: {target} holds {source} with {(swapped + 1) // 2} LVT cells made SLVT")
