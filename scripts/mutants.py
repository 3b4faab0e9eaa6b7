#!/usr/bin/env python3
#==============================================================================
# mutants.py : mutants of listed RTL lines, built once and run by number
#==============================================================================

# Every mutant of the list goes into one copy of the RTL, where its site
# becomes a choice made at run time by +mutant=N, so that one simulator
# build serves the whole list. Mutant 0 is the unchanged design.
#
# A list line is "name @@ file in rtl/ @@ text @@ replacement", with
# "@@ survives: reason" behind it for a mutant that no port can show. The
# text must occur exactly once in its file. Its site, which takes the
# change, is the whole text where that is an expression or an event
# "posedge NAME", the right-hand side of a wire or assign line, else the
# innermost parenthesised group around the change, else a whole statement
# ending in ";". A site inside another widens to it. Mutants with the same
# site are chained, and sites that overlap in any other way are refused.

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

SELECT = "mutant_select"
KEYWORDS = ("always", "assign", "wire", "reg", "if", "else", "case", "begin", "end")


class ListError(Exception):
    pass


#==============================================================================
# List
#==============================================================================

def read_list(path):
    mutants = []
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" @@ ")]
            if len(fields) not in (4, 5):
                raise ListError("%s:%d: %d fields, expected 4 or 5" % (path, number, len(fields)))
            name, file_name, text, replacement = fields[:4]
            survives = None
            if len(fields) == 5:
                if not fields[4].startswith("survives:") or not fields[4][len("survives:"):].strip():
                    raise ListError("%s:%d: the fifth field must be 'survives: reason'" % (path, number))
                survives = fields[4][len("survives:"):].strip()
            if not re.fullmatch(r"\w+", name) or name in names:
                raise ListError("%s:%d: name %r is not a word or is used twice" % (path, number, name))
            names.add(name)
            mutants.append({"number": len(mutants) + 1, "name": name, "file": file_name, "text": text,
                            "replacement": replacement, "survives": survives, "line": number})
    if not mutants:
        raise ListError("%s holds no mutant" % path)
    return mutants


#==============================================================================
# Sites
#==============================================================================

def top_level(text):
    """Characters of text outside any bracket pair, or None if unbalanced."""
    depth = 0
    outside = []
    pairs = {"(": ")", "[": "]", "{": "}"}
    closing = []
    for character in text:
        if character in pairs:
            closing.append(pairs[character])
            depth += 1
        elif character in pairs.values():
            if not closing or closing.pop() != character:
                return None
            depth -= 1
        elif depth == 0:
            outside.append(character)
    return "".join(outside) if depth == 0 else None


def is_expression(text):
    outside = top_level(text)
    if outside is None or not text.strip():
        return False
    if text.lstrip().startswith(".") or text.split()[0] in KEYWORDS:
        return False
    if ";" in outside or "," in outside:
        return False
    return re.search(r"(?<![=!<>])=(?!=)", outside) is None


def enclosing_group(text, start, end):
    """Innermost (open, close) parenthesis pair of text around [start, end)."""
    stack = []
    best = None
    for index, character in enumerate(text):
        if character == "(":
            stack.append(index)
        elif character == ")" and stack:
            opening = stack.pop()
            if opening < start and index >= end and (best is None or opening > best[0]):
                best = (opening, index)
    return best


