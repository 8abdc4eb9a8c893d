import re
import sys

# Each session's report must hold every one of these lines, once.
FIGURES = {
    "wns": r"^wns (-?\d+\.\d+)$",
    "tns": r"^tns (-?\d+\.\d+)$",
    "hold": r"^worst hold (-?\d+\.\d+)$",
    "cross_setup": r"^crossing setup paths: (\d+) endpoints$",
    "cross_hold": r"^crossing hold paths: (\d+) endpoints$",
    "top_flops": r"^clock core_clk top flops: \d+ pins, insertion \S+ min (\S+) mean",
    "spread": r"^clock core_clk all flops: \d+ pins, .* spread (\S+) ns$",
    "annotation": r"^annotation: (\d+) unannotated drivers",
}


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    misses = []
    figures = {}
    for key, pattern in FIGURES.items():
        found = re.findall(pattern, text, flags=re.M)
        if len(found) != 1:
            misses.append(f"{path}: {len(found)} lines for {key}")
        else:
            figures[key] = found[0]
    worst = {}
    for kind, slack in re.findall(r"^crossing (setup|hold) worst [^:]+: (-?\d+\.\d+) ", text, flags=re.M):
        worst[kind] = min(worst.get(kind, 1e9), float(slack))
    for kind in ("setup", "hold"):
        if kind not in worst:
            misses.append(f"{path}: no worst {kind} path across a partition edge")
    figures["worst"] = worst
    figures["parts"] = re.findall(r"^clock core_clk (u_part\d) flops: ([-+]\d+\.\d+) ns", text, flags=re.M)
    verdict = re.findall(r"^flat timing (\S+) (\S+): (PASS|FAIL)", text, flags=re.M)
    if len(verdict) != 1:
        misses.append(f"{path}: no verdict line")
    else:
        figures["session"] = verdict[0]
    misses += [f"{path}: {line}" for line in re.findall(r"^MISS (.*)$", text, flags=re.M)]
    if "session" in figures and figures["session"][2] == "PASS" and "exit status 0" not in text:
        misses.append(f"{path}: passed but exited with an error")
    return figures, misses


misses = []
rows = []
for path in sys.argv[1:]:
    figures, found = read(path)
    misses += found
    if figures is None or "session" not in figures:
        continue
    mode, corner, verdict = figures["session"]
    parts = " ".join(f"{offset}" for _, offset in figures["parts"])
    worst = figures["worst"]
    rows.append(f"{mode:6} {corner:5} {figures.get('wns', '?'):>7} {figures.get('tns', '?'):>8} "
                f"{figures.get('hold', '?'):>7} {worst.get('setup', float('nan')):>8.3f} "
                f"{worst.get('hold', float('nan')):>8.3f} {figures.get('top_flops', '?'):>6} "
                f"{parts:>27} {figures.get('spread', '?'):>6} {verdict}")

print("mode   corner    wns      tns    hold  x-setup   x-hold top-in  partition flops vs top (ns) spread")
print("\n".join(rows))
for line in misses:
    print(f"MISS {line}")
if misses or len(rows) != len(sys.argv[1:]):
    print(f"flat timing: FAIL ({len(misses)} misses)")
    sys.exit(1)
print("flat timing: PASS")
