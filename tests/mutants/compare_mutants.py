#!/usr/bin/env python3
import argparse
import concurrent.futures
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
import tomllib

# A run kills a mutant when the testbench reports a failure, by its verdict
# or by an assertion, which Verilator reports with its source line.
FAILED = re.compile(r"^BENCH FAIL$|%Error: \S+:\d+: Assertion failed", re.MULTILINE)
PASSED = re.compile(r"^BENCH PASS$", re.MULTILINE)
ASSERTION = re.compile(r"^\[\d+\] %Error: (\S+) Assertion failed in \S+: ")


def load_cases(paths):
    sites = {}
    mutants = []
    for path in paths:
        with open(path, "rb") as handle:
            cases = tomllib.load(handle)
        for key, site in cases.get("site", {}).items():
            if key in sites and sites[key] != site:
                sys.exit(f"{path}: site {key} differs from an earlier case file")
            sites[key] = site
        for mutant in cases.get("mutant", []):
            if mutant["site"] not in sites:
                sys.exit(f"{path}: mutant {mutant['name']} names unknown site {mutant['site']}")
            mutant["cases"] = path
            mutants.append(mutant)
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit("mutant names repeat")
    return sites, mutants


def read_sources(sources, sites):
    text = {}
    for path in sources:
        with open(path) as handle:
            text[path] = handle.read()
    for key, site in sites.items():
        if site["file"] not in text:
            sys.exit(f"site {key}: {site['file']} is not a bench source")
        count = text[site["file"]].count(site["text"])
        if count != 1:
            sys.exit(f"site {key}: found {count} times in {site['file']}, expected once")
    return text


