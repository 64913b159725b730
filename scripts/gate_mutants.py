#!/usr/bin/env python3
"""Mutants of the enables of the clock gates that release 2.0 adds, run through the testbench."""
import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNIT_LIST = os.path.join(ROOT, "tests/cases/unit_equiv/units.txt")

# Gates of release 1.1, by file, instance and enable: FIFO entries, SRAM
# clocks, descriptor fields and the descriptor age order
RELEASE_1_1_GATES = {
    ("async_fifo.sv", "u_gate", "entry_write[i]"),
    ("clock_ctrl.sv", "u_sram_gate", "~shift"),
    ("desc_table.sv", "u_gate", "commit_slot[i]"),
    ("desc_table.sv", "u_order_gate", "commit_valid"),
}

BENCH_TIMEOUT_S = 1800


def blank_comments(text):
    """Comments become spaces, so that offsets still point into the file."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing(text, start):
    """Offset of the bracket that closes the one at start."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        char = text[index]
        if char in pairs:
            stack.append(pairs[char])
        elif stack and char == stack[-1]:
            stack.pop()
            if not stack:
                return index
    raise ValueError("unbalanced bracket at offset %d" % start)


def squeeze(text):
    return " ".join(text.split())


def split_top(expression, operator):
    """Terms of expression joined by operator outside any bracket."""
    terms, depth, last, index = [], 0, 0, 0
    while index < len(expression):
        char = expression[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and expression.startswith(operator, index):
            following = expression[index + len(operator):index + len(operator) + 1]
            previous = expression[index - 1] if index else ""
            if operator == "|" and (following in "|=" or previous == "|"):
                index += 1
                continue
            terms.append(expression[last:index].strip())
            index += len(operator)
            last = index
            continue
        index += 1
    terms.append(expression[last:].strip())
    return terms


def strip_parentheses(expression):
    expression = expression.strip()
    while expression.startswith("(") and closing(expression, 0) == len(expression) - 1:
        expression = expression[1:-1].strip()
    return expression


def find_gates(rtl_dir):
    gates = []
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv") or name == "clock_gate.sv":
            continue
        text = open(os.path.join(rtl_dir, name)).read()
        code = blank_comments(text)
        for match in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", code):
            end = closing(code, match.end() - 1)
            ports = {}
            for port in re.finditer(r"\.(\w+)\s*\(", code[match.end():end]):
                open_at = match.end() + port.end() - 1
                close_at = closing(code, open_at)
                ports[port.group(1)] = (open_at + 1, close_at)
            if "enable" not in ports or "gated_clk" not in ports:
                raise ValueError("%s: clock_gate %s lacks enable or gated_clk" % (name, match.group(1)))
            start, stop = ports["enable"]
            gates.append({
                "file": name,
                "instance": match.group(1),
                "line": text.count("\n", 0, match.start()) + 1,
                "enable": squeeze(code[start:stop]),
                "span": (start, stop),
                "gated_clk": squeeze(code[slice(*ports["gated_clk"])]),
                "text": text,
                "code": code,
            })
    return gates


def enable_terms(gate):
    """The OR terms of the enable, through one continuous assignment."""
    expression = strip_parentheses(gate["enable"])
    if re.fullmatch(r"\w+", expression):
        drivers = re.findall(r"\bassign\s+%s\s*=\s*([^;]*);" % re.escape(expression), gate["code"])
        if len(drivers) == 1:
            expression = strip_parentheses(squeeze(drivers[0]))
    for operator in ("||", "|"):
        terms = split_top(expression, operator)
        if len(terms) > 1:
            return terms, operator
    return [expression], None


# Statements of an always block, enough to tell whether some register keeps
# its value on some path
TOKEN = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_]\w*|\d+|<=|==|!=|\|\||&&|\S")


