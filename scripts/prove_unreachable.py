#!/usr/bin/env python3
# Proofs of logic that the ports never see, and of the staging write data

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FORMAL = os.path.join(ROOT, "tests", "cases", "formal")
# Define FORMAL, as SBY does for its own reads, to leave simulation-only checks out
SLANG = "read_slang -D FORMAL --single-unit --ignore-timing --unroll-limit 100000"

SRAM_MODELS = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeram7_64x256.v"]

# The gather's result register load, and the same load without its reload after the last beat
GATHER_LOAD = "assign gathered_load = lane_valid || gathered_valid || !rst_n;"
GATHER_LOAD_BAD = "assign gathered_load = lane_valid || !rst_n;"

# The reset of the gather's valid flag, and the same flag loading in reset
# as when the reset is removed
GATHER_MODULE = "module xfb_gather #("
GATHER_VALID_RESET = "gathered_valid <= 1'b0;"
GATHER_VALID_FREE = "gathered_valid <= lane_valid;"

# The select of each bank's write data, and the same with the bank parity
# inverted
STAGE_SELECT = "(hold_ptr[0] == 1'(m % 2));\n    assign bank_wdata[m]"
STAGE_SELECT_BAD = "(hold_ptr[0] != 1'(m % 2));\n    assign bank_wdata[m]"


class ProofError(Exception):
    pass


