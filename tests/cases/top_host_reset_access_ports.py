"""Each receive port reset alone in mid-traffic, with one access of each register
group executed in the first clk_core cycle after the port's DOMAIN_STATUS bit
clears.

The cases and their timing are those of the core datapath scenario. Each
burst of frames includes the port being reset, so its reset meets a frame
on the wire.
"""

from pathlib import Path
import importlib.util

_path = Path(__file__).resolve().parent / "top_host_reset_access_core.py"
_spec = importlib.util.spec_from_file_location("top_host_reset_access_core", _path)
cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cases)


def build(long=False):
    return cases.build_domains("host_reset_access_ports", list(range(8)), 33)
