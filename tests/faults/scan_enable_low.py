# Deliberate test fault: one scan flop of a netlist with its scan enable tied low
import re
import sys
from pathlib import Path

source, target, flop = sys.argv[1:4]
flop = flop.replace("\\", "")
text = Path(source).read_text()

# Find the flop's instance and tie its SE pin to 0, so it takes D while shifting
start = max(text.find(f"\\{flop} "), text.find(f" {flop} "))
if start < 0:
    raise SystemExit(f"fault: flop {flop} not found in {source}")
end = text.index(";", start)
instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    raise SystemExit(f"fault: flop {flop} has no single SE pin")
Path(target).write_text(text[:start] + instance + text[end:])
print(f"fault: {target} holds {flop} with its scan enable tied low")
