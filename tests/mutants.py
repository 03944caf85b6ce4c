#!/usr/bin/env python3
# run from the project root:
#   python3 tests/mutants.py [--seed N] [--jobs N] [--only N] [--timeout S]
# a bench that always passes must fail the check (exit 1):
#   python3 tests/mutants.py --bench tests/cases/mutants_weak_tb.sv --out build/mutants/weak

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WRAPPERS = re.compile(r"(^|/)(sync_bit|reset_sync|clock_gate|sram_[^/]*)\.sv$")
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODEL = "tb/cells/sg13g2_slgcp_1.v"
FLAGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL"]
DRAW_ALL = 30
DRAW_CONTROL = 20
BAR_ALL = 26
BAR_CONTROL = 14
BUILD_TIMEOUT = 1800

LITERAL = re.compile(r"(?<![\w'$])(\d+)'([sS]?)([bBdDhH])([0-9a-fA-F_]+)")
ASSIGN = re.compile(r"^(\s*assign\s+)([A-Za-z_][\w\[\]:+\-*() ]*?)\s*(=)(?!=)\s*(.+);\s*(//.*)?$")
PROCEDURAL = re.compile(r"^(\s*(?:[\w']+\s*:\s*)?)([A-Za-z_]\w*(?:\[[^;]*?\])*)\s*(<=|=)(?!=)\s*(.+);\s*(//.*)?$")
DECLARATION = re.compile(
    r"^\s*(?:(?:input|output|inout)\s+)?(logic|wire|reg|bit|\w+_t)\s+(signed\s+)?((?:\[[^\]]+\]\s*)*)(.*?)[;,]?\s*(//.*)?$")
LOOP = re.compile(r"\bfor\s*\(\s*(?:genvar|int)\s+(\w+)\s*=\s*(\w+)\s*;\s*\w+\s*(<=|<)\s*([\w()+\-* ]+?)\s*;")
SKIP_LINE = re.compile(r"^\s*(localparam|parameter|typedef|function|for\b|logic|wire|reg|input|output|inout|module|`)")
REPORT_LINE = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")

print_lock = threading.Lock()
snapshot = {}


def say(text):
    with print_lock:
        print(text, flush=True)


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


# expression parsing

def evaluate(expression, parameters):
    text = expression
    for name in sorted(parameters, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % name, str(parameters[name]), text)
    text = text.replace("/", "//")
    if not re.fullmatch(r"[\d+\-*/%() ]+", text):
        return None
    try:
        return int(eval(text, {"__builtins__": {}}))
    except Exception:
        return None


def split_selects(text):
    selects = []
    position = 0
    while position < len(text):
        if text[position] != "[":
            return None
        depth = 0
        for index in range(position, len(text)):
            if text[index] == "[":
                depth += 1
            elif text[index] == "]":
                depth -= 1
                if depth == 0:
                    selects.append(text[position + 1:index])
                    position = index + 1
                    break
        else:
            return None
    return selects


def top_level(text, target):
    depth = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == target and depth == 0:
            return index
    return -1


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def literal_value(base, digits):
    digits = digits.replace("_", "")
    return int(digits, {"b": 2, "d": 10, "h": 16}[base.lower()])


def literal_text(width, signed, base, value):
    base = base.lower()
    if base == "b":
        return "%d'%sb%s" % (width, signed, format(value, "0%db" % width))
    if base == "h":
        return "%d'%sh%x" % (width, signed, value)
    return "%d'%sd%d" % (width, signed, value)


def mask_literal(width, value):
    return "%d'sh%x" % (width, value)


# candidate scan

class Module:
    def __init__(self, name):
        self.name = name
        self.parameters = {}
        self.widths = {}
        self.unpacked = {}
        self.outputs = set()
        self.enums = {}
        self.case_subjects = set()