def parse_statement(tokens, index):
    word = tokens[index]
    if word in ("unique", "unique0", "priority"):
        node, index = parse_statement(tokens, index + 1)
        node["unique"] = True
        return node, index
    if word == "begin":
        index += 1
        if tokens[index] == ":":
            index += 2
        body = []
        while tokens[index] != "end":
            node, index = parse_statement(tokens, index)
            body.append(node)
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 2
        return {"kind": "block", "body": body}, index
    if word == "if":
        end = match_token(tokens, index + 1)
        condition = tokens[index + 2:end]
        then, index = parse_statement(tokens, end + 1)
        other = None
        if index < len(tokens) and tokens[index] == "else":
            other, index = parse_statement(tokens, index + 1)
        return {"kind": "if", "condition": condition, "then": then, "else": other}, index
    if word in ("case", "casez", "casex"):
        index = match_token(tokens, index + 1) + 1
        items, full = [], False
        while tokens[index] != "endcase":
            if tokens[index] == "default":
                full = True
                index += 1
                if tokens[index] == ":":
                    index += 1
            else:
                depth = 0
                while depth or tokens[index] != ":":
                    depth += tokens[index] in "([{"
                    depth -= tokens[index] in ")]}"
                    index += 1
                index += 1
            node, index = parse_statement(tokens, index)
            items.append(node)
        return {"kind": "case", "items": items, "full": full}, index + 1
    if word == "for":
        end = match_token(tokens, index + 1)
        body, index = parse_statement(tokens, end + 1)
        return {"kind": "for", "body": body}, index
    start = index
    while tokens[index] != ";":
        index += 1
    statement = tokens[start:index]
    target = None
    for position, token in enumerate(statement):
        if token in ("<=", "="):
            target = statement[0] if position else None
            break
    return {"kind": "assign", "target": target}, index + 1


