"""Tally and net lookups shared by the synthesized-netlist checks"""


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message, flush=True)
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def flip_flop_outputs(module):
    """Map each net bit to the flip-flop cell whose Q drives it."""
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for bit in cell["connections"].get("Q", []):
            drivers[bit] = name
    return drivers