def declare(module, line):
    match = DECLARATION.match(line)
    if not match:
        return
    kind, _, packed, names, _ = match.groups()
    width = 1
    if kind.endswith("_t"):
        if kind not in module.enums:
            return
        width = module.enums[kind]
    for dimension in re.findall(r"\[([^\]]+)\]", packed):
        if ":" not in dimension:
            return
        high, low = dimension.split(":", 1)
        high = evaluate(high, module.parameters)
        low = evaluate(low, module.parameters)
        if high is None or low is None:
            return
        width *= abs(high - low) + 1
    for item in names.split(","):
        item = item.strip()
        name_match = re.match(r"(\w+)((?:\s*\[[^\]]*\])*)", item)
        if not name_match:
            continue
        name = name_match.group(1)
        module.widths[name] = width
        module.unpacked[name] = len(re.findall(r"\[", name_match.group(2)))
        if re.match(r"\s*output\b", line):
            module.outputs.add(name)


def target_width(module, target):
    match = re.match(r"(\w+)(.*)$", target.strip())
    name, rest = match.groups()
    if name not in module.widths:
        return None
    selects = split_selects(rest.replace(" ", ""))
    if selects is None:
        return None
    unpacked = module.unpacked[name]
    if len(selects) < unpacked:
        return None
    selects = selects[unpacked:]
    if not selects:
        return module.widths[name]
    if len(selects) > 1:
        return None
    select = selects[0]
    for operator in ("+:", "-:"):
        if operator in select:
            return evaluate(select.split(operator)[1], module.parameters)
    if ":" in select:
        high, low = select.split(":", 1)
        high = evaluate(high, module.parameters)
        low = evaluate(low, module.parameters)
        if high is None or low is None:
            return None
        return abs(high - low) + 1
    return 1


def guard_text(loops):
    return " && ".join("(%s == %d)" % (variable, value) for variable, value in loops)


def loop_note(loops):
    if not loops:
        return ""
    return " (%s)" % ", ".join("%s=%d" % pair for pair in loops)


