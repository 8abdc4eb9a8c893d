import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck takes a whole net as protected once any diode joins
# it, even where the diode is reached only through a metal above the layer
# being judged. Across a partition's edge such a net passes the kit's deck
# and the sign-off antenna check, which reads no partition inside. This
# check runs a stricter copy of the deck, written to the build folder: a
# diode protects a gate only on the layers where the net already reaches it,
# and the deck's whole-net diode flag is cleared.

# (text in the kit's deck, replacement); each must occur exactly once
REWRITES = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
]
TIME_LIMIT_S = 3 * 3600

misses = []


def miss(text):
    print(f"MISS {text}")
    misses.append(text)


def verdict():
    if misses:
        print(f"antenna strict: FAIL ({len(misses)} misses)")
        sys.exit(1)
    print("antenna strict: PASS")
    sys.exit(0)


if len(sys.argv) != 4:
    sys.exit("usage: antenna_strict.py GDS TOPCELL OUTPUT_FOLDER")
gds, top_cell, out = sys.argv[1], sys.argv[2], os.path.abspath(sys.argv[3])
os.makedirs(out, exist_ok=True)
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    miss(f"layout {gds} is missing or empty")
    verdict()

# DECK
decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")
if not os.path.isfile(kit_deck):
    miss(f"no antenna deck at {kit_deck}")
    verdict()
text = open(kit_deck).read()
for old, new in REWRITES:
    found = text.count(old)
    if found != 1:
        miss(f"the kit's deck holds '{old}' {found} times, not once")
    text = text.replace(old, new)
# The deck finds its rule files beside itself.
text, found = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{decks}'", text, flags=re.M)
if found != 1:
    miss(f"the kit's deck sets script_dir {found} times, not once")
if misses:
    verdict()
deck = os.path.join(out, "antenna_strict.drc")
open(deck, "w").write(text)

# RUN
report = os.path.join(out, "antenna_strict.lyrdb")
log = os.path.join(out, "antenna_strict.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top_cell}",
           "-rd", f"report={report}"]
print("command " + " ".join(command))
start = time.time()
try:
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                timeout=TIME_LIMIT_S).returncode
except subprocess.TimeoutExpired:
    miss(f"the deck ran past {TIME_LIMIT_S} s")
    verdict()
except OSError as error:
    miss(f"the deck did not start: {error.strerror}")
    verdict()
print(f"deck exit {status} after {time.time() - start:.0f} s, log {log}")
if status != 0:
    miss(f"the deck exited with {status}")
if not os.path.isfile(report):
    miss("the deck wrote no report")
    verdict()

# REPORT
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    miss(f"the report does not parse: {error}")
    verdict()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    miss("the report has no categories or items")
    verdict()
rules = [category.findtext("name") for category in categories.iter("category")]
print(f"rules {len(rules)} in the report")
if not rules:
    miss("the report names no rule")
counts = {}
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    miss(f"{rule}: {count} markers")
print(f"markers {sum(counts.values())}")
verdict()
