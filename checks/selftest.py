#!/usr/bin/env python3
"""Run the floorplan and target checks on the small layouts of tests/cases/checks_cases.txt.

A correct layout must end in CHECK PASS, and a faulty one in CHECK FAIL with exactly the
listed items failing. Limits and LEF files come from the environment, as for the real runs.
Top cases read the partition's routed DEF tests/cases/checks_partition.def, and those of
tests/cases/checks_partition_cases.txt name a partition DEF of their own.
"""

import concurrent.futures
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


PARTITION_DEF = "checks_partition.def"


def read_cases(list_name, with_partition):
    cases = []
    width = 7 if with_partition else 6
    for number, line in enumerate((CASES / list_name).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != width:
            sys.exit(f"{list_name} line {number}: expected {width} fields, found {len(fields)}")
        if not with_partition:
            fields.insert(5, PARTITION_DEF)
        cases.append(fields)
    return cases


def run(case, tool, kit_lefs, partition_lef, log_dir):
    check, level, layout, settings, limit, partition, expected = case
    environment = dict(os.environ)
    lefs = kit_lefs + ([partition_lef] if level == "rsq_top" else [])
    environment.update({
        "CHECK_LEVEL": level,
        "CHECK_DEF": str(CASES / layout),
        "CHECK_LEFS": " ".join(lefs),
        "CHECK_SETTINGS": "" if settings == "-" else str(CASES / settings),
        "CHECK_UTIL_LIMIT": "" if limit == "-" else limit,
        "CHECK_PARTITION_DEF": str(CASES / partition) if level == "rsq_top" else "",
    })
    result = subprocess.run(tool + [str(ROOT / "checks" / f"{check}.tcl")], env=environment,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    name = f"{check}_{level}_{pathlib.Path(layout).stem}_{pathlib.Path(settings).stem}_{limit}"
    if partition != PARTITION_DEF:
        name += f"_{pathlib.Path(partition).stem}"
    (log_dir / f"{name}.log").write_text(output)

    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    failed = sorted({line[5:].split(":", 1)[0] for line in lines if line.startswith("FAIL ")})
    if expected == "PASS":
        good = verdict == "CHECK PASS" and result.returncode == 0 and not failed
    else:
        good = verdict == "CHECK FAIL" and result.returncode != 0 and failed == sorted(expected.split(","))
    seen = ",".join(failed) if failed else verdict or f"no verdict, exit {result.returncode}"
    own = f" partition {partition}" if partition != PARTITION_DEF else ""
    return good, f"{check:9} {level:10} {layout:34} {settings:34} {limit:3}{own} expected {expected}, got {seen}"


def main():
    tool = shlex.split(os.environ.get("CHECK_TOOL", "openroad -exit -no_splash -threads 1"))
    kit_lefs = os.environ.get("CHECK_KIT_LEFS", "").split()
    if not kit_lefs:
        sys.exit("CHECK_KIT_LEFS is not set")
    log_dir = pathlib.Path(os.environ.get("CHECK_LOG_DIR", ROOT / "build" / "checks" / "selftest"))
    log_dir.mkdir(parents=True, exist_ok=True)
    partition_lef = str(CASES / "checks_partition.lef")

    cases = read_cases("checks_cases.txt", False) + read_cases("checks_partition_cases.txt", True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda case: run(case, tool, kit_lefs, partition_lef, log_dir), cases))
    bad = 0
    for good, text in results:
        print(("ok   " if good else "BAD  ") + text)
        bad += not good
    checks = sorted({case[0] for case in cases})
    if bad:
        print(f"check selftest: {bad} of {len(cases)} cases did not end as expected (logs in {log_dir})")
        sys.exit(1)
    print(f"check selftest: {len(cases)} cases of {', '.join(checks)} ended as expected")


if __name__ == "__main__":
    main()
