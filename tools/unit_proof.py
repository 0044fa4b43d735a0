"""Prove a unit of the speed grade cycle-exact against the base unit, from tests/proofs/NAME.json."""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
THREADS = 4
DEFAULT_TIME_LIMIT_S = 1800
MITER_PROVE_DEPTH = 8
MITER_SEARCH_DEPTH = 60
REQUIRED_KEYS = ("top", "base", "grade", "clock", "reset", "reset_active", "reset_cycles", "constants",
                 "assumes")

# Exit codes of eqcheck
EQUIVALENT = 0
NOT_EQUIVALENT = 1


class NoAnswer(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--root", help="folder that stands for the repository root for grade/ files")
    parser.add_argument("--work", help="work folder, build/proofs/NAME by default")
    parser.add_argument("--liberty", default=os.environ.get("SLOW_LIB"))
    return parser.parse_args()


def default_liberty():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    return str(kit / "sky130_fd_sc_hd__ss_100C_1v60.lib")


def load_description(name):
    path = REPOSITORY / "tests" / "proofs" / f"{name}.json"
    if not path.is_file():
        raise NoAnswer(f"no description {path.relative_to(REPOSITORY)}")
    description = json.loads(path.read_text())
    missing = [key for key in REQUIRED_KEYS if key not in description]
    if missing:
        raise NoAnswer(f"{path.name} lacks {', '.join(missing)}")
    return description


def resolve_files(files, root):
    resolved = []
    for name in files:
        base = root if (root and name.startswith("grade/")) else REPOSITORY
        path = (base / name).resolve()
        if not path.is_file():
            raise NoAnswer(f"missing file {base / name}")
        resolved.append(str(path))
    return resolved


# Each tool runs in a session of its own, so that a time-out ends its solver processes too.
def run(command, log, deadline, cwd):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise NoAnswer("time limit reached")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise NoAnswer(f"{command[0]} is not installed")
        try:
            return process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NoAnswer(f"time limit reached in {Path(log).name}")


# WORD-LEVEL REFERENCES
def write_reference(top, files, liberty, output, work, deadline):
    stem = Path(output).stem
    findings = work / "in" / f"{stem}.findings"
    command = ["gatesyn", "ref", "--top", top, "--lib", liberty, "--threads", str(THREADS),
               "--findings", str(findings), "-o", output] + files
    status = run(command, work / f"{stem}_reference.log", deadline, work)
    if status != 0 or not Path(output).is_file():
        raise NoAnswer(f"reference of the {stem} side not written, see {stem}_reference.log")
    stops = [line for line in findings.read_text().splitlines() if line.startswith("stop")]
    if stops:
        raise NoAnswer(f"reference of the {stem} side stopped: {stops[0]}")


# GRADE NETLIST
# Every register is kept, so that the netlist holds each register of the grade RTL under its name.
def synthesize(top, files, liberty, output, work, deadline):
    script = work / "grade_synth.tcl"
    lines = [
        f"read_liberty {{{liberty}}}",
        f"read_rtl -top {top} " + " ".join(f"{{{name}}}" for name in files),
        "set_register_policy keep",
        f"set_thread_count {THREADS}",
        "synthesize",
        f"write_netlist {{{output}}}",
    ]
    script.write_text("\n".join(lines) + "\n")
    status = run(["gatesyn", str(script)], work / "grade_synth.log", deadline, work)
    if status != 0 or not Path(output).is_file():
        raise NoAnswer("grade netlist not written, see grade_synth.log")


# EQUIVALENCE JOB
# Mode reset: both designs start from the reset, held for reset_cycles ticks, and from then on the
# reset is a free input like any other, so a reset in mid-run is covered. Registers are free, so
# only the outputs are compared; the wrappers bring out each register that the proof compares.
def write_job(description, liberty, golden, candidate, leg, work, seconds):
    reset_level = 0 if description["reset_active"] == "low" else 1
    constants = description["constants"]
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{golden}.boxes']",
        f"  - ['{candidate}', '{golden}.boxes']",
        f"verilog_design1_top: '{description['top']}'",
        f"verilog_design2_top: '{description['top']}'",
        f"liberty_files: ['{liberty}']",
        "mode: reset",
        "registers: free",
        "coarse_cells: true",
        f"clock: ['{description['clock']}']",
        f"reset: {{{description['reset']}: {reset_level}}}",
        f"reset_cycles: {int(description['reset_cycles'])}",
    ]
    if constants:
        held = ", ".join(f"{name}: {int(value)}" for name, value in constants.items())
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"threads: {THREADS}",
        f"budget_wall_s: {max(int(seconds), 1)}",
        f"report_json: '{leg}.json'",
        f"log_file: '{leg}_detail.log'",
        f"trace_vcd: '{leg}.vcd'",
    ]
    job = work / f"{leg}.yaml"
    job.write_text("\n".join(lines) + "\n")
    return job


