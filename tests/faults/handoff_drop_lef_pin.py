# Deliberate test fault: an abstract without one of its pins
import sys
from pathlib import Path

source, target, pin = sys.argv[1:4]
lines = []
inside = False
dropped = 0

# Leave out the lines from PIN NAME to END NAME
for line in Path(source).read_text().splitlines(keepends=True):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    if not inside:
        lines.append(line)
    else:
        dropped += 1
    if inside and words[:2] == ["END", pin]:
        inside = False

if not dropped:
    sys.exit(f"fault: no pin {pin} in {source}")
Path(target).write_text("".join(lines))
print(f"fault: {target} lacks pin {pin}, {dropped} lines")
