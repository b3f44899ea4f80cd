# ==============================================================================
# ci_summary.py
# Count landing-check verdicts
# ==============================================================================

import sys

# Steps of each level's summary; --steps LIST names those of the summaries
# that follow it
EXPECTED = ["function", "flow", "equivalence", "early", "floorplan", "floorplan-probe"]

summaries = []
expected = EXPECTED
args = sys.argv[1:]
while args:
    arg = args.pop(0)
    if arg == "--steps":
        if not args:
            print("ci: --steps without a list")
            sys.exit(1)
        expected = args.pop(0).split(",")
    else:
        summaries.append((arg, expected))

verdicts = {}
for path, names in summaries:
    level = path.split("/")[-3] if path.count("/") >= 2 else path
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError:
        print(f"ci: no summary at {path}")
        sys.exit(1)

    steps = {}
    for fields in lines:
        if len(fields) < 2 or fields[0] not in ("PASS", "FAIL"):
            print(f"ci: unparsed summary line in {path}: {' '.join(fields)}")
            sys.exit(1)
        steps[fields[1]] = fields[0]

    for name in names:
        if name not in steps:
            steps[name] = "FAIL"
            print(f"ci: {level} step {name} left no verdict")
    for name, verdict in steps.items():
        verdicts[f"{level} {name}"] = verdict

if not verdicts:
    print("ci: no summary given")
    sys.exit(1)

passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
failed = len(verdicts) - passed
for name, verdict in verdicts.items():
    print(f"{verdict:4} {name}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
