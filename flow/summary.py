import sys
from pathlib import Path

results = Path(sys.argv[1])
known = {}
known_file = Path(__file__).resolve().parent.parent / "tests" / "known_misses.txt"
if known_file.exists():
    for line in known_file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, why = line.partition(" ")
            known[name] = why.strip()

passed = failed = missed = 0
unexpected = []
for path in sorted(results.glob("*.txt")):
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        status, _, name = line.partition(" ")
        name = name.strip()
        if status == "PASS":
            passed += 1
        elif status == "FAIL" and name in known:
            missed += 1
            print(f"known miss: {name} ({known[name]})")
        elif status == "FAIL":
            failed += 1
            unexpected.append(name)
        else:
            failed += 1
            unexpected.append(f"{path.name}: unparsed line '{line}'")

# a listed miss that no check reported, or that now passes, means the list
# is out of date
reported = {}
for path in sorted(results.glob("*.txt")):
    for line in path.read_text().splitlines():
        status, _, name = line.partition(" ")
        reported[name.strip()] = status
for name in known:
    if name not in reported:
        failed += 1
        unexpected.append(f"{name}: listed as a known miss, but no check reported it")
    elif reported[name] == "PASS":
        failed += 1
        unexpected.append(f"{name}: listed as a known miss, but it passed")

# a simulation stopped at its time limit fails the run even where
# its checks were not all lost
if len(sys.argv) > 3 and Path(sys.argv[3]).exists():
    for line in Path(sys.argv[3]).read_text().splitlines():
        seconds, _, command = line.partition(" ")
        failed += 1
        unexpected.append(f"stopped at its limit of {seconds} s: {command}")

# wall and processor seconds of each step, where the run timed them
if len(sys.argv) > 2 and Path(sys.argv[2]).exists():
    print(f"{'step':18} {'wall s':>7} {'cpu s':>8} {'cores':>6}")
    for line in Path(sys.argv[2]).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("Command"):
            step, wall, user, system = fields[0], *map(float, fields[1:])
            print(f"{step:18} {wall:7.0f} {user + system:8.0f} {(user + system) / max(wall, 1):6.1f}")

for name in unexpected:
    print(f"FAILED: {name}")
if passed + failed + missed == 0:
    print("no check reported a result")
    failed = 1
print(f"known misses: {missed}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
