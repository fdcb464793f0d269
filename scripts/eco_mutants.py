# ==============================================================================
# eco_mutants.py : partition bench against mutants of the late change
# ==============================================================================

import argparse
import configparser
import pathlib
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TREES = ("rtl", "sim", "model", "tb")

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--make", default="make")
args = parser.parse_args()

cases = configparser.ConfigParser(delimiters=("=",), interpolation=None)
if not cases.read(args.cases):
    sys.exit(f"eco_mutants: cannot read {args.cases}")
if not cases.sections():
    sys.exit(f"eco_mutants: {args.cases} holds no mutant")

source = pathlib.Path(args.source)
out = pathlib.Path(args.out)
if not (source / "rtl").is_dir():
    sys.exit(f"eco_mutants: {source} holds no patched copy")
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)


def make(folder, *goals):
    command = [args.make, "--no-print-directory", f"ECO_DIR={folder}", "BENCH_JOBS=1", *goals]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


# ==============================================================================
# One mutant
# ==============================================================================

def judge(name):
    case = cases[name]
    folder = out / name
    copy = folder / "src"
    for tree in TREES:
        shutil.copytree(source / tree, copy / tree)

    # Mutate
    target = copy / case["file"]
    text = target.read_text()
    found = text.count(case["from"])
    if found != 1:
        return name, "ERROR", f"text found {found} times in {case['file']}"
    target.write_text(text.replace(case["from"], case["to"]))
    (folder / "src.stamp").touch()

    # A mutant that does not build is no catch.
    build = make(folder, f"{folder}/bench/partition/obj/Vacl_partition_tb")
    (folder / "build.log").write_text(build.stdout)
    if build.returncode != 0:
        return name, "ERROR", "bench does not build"

    run = make(folder, "eco-bench-partition")
    (folder / "runs.log").write_text(run.stdout)
    failures = [line.strip() for log in sorted((folder / "bench" / "partition").glob("run*.log"))
                for line in log.read_text(errors="replace").splitlines()
                if line.startswith("BENCH FAIL ")]
    if run.returncode == 0:
        return name, "SURVIVED", "every run passed"
    if not failures:
        return name, "ERROR", "a run ended without a bench failure"
    return name, "CAUGHT", failures[0]


# ==============================================================================
# All mutants
# ==============================================================================

with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(judge, cases.sections()))

lines = [f"{name:24} {verdict:9} {detail}" for name, verdict, detail in results]
survived = sum(verdict == "SURVIVED" for _, verdict, _ in results)
errors = sum(verdict == "ERROR" for _, verdict, _ in results)
lines.append(f"{len(results) - survived - errors} of {len(results)} mutants caught, "
             f"{survived} survived, {errors} in error")
(out / "mutants.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if survived or errors else 0)
