# Deliberate test fault: two neighbouring flops of a chain swapped
import sys
from pathlib import Path

source, target, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lines = Path(source).read_text().splitlines(keepends=True)

# Find the flop lines of the chain, then swap the names at POSITION and the next
current = None
found = {}
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
    elif current == chain and len(words) == 3 and int(words[0]) in (position, position + 1):
        found[int(words[0])] = (number, words)
if len(found) != 2:
    sys.exit(f"fault: chain {chain} has no positions {position} and {position + 1}")

(first, first_words), (second, second_words) = found[position], found[position + 1]
lines[first] = f"  {position} {second_words[1]} {first_words[2]}\n"
lines[second] = f"  {position + 1} {first_words[1]} {second_words[2]}\n"
Path(target).write_text("".join(lines))
print(f"fault: {target} swaps {first_words[1]} and {second_words[1]} in chain {chain}")
