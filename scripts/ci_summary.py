# ==============================================================================
# ci_summary.py
# Count landing-check verdicts
# ==============================================================================

import sys

EXPECTED = ["function", "flow", "equivalence", "early", "floorplan", "floorplan-probe"]

path = sys.argv[1]
try:
    lines = [line.split() for line in open(path) if line.strip()]
except OSError:
    print(f"ci: no summary at {path}")
    sys.exit(1)

verdicts = {}
for fields in lines:
    if len(fields) < 2 or fields[0] not in ("PASS", "FAIL"):
        print(f"ci: unparsed summary line: {' '.join(fields)}")
        sys.exit(1)
    verdicts[fields[1]] = fields[0]

missing = [name for name in EXPECTED if name not in verdicts]
for name in missing:
    verdicts[name] = "FAIL"
    print(f"ci: step {name} left no verdict")

passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
failed = len(verdicts) - passed
for name, verdict in verdicts.items():
    print(f"{verdict:4} {name}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