def prove(description, liberty, golden, candidate, leg, work, deadline):
    seconds = deadline - time.monotonic() - 5
    if seconds < 1:
        raise NoAnswer("time limit reached")
    job = write_job(description, liberty, golden, candidate, leg, work, seconds)
    status = run(["eqcheck", "--config", job.name], work / f"{leg}.log", deadline, work)
    report_path = work / f"{leg}.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    return status, report


# MITER PROOFS
# Base and grade units share module names, so each side is copied with a suffix on every module
# that its own files define, and the miter instantiates TOP_base and TOP_grade.
def rename_modules(files, suffix, folder):
    texts = {name: Path(name).read_text() for name in files}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        raise NoAnswer(f"no module in the {suffix} files")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    renamed = []
    for name, text in texts.items():
        copy = folder / f"{suffix}_{Path(name).name}"
        copy.write_text(pattern.sub(lambda match: match.group(1) + "_" + suffix, text))
        renamed.append(copy)
    return renamed


def write_sby(sources, miter_top, mode, depth, work, task):
    names = " ".join(source.name for source in sources)
    lines = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang {names} --top {miter_top}",
        f"prep -top {miter_top}",
        # The reader turns a case table into a ROM, whose words would be free state in the induction
        # step. Mapped to flops that only hold their start value, they become constants again.
        "memory_map",
        "opt_dff",
        "opt_clean",
        "async2sync",
        "",
        "[files]",
    ] + [str(source) for source in sources]
    job = work / f"{task}.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def sby_status(folder):
    status = folder / "status"
    if not status.is_file():
        return "ERROR", ""
    words = status.read_text().split()
    return (words[0] if words else "ERROR"), " ".join(words[1:])


def sby_trace(folder):
    traces = sorted(folder.glob("engine_*/trace*.vcd"))
    return traces[0] if traces else None


def run_sby(job, work, deadline):
    folder = work / job.stem
    run(["sby", "-f", job.name], work / f"{job.stem}.log", deadline, work)
    return sby_status(folder), folder


def prove_miter(description, base_files, grade_files, work, deadline):
    sources = (rename_modules(base_files, "base", work / "in") + rename_modules(grade_files, "grade", work / "in"))
    miter = (REPOSITORY / description["miter"]).resolve()
    if not miter.is_file():
        raise NoAnswer(f"missing file {description['miter']}")
    shutil.copy(miter, work / "in" / miter.name)
    sources.append(work / "in" / miter.name)
    miter_top = description["miter_top"]

    # INDUCTION
    job = write_sby(sources, miter_top, "prove", MITER_PROVE_DEPTH, work, "induction")
    (status, detail), folder = run_sby(job, work, deadline)
    print(f"induction to depth {MITER_PROVE_DEPTH}: {status} {detail}".rstrip())
    if status == "PASS":
        return 0, f"induction at depth {MITER_PROVE_DEPTH}"
    if status == "FAIL" and sby_trace(folder):
        return 1, f"counterexample, waves in {sby_trace(folder)}"
    if status != "UNKNOWN":
        raise NoAnswer(f"induction run ended {status} {detail}, see induction.log".rstrip())

    # COUNTEREXAMPLE SEARCH
    # The induction failed, which may be a real difference or too weak a set of invariants.
    job = write_sby(sources, miter_top, "bmc", MITER_SEARCH_DEPTH, work, "search")
    (status, detail), folder = run_sby(job, work, deadline)
    print(f"search to depth {MITER_SEARCH_DEPTH}: {status} {detail}".rstrip())
    if status == "FAIL" and sby_trace(folder):
        return 1, f"counterexample, waves in {sby_trace(folder)}"
    raise NoAnswer(f"induction failed and the search to depth {MITER_SEARCH_DEPTH} ended {status}")


