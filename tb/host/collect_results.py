import re
import sys
from pathlib import Path

bench = Path(sys.argv[1])
logs = [Path(name) for name in sys.argv[2:]]

expected = re.findall(r'begin_test\("([a-z0-9_]+)"\)', bench.read_text())
expected.append("handshake_monitor")
if len(expected) < 2:
    sys.exit(f"{bench}: no test names found")
if not logs:
    sys.exit("no simulation log given")
for log in logs:
    if not log.exists():
        sys.exit(f"{log}: simulation log missing")

status = {}
for log in logs:
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"(PASS|FAIL) sim_host:(\S+)$", line.strip())
        if match:
            verdict, name = match.groups()
            if status.get(name) != "FAIL":
                status[name] = verdict
if not status:
    sys.exit("the simulation reported no result")

# a test that never reported (crash, time-out) has failed
for name in expected:
    print(f"{status.get(name, 'FAIL')} sim_host:{name}")
for name in sorted(set(status) - set(expected)):
    print(f"FAIL sim_host:{name}")
# every run must reach its end
done = all(any(line.startswith("DONE ") for line in log.read_text(errors="replace").splitlines())
           for log in logs)
print(f"{'PASS' if done else 'FAIL'} sim_host:finished")
