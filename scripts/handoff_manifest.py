#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "mbist")


# Return each file of a level with how it was made and from what.
def entries(level):
    final = f"build/flow/{level}"
    rows = [(f"{level}.gds", "copy of the flow's GDS (flow/finish.tcl, flow/gds.py)", f"{final}/9_final.gds"
             + (", with build/flow/ssm_part/9_final.gds merged into each ssm_part" if level == "ssm_top" else "")),
            (f"{level}.v", "copy of the final netlist (flow/finish.tcl, physical-only cells left out)", f"{final}/9_final.v")]
    if level == "ssm_part":
        rows.append(("ssm_part.lef", "copy of the routed abstract (flow/abstract.tcl, VIEW_STAGE=final, SS session)",
                     f"{final}/final/ssm_part.lef"))
        for corner in CORNERS:
            rows.append((f"ssm_part_{corner}.lib", f"copy of the routed timing model (flow/abstract.tcl, VIEW_STAGE=final, "
                         f"{corner} alone, func constraints without driver)", f"{final}/final/ssm_part_{corner}.lib"))
    else:
        rows.append(("ssm_top.lef", "flow/handoff_views.tcl, write_abstract_lef in the SS session", f"{final}/9_final.odb"))
        for corner in CORNERS:
            rows.append((f"ssm_top_{corner}.lib", f"flow/handoff_views.tcl, write_timing_model, {corner} alone, "
                         "func constraints without driver", f"{final}/9_final.odb, 9_final.spef"))
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", "copy of the extraction by flow/finish.tcl (the kit's one rule set, "
                     "so the same at every corner)", f"{final}/9_final.spef"))
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"{level}.{mode}.{corner}.sdc", f"flow/handoff_sdc.tcl from constraints/{level}/{mode}.sdc, "
                         "port budgets resolved, checked by flow/handoff_sdc_check.tcl", f"{final}/9_final.odb, 9_final.spef"))
    return rows


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its source and checksum.")
    parser.add_argument("levels", nargs="+", choices=("ssm_part", "ssm_top"))
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    args = parser.parse_args()
    folder = Path(args.dir)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    # name the changed files, since a recorded sign-off run rewrites
    # runs/signoff.csv in the checkout that the views come from
    changed = sorted(line[3:] for line in status.splitlines() if line.strip())
    lines = ["Stitchbird-SSM hand-off manifest",
             f"Written by scripts/handoff_manifest.py on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             f"from commit {commit or 'unknown'}" + (f" with uncommitted changes to {', '.join(changed)}" if changed else ""),
             f"levels: {', '.join(args.levels)}; fields of the file list are separated by tabs", ""]

    # the final files that every view was made from
    missing = 0
    for level in args.levels:
        stamp = folder / "work" / f"{level}.finals"
        if not stamp.exists():
            print(f"FAIL {stamp} missing")
            missing += 1
            continue
        lines.append(f"Final files of {level} (sha256, under build/flow/{level})")
        lines += [f"  {line}" for line in stamp.read_text().splitlines()]
        lines.append("")

    # every file
    lines.append("file\tbytes\tsha256\tmade by\tfrom")
    for level in args.levels:
        for name, how, source in entries(level):
            path = folder / name
            if not path.is_file():
                print(f"FAIL {path} missing")
                missing += 1
                continue
            lines.append(f"{name}\t{path.stat().st_size}\t{checksum(path)}\t{how}\t{source}")
            print(f"handoff_manifest: {name}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {folder / 'MANIFEST'}, {missing} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