def describe(report):
    verdict = report.get("verdict", "no report")
    why = report.get("why") or report.get("claim") or ""
    return f"{verdict}: {why}" if why else verdict


def counterexample(report, work, leg):
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    if comparison.get("differences_found", 0) < 1 or not differences:
        return None
    first = differences[0]
    return (f"counterexample at {first.get('golden')} in frame {first.get('frames')}, "
            f"waves in {work / (leg + '.vcd')}")


# The prover runs more threads than its job asks for, so the run is held to THREADS processors.
def pin_processors():
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[-THREADS:])


def main():
    arguments = parse_arguments()
    pin_processors()
    name = arguments.name
    started = time.monotonic()
    try:
        description = load_description(name)
        deadline = started + float(description.get("time_limit_s", DEFAULT_TIME_LIMIT_S))
        liberty = arguments.liberty or default_liberty()
        if not Path(liberty).is_file():
            raise NoAnswer(f"missing Liberty {liberty}")
        liberty = str(Path(liberty).resolve())
        root = Path(arguments.root).resolve() if arguments.root else None
        base_files = resolve_files(description["base"], None)
        grade_files = resolve_files(description["grade"], root)

        # The prover refuses paths through links and inputs in its own folder.
        work = Path(arguments.work or REPOSITORY / "build" / "proofs" / name)
        work.mkdir(parents=True, exist_ok=True)
        work = work.resolve()
        shutil.rmtree(work)
        (work / "in").mkdir(parents=True)

        print(f"proof {name}: {description['assumes']}")
        if "miter" in description:
            status, detail = prove_miter(description, base_files, grade_files, work, deadline)
            seconds = time.monotonic() - started
            verdict = "PASS" if status == 0 else "FAIL"
            print(f"proof {name}: {verdict} ({detail}, {seconds:.0f} s)")
            return status

        top = description["top"]
        write_reference(top, base_files, liberty, str(work / "in" / "base.v"), work, deadline)
        write_reference(top, grade_files, liberty, str(work / "in" / "grade_rtl.v"), work, deadline)
        synthesize(top, grade_files, liberty, str(work / "in" / "grade.v"), work, deadline)

        # SYNTHESIS LEG
        # The grade netlist against the grade RTL, so that the revision leg speaks for the RTL.
        status, report = prove(description, liberty, "in/grade_rtl.v", "in/grade.v", "synthesis", work,
                               deadline)
        print(f"synthesis leg: exit {status}, {describe(report)}")
        if status != EQUIVALENT:
            raise NoAnswer(f"the grade netlist is not proved equal to the grade RTL ({describe(report)})")

        # REVISION LEG
        status, report = prove(description, liberty, "in/base.v", "in/grade.v", "revision", work, deadline)
        print(f"revision leg: exit {status}, {describe(report)}")
        for assumption in report.get("assumes", []):
            print(f"  assumed: {assumption}")
        seconds = time.monotonic() - started
        if status == EQUIVALENT:
            print(f"proof {name}: PASS (base against grade from reset, reset free after "
                  f"{description['reset_cycles']} cycle, {seconds:.0f} s)")
            return 0
        if status == NOT_EQUIVALENT:
            found = counterexample(report, work, "revision")
            if found:
                print(f"proof {name}: FAIL ({found}, {seconds:.0f} s)")
                return 1
        raise NoAnswer(f"revision leg exit {status}, {describe(report)}")
    except NoAnswer as reason:
        print(f"proof {name}: NO ANSWER ({reason}, {time.monotonic() - started:.0f} s)")
        return 2
    except (OSError, ValueError, KeyError) as error:
        print(f"proof {name}: NO ANSWER ({type(error).__name__}: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
