import json
import sys

# A paired sweep that ends with points left passes only if every point was decided and the points that differ are
# exactly the registers named, whatever suffix synthesis gave their cells.
report = json.load(open(sys.argv[1]))
expected = set(sys.argv[2:])

if report["exit_code"] == 0:
    sys.exit(0)

reasons = report["reasons"]
if report["exit_code"] != 2 or [reason["code"] for reason in reasons] != ["points-left"]:
    sys.exit(f"points left: the sweep ended {report['verdict']} ({report['why']})")

differing = set()
for item in reasons[0]["objects"]:
    kind, _, point = item.partition(" ")
    if kind != "differs":
        sys.exit(f"points left: {item} is not decided")
    differing.add(point.split("$")[0])

if differing != expected:
    sys.exit(f"points left: {len(differing)} registers differ ({' '.join(sorted(differing - expected))} "
             f"beyond those named), where only {' '.join(sorted(expected))} may")
if report["diagnosis"]["undecided"] != 0:
    sys.exit(f"points left: the diagnosis leaves {report['diagnosis']['undecided']} points undecided")
print(f"points left: {len(reasons[0]['objects'])} points differ, all of them at {' '.join(sorted(expected))}; "
      f"{reasons[0]['detail']}")
