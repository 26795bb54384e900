"""Write the stimulus of one top-level scenario.

Usage: gen.py NAME OUT_DIR [--long]

The scenario is tests/cases/top_NAME.py, whose build(long) returns a
mfib.scenario.Scenario. --long asks for full-length traffic.
"""

import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def load(name, long=False):
    path = ROOT / "tests" / "cases" / f"top_{name}.py"
    spec = importlib.util.spec_from_file_location(f"top_{name}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.build(long=long)


def main():
    name, out = sys.argv[1], Path(sys.argv[2])
    scenario = load(name, "--long" in sys.argv[3:])
    scenario.write(out)
    frames = sum(len(port) for port in scenario.frames)
    print(f"{name}: {frames} frames, {len(scenario.steps)} host steps")


if __name__ == "__main__":
    main()
