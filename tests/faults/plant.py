#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant.py  plant fault rows in copies and run their checks
# ------------------------------------------------------------------

import argparse
import os
import shlex
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import draw  # noqa: E402
from operators import language  # noqa: E402

REPO = draw.REPO
OUT = REPO / "build" / "faults"
LOG = "fault_check.log"


@dataclass
class Verdict:
    row:      str
    status:   str
    where:    str
    operator: str
    detail:   str
    seconds:  float = 0.0

    def line(self):
        return f"{self.row:<4} {self.status:<11} {self.where}  {self.operator}  {self.detail}"


def load_rows(table=draw.TABLE):
    data = draw.load(table)
    if data is None:
        raise FileNotFoundError(f"{table} does not exist; draw it with tests/faults/draw.py")
    return data.get("row", [])


# ------------------------------------------------------------------
# Planting
# ------------------------------------------------------------------

TCL_COMPLETE = "set text [read stdin]\nputs [info complete $text]\n"


def build_problem(name, text):
    """Why the planted file no longer parses, or None."""
    kind = language(name)
    if kind == "python":
        try:
            compile(text, name, "exec")
        except SyntaxError as error:
            return f"Python syntax error: {error}"
    elif kind == "toml":
        try:
            tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            return f"TOML error: {error}"
    elif kind == "tcl":
        tclsh = shutil.which("tclsh")
        if tclsh is None:
            return "tclsh is not on PATH, so the planted Tcl cannot be parsed"
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(TCL_COMPLETE)
        try:
            result = subprocess.run([tclsh, script.name], input=text, capture_output=True, text=True, timeout=60)
        finally:
            os.unlink(script.name)
        if result.stdout.strip() != "1":
            return "Tcl script is no longer complete (unbalanced braces, brackets or quotes)"
    return None


def plant(row, root, write=False):
    """Plant ROW in the tree at ROOT. Return (file, line index, note); raise LookupError if it cannot be."""
    name, index, note = draw.locate(row, root)
    path = root / name
    original = path.read_text()
    problem = build_problem(name, original)
    if problem:
        raise LookupError(f"{name} does not build even without the fault ({problem})")
    lines = original.splitlines(keepends=True)
    found = lines[index].rstrip("\r\n")
    ending = lines[index][len(found):]
    new = draw.planted_line(row, found)
    if new == found:
        raise LookupError(f"the replacement equals line {index + 1} of {name}")
    lines[index] = new + ending
    text = "".join(lines)
    problem = build_problem(name, text)
    if problem:
        raise LookupError(f"the planted {name} does not build ({problem}), so the row leaves the table")
    if write:
        path.write_text(text)
    return name, index, note


# ------------------------------------------------------------------
# Copies and checks
# ------------------------------------------------------------------

def copy_project(destination):
    """A copy of the working tree without .git and build, reusing the tiny-block cache."""
    shutil.rmtree(destination, ignore_errors=True)
    top = REPO.resolve()

    def ignore(directory, names):
        skipped = {"__pycache__", ".pytest_cache"}
        if Path(directory).resolve() == top:
            skipped |= {".git", "build"}
        return [name for name in names if name in skipped]

    shutil.copytree(REPO, destination, ignore=ignore, symlinks=True)

    # Tiny block cache, copied so that no check in a copy can remove an entry of the original
    cache = REPO / "build" / "tests" / "tiny"
    target = destination / "build" / "tests" / "tiny"
    target.mkdir(parents=True)
    if cache.is_dir():
        for entry in sorted(cache.iterdir()):
            if entry.is_dir() and (entry / "done").is_file():
                shutil.copytree(entry, target / entry.name)

    # Branch points of the block flow, read only
    flow = REPO / "build" / "flow"
    if flow.is_dir():
        (destination / "build" / "flow").symlink_to(flow.resolve())


def run_check(command, root, timeout):
    """Exit code of COMMAND run from ROOT (None on time-out), its log and its wall time."""
    arguments = shlex.split(command)
    if arguments[0] == "python3":
        arguments[0] = sys.executable
    env = dict(os.environ, PYTHONPATH=str(root), COLUMNS="200")
    log_path = root / LOG
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, cwd=root, env=env, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The check runs in its own session, so its OpenROAD children go with it.
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, log_path, time.monotonic() - start


def outcome(command, code):
    """'pass', 'fail', or the reason the check could not judge."""
    if code is None:
        return "the check timed out"
    if code == 0:
        return "pass"
    if "-m pytest" in command and code not in (1, 2):
        return f"pytest exited {code} (internal error, usage error or no test collected)"
    return "fail"


def first_failure(log_path):
    lines = log_path.read_text(errors="replace").splitlines()
    for prefix in ("FAILED ", "ERROR ", "scanstitch: error:"):
        for line in lines:
            if line.startswith(prefix):
                return line[:200]
    tail = [line for line in lines if line.strip()]
    return tail[-1][:200] if tail else "no output"


