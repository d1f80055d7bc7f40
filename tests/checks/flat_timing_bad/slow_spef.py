# Slice parasitics made slow
import os
import re
import sys

if len(sys.argv) != 3:
    print(f"usage: {os.path.basename(sys.argv[0])} SPEF SPOILED_SPEF")
    sys.exit(1)
if not os.path.isfile(sys.argv[1]):
    print(f"spoil: missing input: {sys.argv[1]} does not exist yet")
    sys.exit(1)

# Scale every capacitance and resistance, section by section
SCALE = 5.0
value = re.compile(r"^(\s*\d+\s+\S+(?:\s+\S+)?\s+)([-+0-9.eE]+)\s*$")
section = None
scaled = 0
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("*"):
            words = line.split()
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * SCALE:g}\n"
        elif section in ("*CAP", "*RES"):
            match = value.match(line)
            if match:
                line = f"{match.group(1)}{float(match.group(2)) * SCALE:g}\n"
                scaled += 1
        target.write(line)
print(f"spoil: {scaled} capacitances and resistances scaled {SCALE:g} times, written to {sys.argv[2]}")
