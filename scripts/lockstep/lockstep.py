#!/usr/bin/env python3
"""Lockstep simulation of release 1.3's RTL against the current RTL."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.dirname(HERE)
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(ROOT, "model"))

from simulation import CLOCK_GATES, SRAM_MODELS, fail, need_files, run  # noqa: E402

import izar_asm  # noqa: E402

# Release 1.3 is the RTL of commit 98707d0 with the rtl/ part of its eco/underrun.patch.
RELEASE_COMMIT = "98707d0"
RELEASE_PATCH = "eco/underrun.patch"
PREFIX = "lockstep_ref_"
BENCH = os.path.join(HERE, "lockstep_bench.sv")
SEEDS = [1, 2, 3, 4, 5, 6]
CYCLES = 500000


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def release_sources(work):
    """Release 1.3's RTL files, patched, with every module renamed."""
    try:
        probe = subprocess.run(["git", "-C", ROOT, "cat-file", "-e", f"{RELEASE_COMMIT}^{{commit}}"],
                               capture_output=True)
    except FileNotFoundError:
        fail("git is not installed, so release 1.3's RTL cannot be read")
    if probe.returncode != 0:
        fail(f"commit {RELEASE_COMMIT} (release 1.3) is not in this checkout's history, so its RTL "
             "cannot be rebuilt (a shallow clone needs git fetch --unshallow)")

    folder = os.path.join(work, "release_1_3")
    subprocess.run(["rm", "-rf", folder], check=True)
    files = json.loads(git("show", f"{RELEASE_COMMIT}:design.json"))["files"]
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        with open(os.path.join(folder, name), "wb") as file:
            file.write(git("show", f"{RELEASE_COMMIT}:{name}"))

    # Only the RTL part of the patch applies here.
    patch = git("show", f"{RELEASE_COMMIT}:{RELEASE_PATCH}").decode()
    parts = re.split(r"(?m)^(?=diff --git )", patch)
    rtl_parts = [part for part in parts if part.startswith("diff --git a/rtl/")]
    if not rtl_parts:
        fail(f"{RELEASE_COMMIT}:{RELEASE_PATCH} has no change under rtl/")
    patch_file = os.path.join(work, "release_1_3_rtl.patch")
    with open(patch_file, "w") as file:
        file.write("".join(rtl_parts))
    run(["patch", "-p1", "--batch", "--forward", "-d", folder, "-i", patch_file], 60,
        os.path.join(work, "release_1_3_patch.log"))

    texts = {name: open(os.path.join(folder, name)).read() for name in files}
    modules = sorted({module for text in texts.values()
                      for module in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    if "izar_dsp" not in modules:
        fail("release 1.3's RTL has no module izar_dsp")
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    renamed = []
    for name in files:
        path = os.path.join(folder, "renamed", os.path.basename(name))
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(pattern.sub(lambda match: PREFIX + match.group(1), texts[name]))
        renamed.append(path)
    return renamed, len(modules)


def current_sources(rtl):
    """The current RTL files of design.json, read from another folder where one is given."""
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    sources = []
    for name in files:
        if rtl and name.startswith("rtl/"):
            sources.append(os.path.join(rtl, name[len("rtl/"):]))
        else:
            sources.append(os.path.join(ROOT, name))
    need_files(*sources)
    return sources


def program_list(work):
    """Every test program: the vectors' images where they exist, else assembled here."""
    generated = os.path.join(ROOT, "tests", "cases", "gen")
    folder = os.path.join(work, "programs")
    os.makedirs(folder, exist_ok=True)
    lines = []
    names = sorted(os.path.splitext(name)[0] for name in os.listdir(os.path.join(ROOT, "tests", "cases"))
                   if name.endswith(".s"))
    if not names:
        fail("no test program in tests/cases")
    for name in names:
        stem = os.path.join(generated, name)
        if not os.path.isfile(stem + ".prog.hex"):
            stem = os.path.join(folder, name)
            program = izar_asm.assemble_file(os.path.join(ROOT, "tests", "cases", name + ".s"))
            images = {"prog": program.words("text")[:program.program_words()], "x": program.words("x"),
                      "y": program.words("y"), "in": [0], "len": [program.program_words()] + [0] * 7}
            images["xres"] = images["x"]
            images["yres"] = images["y"]
            for kind, words in images.items():
                with open(f"{stem}.{kind}.hex", "w") as file:
                    file.write("".join(f"{word:08x}\n" for word in words))
        need_files(*(f"{stem}.{kind}.hex" for kind in ("prog", "x", "y", "xres", "yres", "in", "len")))
        lines.append(f"{name} {stem}\n")
    path = os.path.join(work, "programs.txt")
    with open(path, "w") as file:
        file.write("".join(lines))
    return path, names


def build(work, reference, current):
    folder = os.path.join(work, "model")
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "clock_gates.v")
    with open(cells, "w") as file:
        file.write(CLOCK_GATES)
    need_files(*SRAM_MODELS, BENCH)
    start = time.time()
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--top-module", "izar_lockstep_bench", "-I" + HERE,
         "-Mdir", os.path.join(folder, "obj"), "-o", "lockstep", cells, *SRAM_MODELS, *reference,
         *current, BENCH], 1200, os.path.join(folder, "build.log"), cwd=ROOT)
    return os.path.join(folder, "obj", "lockstep"), time.time() - start


