"""Static IR drop of the partition and the top added per rail, from the sign-off reports.

Usage: ir_levels.py REPORT LIMIT_PCT PARTITION_FOLDER TOP_FOLDER
"""
import json
import re
import sys

report_path, limit = sys.argv[1], float(sys.argv[2])
folders = sys.argv[3:5]
lines = []
drops = {}

for folder in folders:
    path = f"{folder}/report.json"
    try:
        with open(path) as stream:
            run = json.load(stream)
    except (OSError, ValueError) as error:
        lines.append(f"FAIL report missing: {path} ({error.__class__.__name__})")
        continue
    check = run.get("checks", {}).get("ir")
    items = [item for item in (check or {}).get("items", []) if item["name"].startswith("drop/")]
    if not items:
        lines.append(f"FAIL report missing: {path} has no ir drop (check ir {'not run' if check is None else check['status']})")
        continue
    for item in items:
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"\s*([-+0-9.eE]+)", item["text"])
        if value is None:
            lines.append(f"FAIL {run['name']} {rail}: no figure in '{item['text']}'")
            continue
        drops.setdefault(rail, {})[run["name"]] = float(value[1])
        lines.append(f"     {run['name']} {rail}: {item['text']} ({item['status']})")

for rail, levels in sorted(drops.items()):
    if len(levels) != len(folders):
        lines.append(f"FAIL {rail}: drop of only {' '.join(levels)}")
        continue
    total = sum(levels.values())
    good = total <= limit
    lines.append(f"{'PASS' if good else 'FAIL'} {rail}: {' + '.join(f'{value:.3f}' for value in levels.values())} "
                 f"= {total:.3f}% of the supply, at most {limit}")

failed = sum(line.startswith("FAIL") for line in lines)
if not drops:
    failed += 1
    lines.append("FAIL no rail measured")
lines.append(f"{failed} failed")
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
