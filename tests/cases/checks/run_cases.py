#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py  Layout checks against good and faulty small layouts
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
CHECK = "scripts/check_layout.py"

# name, level, DEF, chain report, checks, check that must fail (None: all pass)
CASES = [
    ("part", "seaway_part", "part.def", "part_chains.txt", "floorplan,slvt,hold", None),
    ("part_missing", "seaway_part", "missing.def", None, "utilization", "inputs"),
    ("part_truncated", "seaway_part", "part_truncated.def", None, "utilization", "inputs"),
    ("part_sparse", "seaway_part", "part_sparse.def", None, "utilization", "utilization"),
    ("part_loose", "seaway_part", "part_loose.def", None, "utilization", "utilization"),
    ("part_halo", "seaway_part", "part_halo.def", None, "keepouts", "keep-outs"),
    ("part_rotated", "seaway_part", "part_rotated.def", None, "macros", "macros"),
    ("part_pins", "seaway_part", "part_pins.def", None, "pins", "pin sides"),
    ("part_layers", "seaway_part", "part_layers.def", None, "layers", "routing layers"),
    ("part_slvt", "seaway_part", "part_slvt.def", None, "slvt", "SLVT share"),
    ("part_hold", "seaway_part", "part_hold.def", None, "hold", "hold buffers"),
    ("part_cut", "seaway_part", "part_cut.def", "part_chains.txt", "chains", "chains"),
    ("part_no_lockup", "seaway_part", "part_no_lockup.def", "part_chains.txt", "chains", "chains"),
    ("part_synchronizer", "seaway_part", "part_synchronizer.def", "part_synchronizer_chains.txt", "chains", "chains"),
    ("part_unbalanced", "seaway_part", "part_unbalanced.def", "part_unbalanced_chains.txt", "chains", "chains"),
    ("part_no_chains", "seaway_part", "part.def", "missing_chains.txt", "chains", "chains"),
    ("part_utilization_setting", "seaway_part", "part.def", None, "utilization", "utilization", "flow_off"),
    ("part_halo_setting", "seaway_part", "part.def", None, "keepouts", "keep-outs", "flow_off"),
    ("part_layer_settings", "seaway_part", "part.def", None, "layers", "routing layers", "flow_off"),
    ("top", "seaway", "top.def", "top_reports/scan_chains.txt", "floorplan,slvt,hold", None),
    ("top_outline", "seaway", "top_outline.def", None, "outline", "outline"),
    ("top_rotated", "seaway", "top_rotated.def", None, "macros", "macros"),
    ("top_channel", "seaway", "top_channel.def", None, "channels", "channels"),
    ("top_channel_setting", "seaway", "top.def", None, "channels", "channels", "flow_off"),
    ("top_pins", "seaway", "top_pins.def", None, "pins", "pin sides"),
    ("top_power", "seaway", "top_power.def", None, "layers", "routing layers"),
    ("top_no_domain_lockup", "seaway", "top_no_domain_lockup.def", "top_reports/scan_chains.txt", "chains", "chains"),
    ("top_unchained", "seaway", "top_unchained.def", "top_reports/scan_chains.txt", "chains", "chained flops"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs of the kit")
    args = parser.parse_args()

    passed = failed = 0
    for name, level, def_file, chains, checks, must_fail, *flow in CASES:
        command = [sys.executable, CHECK, checks, "--level", level, "--def", os.path.join(HERE, def_file),
                   "--lef", *args.lef, os.path.join(HERE, "seaway_part.lef")]
        if chains:
            command += ["--chains", os.path.join(HERE, chains)]
        if flow:
            command += ["--flow", os.path.join(HERE, flow[0])]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.splitlines()
        verdicts = {line[5:20].strip(): line[:4] for line in lines if line.startswith(("PASS ", "FAIL "))}
        if must_fail is None:
            good = run.returncode == 0 and verdicts and all(v == "PASS" for v in verdicts.values())
            expected = "every check passes"
        else:
            good = run.returncode != 0 and verdicts.get(must_fail) == "FAIL"
            expected = f"{must_fail} fails"
        shown = next((line for line in lines if line.startswith("FAIL")), lines[-1] if lines else run.stderr.strip())
        print(f"{'PASS' if good else 'FAIL'} {name:<26} {expected}: {shown}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
