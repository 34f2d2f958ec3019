import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from shift import main

HERE = Path(__file__).parent
ROOT = HERE.parents[1]

# The tiles come in as their own netlists, so that the chains through them are traced
# end to end; the bank register files are the project's behavioral models.
LEVEL = {
    "top": "lidar_top",
    "max_length": 1000,
    "models": [ROOT / "rtl/macro/fakeregfile_128x64.sv"],
    "bench": [HERE / "shift_checker.sv", HERE / "top_tb.sv"],
}

main(LEVEL)
