# Deliberate test fault: a timing view without one of its pins
import re
import sys
from pathlib import Path

source, target, pin = sys.argv[1:4]
text = Path(source).read_text()
match = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text, flags=re.M)
if not match:
    sys.exit(f"fault: no pin {pin} in {source}")

# Find the brace that closes the pin group
depth = 0
for position in range(match.end() - 1, len(text)):
    if text[position] == "{":
        depth += 1
    elif text[position] == "}":
        depth -= 1
        if depth == 0:
            break

Path(target).write_text(text[:match.start()] + text[position + 1:])
print(f"fault: {target} lacks pin {pin}")
