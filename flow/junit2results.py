import sys
import xml.etree.ElementTree as ET
from pathlib import Path

junit = Path(sys.argv[1])
prefix = sys.argv[2]
root = ET.parse(junit).getroot()
cases = list(root.iter("testcase"))
if not cases:
    sys.exit(f"{junit}: no test case ran")
for case in cases:
    name = f"{prefix}:{case.get('classname')}.{case.get('name')}"
    # a skipped test counts as a failure, because a check that did not run
    # has not passed
    bad = any(case.find(tag) is not None for tag in ("failure", "error", "skipped"))
    print(f"{'FAIL' if bad else 'PASS'} {name}")
