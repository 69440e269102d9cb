#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py  Planted faults, drawn and checked
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import random
import select
import re
import shutil
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
COLUMNS = ("id", "file", "match", "operator", "mutant", "check")
SEED = 381
TIMEOUT = 3600
SKIP_TREE = (".git", "build", "__pycache__", ".pytest_cache")


# ---- RTL operators ----------------------------------------------------------
def condition_span(line):
    match = re.search(r"\bif\s*\(", line)
    if match is None:
        return None
    depth = 0
    for index in range(match.end() - 1, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return match.end(), index
    return None


def invert_condition(line):
    span = condition_span(line)
    if span is None:
        return None
    start, end = span
    return f"{line[:start]}!({line[start:end]}){line[end:]}"


SWAPS = {"<=": ">", ">=": "<", "<": ">=", ">": "<=", "==": "!=", "!=": "=="}


def swap_comparison(line):
    span = condition_span(line)
    if span is None:
        return None
    start, end = span
    text = line[start:end]
    match = re.search(r"(<=|>=|==|!=|(?<![<>=!])<(?![<=])|(?<![<>=-])>(?![>=]))", text)
    if match is None:
        return None
    replaced = text[:match.start()] + SWAPS[match.group(1)] + text[match.end():]
    return line[:start] + replaced + line[end:]


def off_by_one(line):
    # Bare decimal constants only, not bit selects, widths or based literals.
    stripped = re.sub(r"\[[^\]]*\]", lambda m: " " * len(m.group(0)), line)
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", stripped):
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def drop_reset_term(line):
    match = re.search(r"\bif\s*\(\s*(!?\s*\w*rst\w*)\s*\)", line)
    if match is None:
        return None
    return line[:match.start(1)] + "1'b0" + line[match.end(1):]


def swap_plus_minus(line):
    if "<=" not in line and not re.search(r"\bassign\b|(?<![<>=!])=(?!=)", line):
        return None
    match = re.search(r"(?<=[\w)\]])\s*([+-])\s*(?=[\w(])", line)
    if match is None:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + other + line[match.end(1):]


RTL_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-comparison": swap_comparison,
    "off-by-one": off_by_one,
    "drop-reset-term": drop_reset_term,
    "swap-plus-minus": swap_plus_minus,
}


# ---- constraint operators ---------------------------------------------------
NEXT_STANDARD = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def change_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if match is None or match.group(1) not in NEXT_STANDARD:
        return None
    return line[:match.start(1)] + NEXT_STANDARD[match.group(1)] + line[match.end(1):]


def change_frequency(line):
    match = re.search(r"^FREQUENCY\s+PORT\s+\S+\s+([\d.]+)", line)
    if match is None:
        return None
    return line[:match.start(1)] + f"{float(match.group(1)) / 2:.1f}" + line[match.end(1):]


def remove_locate(line):
    return "" if line.startswith("LOCATE COMP") else None


def remove_drive(line):
    match = re.search(r" DRIVE=\d+", line)
    if match is None or not line.startswith("IOBUF PORT"):
        return None
    return line[:match.start()] + line[match.end():]


CONSTRAINT_OPERATORS = {
    "change-io-type": (change_io_type, "pinplan-check"),
    "change-frequency": (change_frequency, "pinplan-check"),
    "remove-locate": (remove_locate, "pack"),
    "remove-drive": (remove_drive, "pinplan-check"),
}


# ---- table ------------------------------------------------------------------
def read_table(path):
    if not os.path.isfile(path):
        raise SystemExit(f"mutate: {path} not found")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"mutate: {path}:{number}: expected {len(COLUMNS)} fields")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("# " + "-" * 76 + "\n")
        handle.write("# mutations.tsv  Planted faults, rows added by flow/mutate.py\n")
        handle.write("# " + "-" * 76 + "\n")
        handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def candidates(files, operators):
    found = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            lines = [line.rstrip("\n") for line in handle]
        for line in lines:
            text = line.strip()
            if not text or text.startswith(("//", "#")) or "\t" in text:
                continue
            if lines.count(line) > 1:
                continue
            for name, (operator, check) in operators.items():
                mutant = operator(text)
                if mutant is not None and mutant != text:
                    found.append((path, text, name, mutant, check))
    return found


