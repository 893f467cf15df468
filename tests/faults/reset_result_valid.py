# Deliberate test fault: the tile's result_valid register without its reset
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

old = """    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= t11_valid && t11_finish;
    end
"""
new = """    always @(posedge clk) begin
        result_valid <= t11_valid && t11_finish;
    end
"""
if text.count(old) != 1:
    raise SystemExit(f"fault: the result_valid register was not found once in {source}")
Path(target).write_text(text.replace(old, new))
print(f"fault: {target} holds a datapath whose result_valid has no reset")
