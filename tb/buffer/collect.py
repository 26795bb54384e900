# every check("name", ...) of the testbench must appear in its log; a missing
# check, a non-zero exit and any other FAIL line all count as failures
import re
import sys
from pathlib import Path

prefix, source, log, status = sys.argv[1:5]

expected = re.findall(r'check\("([A-Za-z0-9_]+)"', Path(source).read_text())
if not expected:
    sys.exit(f"{source}: no checks found")

results = {}
extra_failures = []
for line in Path(log).read_text(errors="replace").splitlines():
    match = re.match(r"^(PASS|FAIL) (\S+)$", line.strip())
    if not match:
        continue
    verdict, name = match.groups()
    if name in expected:
        if results.get(name) != "FAIL":
            results[name] = verdict
    elif verdict == "FAIL":
        extra_failures.append(name)

run_ok = Path(status).read_text().strip() == "0"
print(f"{'PASS' if run_ok else 'FAIL'} {prefix}.run")
for name in expected:
    print(f"{results.get(name, 'FAIL')} {prefix}.{name}")
for name in extra_failures:
    print(f"FAIL {prefix}.{name}")