def scan_file(path, seed):
    lines = snapshot[str(path.relative_to(ROOT))].splitlines()
    candidates = []
    module = None
    depth = 0
    in_function = False
    reset_name = None
    reset_depth = None
    loops = []
    loop_depths = []
    pending_enum = None

    # first pass for parameters, enums, declarations and case subjects
    modules = {}
    for line in lines:
        code = line.split("//")[0]
        match = re.match(r"\s*module\s+(\w+)", code)
        if match:
            module = Module(match.group(1))
            modules[module.name] = module
            continue
        if module is None:
            continue
        match = re.search(r"\b(?:parameter|localparam)\s+int\s+(\w+)\s*=\s*([^,;)]+)", code)
        if match:
            value = evaluate(match.group(2), module.parameters)
            if value is not None:
                module.parameters[match.group(1)] = value
            continue
        match = re.match(r"\s*typedef\s+enum\s+logic\s*\[(\d+):(\d+)\]", code)
        if match:
            pending_enum = abs(int(match.group(1)) - int(match.group(2))) + 1
            continue
        match = re.match(r"\s*\}\s*(\w+)\s*;", code)
        if match and pending_enum:
            module.enums[match.group(1)] = pending_enum
            pending_enum = None
            continue
        match = re.match(r"\s*case\s*\(\s*(\w+)\s*\)", code)
        if match:
            module.case_subjects.add(match.group(1))
        declare(module, code)

    module = None
    seen = {}

    def add(line_number, kind, new_line, change, control, module_name, text):
        identity = (module_name, text.strip(), kind)
        occurrence = seen.get(identity, 0)
        seen[identity] = occurrence + 1
        key = digest("%d|%s|%s|%s|%d" % (seed, module_name, text.strip(), kind, occurrence))
        candidates.append({
            "file": str(path.relative_to(ROOT)),
            "line": line_number,
            "module": module_name,
            "kind": kind,
            "change": change,
            "control": control,
            "original": text,
            "mutated": new_line,
            "key": key,
        })

    for number, line in enumerate(lines, 1):
        code = line.split("//")[0].rstrip()
        match = re.match(r"\s*module\s+(\w+)", code)
        if match:
            module = modules[match.group(1)]
            depth = 0
            loops = []
            continue
        if module is None:
            continue
        if re.match(r"\s*function\b", code):
            in_function = True
        if in_function:
            if re.match(r"\s*endfunction\b", code):
                in_function = False
            continue

        match = re.search(r"always_ff\s*@\s*\(([^)]*)\)", code)
        if match:
            edge = re.search(r"negedge\s+(\w+)", match.group(1))
            reset_name = edge.group(1) if edge else None
            reset_depth = None
        elif re.search(r"\balways(_comb|_latch)?\b", code):
            reset_name = None
            reset_depth = None

        in_reset = reset_depth is not None and depth >= reset_depth
        mutable = not SKIP_LINE.match(code) and not re.match(r"\s*(end|begin|case|endcase|default\s*:\s*;)", code.strip() + " ")
        salt = digest("%d|%s|%s" % (seed, module.name, code.strip()))
        choice = int(salt[:12], 16)
        guard = guard_text(loops)
        note = loop_note(loops)

        # if conditions
        condition_match = re.search(r"\bif\s*\(", code)
        condition = None
        if condition_match:
            open_index = code.index("(", condition_match.start())
            close_index = closing_paren(code, open_index)
            condition = code[open_index + 1:close_index]
            is_reset = reset_name and re.fullmatch(r"\s*[!~]\s*%s\s*" % reset_name, condition)
            if is_reset:
                reset_depth = depth + 1
            else:
                head = line[:open_index + 1]
                tail = line[close_index:]
                variants = [("inverted", "!(%s)" % condition), ("stuck at 1", "1'b1"), ("stuck at 0", "1'b0")]
                for label, replacement in variants:
                    if guard:
                        replacement = "(%s) ? %s : (%s)" % (guard, replacement, condition)
                    add(number, "if " + label, head + replacement + tail,
                        "condition (%s) %s%s" % (condition.strip(), label, note), True, module.name, code)

        # assignments
        assign_match = ASSIGN.match(code) or (PROCEDURAL.match(code) if mutable and not condition_match else None)
        if assign_match and not in_reset:
            head, target, operator, expression, _ = assign_match.groups()
            target = target.strip()
            width = target_width(module, target)
            target_name = re.match(r"\w+", target).group(0)
            is_constant = re.fullmatch(r"\s*(\d+'[sS]?[bdhBDH][0-9a-fA-F_]+|'[01]|\{\s*\d+\s*\{\s*1'b[01]\s*\}\s*\})\s*", expression)
            counter = bool(re.search(r"\b%s\b" % target_name, expression)) and bool(re.search(r"[+\-]\s*\d+'[dhb]1\b", expression))
            control = width == 1 or counter or target_name in module.case_subjects
            if width and not is_constant:
                bit = choice % width
                full = (1 << width) - 1
                variants = [
                    ("inverted", "^", 1 << bit, 0),
                    ("stuck at 0", "&", full ^ (1 << bit), full),
                    ("stuck at 1", "|", 1 << bit, 0),
                ]
                for label, bitwise, active, idle in variants:
                    mask = mask_literal(width, active)
                    if guard:
                        mask = "((%s) ? %s : %s)" % (guard, mask, mask_literal(width, idle))
                    new_line = "%s%s %s (%s) %s %s;" % (head, target, operator, expression, bitwise, mask)
                    add(number, "bit " + label, new_line,
                        "bit %d of %s %s%s" % (bit, target, label, note), control, module.name, code)

            # ternary select
            question = top_level(expression, "?")
            if width and question > 0 and not is_constant:
                select = expression[:question]
                rest = expression[question:]
                for label, replacement in [("inverted", "!(%s)" % select.strip()), ("stuck at 1", "1'b1"), ("stuck at 0", "1'b0")]:
                    if guard:
                        replacement = "((%s) ? %s : (%s))" % (guard, replacement, select.strip())
                    new_line = "%s%s %s %s %s;" % (head, target, operator, replacement, rest.strip())
                    add(number, "select " + label, new_line,
                        "select (%s) of %s %s%s" % (select.strip(), target, label, note), width == 1, module.name, code)

        # lost reset
        if in_reset and assign_match:
            target = assign_match.group(2).strip()
            replacement = ""
            if guard:
                replacement = "if (!(%s)) %s" % (guard, line.strip())
            indent = re.match(r"\s*", line).group(0)
            add(number, "lost reset", indent + replacement,
                "reset of %s lost%s" % (target, note), True, module.name, code)

        # constants
        if mutable or condition_match or ASSIGN.match(code) or code.strip().startswith("."):
            start = 0
            if assign_match:
                start = code.index(assign_match.group(4), len(assign_match.group(1)) + len(assign_match.group(2)))
            for literal in LITERAL.finditer(code):
                if literal.start() < start:
                    continue
                width = int(literal.group(1))
                signed, base, digits = literal.group(2), literal.group(3), literal.group(4)
                if re.search(r"[xXzZ]", digits) or width == 0 or width > 256:
                    continue
                value = literal_value(base, digits)
                bit = int(digest("%s|%d" % (salt, literal.start()))[:12], 16) % width
                flipped = literal_text(width, signed, base, value ^ (1 << bit))
                replacement = flipped
                if guard:
                    replacement = "((%s) ? %s : %s)" % (guard, flipped, literal.group(0))
                new_line = line[:literal.start()] + replacement + line[literal.end():]
                control = bool(condition_match) or in_reset
                if assign_match:
                    target_name = re.match(r"\w+", assign_match.group(2).strip()).group(0)
                    control = control or module.widths.get(target_name) == 1 or target_name in module.case_subjects
                    control = control or bool(re.search(r"\b%s\b" % target_name, assign_match.group(4)) and re.search(r"[+\-]\s*\d+'[dhb]1\b", assign_match.group(4)))
                add(number, "constant", new_line,
                    "constant %s to %s%s" % (literal.group(0), flipped, note), control, module.name, code)

        # block and loop tracking
        for token in re.finditer(r"\b(begin|end)\b", code):
            if token.group(1) == "begin":
                depth += 1
            else:
                depth -= 1
                while loops and depth < loop_depths[-1]:
                    loops.pop()
                    loop_depths.pop()
                if reset_depth is not None and depth < reset_depth:
                    reset_depth = None
                    reset_name = None
            if token.group(1) == "begin":
                loop_match = LOOP.search(code[:token.start()])
                if loop_match and (not loops or loop_depths[-1] != depth):
                    variable, first, comparison, bound = loop_match.groups()
                    first = evaluate(first, module.parameters)
                    bound = evaluate(bound, module.parameters)
                    if first is None:
                        first = 0
                    if bound is None:
                        value = first
                    else:
                        count = bound - first + (1 if comparison == "<=" else 0)
                        value = first + int(digest("%s|%s" % (salt, variable))[:12], 16) % max(count, 1)
                    loops.append((variable, value))
                    loop_depths.append(depth)
    return candidates


