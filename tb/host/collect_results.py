import re
import sys
from pathlib import Path

bench = Path(sys.argv[1])
logs = [Path(name) for name in sys.argv[2:]]

tests = re.findall(r'begin_test\("([a-z0-9_]+)"\)', bench.read_text())
if not tests:
    sys.exit(f"{bench}: no test names found")
if not logs:
    sys.exit("no simulation log given")
for log in logs:
    if not log.exists():
        sys.exit(f"{log}: simulation log missing")

verdicts = {}
monitors = []
for log in logs:
    monitor = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"(PASS|FAIL) sim_host:(\S+)$", line.strip())
        if not match:
            continue
        verdict, name = match.groups()
        if name == "handshake_monitor":
            monitor.append(verdict)
        else:
            verdicts.setdefault(name, []).append(verdict)
    monitors.append(monitor)
if not verdicts and not any(monitors):
    sys.exit("the simulation reported no result")

# Every test must report once over all the logs, and a run split over
# several logs must not repeat one. A test that never reported (crash,
# time-out) has failed.
for name in tests:
    seen = verdicts.get(name, [])
    if len(seen) > 1:
        print(f"{name}: reported {len(seen)} times", file=sys.stderr)
    print(f"{'PASS' if seen == ['PASS'] else 'FAIL'} sim_host:{name}")
for name in sorted(set(verdicts) - set(tests)):
    print(f"FAIL sim_host:{name}")

# each run has its own handshake monitor and must reach its end
monitored = all(monitor == ["PASS"] for monitor in monitors)
print(f"{'PASS' if monitored else 'FAIL'} sim_host:handshake_monitor")
done = all(any(line.startswith("DONE ") for line in log.read_text(errors="replace").splitlines())
           for log in logs)
print(f"{'PASS' if done else 'FAIL'} sim_host:finished")
