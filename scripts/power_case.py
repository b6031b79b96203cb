#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
from rze_model import ONE, Config


def zoom_workload(folder, zoom_thousandths):
    """A stripe like the workload's at another zoom: 2,048 output pixels a line
    from the input columns that they need, 20 input rows, Y_START 2.0."""
    step = gen_cases.step_for(zoom_thousandths)
    in_width = 2048 * step // ONE
    cfg = Config(in_width=in_width, in_height=20, out_width=2, out_height=1,
                 step=step, x_start=0, y_start=2 * ONE, last=True)
    cfg.out_width, cfg.out_height = gen_cases.largest_output(cfg)
    if cfg.out_width < 2048:
        sys.exit(f"power_case: zoom {zoom_thousandths / 1000} gives lines of {cfg.out_width} pixels")
    cfg.out_width = 2048
    cfg = gen_cases.legal(cfg, largest=False)
    gen_cases.output_dir = folder
    case = gen_cases.Case("workload")
    case.add_image(cfg, gen_cases.mosaic(gen_cases.scene_natural(in_width, 20, seed=11), cfg.in_cfa))
    case.write()
    print(f"workload at zoom {zoom_thousandths / 1000}: in {in_width} x 20, out {cfg.out_width} x {cfg.out_height}")


def main():
    parser = argparse.ArgumentParser(description="The workload's stripe at another zoom, as a bench case.")
    parser.add_argument("--zoom", type=int, default=2000, help="zoom in thousandths")
    parser.add_argument("--out", required=True, help="folder for workload.cfg.hex, .in.hex and .out.hex")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    zoom_workload(args.out, args.zoom)
    return 0


if __name__ == "__main__":
    sys.exit(main())