def simulate(binary, work, programs, seed, cycles, seconds):
    log = os.path.join(work, f"seed_{seed}.log")
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run([binary, f"+seed={seed}", f"+cycles={cycles}", f"+programs={programs}"],
                                    stdout=file, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return seed, log, status, time.time() - start


def parse(log):
    counts = {}
    verdict = None
    failures = []
    for line in open(log, errors="replace"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "COUNT" and len(fields) == 3 and fields[2].isdigit():
            counts[fields[1]] = int(fields[2])
        elif line.startswith("LOCKSTEP FAIL:") or line.startswith("LOCKSTEP ERROR:"):
            failures.append(line.rstrip())
        elif line.strip() in ("LOCKSTEP PASS", "LOCKSTEP FAIL"):
            verdict = line.strip()
    return counts, verdict, failures


def table(rows):
    width = max(len(name) for name, _ in rows)
    return "\n".join(f"  {name:<{width}}  {value:>10}" for name, value in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder that replaces rtl/ for the current copy")
    parser.add_argument("--seeds", default=",".join(str(seed) for seed in SEEDS))
    parser.add_argument("--cycles", type=int, default=CYCLES, help="core_clk cycles for each seed")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=900, help="time-out of each seed's run")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    seeds = [int(seed) for seed in args.seeds.split(",")]
    begin = time.time()

    reference, modules = release_sources(work)
    current = current_sources(os.path.abspath(args.rtl) if args.rtl else None)
    programs, names = program_list(work)
    binary, build_seconds = build(work, reference, current)
    print(f"release 1.3: {len(reference)} files of commit {RELEASE_COMMIT} with the rtl/ part of "
          f"{RELEASE_PATCH}, {modules} modules renamed {PREFIX}*")
    print(f"current: {len(current)} files from {args.rtl or 'rtl'}/")
    print(f"programs: {' '.join(names)}")
    print(f"build {build_seconds:.0f} s")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(simulate, binary, work, programs, seed, args.cycles, args.seconds) for seed in seeds]
        for job in jobs:
            results.append(job.result())

    totals = {}
    problems = []
    for seed, log, status, seconds in sorted(results):
        counts, verdict, failures = parse(log)
        for name, value in counts.items():
            totals[name] = totals.get(name, 0) + value
        state = verdict or ("time-out" if status == "timeout" else f"exit {status}, no verdict")
        print(f"seed {seed}: {counts.get('cycles', 0)} cycles in {seconds:.0f} s, {state}")
        for line in failures:
            print(line)
        if status == "timeout":
            problems.append(f"seed {seed} timed out after {args.seconds} s, see {log}")
        elif verdict != "LOCKSTEP PASS" or status != 0 or failures:
            problems.append(f"seed {seed} failed, see {log}")

    program_rows = [(name, totals.get(f"program_{name}", 0)) for name in names]
    other_rows = sorted((name, value) for name, value in totals.items() if not name.startswith("program_"))
    print("programs started")
    print(table(program_rows))
    print("stimulus")
    print(table(other_rows))
    missing = [name for name, value in program_rows if value == 0]
    if missing and not problems:
        problems.append(f"programs never started: {' '.join(missing)}")
    print(f"elapsed {time.time() - begin:.0f} s")

    if problems:
        print("\n".join(problems))
        print("FAIL lockstep: release 1.3 and the current RTL differ, or a run did not finish")
        sys.exit(1)
    print(f"PASS lockstep: every output port equal in every cycle over {totals.get('cycles', 0)} cycles "
          f"and {len(seeds)} seeds")


if __name__ == "__main__":
    main()
