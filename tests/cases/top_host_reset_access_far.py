"""Lookup, SRAM A and SRAM B resets, each alone in mid-traffic, with one access of
each register group executed in the first clk_core cycle after the reset ends.

The cases and their timing are those of the core datapath scenario. A table
access goes to the memory of the domain just reset: the top level after a
lookup reset, and the bank after an SRAM reset.
"""

from pathlib import Path
import importlib.util

_path = Path(__file__).resolve().parent / "top_host_reset_access_core.py"
_spec = importlib.util.spec_from_file_location("top_host_reset_access_core", _path)
cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cases)


def build(long=False):
    return cases.build_domains("host_reset_access_far", [cases.LOOKUP, cases.SRAM_A, cases.SRAM_B],
                               32)