def find_site(mutant, body):
    """Site of the mutant in its file: start, end, kind, original and new operand."""
    text = mutant["text"]
    replacement = mutant["replacement"]
    count = body.count(text)
    if count != 1:
        raise ListError("mutant %s: text %r found %d times in %s" % (mutant["name"], text, count, mutant["file"]))
    if text == replacement:
        return None
    offset = body.index(text)

    prefix = 0
    while prefix < min(len(text), len(replacement)) and text[prefix] == replacement[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(text), len(replacement)) - prefix
           and text[len(text) - 1 - suffix] == replacement[len(replacement) - 1 - suffix]):
        suffix += 1
    change_end = len(text) - suffix

    stripped = text.strip()
    declaration = re.match(r"\s*(wire|assign)\b[^=]*=(?!=)\s*(.*?)\s*;\s*$", text)
    if re.match(r"(pos|neg)edge\s", stripped):
        start, end = 0, len(text)
    elif is_expression(text):
        start, end = 0, len(text)
    elif declaration:
        start, end = declaration.start(2), declaration.end(2)
    else:
        group = enclosing_group(text, prefix, change_end)
        if group is None:
            if not stripped.endswith(";"):
                raise ListError("mutant %s: no parenthesised group around the change in %r" % (mutant["name"], text))
            start, end = 0, len(text)
        else:
            start, end = group[0] + 1, group[1]

    old = text[start:end]
    new = replacement[start:len(replacement) - (len(text) - end)]
    if re.match(r"\s*(pos|neg)edge\s", old):
        edge = re.match(r"\s*((pos|neg)edge)\s+", old)
        new_edge = re.match(r"\s*((pos|neg)edge)\s+", new)
        if not new_edge or new_edge.group(1) != edge.group(1):
            raise ListError("mutant %s: the replacement event must keep %s" % (mutant["name"], edge.group(1)))
        kind = edge.group(1)
        old = old[edge.end():]
        new = new[new_edge.end():]
        start += edge.end()
    elif old.strip().endswith(";"):
        kind = "statement"
        if not new.strip().endswith(";"):
            raise ListError("mutant %s: the replacement of a statement must end in ';'" % mutant["name"])
    else:
        kind = "expression"
        if not is_expression(old) or not is_expression(new):
            raise ListError("mutant %s: %r or %r is not an expression" % (mutant["name"], old, new))
    return {"start": offset + start, "end": offset + start + len(old), "kind": kind, "old": old, "new": new}


def chained(kind, original, choices):
    """Source of a site that takes each choice's text under its mutant number."""
    if kind == "statement":
        words = ["begin"]
        for index, (number, text) in enumerate(choices):
            words.append("%sif (%s == %d) %s" % ("else " if index else "", SELECT, number, text.strip()))
        words.append("else %s end" % original.strip())
        return " ".join(words)
    expression = "(%s)" % original
    for number, text in reversed(choices):
        expression = "(%s == %d) ? (%s) : %s" % (SELECT, number, text, expression)
    return "(%s)" % expression


#==============================================================================
# Mutant copy of the RTL
#==============================================================================

def write_schema(arguments):
    mutants = read_list(arguments.list)
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(arguments.rtl, os.path.join(arguments.out, "rtl"))

    by_file = {}
    for mutant in mutants:
        path = os.path.join(arguments.rtl, mutant["file"])
        if not os.path.isfile(path):
            raise ListError("mutant %s: no file %s" % (mutant["name"], path))
        by_file.setdefault(mutant["file"], []).append(mutant)

    for file_name, file_mutants in by_file.items():
        body = open(os.path.join(arguments.rtl, file_name)).read()
        found = []
        for mutant in file_mutants:
            site = find_site(mutant, body)
            if site is None:
                print("mutant %s changes no text" % mutant["name"])
                continue
            found.append((mutant, site))

        # A site inside another site takes the outer one, with its change
        # made inside the outer text.
        for mutant, site in found:
            for _, outer in found:
                if (outer["start"] <= site["start"] and site["end"] <= outer["end"]
                        and (outer["end"] - outer["start"]) > (site["end"] - site["start"])
                        and outer["kind"] == "expression"):
                    site["new"] = (body[outer["start"]:site["start"]] + site["new"] + body[site["end"]:outer["end"]])
                    site["start"], site["end"], site["old"] = outer["start"], outer["end"], outer["old"]

        sites = {}
        for mutant, site in found:
            key = (site["start"], site["end"])
            entry = sites.setdefault(key, {"kind": site["kind"], "old": site["old"], "choices": []})
            if entry["kind"] != site["kind"]:
                raise ListError("mutant %s: its site is also a %s" % (mutant["name"], entry["kind"]))
            entry["choices"].append((mutant["number"], site["new"]))

        ordered = sorted(sites)
        for (first_start, first_end), (second_start, _) in zip(ordered, ordered[1:]):
            if second_start < first_end:
                raise ListError("%s: sites at characters %d and %d overlap; give their mutants one text"
                                % (file_name, first_start, second_start))

        header = re.search(r"\bmodule\s+\w+", body)
        ports_end = body.find("\n);", header.end()) if header else -1
        if ports_end < 0 or (ordered and ordered[0][0] < ports_end):
            raise ListError("%s: no port list ahead of the mutant sites" % file_name)
        for start, end in reversed(ordered):
            entry = sites[(start, end)]
            body = body[:start] + chained(entry["kind"], entry["old"], entry["choices"]) + body[end:]
        insert = ports_end + len("\n);")
        body = (body[:insert] + "\n\n    integer %s;\n\n    initial begin\n"
                "        if (!$value$plusargs(\"mutant=%%d\", %s)) %s = 0;\n    end\n"
                % (SELECT, SELECT, SELECT) + body[insert:])
        with open(os.path.join(arguments.out, "rtl", file_name), "w") as handle:
            handle.write(body)

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for line in open(arguments.files):
            line = line.strip()
            if line and not line.startswith("#") and not line.startswith("//"):
                handle.write(os.path.join(arguments.out, "rtl", os.path.relpath(line, arguments.rtl)) + "\n")

    with open(os.path.join(arguments.out, "mutants.tsv"), "w") as handle:
        for mutant in mutants:
            handle.write("%d\t%s\t%s\t%s\n" % (mutant["number"], mutant["name"], mutant["file"], mutant["survives"] or ""))
    print("%d mutants in %d files written to %s" % (len(mutants), len(by_file), arguments.out))