def match_token(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        depth += tokens[position] == "("
        depth -= tokens[position] == ")"
        if depth == 0:
            return position
    raise ValueError("unbalanced parenthesis in an always block")


def assigned(node):
    """Registers written on every path, and on some path."""
    kind = node["kind"]
    if kind == "assign":
        names = {node["target"]} if node["target"] else set()
        return names, set(names)
    if kind == "block":
        every, some = set(), set()
        for child in node["body"]:
            child_every, child_some = assigned(child)
            every |= child_every
            some |= child_some
        return every, some
    if kind == "for":
        return assigned(node["body"])
    if kind == "if":
        then_every, then_some = assigned(node["then"])
        if node["else"] is None:
            return set(), then_some
        else_every, else_some = assigned(node["else"])
        return then_every & else_every, then_some | else_some
    results = [assigned(item) for item in node["items"]]
    some = set().union(*[result[1] for result in results]) if results else set()
    if not results or not (node["full"] or node.get("unique")):
        return set(), some
    return set.intersection(*[result[0] for result in results]), some


def held_registers(gate):
    """Registers that the always blocks on the gated clock leave unchanged on some path."""
    clock = re.escape(gate["gated_clk"]).replace(r"\ ", r"\s*")
    code = gate["code"]
    held, blocks = set(), 0
    for match in re.finditer(r"\balways_ff\s*@\s*\(([^)]*)\)", code):
        sensitivity = match.group(1)
        if not re.search(r"posedge\s+%s\s*(\bor\b|,|$)" % clock, sensitivity.strip()):
            continue
        blocks += 1
        tokens = TOKEN.findall(code[match.end():])
        node, _ = parse_statement(tokens, 0)
        # A reset in the sensitivity list is outside the gate
        resets = re.findall(r"negedge\s+(\w+)|posedge\s+(\w+)", sensitivity)
        reset_names = {name for pair in resets for name in pair if name} - {gate["gated_clk"]}
        if node["kind"] == "block" and len(node["body"]) == 1:
            node = node["body"][0]
        if reset_names and node["kind"] == "if" and reset_names & set(node["condition"]) and node["else"]:
            node = node["else"]
        every, some = assigned(node)
        held |= some - every
    return held, blocks


def make_mutants(gates):
    mutants = []
    for gate in gates:
        key = (gate["file"], gate["instance"], gate["enable"])
        if key in RELEASE_1_1_GATES:
            continue
        changes = [("stuck at 0", "1'b0"), ("stuck at 1", "1'b1")]
        terms, operator = enable_terms(gate)
        if operator:
            for position, term in enumerate(terms):
                rest = terms[:position] + terms[position + 1:]
                changes.append(("without %s" % term, (" %s " % operator).join(rest)))
        for change, expression in changes:
            start, stop = gate["span"]
            mutants.append({
                "name": "m%02d" % (len(mutants) + 1),
                "gate": gate,
                "change": change,
                "text": gate["text"][:start] + expression + gate["text"][stop:],
            })
    return mutants


def bench_folder(work, rtl_dir, mutant):
    """A copy of the RTL folder with the mutant, and a sign-off configuration for it."""
    if os.path.exists(work):
        shutil.rmtree(work)
    shutil.copytree(rtl_dir, os.path.join(work, "rtl"))
    if mutant:
        with open(os.path.join(work, "rtl", mutant["gate"]["file"]), "w") as handle:
            handle.write(mutant["text"])
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rtl_copy = os.path.join(work, "rtl")
    design["files"] = [os.path.join(rtl_copy, path[4:]) if path.startswith("rtl/") else os.path.join(ROOT, path)
                       for path in design["files"]]
    design["bench"]["files"] = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    with open(os.path.join(work, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
    config = open(os.path.join(ROOT, "signoff/reims_tts.toml")).read()
    config = re.sub(r'^include = "([^"]*)"', lambda m: 'include = "%s"' % os.path.join(ROOT, m.group(1)),
                    config, count=1, flags=re.M)
    config = re.sub(r'^design = "[^"]*"', 'design = "%s"' % os.path.join(work, "design.json"),
                    config, count=1, flags=re.M)
    with open(os.path.join(work, "signoff.toml"), "w") as handle:
        handle.write(config)
    return design


def run_locked_bench(work):
    """Failed runs of the locked testbench, or None when no verdict was given."""
    out = os.path.join(work, "out")
    with open(os.path.join(work, "bench.log"), "w") as log:
        try:
            subprocess.run(["signoff", "run", os.path.join(work, "signoff.toml"), "--only", "bench",
                            "--out", out, "-j", "1"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                           timeout=BENCH_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return None
    try:
        bench = json.load(open(os.path.join(out, "report.json")))["checks"]["bench"]
    except (OSError, ValueError, KeyError):
        return None
    failed = [item["name"] for item in bench.get("items", []) if item.get("status") != "pass"]
    if bench.get("status") == "pass" and not failed:
        return []
    if bench.get("status") == "fail" and failed:
        return failed
    return None


def run_extra_bench(work, design, files, plusargs):
    """Whether an extra bench fails, built by Verilator as the sign-off bench is."""
    top = os.path.splitext(os.path.basename(files[-1]))[0]
    folder = os.path.join(work, "extra_" + top)
    models = os.path.join(work, "out", "bench", "models.sv")
    if not os.path.exists(models):
        return None
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", folder, "--top-module", top, "-o", "bench", "-I" + os.path.join(ROOT, "tb"),
               models] + design["files"] + [os.path.join(ROOT, path) for path in files]
    with open(folder + ".log", "w") as log:
        try:
            built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=BENCH_TIMEOUT_S)
            if built.returncode:
                return None
            # one run for each group of plusargs
            for run in plusargs:
                ran = subprocess.run([os.path.join(folder, "bench"), "+verilator+seed+1"] + run.split(),
                                     cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                     timeout=BENCH_TIMEOUT_S)
                log.write(ran.stdout)
                lines = [line for line in ran.stdout.splitlines() if line.strip()]
                passed = ran.returncode == 0 and any("PASS" in line for line in lines) \
                    and not any("FAIL" in line or "%Error" in line for line in lines)
                if not passed:
                    return True
        except subprocess.TimeoutExpired:
            return True
    return False


def proved_equal(work, rtl_dir, mutant, units):
    """Whether the unit proof against release 1.1 proves the mutant's unit."""
    unit = mutant["gate"]["file"][:-3]
    if unit not in units:
        return False
    replaced = []
    for name in sorted(os.listdir(os.path.join(work, "rtl"))):
        copy = os.path.join(work, "rtl", name)
        original = os.path.join(ROOT, "rtl", name)
        if not os.path.exists(original) or open(copy).read() != open(original).read():
            replaced.append("%s=%s" % (name, copy))
    with open(os.path.join(work, "proof.log"), "w") as log:
        result = subprocess.run(["make", "-s", "unit-equivalence", "UNIT_EQUIV_DIR=" + os.path.join(work, "proof"),
                                 "UNIT_EQUIV_UNITS=" + unit, "UNIT_EQUIV_REPLACE=" + " ".join(replaced)],
                                cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    return result.returncode == 0 and re.search(r"^unit-equivalence: %s: proved" % unit, result.stdout, re.M)


def judge(args, work_root, mutant, units):
    work = os.path.join(work_root, mutant["name"] if mutant else "none")
    start = time.time()
    design = bench_folder(work, args.rtl_dir, mutant)
    failed = run_locked_bench(work)
    if failed is None:
        return "no verdict", "the bench check gave no verdict, see %s/bench.log" % work, time.time() - start
    for files in args.extra_bench:
        verdict = run_extra_bench(work, design, files.split(","), args.extra_plusargs.split(";"))
        if verdict is None:
            return "no verdict", "extra bench %s was not built, see %s" % (files, work), time.time() - start
        if verdict:
            failed.append(os.path.basename(files.split(",")[-1]))
    if failed:
        return "caught", "failed: " + ", ".join(failed), time.time() - start
    if not mutant:
        return "passed", "every run passed", time.time() - start
    reason = "no run failed"
    if mutant["change"] == "stuck at 1":
        held, blocks = held_registers(mutant["gate"])
        if held:
            return "power only", "the gated block keeps its own hold branch for " + ", ".join(sorted(held)), \
                time.time() - start
        reason = "no gated always block found in the file" if not blocks else "the gated block holds no register"
    if args.prove and proved_equal(work, args.rtl_dir, mutant, units):
        return "redundant", "the unit with this mutant is proved equal to release 1.1", time.time() - start
    return "survived", reason, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl_dir", nargs="?", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/gate_mutants"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--extra-bench", action="append", default=[], metavar="FILE[,FILE..]",
                        help="a further bench, its top module named by the last file")
    parser.add_argument("--extra-plusargs", default="",
                        help="plusargs of the extra benches, one run for each group, groups apart by ';'")
    parser.add_argument("--no-proof", dest="prove", action="store_false",
                        help="leave survivors unproved against release 1.1")
    parser.add_argument("--only", default="", metavar="NAME,..", help="run only these mutants (m01,m02)")
    parser.add_argument("--list", action="store_true", help="list the mutants and run nothing")
    parser.add_argument("--sample", type=int, default=0, metavar="N",
                        help="run N mutants drawn with --seed instead of all")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.rtl_dir = os.path.abspath(args.rtl_dir)
    args.jobs = max(1, min(args.jobs, 4))

    gates = find_gates(args.rtl_dir)
    mutants = make_mutants(gates)
    old = len(gates) - len({m["gate"]["file"] + m["gate"]["instance"] for m in mutants})
    print("gate-mutants: %d clock gates in %s, %d of release 1.1 skipped, %d mutants"
          % (len(gates), args.rtl_dir, old, len(mutants)))
    for mutant in mutants:
        gate = mutant["gate"]
        print("  %s %s:%d %s enable (%s): %s" % (mutant["name"], gate["file"], gate["line"], gate["instance"],
                                                 gate["enable"], mutant["change"]))
    if args.list:
        return 0
    if args.only:
        chosen = set(args.only.split(","))
        mutants = [mutant for mutant in mutants if mutant["name"] in chosen]
        if len(mutants) != len(chosen):
            print("gate-mutants: no mutant named %s" % ", ".join(sorted(chosen - {m["name"] for m in mutants})))
            return 1
    if args.sample and args.sample < len(mutants):
        drawn = random.Random(args.seed).sample(mutants, args.sample)
        mutants = sorted(drawn, key=lambda mutant: int(mutant["name"][1:]))
        print("gate-mutants: %d mutants drawn with seed %d: %s"
              % (len(mutants), args.seed, ",".join(mutant["name"] for mutant in mutants)))
    for tool in ["signoff", "make"] + (["verilator"] if args.extra_bench else []):
        if not shutil.which(tool):
            print("gate-mutants: %s is not on PATH" % tool)
            return 1

    units = set()
    if os.path.exists(UNIT_LIST):
        units = {line.split()[0] for line in open(UNIT_LIST) if line.strip() and not line.startswith("#")}
    os.makedirs(args.out, exist_ok=True)

    # Every run has to pass without a mutant first
    if mutants:
        verdict, reason, seconds = judge(args, args.out, None, units)
        print("gate-mutants: no mutant: %s, %s (%.0f s)" % (verdict, reason, seconds))
        if verdict != "passed":
            return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(judge, args, args.out, mutant, units): mutant for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            results[mutant["name"]] = future.result()
            verdict, reason, seconds = results[mutant["name"]]
            print("  %s %s %s: %s, %s (%.0f s)" % (mutant["name"], mutant["gate"]["instance"], mutant["change"],
                                                   verdict, reason, seconds), flush=True)

    table = os.path.join(args.out, "mutants.tsv")
    with open(table, "w") as handle:
        handle.write("mutant\tfile\tline\tinstance\tenable\tchange\tverdict\treason\tseconds\n")
        for mutant in mutants:
            gate = mutant["gate"]
            verdict, reason, seconds = results[mutant["name"]]
            handle.write("%s\t%s\t%d\t%s\t%s\t%s\t%s\t%s\t%.0f\n" % (
                mutant["name"], gate["file"], gate["line"], gate["instance"], gate["enable"],
                mutant["change"], verdict, reason, seconds))

    count = {}
    for verdict, _, _ in results.values():
        count[verdict] = count.get(verdict, 0) + 1
    print("gate-mutants: %d mutants, %d caught, %d power only, %d redundant, %d survived%s" % (
        len(mutants), count.get("caught", 0), count.get("power only", 0), count.get("redundant", 0),
        count.get("survived", 0),
        ", %d without verdict" % count["no verdict"] if count.get("no verdict") else ""))
    print("gate-mutants: table in %s" % os.path.relpath(table, ROOT))
    return 1 if count.get("survived") or count.get("no verdict") else 0


if __name__ == "__main__":
    sys.exit(main())
