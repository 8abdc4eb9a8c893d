import re
import sys

# Each report must end on its own verdict, and the figures below must be
# found once in the report that gives them.
FIGURES = {
    "utilization": r"^utilization (\S+%)",
    "die": r"^die (\d.*)$",
    "aspect": r"^aspect (\S+)",
    "channel": r"^channel (.*)$",
}
VERDICTS = r"^(floorplan|outline) check: (PASS|FAIL)"

misses = []
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        misses.append(f"{path}: {error.strerror}")
        continue
    print(f"{path}:")
    for key, pattern in FIGURES.items():
        for value in re.findall(pattern, text, flags=re.M):
            print(f"  {key} {value}")
    for line in re.findall(r"^(die area.*)$", text, flags=re.M):
        print(f"  {line}")
    for line in re.findall(r"^MISS (.*)$", text, flags=re.M):
        misses.append(f"{path}: {line}")
    verdicts = re.findall(VERDICTS, text, flags=re.M)
    if len(verdicts) != 1:
        misses.append(f"{path}: no verdict")
    elif verdicts[0][1] != "PASS":
        misses.append(f"{path}: {verdicts[0][0]} check failed")
    if "exit status 0" not in text and verdicts and verdicts[0][1] == "PASS":
        misses.append(f"{path}: passed but exited with an error")

for line in misses:
    print(f"MISS {line}")
if misses:
    print(f"outline: FAIL ({len(misses)} misses)")
    sys.exit(1)
print("outline: PASS")