#==============================================================================
# Runs
#==============================================================================

def run_once(binary, run, number, period, seconds, log):
    words = [binary] + ["+" + word for word in run.split(",")] + ["+period_ns=%s" % period, "+mutant=%d" % number]
    with open(log, "w") as handle:
        try:
            subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, check=False)
        except subprocess.TimeoutExpired:
            return "time-out after %d s" % seconds
    lines = [line.rstrip("\n") for line in open(log, errors="replace") if not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS":
        return None
    for line in lines:
        if re.match(r"(FIRST ERROR|ERROR|%Error)", line):
            return line[:160]
    return lines[-1][:160] if lines else "no output"


def run_mutant(arguments, number):
    folder = os.path.join(arguments.work, "logs", str(number))
    os.makedirs(folder, exist_ok=True)
    for run in arguments.runs.split():
        failure = run_once(arguments.binary, run, number, arguments.period, arguments.seconds,
                           os.path.join(folder, run + ".log"))
        if failure:
            return run, failure
    return None, None


def run_list(arguments):
    rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(arguments.work, "mutants.tsv"))]
    shutil.rmtree(os.path.join(arguments.work, "logs"), ignore_errors=True)

    run, failure = run_mutant(arguments, 0)
    if failure:
        print("FAIL: with no mutant on, %s fails: %s" % (run, failure))
        return 1
    print("no mutant: every run passes")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda row: run_mutant(arguments, int(row[0])), rows))

    caught = known = wrong = 0
    for (number, name, file_name, survives), (run, failure) in zip(rows, results):
        if failure and not survives:
            caught += 1
            print("caught    %-24s %s by %s: %s" % (name, file_name, run, failure))
        elif failure:
            wrong += 1
            print("WRONG     %-24s %s is listed as a survivor but %s catches it: %s" % (name, file_name, run, failure))
        elif survives:
            known += 1
            print("survives  %-24s %s, no port can show it: %s" % (name, file_name, survives))
        else:
            wrong += 1
            print("SURVIVED  %-24s %s passes every run" % (name, file_name))
    print("gating mutants: %d, caught %d, listed survivors %d, unexpected %d" % (len(rows), caught, known, wrong))
    return 1 if wrong else 0


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Mutants of listed RTL lines in one simulator build.")
    commands = parser.add_subparsers(dest="command", required=True)

    schema = commands.add_parser("schema", help="write the mutant copy of the RTL")
    schema.add_argument("--list", required=True)
    schema.add_argument("--rtl", default="rtl")
    schema.add_argument("--files", default="rtl/files.f")
    schema.add_argument("--out", required=True)

    runs = commands.add_parser("run", help="run the bench on every mutant of the copy")
    runs.add_argument("--work", required=True)
    runs.add_argument("--binary", required=True)
    runs.add_argument("--runs", required=True)
    runs.add_argument("--period", required=True)
    runs.add_argument("--seconds", type=int, default=120)
    runs.add_argument("--jobs", type=int, default=4)

    arguments = parser.parse_args()
    try:
        if arguments.command == "schema":
            write_schema(arguments)
            return 0
        return run_list(arguments)
    except ListError as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
