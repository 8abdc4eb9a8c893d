import csv
import re
import sys

# The specification shares 3% a rail as 2.0% inside a partition and 1.0% at
# the top, from the die pins to the partition pins. Each level's worst drop
# is already held to its share by the sign-off command, so this check takes
# what that leaves out: the top's drop where each partition copy draws its
# current, added to the partition's own worst drop.
SUPPLY = 1.20
TOP_SHARE = 1.0
TOTAL = 3.0
PART_SHARE = 2.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
RAILS = ["VDD", "VSS"]

misses = []


def miss(text):
    misses.append(text)


def session(log, level):
    """Worst drop of each rail, in volts, from the session's log."""
    try:
        text = open(log).read()
    except OSError as error:
        miss(f"{log}: {error.strerror}")
        return {}
    if not re.search(rf"^ir session {level}: PASS$", text, flags=re.M) or "exit status 0" not in text:
        miss(f"{log}: the {level} session did not pass")
    for line in re.findall(r"^MISS (.*)$", text, flags=re.M):
        miss(f"{log}: {line}")
    drops = {}
    for rail in RAILS:
        found = re.findall(rf"^rail {rail}\n(?:.*\n)*?Net +: {rail}\n(?:.*\n)*?Worstcase IR drop: (\S+) V$",
                           text, flags=re.M)
        if len(found) != 1:
            miss(f"{log}: {len(found)} IR reports for {rail}")
            continue
        drops[rail] = float(found[0])
    power = re.findall(r"^power: (\S+) mW", text, flags=re.M)
    if len(power) != 1:
        miss(f"{log}: no power line")
    return drops | {"power": power[0] if power else "?"}


def copy_drops(path, rail):
    """Drop at each partition copy's supply terminal, in volts."""
    drops = {}
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file):
                if row["Instance"] in PARTITIONS and row["Terminal"] == rail:
                    voltage = float(row["Voltage"])
                    drops[row["Instance"]] = SUPPLY - voltage if rail == "VDD" else voltage
    except (OSError, KeyError, ValueError) as error:
        miss(f"{path}: {error}")
    for name in PARTITIONS:
        if name not in drops:
            miss(f"{path}: no {rail} voltage for {name}")
    return drops


def pct(volts):
    return 100.0 * volts / SUPPLY


part_log, top_log, top_vdd, top_vss = sys.argv[1:5]
part = session(part_log, "l0tp_part")
top = session(top_log, "l0tp_top")
copies = {"VDD": copy_drops(top_vdd, "VDD"), "VSS": copy_drops(top_vss, "VSS")}

print(f"power: partition {part.get('power')} mW a copy, top {top.get('power')} mW of its own, at {SUPPLY:.2f} V")
print("rail  level      worst drop")
for rail in RAILS:
    for name, drops in (("partition", part), ("top", top)):
        if rail in drops:
            print(f"{rail:5} {name:9} {1e3 * drops[rail]:7.2f} mV {pct(drops[rail]):5.2f}%")

print("rail  copy     top at pins  partition  total   shares")
for rail in RAILS:
    for name in PARTITIONS:
        if name not in copies[rail] or rail not in part:
            continue
        at_pins = pct(copies[rail][name])
        inside = pct(part[rail])
        total = at_pins + inside
        print(f"{rail:5} {name}   {at_pins:6.3f}%    {inside:6.3f}%  {total:6.3f}%  "
              f"{TOP_SHARE:.1f}% + {PART_SHARE:.1f}% = {TOTAL:.1f}%")
        if at_pins > TOP_SHARE:
            miss(f"{rail} {name}: the top drops {at_pins:.3f}% at the partition pins, over its {TOP_SHARE:.1f}%")
        if total > TOTAL:
            miss(f"{rail} {name}: {total:.3f}% through both levels, over {TOTAL:.1f}%")
        if inside > PART_SHARE:
            print(f"note: {rail} partition {inside:.3f}% is over its {PART_SHARE:.1f}% share, "
                  "which the partition's sign-off ir check judges")

for line in misses:
    print(f"MISS {line}")
if misses:
    print(f"ir split: FAIL ({len(misses)} misses)")
    sys.exit(1)
print("ir split: PASS")
