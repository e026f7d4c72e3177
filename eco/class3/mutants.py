#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutants.py    Mutants of the class 3 patch's own RTL lines
# -----------------------------------------------------------------------------

"""Runs the patched bench on mutants of the patch's own RTL lines.

The sign-off command draws its mutants from every module, and its draw holds
none of the patch's lines, so these mutants of those lines run the patched
bench (tb/run_bench.sh of the patched copy) here. Each must fail a run; one
that passes every run, or whose text is not found exactly once, fails the
script. --extra FILE TEXT MUTANT adds a mutant, such as one that changes
nothing, which must then fail the script (--extra-only runs it alone).
"""

import argparse
import os
import shutil
import subprocess
import sys

SOURCE = "build/eco/class3/src"
WORK = "build/eco/class3/mutants"

MUTANTS = [
    ("rtl/mci_block_stager.sv",
     "confidence_excess[6] | (cfg_class3_fallback & (vector_class == 2'd3))",
     "confidence_excess[6]",
     "class 3 term left out of the weight's clear"),
    ("rtl/mci_block_stager.sv",
     "(vector_class == 2'd3)",
     "(vector_class == 2'd2)",
     "class 2 taken for class 3"),
    ("rtl/mci_block_stager.sv",
     "(cfg_class3_fallback & (vector_class",
     "(~cfg_class3_fallback & (vector_class",
     "sampled bit inverted in the stager"),
    ("rtl/mci_registers.sv",
     "class3_fallback <= apb_pwdata[12];",
     "class3_fallback <= apb_pwdata[11];",
     "bit written from pwdata bit 11"),
    ("rtl/mci_registers.sv",
     "read_value[12:0]  = {class3_fallback, 2'd0,",
     "read_value[12:0]  = {1'b0, 2'd0,",
     "bit read back as 0"),
    ("rtl/mci_registers.sv",
     "apb_pwdata[31:13] == 19'd0 && apb_pwdata[11:10] == 2'd0",
     "apb_pwdata[31:12] == 20'd0 && apb_pwdata[11:10] == 2'd0",
     "bit 12 still refused"),
    ("rtl/mci_registers.sv",
     "apb_pwdata[31:13] == 19'd0 && apb_pwdata[11:10] == 2'd0",
     "apb_pwdata[31:14] == 18'd0 && apb_pwdata[11:10] == 2'd0",
     "bit 13 no longer refused"),
    ("rtl/mci_registers.sv",
     "cfg_class3_fallback <= class3_fallback;",
     "cfg_class3_fallback <= 1'b1;",
     "sampled bit stuck at 1"),
    ("rtl/mci.sv",
     "    .cfg_class3_fallback (cfg_class3_fallback),\n    .vector_valid",
     "    .cfg_class3_fallback (1'b0),\n    .vector_valid",
     "stager's bit tied to 0"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--extra", nargs=3, metavar=("FILE", "TEXT", "MUTANT"))
    parser.add_argument("--extra-only", action="store_true", help="runs the extra mutant alone")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    if not os.path.exists(os.path.join(SOURCE, "applied")):
        print(f"FAIL no patched copy in {SOURCE}")
        return 2

    mutants = [] if args.extra_only else list(MUTANTS)
    if args.extra:
        mutants.append((*args.extra, "extra mutant"))

    caught = 0
    failed = 0
    copy = os.path.join(WORK, "copy")
    for number, (path, text, mutant, what) in enumerate(mutants):
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(SOURCE, copy, symlinks=True, ignore=shutil.ignore_patterns("build"))
        target = os.path.join(copy, path)
        source = open(target).read()
        if source.count(text) != 1:
            print(f"FAIL      {what}: its text is found {source.count(text)} times in {path}")
            failed += 1
            continue
        open(target, "w").write(source.replace(text, mutant))
        log = os.path.join(WORK, f"mutant_{number}.log")
        with open(log, "w") as handle:
            status = subprocess.run([os.path.join(copy, "tb", "run_bench.sh")], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        first = next((line.strip() for line in open(log) if line.startswith("FAIL")), "")
        if status != 0:
            print(f"caught    {what}: {first}")
            caught += 1
        else:
            print(f"SURVIVED  {what}: every run passed")
            failed += 1
    shutil.rmtree(copy, ignore_errors=True)

    print(f"ECO MUTANTS {caught} caught, {failed} not, of {len(mutants)}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