def run_baseline(command, root, timeout):
    copy_project(root)
    code, log_path, seconds = run_check(command, root, timeout)
    return outcome(command, code), log_path, seconds


def run_row(row, root):
    copy_project(root)
    name, index, note = plant(row, root, write=True)
    code, log_path, seconds = run_check(row["check"], root, row["timeout_s"])
    return f"{name}:{index + 1}", note, outcome(row["check"], code), log_path, seconds


# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

def run(rows, workers=2, out=OUT):
    """Plant and check every row, each in its own copy. Return the verdicts in row order."""
    out.mkdir(parents=True, exist_ok=True)
    verdicts, active = {}, []
    for row in rows:
        where = f"{row['file']}:{row['line']}"
        if row.get("equivalent"):
            verdicts[row["id"]] = Verdict(row["id"], "equivalent", where, row["operator"], row["equivalent"])
            continue
        try:
            plant(row, REPO)
        except LookupError as error:
            verdicts[row["id"]] = Verdict(row["id"], "NOT-PLANTED", where, row["operator"], str(error))
            continue
        active.append(row)

    # Each check must pass on an unplanted copy, or a failure with the fault proves nothing.
    checks = sorted({row["check"] for row in active})
    timeouts = {check: max(row["timeout_s"] for row in active if row["check"] == check) for check in checks}
    with ThreadPoolExecutor(max(1, workers)) as pool:
        baselines = {check: pool.submit(run_baseline, check, out / f"baseline_{number}", timeouts[check])
                     for number, check in enumerate(checks, start=1)}
        jobs = {row["id"]: pool.submit(run_row, row, out / row["id"]) for row in active}
        baselines = {check: job.result() for check, job in baselines.items()}
        results = {}
        for row in active:
            try:
                results[row["id"]] = jobs[row["id"]].result()
            except LookupError as error:
                results[row["id"]] = error

    for row in active:
        result = results[row["id"]]
        if isinstance(result, LookupError):
            verdicts[row["id"]] = Verdict(row["id"], "NOT-PLANTED", f"{row['file']}:{row['line']}",
                                          row["operator"], str(result))
            continue
        where, note, status, log_path, seconds = result
        if note:
            where += f" ({note})"
        baseline_status, baseline_log, _ = baselines[row["check"]]
        if baseline_status != "pass":
            reason = "it fails" if baseline_status == "fail" else baseline_status
            detail = f"the check does not pass without the fault ({reason}); see {baseline_log}"
            verdict = Verdict(row["id"], "ERROR", where, row["operator"], detail, seconds)
        elif status == "fail":
            verdict = Verdict(row["id"], "caught", where, row["operator"], first_failure(log_path), seconds)
        elif status == "pass":
            verdict = Verdict(row["id"], "MISSED", where, row["operator"],
                              f"the check passed with the fault planted; see {log_path}", seconds)
        else:
            verdict = Verdict(row["id"], "ERROR", where, row["operator"], f"{status}; see {log_path}", seconds)
        verdicts[row["id"]] = verdict
    return [verdicts[row["id"]] for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Plant fault rows in copies of the project and run their checks.")
    parser.add_argument("rows", nargs="*", help="row ids (default every row)")
    parser.add_argument("--dry", action="store_true", help="only find each anchor and build the planted file")
    parser.add_argument("--workers", type=int, default=int(os.environ.get("FAULTS_WORKERS", "2")),
                        help="rows checked side by side (default 2, or FAULTS_WORKERS)")
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the copies (default build/faults)")
    args = parser.parse_args()

    rows = load_rows()
    unknown = set(args.rows) - {row["id"] for row in rows}
    if unknown:
        sys.exit(f"plant.py: no row {' '.join(sorted(unknown))} in the table")
    if args.rows:
        rows = [row for row in rows if row["id"] in args.rows]

    if args.dry:
        failed = 0
        for row in rows:
            try:
                name, index, note = plant(row, REPO)
                print(f"{row['id']:<4} plantable   {name}:{index + 1}  {row['operator']}  {note}".rstrip())
                print(f"     - {row['anchor']}\n     + {row['replacement']}")
            except LookupError as error:
                failed += 1
                print(f"{row['id']:<4} NOT-PLANTED {row['file']}:{row['line']}  {row['operator']}  {error}")
        sys.exit(1 if failed else 0)

    start = time.monotonic()
    verdicts = run(rows, workers=args.workers, out=args.out)
    for verdict in verdicts:
        print(verdict.line())
    print(f"{len(verdicts)} rows in {time.monotonic() - start:.0f} s")
    sys.exit(0 if all(verdict.status in ("caught", "equivalent") for verdict in verdicts) else 1)


if __name__ == "__main__":
    main()
