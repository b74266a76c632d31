#!/usr/bin/env python3
"""Fault injection: each fault of tests/injected_faults.toml must make its bench fail.

Every bench that a fault names is first built on the RTL as it is, and each of its runs must
end BENCH PASS. Then each fault is applied to a copy of the RTL, the bench is built on the
copy, and its runs are repeated: the fault is caught when a run prints BENCH FAIL. A fault
whose line does not read as listed, a failed build, a crash or a time-out without BENCH FAIL
fails the check; none of them counts as a catch.

Benches are the main bench of design.json and the extra benches of
signoff/boundary_handler_common.toml. Usage: fault_injection.py [OUT_DIR [FAULT_LIST]]
"""
import json
import os
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "--build-jobs", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
RUN_SECONDS = 300


def benches():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    found = {design["bench"]["top"]: design["bench"]}
    with open(os.path.join(ROOT, "signoff/boundary_handler_common.toml"), "rb") as handle:
        for extra in tomllib.load(handle).get("extra_bench", []):
            found[extra["top"]] = extra
    return design, found


def build(design, top, bench, rtl_dir, out):
    rtl = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
    command = VERILATOR + ["--top-module", top, "-Mdir", os.path.join(out, "obj"), "-o", "bench",
                           "tb/icg_cell.v", "tb/sram_model.v"] + rtl + bench["files"]
    with open(os.path.join(out, "build.log"), "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run(bench, out, period_ns):
    """Returns one verdict per run: 'pass', 'fail' (BENCH FAIL printed) or 'broken'."""
    verdicts = []
    for index, plusargs in enumerate(bench["plusargs"]):
        log_name = os.path.join(out, "run%d.log" % index)
        try:
            done = subprocess.run([os.path.join(out, "obj", "bench")] + plusargs.split() +
                                  ["+period_ns=%g" % period_ns], cwd=ROOT, capture_output=True,
                                  text=True, timeout=RUN_SECONDS)
            text = done.stdout + done.stderr
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        open(log_name, "w").write(text)
        lines = [line for line in text.splitlines() if not line.startswith("- ")]
        if any(line.startswith("BENCH FAIL") for line in lines):
            verdicts.append(("fail", plusargs, next(l for l in lines if l.startswith("BENCH FAIL"))))
        elif lines and lines[-1] == "BENCH PASS":
            verdicts.append(("pass", plusargs, "BENCH PASS"))
        else:
            verdicts.append(("broken", plusargs, lines[-1] if lines else "no output"))
    return verdicts


def copy_rtl(design, dest):
    os.makedirs(dest)
    for name in design["files"]:
        shutil.copy(os.path.join(ROOT, name), dest)


def main():
    out_root = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/fault_injection"))
    shutil.rmtree(out_root, ignore_errors=True)
    os.makedirs(out_root)
    design, known = benches()
    period_ns = design["clocks"][0]["period_ns"]
    fault_list = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "tests/injected_faults.toml")
    with open(fault_list, "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    if not faults:
        print("fault injection: no faults listed")
        return 1
    status = 0

    clean_rtl = os.path.join(out_root, "rtl")
    copy_rtl(design, clean_rtl)
    for top in sorted({fault["bench"] for fault in faults}):
        if top not in known:
            print("fault injection: bench %s is not a bench of the project" % top)
            return 1
        out = os.path.join(out_root, "clean-" + top)
        os.makedirs(out)
        if not build(design, top, known[top], clean_rtl, out):
            print("fault injection: %s does not build on the RTL (%s/build.log)" % (top, out))
            return 1
        for verdict, plusargs, line in run(known[top], out, period_ns):
            print("clean %s %s: %s" % (top, plusargs, line))
            if verdict != "pass":
                status = 1

    for number, fault in enumerate(faults, 1):
        name = "%s:%d" % (fault["file"], fault["line"])
        out = os.path.join(out_root, "fault-%d" % number)
        rtl = os.path.join(out, "rtl")
        copy_rtl(design, rtl)
        target = os.path.join(rtl, os.path.basename(fault["file"]))
        text = open(target).read().split("\n")
        if len(text) < fault["line"] or text[fault["line"] - 1].strip() != fault["old"]:
            print("fault %d (%s): the line does not read '%s'; not applied" % (number, name, fault["old"]))
            status = 1
            continue
        text[fault["line"] - 1] = text[fault["line"] - 1].replace(fault["old"], fault["new"])
        open(target, "w").write("\n".join(text))
        if not build(design, fault["bench"], known[fault["bench"]], rtl, out):
            print("fault %d (%s): %s does not build (%s/build.log)" % (number, name, fault["bench"], out))
            status = 1
            continue
        verdicts = run(known[fault["bench"]], out, period_ns)
        for verdict, plusargs, line in verdicts:
            print("fault %d (%s) %s %s: %s" % (number, name, fault["bench"], plusargs, line))
        if any(verdict == "broken" for verdict, _, _ in verdicts):
            print("fault %d (%s): a run ended without a verdict; not a catch" % (number, name))
            status = 1
        elif any(verdict == "fail" for verdict, _, _ in verdicts):
            print("fault %d (%s): caught" % (number, name))
        else:
            print("fault %d (%s): NOT CAUGHT" % (number, name))
            status = 1

    print("fault injection: %s, %d faults" % ("pass" if status == 0 else "FAIL", len(faults)))
    return status


if __name__ == "__main__":
    sys.exit(main())