def write_copy(directory, sources, text):
    os.makedirs(directory, exist_ok=True)
    listed = []
    for path in sources:
        target = os.path.join(directory, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        old = None
        if os.path.exists(target):
            with open(target) as handle:
                old = handle.read()
        if old != text[path]:
            with open(target, "w") as handle:
                handle.write(text[path])
        listed.append(target)
    with open(os.path.join(directory, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return os.path.join(directory, "files.f")


def single_mutant(text, sites, mutant):
    site = sites[mutant["site"]]
    copy = dict(text)
    copy[site["file"]] = copy[site["file"]].replace(site["text"], mutant["text"], 1)
    return copy


# Every mutant goes into one copy of the sources, each site becoming a
# selection on the number that +mutant= gives, because a build of the bench
# takes about 13 minutes. Number 0 is the design.
SELECTOR_PACKAGE = """package pacer_mutant_pkg;

  function automatic int selected();
    int number;
    if (!$value$plusargs("mutant=%d", number)) number = 0;
    return number;
  endfunction

  int mutant = selected();

endpackage
"""


def selection_copy(text, sites, mutants):
    copy = dict(text)
    for key, site in sites.items():
        choices = [(number, mutant) for number, mutant in mutants if mutant["site"] == key]
        if not choices:
            continue
        expression = f"({site['text']})"
        for number, mutant in reversed(choices):
            expression = f"(pacer_mutant_pkg::mutant == {number} ? ({mutant['text']}) : {expression})"
        copy[site["file"]] = copy[site["file"]].replace(site["text"], expression, 1)
    copy["pacer_mutant_pkg.sv"] = SELECTOR_PACKAGE
    return copy


def verilator(files, obj_dir, top, jobs, lint):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "--top-module", top,
               "-Mdir", obj_dir, "-f", files]
    if lint:
        command = ["verilator", "--lint-only", "--timing", "-Wno-fatal", "--top-module", top, "-f", files]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def first_error(log):
    for line in log.splitlines():
        if line.startswith("%Error"):
            return line.strip()
    return log.strip().splitlines()[-1] if log.strip() else "no output"


class Runner:
    def __init__(self, binary, work, period_ns, timeout):
        self.binary = binary
        self.work = work
        self.period_ns = period_ns
        self.timeout = timeout
        self.lock = threading.Lock()
        self.killed = {}
        self.processes = {}

    def run(self, number, name, plusarg):
        test = plusarg.split("=", 1)[1]
        with self.lock:
            if name in self.killed:
                return name, test, "skipped", ""
        log_path = os.path.join(self.work, "runs", f"{name}.{test}.log")
        command = [self.binary, plusarg, f"+period_ns={self.period_ns}", f"+mutant={number}"]
        started = time.monotonic()
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            with self.lock:
                self.processes.setdefault(name, []).append(process)
            try:
                status = process.wait(timeout=self.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return name, test, "time-out", f"stopped after {self.timeout} s"
        seconds = time.monotonic() - started
        with open(log_path, errors="replace") as log:
            text = log.read()
        with self.lock:
            stopped = name in self.killed and status != 0 and not FAILED.search(text)
        if stopped:
            return name, test, "skipped", ""
        if FAILED.search(text):
            reason = next((line.strip() for line in text.splitlines()
                           if "%Error" in line or line.startswith("BENCH FAIL")), "BENCH FAIL")
            reason = ASSERTION.sub(r"\1 ", reason)
            with self.lock:
                if name not in self.killed:
                    self.killed[name] = test
                    # a later run of the same mutant is not needed
                    for other in self.processes.get(name, []):
                        if other is not process and other.poll() is None:
                            os.killpg(other.pid, signal.SIGKILL)
            return name, test, "fail", reason
        if status == 0 and PASSED.search(text):
            return name, test, "pass", f"{seconds:.1f} s"
        if status < 0:
            return name, test, "crash", f"signal {-status}"
        return name, test, "crash", f"exit {status} without a verdict: {first_error(text)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", action="append", required=True, help="case file whose mutants are judged")
    parser.add_argument("--also", action="append", default=[], help="case file built in but not judged")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with open(args.design) as handle:
        bench = json.load(handle)["bench"]
    plusargs = bench["plusargs"]
    top = bench["top"]

    case_files = sorted(set(args.cases + args.also))
    sites, mutants = load_cases(case_files)
    judged = [mutant for mutant in mutants if mutant["cases"] in args.cases]
    text = read_sources(args.sources, sites)
    os.makedirs(os.path.join(args.work, "runs"), exist_ok=True)
    started = time.monotonic()

    # Mutants that do not build alone are not applicable. A verdict is kept
    # for as long as the mutant's sources stay the same.
    results = {}
    buildable = []
    verdicts_path = os.path.join(args.work, "lint.json")
    verdicts = {}
    if os.path.exists(verdicts_path):
        with open(verdicts_path) as handle:
            verdicts = json.load(handle)

    def lint(mutant):
        copy = single_mutant(text, sites, mutant)
        digest = hashlib.sha256("".join(copy[path] for path in args.sources).encode()).hexdigest()
        if verdicts.get(mutant["name"], {}).get("digest") == digest:
            return mutant, verdicts[mutant["name"]]
        directory = os.path.join(args.work, "lint", mutant["name"])
        files = write_copy(directory, args.sources, copy)
        result = verilator(files, None, top, 1, True)
        shutil.rmtree(directory, ignore_errors=True)
        return mutant, {"digest": digest, "status": result.returncode, "error": first_error(result.stdout)}

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mutant, verdict in pool.map(lint, mutants):
            verdicts[mutant["name"]] = verdict
            if verdict["status"] != 0:
                results[mutant["name"]] = ("not applicable", f"build error: {verdict['error']}")
            else:
                buildable.append(mutant)
    with open(verdicts_path, "w") as handle:
        json.dump(verdicts, handle, indent=1)

    numbered = list(enumerate(buildable, start=1))
    copy = selection_copy(text, sites, numbered)
    sources = ["pacer_mutant_pkg.sv"] + list(args.sources)
    files = write_copy(os.path.join(args.work, "sources"), sources, copy)

    # the bench is built again only when the copy changes
    digest = hashlib.sha256("".join(copy[path] for path in sources).encode()).hexdigest()
    stamp = os.path.join(args.work, "obj", "sources.sha256")
    binary = os.path.join(args.work, "obj", f"V{top}")
    if not (os.path.exists(stamp) and open(stamp).read() == digest and os.path.exists(binary)):
        shutil.rmtree(os.path.join(args.work, "obj"), ignore_errors=True)
        print(f"building the bench with {len(numbered)} mutants", flush=True)
        result = verilator(files, os.path.join(args.work, "obj"), top, args.jobs, False)
        with open(os.path.join(args.work, "build.log"), "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            print("\n".join(result.stdout.splitlines()[-30:]))
            sys.exit("the bench with the mutants does not build")
        with open(stamp, "w") as handle:
            handle.write(digest)

    # the design first, on every run, then the mutants one after another
    runner = Runner(binary, args.work, args.period_ns, args.timeout)
    design = {"name": "design", "changes": "none"}
    jobs = [(0, design, plusarg) for plusarg in plusargs]
    for number, mutant in numbered:
        if mutant["cases"] in args.cases:
            jobs += [(number, mutant, plusarg) for plusarg in plusargs]
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(runner.run, number, mutant["name"], plusarg) for number, mutant, plusarg in jobs]
        for future in futures:
            name, test, verdict, reason = future.result()
            runs.setdefault(name, {})[test] = (verdict, reason)

    failed = False
    design_runs = runs["design"]
    for test, (verdict, reason) in design_runs.items():
        if verdict != "pass":
            print(f"design: {test} {verdict} ({reason})")
            failed = True
    if failed:
        print("the unmutated design does not pass the bench, so no mutant is judged")
        return 1

    tests = [plusarg.split("=", 1)[1] for plusarg in plusargs]
    for number, mutant in numbered:
        name = mutant["name"]
        if mutant["cases"] not in args.cases:
            continue
        outcome = runs.get(name, {})
        if name in runner.killed:
            test = runner.killed[name]
            results[name] = ("killed", f"{test}: {outcome[test][1]}")
        elif any(verdict == "time-out" for verdict, _ in outcome.values()):
            late = [test for test in tests if outcome[test][0] == "time-out"]
            results[name] = ("time-out", ", ".join(late))
        elif any(verdict == "crash" for verdict, _ in outcome.values()):
            crashed = [f"{test}: {outcome[test][1]}" for test in tests if outcome[test][0] == "crash"]
            results[name] = ("not applicable", "simulator crash, " + "; ".join(crashed))
        elif "equivalent" in mutant:
            results[name] = ("equivalent", f"{len(tests)} runs pass, {mutant['equivalent']}")
        else:
            results[name] = ("survived", f"{len(tests)} runs pass")

    width = max(len(mutant["name"]) for mutant in judged)
    change_width = max(len(mutant["changes"]) for mutant in judged)
    print(f"{'mutant':<{width}}  {'changes':<{change_width}}  result")
    for mutant in judged:
        verdict, reason = results[mutant["name"]]
        print(f"{mutant['name']:<{width}}  {mutant['changes']:<{change_width}}  {verdict}, {reason}")

    counts = {}
    for mutant in judged:
        verdict = results[mutant["name"]][0]
        counts[verdict] = counts.get(verdict, 0) + 1
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    print(f"{len(judged)} mutants: {summary}, in {time.monotonic() - started:.0f} s")
    # a mutant listed as equivalent may survive, but one that is killed
    # shows that its reason is wrong
    failed = False
    for mutant in judged:
        verdict = results[mutant["name"]][0]
        if verdict not in ("killed", "not applicable", "equivalent"):
            failed = True
        if verdict == "killed" and "equivalent" in mutant:
            print(f"{mutant['name']} is listed as equivalent but was killed")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
