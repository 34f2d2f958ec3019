import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from shift import main

HERE = Path(__file__).parent

LEVEL = {
    "top": "lidar_tile",
    "max_length": 1000,
    "models": [],
    "bench": [HERE / "shift_checker.sv", HERE / "tile_tb.sv"],
}

main(LEVEL)
