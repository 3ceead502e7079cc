# Multiplier plan for the beam path alone

import sys
from pathlib import Path

# Load the full device's plan, which nextpnr does not put on the path
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "constraints"))
import dsp_plan  # noqa: E402

# Bind the same sites, with the cell names of the beam path as the top
dsp_plan.apply(ctx, prefix="", strength=STRENGTH_USER)  # noqa: F821