def say(message):
    print(f"prove: {message}", flush=True)


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ProofError(f"timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise ProofError(f"cannot start {command[0]}: {error}")


# Structural proof on the flattened top

def prove_cone(work, wires, count):
    """PASS when no top output is in the fan-out of the wires, FAIL when one is."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        top_files = json.load(handle)["files"]
    paths = [os.path.join(FORMAL, "icg_model.sv")] + [os.path.join(ROOT, f) for f in SRAM_MODELS + top_files]
    sources = " ".join(paths)
    script = os.path.join(work, "cone.ys")
    with open(script, "w") as handle:
        handle.write(f"{SLANG} --top xfb {sources}\n")
        handle.write("hierarchy -check -top xfb\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write(f"select -assert-count {count} w:{wires}\n")
        handle.write(f"tee -o {os.path.join(work, 'reached.txt')} select -list w:{wires} %co* o:* %i\n")
        handle.write(f"select -assert-none w:{wires} %co* o:* %i\n")
    log = os.path.join(work, "cone.log")
    status = run(["yosys", "-q", "-l", log, "-s", script], log, ROOT, 1800)
    with open(log) as handle:
        text = handle.read()
    if status == 0:
        return "PASS", f"no top output in the fan-out of the {count} wires {wires}"
    if "Assertion failed: selection is not empty" in text:
        with open(os.path.join(work, "reached.txt")) as handle:
            reached = [line.split("/", 1)[-1] for line in handle.read().split() if line.startswith("xfb/")]
        return "FAIL", f"the fan-out of {wires} reaches {', '.join(reached[:4])}"
    raise ProofError(f"yosys failed with status {status}, see {log}")


# Proofs in SymbiYosys

def prove_sby(work, name, engine, options, reads, top, files, chparam=None, overrides=None):
    """PASS when the engine proves every assertion, FAIL on a counterexample."""
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    config = os.path.join(work, f"{name}.sby")
    with open(config, "w") as handle:
        handle.write("[options]\nmode prove\nmulticlock on\n")

        # Replay a counterexample in the Yosys simulator. yosys-smtbmc, the
        # default, takes over 40 minutes to rebuild the scheduler's trace.
        handle.write("vcd_sim on\n")
        for option in options:
            handle.write(f"{option}\n")
        handle.write(f"\n[engines]\n{engine}\n\n[script]\n")
        slang_files = [os.path.basename(f) for f in files if os.path.basename(f) not in reads]
        overrides = "".join(f" -G {override}" for override in overrides or [])
        handle.write(f"{SLANG}{overrides} {' '.join(slang_files)}\n")
        if reads:
            handle.write(f"read_verilog -sv -formal {' '.join(reads)}\n")
        if chparam:
            handle.write(f"chparam {chparam} {top}\n")
        handle.write(f"prep -top {top}\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write("setundef -zero -init\n")
        handle.write("\n[files]\n")
        for path in files:
            handle.write(f"{path}\n")
    log = os.path.join(work, f"{name}.log")
    status = run(["sby", "-f", config], log, work, 2400)
    with open(log) as handle:
        text = handle.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        raise ProofError(f"sby gave no verdict (status {status}), see {log}")
    verdict = done[-1][0]
    elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    seconds = f"{elapsed[-1]} s" if elapsed else "unknown time"
    if verdict == "PASS" and status == 0:
        return "PASS", f"proved by {engine} in {seconds}"
    if verdict == "FAIL":
        failed = re.findall(r"failed assertion \S+ at (\S+)", text)
        if not failed:
            raise ProofError(f"{engine} reported a counterexample that fails no assertion in simulation, see {log}")
        return "FAIL", f"counterexample by {engine} against {failed[0]}"
    if verdict == "TIMEOUT":
        return "UNDECIDED", f"{engine} gave no decision in {seconds}"
    raise ProofError(f"sby ended {verdict} (status {status}), see {log}")


def gather_copy(work, bad):
    """xfb_gather.sv as it is, or with the bad load."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "xfb_gather.sv")) as handle:
        text = handle.read()
    if text.count(GATHER_LOAD) != 1:
        raise ProofError("the gather's result register load is not found exactly once in rtl/xfb_gather.sv")
    if bad:
        text = text.replace(GATHER_LOAD, GATHER_LOAD_BAD)
    path = os.path.join(work, "xfb_gather.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove_gather_load(work, bad=False):
    gather = gather_copy(os.path.join(work, "source"), bad)
    files = [os.path.join(FORMAL, "icg_model.sv"), os.path.join(ROOT, "rtl", "xfb_clock_gate.sv"),
             os.path.join(ROOT, "rtl", "xfb_slice_out.sv"), gather, os.path.join(FORMAL, "gather_load_check.sv"),
             os.path.join(FORMAL, "gather_env.sv")]
    return prove_sby(os.path.join(work, "sby"), "gather_load", "smtbmc yices", ["depth 16"], ["gather_env.sv"],
                     "gather_env", files)


def gather_unreset_copy(work):
    """xfb_gather.sv as a second module whose valid flag keeps loading in reset."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "xfb_gather.sv")) as handle:
        text = handle.read()
    if text.count(GATHER_MODULE) != 1 or text.count(GATHER_VALID_RESET) != 1:
        raise ProofError("the gather's module line or the reset of its valid flag is not found exactly once in "
                         "rtl/xfb_gather.sv")
    text = text.replace(GATHER_MODULE, "module xfb_gather_valid_unreset #(")
    text = text.replace(GATHER_VALID_RESET, GATHER_VALID_FREE)
    path = os.path.join(work, "xfb_gather_valid_unreset.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove_gather_reset(work, reset_cycles=2):
    unreset = gather_unreset_copy(os.path.join(work, "source"))
    files = [os.path.join(FORMAL, "icg_model.sv"), os.path.join(ROOT, "rtl", "xfb_clock_gate.sv"),
             os.path.join(ROOT, "rtl", "xfb_slice_out.sv"), os.path.join(ROOT, "rtl", "xfb_gather.sv"), unreset,
             os.path.join(FORMAL, "gather_reset_env.sv")]
    return prove_sby(os.path.join(work, "sby"), "gather_reset", "abc pdr", [], [], "gather_reset_env", files,
                     overrides=[f"RESET_CYCLES={reset_cycles}"])


def prove_sched_first(work, align=2, quiet=8):
    files = [os.path.join(ROOT, "rtl", "xfb_pkg.sv"), os.path.join(FORMAL, "icg_model.sv"),
             os.path.join(ROOT, "rtl", "xfb_clock_gate.sv"), os.path.join(ROOT, "rtl", "xfb_sched.sv"),
             os.path.join(FORMAL, "sched_env.sv")]
    settings = []
    if align != 2:
        settings.append(f"-set ALIGN {align}")
    if quiet != 8:
        settings.append(f"-set QUIET {quiet}")
    chparam = " ".join(settings) if settings else None
    return prove_sby(os.path.join(work, "sby"), "sched_first", "abc pdr", [], ["sched_env.sv"], "sched_env", files,
                     chparam)


def prove_sched_lowest(work, held=True):
    files = [os.path.join(ROOT, "rtl", "xfb_pkg.sv"), os.path.join(FORMAL, "icg_model.sv"),
             os.path.join(ROOT, "rtl", "xfb_clock_gate.sv"), os.path.join(ROOT, "rtl", "xfb_sched.sv"),
             os.path.join(FORMAL, "sched_lowest_env.sv")]
    return prove_sby(os.path.join(work, "sby"), "sched_lowest", "abc pdr", [], [], "sched_lowest_env", files,
                     overrides=[f"HELD={int(held)}"])


def stage_copies(work, bad):
    """xfb_stage.sv as it is, or with the bad select, and the committed shared-bus unit."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "xfb_stage.sv")) as handle:
        text = handle.read()
    if text.count(STAGE_SELECT) != 1:
        raise ProofError("the select of each bank's write data is not found exactly once in rtl/xfb_stage.sv")
    if bad:
        text = text.replace(STAGE_SELECT, STAGE_SELECT_BAD)
    stage = os.path.join(work, "xfb_stage.sv")
    with open(stage, "w") as handle:
        handle.write(text)

    # The shared-bus unit, committed beside the proof with its generator
    shared = os.path.join(FORMAL, "xfb_stage_shared_bus.sv")
    try:
        with open(shared) as handle:
            reference = handle.read()
    except OSError as error:
        raise ProofError(f"cannot read the shared-bus unit: {error}")
    if reference.count("module xfb_stage_shared_bus (") != 1 or "write_data = hold_write ? hold_data : beat_data;" not in reference:
        raise ProofError(f"{os.path.relpath(shared, ROOT)} is not the shared-bus unit")
    return stage, shared


def prove_stage_write(work, bad=False):
    stage, shared = stage_copies(os.path.join(work, "source"), bad)
    files = [os.path.join(FORMAL, "icg_model.sv"), os.path.join(ROOT, "rtl", "xfb_clock_gate.sv"),
             os.path.join(ROOT, "rtl", "xfb_select_or.sv"), os.path.join(ROOT, "rtl", "xfb_sram_64x256.sv"),
             os.path.join(ROOT, "rtl", "models", "fakeram7_64x256.v"), stage, shared,
             os.path.join(FORMAL, "stage_env.sv")]
    return prove_sby(os.path.join(work, "sby"), "stage_write", "abc pdr", [], [], "stage_env", files)


# What each proof shows, and its bad input

PROOFS = [
    ("plast_unread", "the primitive-last flag of every slice's input register reaches no top output",
     lambda work: prove_cone(work, "u_slice*.u_in.input_plast", 4),
     "slice 0's vertex-last flag, which the far slices read",
     lambda work: prove_cone(work, "u_slice0.u_in.input_vlast", 1)),
    ("gather_load", "the gather's result register skips a load only when the load would not change it",
     lambda work: prove_gather_load(work),
     "the gather without its reload after the last beat",
     lambda work: prove_gather_load(work, bad=True)),
    ("gather_reset", "the gather whose valid flag is not reset drives the same read bus as the gather, and the same "
     "beats out of reset, when every reset lasts 2 cycles or more",
     lambda work: prove_gather_reset(work),
     "resets of one cycle, after which a cut command's beat leaves the flag that is not reset",
     lambda work: prove_gather_reset(work, reset_cycles=1)),
    ("sched_first", "view 3's command after a first beat of a 1-dword record at alignment 2 is a first beat",
     lambda work: prove_sched_first(work),
     "the same claim at alignment 6, where such a replica continues",
     lambda work: prove_sched_first(work, align=6)),
    ("sched_settle", "the scheduler's settle check holds when every room check comes 8 cycles or more after an "
     "offset write",
     lambda work: prove_sched_first(work),
     "room checks 7 cycles after an offset write, where the settle check must fire",
     lambda work: prove_sched_first(work, quiet=7)),
    ("sched_lowest", "buffer 0 is the scheduler's first buffer in every cycle in which it is enabled and rank 3's "
     "restart entries are on",
     lambda work: prove_sched_lowest(work),
     "the same claim with buffer enables that change in any cycle",
     lambda work: prove_sched_lowest(work, held=False)),
    ("stage_write", "every staging SRAM gets the same enable, write flag, address and written data as from the "
     "unit with one shared write bus",
     lambda work: prove_stage_write(work),
     "the select of each bank's write data with the bank parity inverted",
     lambda work: prove_stage_write(work, bad=True)),
]


def main():
    parser = argparse.ArgumentParser(description="Prove that logic which no bench run can reach stays unseen.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "prove"))
    parser.add_argument("--only", nargs="*", help="names of the proofs to run")
    parser.add_argument("--self-test", action="store_true", help="run each proof on its bad input, which must fail")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    started = time.time()

    chosen = [proof for proof in PROOFS if not args.only or proof[0] in args.only]
    if not chosen:
        say("ERROR no proof matches --only")
        return 1
    good = 0
    for name, claim, prove, bad_claim, prove_bad in chosen:
        begun = time.time()
        if args.self_test:
            say(f"{name}: bad input, {bad_claim}")
            try:
                verdict, detail = prove_bad(os.path.join(work, "self_test", name))
            except ProofError as error:
                verdict, detail = "ERROR", str(error)
            if verdict == "FAIL":
                good += 1
                say(f"{name}: failed as it should, {detail} ({time.time() - begun:.0f} s)")
            else:
                say(f"{name}: MISSED, the bad input gave {verdict}: {detail}")
        else:
            say(f"{name}: {claim}")
            try:
                verdict, detail = prove(os.path.join(work, name))
            except ProofError as error:
                verdict, detail = "ERROR", str(error)
            good += verdict == "PASS"
            say(f"{name}: {verdict}, {detail} ({time.time() - begun:.0f} s)")

    elapsed = time.time() - started
    if args.self_test:
        print(f"prove: self-test {good} of {len(chosen)} bad inputs failed, {elapsed:.0f} s")
    else:
        print(f"prove: {good} of {len(chosen)} proofs passed, {elapsed:.0f} s")
    return 0 if good == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
