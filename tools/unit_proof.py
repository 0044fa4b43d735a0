"""Prove a unit of a revision cycle-exact against the base unit, from tests/proofs/NAME.json."""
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
REQUIRED_KEYS = ("top", "base", "clock", "reset", "reset_active", "reset_cycles", "constants", "assumes")
REVISION_KEYS = ("grade", "revision")

# Exit codes of eqcheck
EQUIVALENT = 0
NOT_EQUIVALENT = 1


class NoAnswer(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--root", help="folder that stands for the repository root for the files it holds")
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
    if not any(key in description for key in REVISION_KEYS):
        missing.append(" or ".join(REVISION_KEYS))
    if missing:
        raise NoAnswer(f"{path.name} lacks {', '.join(missing)}")
    return description


# A bad case is a patched copy of the revision's folders under the root, which then stands in for
# the repository for every file that it holds, on both sides.
def resolve_files(files, root):
    resolved = []
    for name in files:
        base = root if (root and (root / name).is_file()) else REPOSITORY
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


def write_sby(sources, miter_top, mode, depth, work, task, steps=((), ())):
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
    ] + list(steps[0]) + [
        f"prep -top {miter_top}",
    ] + list(steps[1]) + [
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


def prove_sby(sources, miter_top, steps, depths, work, deadline):
    prove_depth, search_depth = depths

    # INDUCTION
    job = write_sby(sources, miter_top, "prove", prove_depth, work, "induction", steps)
    (status, detail), folder = run_sby(job, work, deadline)
    print(f"induction to depth {prove_depth}: {status} {detail}".rstrip())
    if status == "PASS":
        return 0, f"induction at depth {prove_depth}"
    if status == "FAIL" and sby_trace(folder):
        return 1, f"counterexample, waves in {sby_trace(folder)}"
    if status != "UNKNOWN":
        raise NoAnswer(f"induction run ended {status} {detail}, see induction.log".rstrip())

    # COUNTEREXAMPLE SEARCH
    # The induction failed, which may be a real difference or too weak a set of invariants.
    job = write_sby(sources, miter_top, "bmc", search_depth, work, "search", steps)
    (status, detail), folder = run_sby(job, work, deadline)
    print(f"search to depth {search_depth}: {status} {detail}".rstrip())
    if status == "FAIL" and sby_trace(folder):
        return 1, f"counterexample, waves in {sby_trace(folder)}"
    raise NoAnswer(f"induction failed and the search to depth {search_depth} ended {status}")


def proof_depths(description):
    return (int(description.get("depth", MITER_PROVE_DEPTH)),
            int(description.get("search_depth", MITER_SEARCH_DEPTH)))


def prove_miter(description, base_files, grade_files, work, deadline):
    sources = (rename_modules(base_files, "base", work / "in") + rename_modules(grade_files, "grade", work / "in"))
    miter = (REPOSITORY / description["miter"]).resolve()
    if not miter.is_file():
        raise NoAnswer(f"missing file {description['miter']}")
    shutil.copy(miter, work / "in" / miter.name)
    sources.append(work / "in" / miter.name)
    return prove_sby(sources, description["miter_top"], ((), ()), proof_depths(description), work, deadline)


# GENERATED MITER
# The runner writes the miter itself from the ports of the two sides: every input is shared, the
# reset is held for reset_cycles clocks and free afterwards, the constants are held, every output
# is compared in every cycle, and an output named under compare_in_phases only while the base
# side's phase output is one of the listed phases. A claims module, if given, adds assumptions
# and invariants by hierarchical names below the instances base and revision.
def read_ports(sources, top, work):
    script = work / "in" / "ports.ys"
    script.write_text(f"read_slang {' '.join(str(source) for source in sources)} --top {top}\n"
                      f"write_json {work / 'in' / 'ports.json'}\n")
    status = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=work, stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    table = work / "in" / "ports.json"
    if status != 0 or not table.is_file():
        raise NoAnswer(f"ports of {top} not read")
    module = json.loads(table.read_text())["modules"].get(top)
    if module is None:
        raise NoAnswer(f"no module {top}")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def phase_condition(phase, phases):
    return " || ".join(f"(base_{phase} == {int(value)})" for value in phases)


def write_generated_miter(description, base_ports, top, output):
    phased = description.get("compare_in_phases", {})
    phase = description.get("phase")
    outputs = [(name, width) for name, direction, width in base_ports if direction == "output"]
    inputs = [(name, width) for name, direction, width in base_ports if direction == "input"]
    names = {name for name, _ in outputs}
    if phased and phase not in names:
        raise NoAnswer(f"phase output {phase} is not an output of {top}")
    unknown = [name for name in phased if name not in names]
    if unknown:
        raise NoAnswer(f"compare_in_phases names {', '.join(unknown)}, which {top} lacks")
    for name in list(description["constants"]) + [description["reset"]]:
        if name not in {input_name for input_name, _ in inputs}:
            raise NoAnswer(f"{name} is not an input of {top}")

    reset_level = "1'b0" if description["reset_active"] == "low" else "1'b1"
    cycles = int(description["reset_cycles"])
    lines = [f"module {top}_miter ("]
    lines += [f"  input  logic {vector(width)}{name}," for name, width in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for side in ("base", "revision"):
        lines += [f"  logic {vector(width)}{side}_{name};" for name, width in outputs]
    lines.append("")
    for side in ("base", "revision"):
        connections = [f".{name}({name})" for name, _ in inputs] + [f".{name}({side}_{name})" for name, _ in outputs]
        lines.append(f"  {top}_{side} {side} ({', '.join(connections)});")
    lines += [
        "",
        "  logic [7:0] ticks = 8'd0;",
        "  logic       started;",
        f"  assign started = ticks >= 8'd{cycles};",
        f"  always_ff @(posedge {description['clock']}) begin",
        "    if (!started) ticks <= ticks + 8'd1;",
        "  end",
        "",
        "  always_comb begin",
        f"    if (!started) assume ({description['reset']} == {reset_level});",
    ]
    lines += [f"    assume ({name} == {int(value)});" for name, value in description["constants"].items()]
    lines.append("    if (started) begin")
    for name, _ in outputs:
        if name in phased:
            lines.append(f"      if ({phase_condition(phase, phased[name])}) assert (revision_{name} == base_{name});")
        else:
            lines.append(f"      assert (revision_{name} == base_{name});")
    lines += ["    end", "  end"]
    if "claims" in description:
        claims = description["claims_top"]
        lines += ["", f"  {claims} claims (.{description['clock']}({description['clock']}), .started(started));"]
    lines += ["", "endmodule", ""]
    Path(output).write_text("\n".join(lines))


# Cut points give a net a free value in every cycle, such as a product register whose readers alone
# are under proof. They are made before the design is optimized, which would otherwise take a net
# without a driver for a constant. Each clock gate then becomes an enable on the clock that it gates,
# and the gating cell's latch, open in the low phase before the edge, passes the enable of the same
# cycle.
def generated_steps(description, work):
    cuts = [f"hierarchy -top {description['top']}_miter"]
    for selection in description.get("cutpoints", []):
        cuts += [f"select -assert-any {selection}", f"cutpoint {selection}"]
    steps = ["flatten"]
    if description.get("clock_gates") == "enables":
        open_latch = work / "in" / "open_latch.v"
        open_latch.write_text(OPEN_LATCH)
        steps += ["formalff -declockgate", f"techmap -map {open_latch} t:$dlatch",
                  "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr"]
    return cuts, steps


OPEN_LATCH = """module \\$dlatch (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
"""


def prove_generated(description, base_files, revision_files, work, deadline):
    top = description["top"]
    base_sources = rename_modules(base_files, "base", work / "in")
    revision_sources = rename_modules(revision_files, "revision", work / "in")
    base_ports = read_ports(base_sources, f"{top}_base", work)
    revision_ports = read_ports(revision_sources, f"{top}_revision", work)
    if sorted(base_ports) != sorted(revision_ports):
        raise NoAnswer(f"the two sides of {top} differ in their ports")

    miter = work / "in" / f"{top}_miter.sv"
    write_generated_miter(description, base_ports, top, miter)
    sources = base_sources + revision_sources + [miter]
    if "claims" in description:
        claims = resolve_files([description["claims"]], None)[0]
        shutil.copy(claims, work / "in" / Path(claims).name)
        sources.append(work / "in" / Path(claims).name)
    steps = generated_steps(description, work)
    return prove_sby(sources, f"{top}_miter", steps, proof_depths(description), work, deadline)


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
        base_files = resolve_files(description["base"], root)
        revision_key = next(key for key in REVISION_KEYS if key in description)
        grade_files = resolve_files(description[revision_key], root)

        # The prover refuses paths through links and inputs in its own folder.
        work = Path(arguments.work or REPOSITORY / "build" / "proofs" / name)
        work.mkdir(parents=True, exist_ok=True)
        work = work.resolve()
        shutil.rmtree(work)
        (work / "in").mkdir(parents=True)

        print(f"proof {name}: {description['assumes']}")
        if "miter" in description or description.get("prover") == "induction":
            if "miter" in description:
                status, detail = prove_miter(description, base_files, grade_files, work, deadline)
            else:
                status, detail = prove_generated(description, base_files, grade_files, work, deadline)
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