def scan(design, seed):
    candidates = []
    for name in design["files"]:
        if WRAPPERS.search(name):
            continue
        candidates.extend(scan_file(ROOT / name, seed))
    return sorted(candidates, key=lambda candidate: candidate["key"])


# build and runs

def run_command(command, log, timeout, cwd=ROOT):
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def write_copy(directory, design, candidate):
    if directory.exists():
        shutil.rmtree(directory)
    sources = []
    for name in design["files"]:
        copy = directory / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = snapshot[name]
        if candidate and name == candidate["file"]:
            lines = text.splitlines()
            if lines[candidate["line"] - 1].split("//")[0].rstrip() != candidate["original"]:
                raise RuntimeError("line %s:%d moved" % (name, candidate["line"]))
            lines[candidate["line"] - 1] = candidate["mutated"]
            text = "\n".join(lines) + "\n"
        copy.write_text(text)
        sources.append(str(copy.relative_to(ROOT)))
    return sources


def tool_sources(sources, bench_files):
    sram = Path(os.environ.get("PDK_ROOT", "")) / SRAM_DIR
    return sources + bench_files + [CELL_MODEL] + [str(sram / name) for name in SRAM_MODELS]


def lint(directory, design, candidate, bench_files, top):
    sources = write_copy(directory, design, candidate)
    command = ["verilator", "--lint-only", "--timing"] + FLAGS + ["--top-module", top] + tool_sources(sources, bench_files)
    code = run_command(command, directory / "lint.log", 300)
    return code == 0


