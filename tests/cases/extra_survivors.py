#!/usr/bin/env python3
# ---------------------------------------------------------------
# extra_survivors.py  adder survivors against a part's extra bench
# ---------------------------------------------------------------
import argparse
import concurrent.futures
import os
import shlex
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ended_mutants  # noqa: E402
import ended_vectors  # noqa: E402
from ended_cases import STARTS, build_bench, run_one, source_files, variant_rtl, vector_folder  # noqa: E402
from extra_cases import SURVIVOR_RUNS, listed_runs  # noqa: E402
from kit_models import CheckError, cell_models  # noqa: E402


def parse_run(entry):
    test = None
    seed = None
    for word in shlex.split(entry):
        if word.startswith("+test="):
            test = word[len("+test="):]
        elif word.startswith("+seed="):
            seed = int(word[len("+seed="):])
        else:
            raise CheckError("unexpected argument %s in extra run %s" % (word, entry))
    if test is None or seed is None:
        raise CheckError("extra run %s lacks its test or seed" % entry)
    return test, seed


def verdict(result):
    """None for a passing run, else the reason, by the bench's own rule:
    the last line is BENCH PASS, with no BENCH FAIL, error or crash."""
    if "error" in result:
        return result["error"]
    lines = [line.rstrip() for line in result["lines"] if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        return errors[0]
    if result["status"] != 0:
        return "the simulator exited with code %d" % result["status"]

    # The simulator's own report after $finish starts with "- ".
    printed = [line for line in lines if not line.startswith("- ")]
    if not printed or printed[-1] != "BENCH PASS":
        return "the bench's last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the locked bench on a part's RTL and on copies with "
                                     "each adder survivor written in, and run the extra bench on each. "
                                     "Passes when the RTL passes every run and each survivor fails its own.")
    parser.add_argument("--source", required=True, help="source copy with the extra vectors written")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the extra runs")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", required=True, help="command that builds the bench with Verilator's options")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once, and the build's threads")
    parser.add_argument("--pair", action="append", default=[],
                        help="MUTANT:TEST instead of the survivors' own runs, where TEST must fail on MUTANT")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    began = time.time()
    try:
        if not 1 <= arguments.jobs <= 4:
            raise CheckError("--jobs must be 1 to 4")
        source = os.path.relpath(os.path.abspath(arguments.source), ROOT)
        config = os.path.abspath(arguments.config)
        work = os.path.abspath(arguments.work)
        os.chdir(ROOT)
        rtl_files, bench_files, top = source_files(source)
        bench_files = [os.path.relpath(path, ROOT) for path in bench_files]
        runs = [parse_run(entry) for entry in listed_runs(config, source, top, bench_files)]
        if not runs:
            raise CheckError("%s lists no extra runs" % os.path.relpath(config, ROOT))
        tests = [test for test, _ in runs]
        vectors = vector_folder(bench_files)
        data = os.path.abspath(vectors)
        for test in tests:
            if not os.path.exists(os.path.join(data, test + ".prog")):
                raise CheckError("no vectors for %s in %s" % (test, vectors))
        modes = ended_vectors.design_modes(source)

        if arguments.pair:
            pairs = []
            for entry in arguments.pair:
                name, _, test = entry.partition(":")
                if name not in ended_mutants.MUTANTS or test not in tests:
                    raise CheckError("unknown mutant or extra run in %s" % entry)
                pairs.append((name, test))
        else:
            pairs = [(name, test) for test, _, name in SURVIVOR_RUNS if ended_mutants.applies(name, modes)]
        for name, test in pairs:
            if not ended_mutants.applies(name, modes):
                raise CheckError("mutant %s does not exist at MODES = %d" % (name, modes))

        # Benches: the RTL as it is, and one copy for each mutant
        os.makedirs(work, exist_ok=True)
        models = cell_models(os.path.join(work, "models"))
        variants = [("design", [os.path.abspath(path) for path in rtl_files])]
        for name, _ in pairs:
            variants.append((name, variant_rtl(source, rtl_files, [], [name], os.path.join(work, "variant", name))))
        binaries = {}
        for label, files in variants:
            folder = os.path.join(work, "bench", label)
            os.makedirs(folder, exist_ok=True)
            binaries[label] = build_bench(arguments.simulator, models + files +
                                          [os.path.abspath(path) for path in bench_files],
                                          top, folder, arguments.jobs, arguments.timeout)
            print("built   %-16s %5.0f s" % (label, time.time() - began))
    except (CheckError, ended_vectors.VectorError, ended_mutants.SearchError) as error:
        print("extra survivors FAIL: %s" % error)
        return 1

    jobs = []
    for label, _ in variants:
        for test, seed in runs:
            for start, plusargs in STARTS:
                run = os.path.join(work, "runs", label, start, test)
                jobs.append((label, (binaries[label], test, seed, start, plusargs, run, vectors, data,
                                     arguments.timeout)))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for (label, job), result in zip(jobs, pool.map(run_one, [job for _, job in jobs])):
            results[(label, result["test"], result["start"])] = result

    # Verdicts
    print("extra bench of %s at MODES = %d: %d runs, from %s starts" % (
        source, modes, len(runs), " and ".join(start for start, _ in STARTS)))
    problems = []
    for label, _ in variants:
        expected = [test for name, test in pairs if name == label]
        for test, _ in runs:
            for start, _ in STARTS:
                result = results[(label, test, start)]
                reason = verdict(result)
                if label == "design":
                    wanted = reason is None
                elif test in expected:
                    wanted = reason is not None
                else:
                    wanted = True
                print("%s %-16s %-21s %-7s %5.1f s  %s" % ("PASS" if reason is None else "FAIL", label, test,
                                                         start, result["seconds"], reason or "BENCH PASS"))
                if not wanted:
                    problems.append("%s %s from the %s start: %s" % (
                        label, test, start, "passes" if reason is None else reason))
    for name, test in pairs:
        survivor = ended_mutants.MUTANTS[name]
        failed = sorted({t for (label, t, _), result in results.items() if label == name and verdict(result)})
        print("mutant  %-16s seed %d, %s in %s: fails %s" % (name, survivor["seed"], survivor["change"],
                                                             survivor["where"], ", ".join(failed) or "no run"))
    seconds = time.time() - began
    if problems:
        for problem in problems:
            print("     %s" % problem)
        print("extra survivors FAIL: %d unexpected outcomes (%.0f s)" % (len(problems), seconds))
        return 1
    print("extra survivors PASS: the RTL passes all %d runs, and each of %d mutants fails its own run (%.0f s)"
          % (len(runs), len(pairs), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