def draw(count, category, patterns=()):
    rows = read_table(TABLE) if os.path.isfile(TABLE) else []
    taken = {(r["file"], r["match"], r["operator"]) for r in rows}
    generator = random.Random(SEED * 1000 + len(rows))

    if category == "rtl":
        found = set()
        for pattern in patterns or ("rtl/*.sv",):
            found.update(glob.glob(os.path.join(ROOT, pattern)))
        files = sorted(os.path.relpath(p, ROOT) for p in found)
        if not files:
            raise SystemExit(f"mutate: no RTL file matches {' '.join(patterns)}")
        operators = {name: (function, "sim") for name, function in RTL_OPERATORS.items()}
    else:
        files = ["constraints/smt_top.lpf"]
        operators = CONSTRAINT_OPERATORS

    pool = [c for c in candidates(files, operators) if (c[0], c[1], c[2]) not in taken]
    if len(pool) < count:
        raise SystemExit(f"mutate: only {len(pool)} new {category} candidates")

    # Draw a line first and then one of the operators that apply to it, so
    # that lines with many operators are not favoured.
    by_line = {}
    for candidate in pool:
        by_line.setdefault((candidate[0], candidate[1]), []).append(candidate)
    lines = sorted(by_line)
    for key in generator.sample(lines, count):
        path, text, name, mutant, check = generator.choice(sorted(by_line[key]))
        number = max((int(r["id"][1:]) for r in rows), default=0) + 1
        rows.append({"id": f"M{number:03d}", "file": path, "match": text,
                     "operator": name, "mutant": mutant, "check": check})
        print(f"mutate: drew {rows[-1]['id']} {path} {name}")
    write_table(TABLE, rows)
    return 0


# ---- run --------------------------------------------------------------------
def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if n in SKIP_TREE])


def apply(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.isfile(path):
        return f"{row['file']} not found"
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["match"]]
    if not matches:
        return "line text not found"
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    if row["mutant"]:
        lines[index] = indent + row["mutant"]
    else:
        del lines[index]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def submake_environment():
    # The check runs serially under the job slot of its row. A -j and the
    # jobserver of the calling make are removed from MAKEFLAGS, which still
    # carries the variables given to that make (PYTHON, for one).
    environment = dict(os.environ)
    words = environment.get("MAKEFLAGS", "").split(" ")
    kept = [w for w in words if not re.fullmatch(r"-j\d*|--jobserver-(auth|fds)=\S+", w)]
    environment["MAKEFLAGS"] = " ".join(kept)
    environment.pop("MFLAGS", None)
    return environment


def run_check(tree, build, check, log_path):
    os.makedirs(build, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "-C", tree, f"BUILD={build}", *check.split()],
                                    stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=submake_environment(), timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return "timeout"
    return "pass" if result.returncode == 0 else "fail"


def jobserver():
    # Only the named pipe of make 4.4 is used. The descriptors of older makes
    # are open only in recipes marked recursive, so a number taken from
    # MAKEFLAGS could name some other file.
    match = re.search(r"--jobserver-auth=fifo:(\S+)", os.environ.get("MAKEFLAGS", ""))
    if match is None or not os.path.exists(match.group(1)):
        return None
    return os.open(match.group(1), os.O_RDWR | os.O_NONBLOCK)


def run_in_slots(tasks, count):
    """Every task once, in the job slots of make -j or count at a time."""
    fifo = jobserver()
    results = [None] * len(tasks)
    pending = list(range(len(tasks)))
    wake_read, wake_write = os.pipe()
    lock = threading.Lock()
    # Under make -j this recipe owns one slot, and every further task takes
    # a token from the pipe and gives it back when it ends.
    local = {"free": 1 if fifo is not None else max(count, 1)}
    threads = []

    def one(index, token):
        try:
            results[index] = (True, tasks[index]())
        except BaseException as error:
            results[index] = (False, error)
        finally:
            if token:
                os.write(fifo, token)
            else:
                with lock:
                    local["free"] += 1
                os.write(wake_write, b".")

    def start(token):
        thread = threading.Thread(target=one, args=(pending.pop(0), token))
        thread.start()
        threads.append(thread)

    while pending:
        with lock:
            own = local["free"] > 0
            if own:
                local["free"] -= 1
        if own:
            start(None)
            continue
        ready = select.select([wake_read] + ([fifo] if fifo is not None else []), [], [])[0]
        if wake_read in ready:
            os.read(wake_read, 64)
        if fifo in ready:
            try:
                token = os.read(fifo, 1)
            except BlockingIOError:
                continue
            start(token)

    for thread in threads:
        thread.join()
    os.close(wake_read)
    os.close(wake_write)
    if fifo is not None:
        os.close(fifo)
    for passed, value in results:
        if not passed:
            raise value
    return [value for _, value in results]