def build(directory, design, candidate, bench_files, top):
    sources = write_copy(directory, design, candidate)
    objects = directory / "obj"
    command = (["verilator", "--binary", "--timing"] + FLAGS + ["-O2", "--top-module", top,
               "-Mdir", str(objects.relative_to(ROOT)), "-o", "../Vhamburg_acq_tb"] + tool_sources(sources, bench_files))
    code = run_command(command, directory / "build.log", BUILD_TIMEOUT)
    binary = directory / "Vhamburg_acq_tb"
    shutil.rmtree(objects, ignore_errors=True)
    return code == 0 and binary.exists()


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def judge(log, code):
    if code is None:
        return "time-out"
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if not REPORT_LINE.match(line)]
    while lines and not lines[-1].strip():
        lines.pop()
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        return "fail"
    if code != 0:
        return "exit %d" % code
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no pass"
    return None


def run_bench(directory, design, timeouts):
    period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
    runs_directory = directory / "runs"
    runs_directory.mkdir(exist_ok=True)
    results = {}
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        command = [str((directory / "Vhamburg_acq_tb").relative_to(ROOT))] + plusargs.split() + [period]
        log = runs_directory / (name + ".log")
        (runs_directory / (name + ".log.cmd")).write_text("cd %s && %s\n" % (ROOT, " ".join(command)))
        start = time.time()
        code = run_command(command, log, timeouts.get(name, 60))
        results[name] = (judge(log, code), time.time() - start)
    return results


# draw

