#!/usr/bin/env python3
# ------------------------------------------------------------------
# build.py  synthesize and place the tiny block and its drop
# ------------------------------------------------------------------

import argparse
import gzip
import os
import shutil
import subprocess
import sys
from pathlib import Path

SOURCE_DIR = Path(__file__).resolve().parent

LIBERTY = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeram7_256x32.lib",
]

VARIANTS = {"tiny": 0, "tiny_drop": 1}


def copy_liberty(lib_dir):
    # Run-time copies of the slow-corner views, unpacked for yosys and ABC
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    lib_dir.mkdir(parents=True, exist_ok=True)
    for name in LIBERTY:
        target = lib_dir / name.removesuffix(".gz")
        if name.endswith(".gz"):
            with gzip.open(source / name, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source / name, target)


def start(variant, drop, lib_dir, out_dir):
    work = out_dir / variant
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TINY_LIB_DIR=str(lib_dir), TINY_OUT_DIR=str(work), TINY_DROP=str(drop))
    script = (
        f"yosys -c {SOURCE_DIR / 'synth.tcl'} > synth.log 2>&1 && "
        f"openroad -exit -no_init {SOURCE_DIR / 'place.tcl'} > place.log 2>&1"
    )
    return subprocess.Popen(["sh", "-c", script], cwd=work, env=env)


def main():
    parser = argparse.ArgumentParser(description="Build build/tests/tiny databases.")
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()
    out_dir = args.out_dir.resolve()

    for tool in ("yosys", "openroad"):
        if shutil.which(tool) is None:
            sys.exit(f"build.py: {tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        sys.exit("build.py: FLOW_HOME is not set")

    lib_dir = out_dir / "lib"
    copy_liberty(lib_dir)

    # Both variants side by side
    jobs = {variant: start(variant, drop, lib_dir, out_dir) for variant, drop in VARIANTS.items()}
    failed = []
    for variant, job in jobs.items():
        if job.wait(timeout=600) != 0 or not (out_dir / variant / "tiny.odb").exists():
            failed.append(variant)
    if failed:
        for variant in failed:
            for log in ("synth.log", "place.log"):
                path = out_dir / variant / log
                if path.exists():
                    tail = path.read_text(errors="replace").splitlines()[-20:]
                    print(f"--- {variant}/{log}", *tail, sep="\n", file=sys.stderr)
        sys.exit(f"build.py: failed: {' '.join(failed)}")

    for variant in VARIANTS:
        shutil.copyfile(out_dir / variant / "tiny.odb", out_dir / f"{variant}.odb")
    (out_dir / "done").write_text("\n".join(VARIANTS) + "\n")


if __name__ == "__main__":
    main()
