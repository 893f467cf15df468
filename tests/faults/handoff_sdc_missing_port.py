# Deliberate test fault: constraints that name a port the level lacks
import sys
from pathlib import Path

source, target, port = sys.argv[1:4]
text = Path(source).read_text()
Path(target).write_text(text + f"set_input_delay 100 -clock clk [get_ports {{{port}}}]\n")
print(f"fault: {target} sets an input delay on {port}")
