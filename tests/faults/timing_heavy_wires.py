# Deliberate test fault: every capacitance of a parasitics file ten times too large
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
scale = 10.0
section = None
lines = []

# Scale the total of each net and every grounded or coupling capacitor
for line in Path(source).read_text().splitlines():
    words = line.split()
    if words and words[0].startswith("*"):
        section = words[0]
    if words and words[0] == "*D_NET" and len(words) == 3:
        line = f"*D_NET {words[1]} {float(words[2]) * scale:g}"
    elif section == "*CAP" and words and re.fullmatch(r"\d+", words[0]):
        line = " ".join(words[:-1] + [f"{float(words[-1]) * scale:g}"])
    lines.append(line)
Path(target).write_text("\n".join(lines) + "\n")
print(f"fault: {target} holds {source} with every capacitance times {scale:g}")
