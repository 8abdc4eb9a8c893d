import re
import sys
from collections import Counter

# Cells that the kit update bans, with the instances that replacing one changes:
# the cell itself and the cells added beside it.
BANNED = {
    "sg13g2_dlygate4sd3_1": ("dlygate4sd2_1 in place, one dlygate4sd1_1 added", 2),
    "sg13g2_a22oi_1": ("two nand2_1 and one and2_1", 4),
    "sg13g2_a221oi_1": ("three nand2_1 and one nor2_1", 5),
}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def netlist_masters(path):
    # Structural Verilog: one instance a statement, "MASTER NAME (".
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$\[\]\.]+)\s*\(", text, flags=re.M)


def def_masters(path):
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return masters


path = sys.argv[1]
masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
masters = [m for m in masters if m not in ("module", "input", "output", "wire", "assign")]
if not masters:
    sys.exit(f"{path}: no instances found")
counts = Counter(masters)

total = sum(n for m, n in counts.items() if not PHYSICAL.match(m))
buffers = sum(n for m, n in counts.items() if BUFFER.match(m))
ties = sum(n for m, n in counts.items() if TIE.match(m))
flops = sum(n for m, n in counts.items() if FLOP.match(m))
macros = sum(n for m, n in counts.items() if not m.startswith("sg13g2_"))
logic = total - buffers - ties - macros

print(f"cell report for {path}")
print(f"  instances (no fill, decap or antenna) {total:8d}")
print(f"  logic cells (no buffers, ties, macros) {logic:7d}")
print(f"  flops                                {flops:8d}")
print(f"  buffers and delay cells              {buffers:8d}")
print(f"  tie cells                            {ties:8d}")
print(f"  macros and blocks                    {macros:8d}")
print("kit update: banned cells and the instances replacing them would change")
changes = 0
for cell, (replacement, per_instance) in BANNED.items():
    count = counts.get(cell, 0)
    changes += count * per_instance
    print(f"  {cell:22s} {count:7d}  x{per_instance} ({replacement})")
share = 100.0 * changes / total
print(f"  instances changed {changes} of {total} ({share:.2f}%, limit 5%)")