def draw(pool, count, directory, design, bench_files, top, jobs, exclude):
    chosen = []
    cursor = 0
    pool = [candidate for candidate in pool if candidate["key"] not in exclude]
    with concurrent.futures.ThreadPoolExecutor(jobs) as executor:
        while len(chosen) < count and cursor < len(pool):
            batch = pool[cursor:cursor + max(jobs, count - len(chosen))]
            cursor += len(batch)
            checks = [executor.submit(lint, directory / ("lint%d" % index), design, candidate, bench_files, top)
                      for index, candidate in enumerate(batch)]
            for candidate, check in zip(batch, checks):
                if check.result() and len(chosen) < count:
                    chosen.append(candidate)
                elif not check.result():
                    say("not drawn, fails to build: %s:%d %s" % (candidate["file"], candidate["line"], candidate["change"]))
    shutil.rmtree(directory, ignore_errors=True)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--only", type=int)
    parser.add_argument("--timeout", type=float, default=20.0)
    parser.add_argument("--bench", help="single bench file in place of design.json's bench")
    parser.add_argument("--out", default="build/mutants")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, os.cpu_count() or 1))

    design = json.loads((ROOT / "design.json").read_text())
    top = design["bench"]["top"]
    output = ROOT / arguments.out
    bench_files = []
    for name in [arguments.bench] if arguments.bench else design["bench"]["files"]:
        copy = output / "bench" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)
        bench_files.append(str(copy.relative_to(ROOT)))

    # sources are read once, so edits during a run reach no mutant
    for name in design["files"]:
        snapshot[name] = (ROOT / name).read_text()
    if not shutil.which("verilator"):
        say("mutants: verilator not found")
        return 1

    # unmutated design
    baseline = output / "0"
    say("building the unmutated design")
    if not build(baseline, design, None, bench_files, top):
        say("mutants: the unmutated design does not build, see %s" % (baseline / "build.log"))
        return 1
    results = run_bench(baseline, design, {})
    failed = [name for name, (verdict, _) in results.items() if verdict]
    if failed:
        for name in failed:
            say("unmutated run %s: %s" % (name, results[name][0]))
        say("mutants: the unmutated design fails %d of %d runs" % (len(failed), len(results)))
        return 1
    timeouts = {name: max(arguments.timeout, 20 * seconds) for name, (_, seconds) in results.items()}
    say("unmutated design passes %d runs in %.1f s" % (len(results), sum(seconds for _, seconds in results.values())))

    # draw
    candidates = scan(design, arguments.seed)
    control_pool = [candidate for candidate in candidates if candidate["control"]]
    say("%d candidates, %d in control logic" % (len(candidates), len(control_pool)))
    rtl_digest = digest("".join(snapshot[name] for name in design["files"]))
    draw_file = output / "draw.json"
    slots = None
    if draw_file.exists():
        saved = json.loads(draw_file.read_text())
        if saved.get("seed") == arguments.seed and saved.get("rtl") == rtl_digest:
            by_key = {candidate["key"]: candidate for candidate in candidates}
            if all(key in by_key for key in saved["all"] + saved["control"]):
                slots = [("all", by_key[key]) for key in saved["all"]] + [("control", by_key[key]) for key in saved["control"]]
    if slots is None:
        lint_directory = output / "lint"
        chosen_all = draw(candidates, DRAW_ALL, lint_directory, design, bench_files, top, jobs, set())
        taken = {candidate["key"] for candidate in chosen_all}
        chosen_control = draw(control_pool, DRAW_CONTROL, lint_directory, design, bench_files, top, jobs, taken)
        if len(chosen_all) < DRAW_ALL or len(chosen_control) < DRAW_CONTROL:
            say("mutants: only %d and %d mutants could be drawn" % (len(chosen_all), len(chosen_control)))
            return 1
        slots = [("all", candidate) for candidate in chosen_all] + [("control", candidate) for candidate in chosen_control]
        draw_file.write_text(json.dumps({"seed": arguments.seed, "rtl": rtl_digest,
                                         "all": [candidate["key"] for candidate in chosen_all],
                                         "control": [candidate["key"] for candidate in chosen_control]}, indent=1))

    def attempt(number, candidate):
        directory = output / str(number)
        if not build(directory, design, candidate, bench_files, top):
            say("%3d not built: %s:%d %s" % (number, candidate["file"], candidate["line"], candidate["change"]))
            return None
        results = run_bench(directory, design, timeouts)
        caught = [name for name, (verdict, _) in results.items() if verdict]
        verdict = "caught" if caught else "survived"
        say("%3d %-8s %s:%d %s %s" % (number, verdict, candidate["file"], candidate["line"], candidate["change"],
                                      " ".join("%s(%s)" % (name, results[name][0]) for name in caught[:3])))
        return verdict, caught

    if arguments.only is not None:
        if not 1 <= arguments.only <= len(slots):
            say("mutants: no mutant %d" % arguments.only)
            return 1
        result = attempt(arguments.only, slots[arguments.only - 1][1])
        return 0 if result and result[0] == "caught" else 1

    # every slot, then replacements for the ones that fail to build, in slot order
    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as executor:
        futures = {number: executor.submit(attempt, number, candidate) for number, (_, candidate) in enumerate(slots, 1)}
        for number, future in futures.items():
            outcome[number] = future.result()
    rows = []
    used = {candidate["key"] for _, candidate in slots}
    for number, (group, candidate) in enumerate(slots, 1):
        while outcome[number] is None:
            rows.append([number, group, candidate["file"], candidate["line"], candidate["change"], "not built", ""])
            pool = candidates if group == "all" else control_pool
            spare = [item for item in pool if item["key"] not in used]
            if not spare:
                say("mutants: no candidate left to replace mutant %d" % number)
                return 1
            candidate = spare[0]
            used.add(candidate["key"])
            slots[number - 1] = (group, candidate)
            outcome[number] = attempt(number, candidate)
        verdict, caught = outcome[number]
        rows.append([number, group, candidate["file"], candidate["line"], candidate["change"], verdict, " ".join(caught)])

    with open(output / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["number", "set", "file", "line", "change", "verdict", "caught by"])
        writer.writerows(rows)

    caught_all = sum(1 for row in rows if row[1] == "all" and row[5] == "caught")
    caught_control = sum(1 for row in rows if row[1] == "control" and row[5] == "caught")
    summary = "mutants: %d caught of %d, %d caught of %d in control logic" % (caught_all, DRAW_ALL, caught_control, DRAW_CONTROL)
    (output / "summary.txt").write_text(summary + "\n")
    for row in rows:
        if row[5] == "survived":
            say("survivor %d: %s:%s %s" % (row[0], row[2], row[3], row[4]))
    say(summary)
    if caught_all >= BAR_ALL and caught_control >= BAR_CONTROL:
        return 0
    say("mutants: below the bar of %d of %d and %d of %d" % (BAR_ALL, DRAW_ALL, BAR_CONTROL, DRAW_CONTROL))
    return 1


if __name__ == "__main__":
    sys.exit(main())
