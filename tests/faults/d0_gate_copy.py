"""Plant a deliberate test bug in the built D0 layout: a payload gate copy on the wrong enable."""

import re
import sys
from pathlib import Path

# Move the enable pin of one gate copy onto the net of its test enable,
# which functional operation holds at 0, so that the copy's registers never
# load. The routed wires are left as they were; the connections decide.
DEF = Path("build/d0/final.def")
COPY = r"u_ingress.g_payload\[0\].u_gate.u_cell_copy1"

text = DEF.read_text()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
enable = f"( {COPY} ENA )"
test = f"( {COPY} SE )"
if nets.count(enable) != 1 or nets.count(test) != 1:
    sys.exit(f"d0_gate_copy: {COPY} has no single ENA and SE connection in {DEF}")
nets = nets.replace(enable, "", 1)
nets = nets.replace(test, f"{test} {enable}", 1)
DEF.write_text(text[:start] + nets + text[end:])
print(f"d0_gate_copy: moved {COPY} ENA onto the net of its SE in {DEF}")
