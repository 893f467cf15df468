# Deliberate test fault: a DEF without the first component of one master
import re
import sys
from pathlib import Path

source, target, prefix = sys.argv[1:4]
lines = Path(source).read_text().splitlines(keepends=True)

# Drop the component's lines, up to its closing semicolon, and count one less
inside = False
start = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        inside = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif inside and len(words) > 2 and words[0] == "-" and words[2].startswith(prefix):
        start = number
        break
if start is None:
    sys.exit(f"fault: no component of {prefix} in {source}")
name = lines[start].split()[1]
end = start
while not lines[end].rstrip().endswith(";"):
    end += 1
del lines[start:end + 1]
for number, line in enumerate(lines):
    match = re.match(r"^COMPONENTS (\d+) ;", line)
    if match:
        lines[number] = f"COMPONENTS {int(match.group(1)) - 1} ;\n"
        break
Path(target).write_text("".join(lines))
print(f"fault: {target} lacks component {name}")
