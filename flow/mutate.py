#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py  Planted faults, drawn and checked
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys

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


def run_check(tree, build, check, log_path):
    os.makedirs(build, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "-C", tree, f"BUILD={build}", *check.split()],
                                    stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return "timeout"
    return "pass" if result.returncode == 0 else "fail"


def prepare(base, name, shared):
    folder = os.path.join(base, name)
    tree = os.path.join(folder, "tree")
    build = os.path.join(folder, "build")
    copy_tree(tree)
    os.makedirs(build, exist_ok=True)
    # Synthesis stages are keyed by content, so every copy can share them.
    os.makedirs(shared, exist_ok=True)
    link = os.path.join(build, "synth")
    if not os.path.islink(link):
        os.symlink(shared, link)
    return folder, tree, build


def run(base, jobs, selected, shared, table):
    base = os.path.abspath(base)
    rows = read_table(table)
    if selected:
        rows = [r for r in rows if r["id"] in selected]
    if not rows:
        print("mutate: no rows to run", file=sys.stderr)
        return 1
    shared = os.path.abspath(shared or os.path.join(base, "synth"))

    # ---- baselines ----
    # Each check runs side by side in a tree of its own.
    def baseline(check):
        label = re.sub(r"[^\w.-]+", "-", check)
        folder, tree, build = prepare(base, f"baseline-{label}", shared)
        verdict = run_check(tree, build, check, os.path.join(folder, "check.log"))
        return check, folder, verdict

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as executor:
        baselines = list(executor.map(baseline, sorted({r["check"] for r in rows})))
    for check, folder, verdict in baselines:
        print(f"mutate: baseline {check}: {verdict}")
        if verdict != "pass":
            failures.append(f"baseline {check} does not pass, see {folder}/check.log")

    # ---- mutants ----
    def one(row):
        folder, tree, build = prepare(base, row["id"], shared)
        problem = apply(tree, row)
        if problem:
            return row, f"not applied: {problem}"
        verdict = run_check(tree, build, row["check"], os.path.join(folder, "check.log"))
        return row, {"fail": "caught", "pass": "MISSED", "timeout": "timeout"}[verdict]

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as executor:
        outcomes = list(executor.map(one, rows))

    for row, outcome in outcomes:
        print(f"mutate: {row['id']} {row['file']} {row['operator']} [{row['check']}]: {outcome}")
        if outcome != "caught":
            failures.append(f"{row['id']} {outcome}")

    for failure in failures:
        print(f"mutate: {failure}", file=sys.stderr)
    caught = sum(1 for _, outcome in outcomes if outcome == "caught")
    print(f"mutate: {caught} of {len(outcomes)} caught")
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
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("rows", nargs="*")
    args = parser.parse_args()

    if args.command == "draw":
        return draw(args.count, args.category, args.files)
    return run(args.build, args.jobs, set(args.rows), args.synth, args.table)


if __name__ == "__main__":
    sys.exit(main())
