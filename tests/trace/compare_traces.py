#!/usr/bin/env python3

import argparse
import glob
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.environ.get("TRACE_BUILD", os.path.join(ROOT, "build", "bench"))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MIN_CYCLES = 10000

KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def sources(pipe, source):
    rtl = sorted(f for f in glob.glob(os.path.join(source, "rtl", "*.sv"))
                 if os.path.basename(f) != "cce_ctx_pipe.sv")
    models = [os.path.join(KIT, m) for m in KIT_MODELS]
    for f in models:
        if not os.path.exists(f):
            raise SystemExit("missing kit model %s" % f)
    return [os.path.join(ROOT, "tests", "trace", "trace_tb.sv"), os.path.join(source, "tb", "twite_cce_tb.sv"),
            os.path.abspath(pipe)] + rtl + models


def build_and_run(name, pipe, source, plusargs, threads):
    folder = os.path.join(BUILD, "trace_" + name)
    trace = os.path.join(folder, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-j", str(threads), "--top-module", "twite_cce_trace_tb", "-Mdir", folder] + sources(pipe, source)
    log = os.path.join(BUILD, "trace_%s_build.log" % name)
    with open(log, "w") as f:
        if subprocess.call(cmd, stdout=f, stderr=subprocess.STDOUT, cwd=ROOT) != 0:
            return None, "build of %s failed, see %s" % (name, log)
    run = [os.path.join(folder, "Vtwite_cce_trace_tb"), "+trace=" + trace] + plusargs
    result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True, timeout=600)
    verdict = [l for l in result.stdout.splitlines() if "BENCH" in l or l.startswith("FIGURE")]
    return trace, "%s: %s" % (name, "; ".join(verdict) or "no verdict printed")


def compare(path_a, path_b):
    for p in (path_a, path_b):
        if not p or not os.path.exists(p):
            print("TRACE FAIL: trace %s is missing" % p)
            return 1
    with open(path_a) as fa, open(path_b) as fb:
        names_a = fa.readline().split()
        names_b = fb.readline().split()
        if not names_a or names_a != names_b:
            print("TRACE FAIL: the traces have different or empty port lists")
            return 1
        cycles = 0
        for line_a, line_b in zip(fa, fb):
            if line_a != line_b:
                va, vb = line_a.split(), line_b.split()
                ports = [n for n, a, b in zip(names_a, va, vb) if a != b] or ["line length"]
                print("TRACE FAIL: first difference at cycle %d, ports %s (%s, %s)" % (
                    cycles, " ".join(ports), path_a, path_b))
                for n in ports[:4]:
                    if n in names_a:
                        k = names_a.index(n)
                        print("  %s: %s against %s" % (n, va[k], vb[k]))
                return 1
            cycles += 1
        rest_a = fa.readline()
        rest_b = fb.readline()
        if rest_a or rest_b:
            print("TRACE FAIL: %s ends at cycle %d, the other goes on" % (path_b if rest_a else path_a, cycles))
            return 1
    if cycles < MIN_CYCLES:
        print("TRACE FAIL: only %d cycles traced, fewer than %d" % (cycles, MIN_CYCLES))
        return 1
    print("TRACE PASS: %d cycles identical at every port" % cycles)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the port trace of a context pipeline revision "
                                                 "with that of the reference revision on the sustained workload.")
    parser.add_argument("--source", default=ROOT, help="folder holding rtl/ and tb/, such as a patched copy")
    parser.add_argument("--revision", help="default: rtl/cce_ctx_pipe.sv of the source folder")
    parser.add_argument("--reference", help="default: rtl/reference/cce_ctx_pipe.sv of the source folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compare", nargs=2, metavar="TRACE", help="only compare two traces already written")
    args = parser.parse_args()
    if args.compare:
        return compare(*args.compare)
    source = os.path.abspath(args.source)
    args.revision = args.revision or os.path.join(source, "rtl", "cce_ctx_pipe.sv")
    args.reference = args.reference or os.path.join(source, "rtl", "reference", "cce_ctx_pipe.sv")
    for f in (args.revision, args.reference):
        if not os.path.exists(f):
            print("TRACE FAIL: %s is missing" % f)
            return 1
    os.makedirs(BUILD, exist_ok=True)
    plusargs = ["+test=workload", "+seed=%d" % args.seed, "+period_ns=8.333"]
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(build_and_run, "revision", args.revision, source, plusargs, 2),
                pool.submit(build_and_run, "reference", args.reference, source, plusargs, 2)]
        (trace_rev, note_rev), (trace_ref, note_ref) = [j.result() for j in jobs]
    print(note_rev)
    print(note_ref)
    return compare(trace_rev, trace_ref)


if __name__ == "__main__":
    sys.exit(main())