def prepare(base, name, shared, reuse=()):
    folder = os.path.join(base, name)
    tree = os.path.join(folder, "tree")
    build = os.path.join(folder, "build")
    copy_tree(tree)
    if os.path.exists(build):
        shutil.rmtree(build)
    os.makedirs(build)
    # Synthesis stages are keyed by content, so every copy can share them.
    if shared:
        os.makedirs(shared, exist_ok=True)
        os.symlink(shared, os.path.join(build, "synth"))
    # Outputs of the CI build, placed at the same path below this build, make
    # finds newer than the copied sources and does not build again.
    for source, relative in reuse:
        target = os.path.join(build, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    return folder, tree, build


def check_target(check):
    return check.split()[0]


def run(base, jobs, selected, shared, table, only, without, reuse_build, reuse, results):
    base = os.path.abspath(base)
    rows = read_table(table)
    if selected:
        rows = [r for r in rows if r["id"] in selected]
    if only:
        rows = [r for r in rows if check_target(r["check"]) in only]
    rows = [r for r in rows if check_target(r["check"]) not in without]
    if not rows:
        print("mutate: no rows to run", file=sys.stderr)
        return 1
    shared = os.path.abspath(shared) if shared else None
    reused = []
    for path in reuse:
        relative = os.path.relpath(path, reuse_build)
        if not os.path.isfile(path) or relative.startswith(".."):
            raise SystemExit(f"mutate: {path} is no file below {reuse_build}")
        reused.append((path, relative))
    if results and os.path.exists(results):
        os.remove(results)

    # ---- baselines and mutants ----
    # Every check runs once on an unchanged copy, which may take the reused
    # outputs, and once for each of its rows on a changed copy, which builds
    # everything itself. All of them share one queue.
    def baseline(check):
        label = re.sub(r"[^\w.-]+", "-", check)
        folder, tree, build = prepare(base, f"baseline-{label}", shared, reused)
        verdict = run_check(tree, build, check, os.path.join(folder, "check.log"))
        return check, folder, verdict

    def one(row):
        folder, tree, build = prepare(base, row["id"], shared)
        problem = apply(tree, row)
        if problem:
            return row, f"not applied: {problem}"
        verdict = run_check(tree, build, row["check"], os.path.join(folder, "check.log"))
        return row, {"fail": "caught", "pass": "MISSED", "timeout": "timeout"}[verdict]

    checks = sorted({r["check"] for r in rows})
    tasks = [lambda check=check: baseline(check) for check in checks]
    tasks += [lambda row=row: one(row) for row in rows]
    done = run_in_slots(tasks, jobs)
    baselines, outcomes = done[:len(checks)], done[len(checks):]

    failures = []
    for check, folder, verdict in baselines:
        print(f"mutate: baseline {check}: {verdict}")
        if verdict != "pass":
            failures.append(f"baseline {check} does not pass, see {folder}/check.log")
    for row, outcome in outcomes:
        print(f"mutate: {row['id']} {row['file']} {row['operator']} [{row['check']}]: {outcome}")
        if outcome != "caught":
            failures.append(f"{row['id']} {outcome}")

    if results:
        with open(results + ".tmp", "w") as handle:
            for check, _, verdict in baselines:
                handle.write(f"baseline\t{check}\t{verdict}\n")
            for row, outcome in outcomes:
                handle.write(f"row\t{row['id']}\t{outcome}\n")
        os.replace(results + ".tmp", results)

    for failure in failures:
        print(f"mutate: {failure}", file=sys.stderr)
    caught = sum(1 for _, outcome in outcomes if outcome == "caught")
    print(f"mutate: {caught} of {len(outcomes)} caught")
    return 1 if failures else 0


# ---- report -----------------------------------------------------------------
# The parts of one run are joined, and every row of the table must be caught
# in exactly one of them.
def report(table, paths):
    outcomes = {}
    failures = []
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"mutate: {path} not found")
        with open(path) as handle:
            for line in handle:
                kind, name, verdict = line.rstrip("\n").split("\t")
                if kind == "baseline" and verdict != "pass":
                    failures.append(f"baseline {name} {verdict}")
                elif kind == "row":
                    if name in outcomes:
                        failures.append(f"{name} run twice")
                    outcomes[name] = verdict
    rows = read_table(table)
    caught = 0
    for row in rows:
        outcome = outcomes.pop(row["id"], "not run")
        if outcome == "caught":
            caught += 1
        else:
            failures.append(f"{row['id']} {outcome}")
    failures.extend(f"{name} not in {table}" for name in outcomes)
    for failure in failures:
        print(f"mutate: {failure}", file=sys.stderr)
    print(f"mutate: {caught} of {len(rows)} caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("category", choices=("rtl", "constraints"))
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--files", nargs="+", default=(),
                         help="glob patterns of the RTL files to draw from")
    running = commands.add_parser("run")
    running.add_argument("--build", default=os.path.join(ROOT, "build", "mutate"))
    running.add_argument("--synth", help="synthesis stage folder to share")
    running.add_argument("--table", default=TABLE)
    running.add_argument("--jobs", type=int, default=2,
                         help="rows at a time when make gives no job slots")
    running.add_argument("--only", nargs="+", default=(), help="check targets to run")
    running.add_argument("--except", dest="without", nargs="+", default=(),
                         help="check targets to leave to another run")
    running.add_argument("--reuse-build", default=os.path.join(ROOT, "build"),
                         help="build folder of the files given with --reuse")
    running.add_argument("--reuse", nargs="+", default=(),
                         help="outputs of that folder that the baselines take")
    running.add_argument("--results", help="file of the verdicts, for report")
    running.add_argument("rows", nargs="*")
    reporting = commands.add_parser("report")
    reporting.add_argument("--table", default=TABLE)
    reporting.add_argument("results", nargs="+")
    args = parser.parse_args()

    if args.command == "draw":
        return draw(args.count, args.category, args.files)
    if args.command == "report":
        return report(args.table, args.results)
    return run(args.build, args.jobs, set(args.rows), args.synth, args.table, set(args.only),
               set(args.without), args.reuse_build, args.reuse, args.results)


if __name__ == "__main__":
    sys.exit(main())
