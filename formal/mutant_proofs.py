#!/usr/bin/env python3
# Mutant proof generator

import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HERE = os.path.join(ROOT, "formal", "mutants")


# source files of each unit, in reading order
UNIT_FILES = {
    "cpe_ingress": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_ingress.sv"],
    "cpe_sequencer": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_sequencer.sv"],
    "cpe_halo_rx": ["rtl/cpe_pkg.sv", "rtl/cpe_sram_2p_256x16.sv", "rtl/cpe_halo_rx.sv"],
    "cpe_weight_store": ["rtl/cpe_pkg.sv", "rtl/cpe_sram_256x64.sv", "rtl/cpe_weight_store.sv"],
    "cpe_rowbuf": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_sram_256x32.sv", "rtl/cpe_rowbuf.sv"],
    "cpe_mac_array": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_mac.sv", "rtl/cpe_mac_array.sv"],
    "cpe_requant": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_requant.sv"],
    "cpe_pool": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_pool.sv"],
    "cpe_act_window": ["rtl/cpe_pkg.sv", "rtl/cpe_clock_gate.sv", "rtl/cpe_act_window.sv"],
}


def mutate(survivor, folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in survivor.get("files") or UNIT_FILES[survivor["unit"]]:
        text = open(os.path.join(ROOT, name)).read().split("\n")
        for edit in survivor["edits"]:
            if edit["file"] != name:
                continue
            line = edit["line"] - 1
            if edit["old"] not in text[line]:
                sys.exit(f"{survivor['name']}: {name}:{edit['line']} does not hold '{edit['old']}'")
            text[line] = text[line].replace(edit["old"], edit["new"], 1)
        path = os.path.join(folder, os.path.basename(name))
        open(path, "w").write("\n".join(text))
        files.append(path)
    return files


def generate(survivor, build):
    folder = os.path.join(build, survivor["name"])
    gate_files = mutate(survivor, os.path.join(folder, "gate"))
    unit_files = survivor.get("files") or UNIT_FILES[survivor["unit"]]
    gold_files = [os.path.join(ROOT, name) for name in unit_files]
    for edit in survivor["edits"]:
        if edit["file"] not in unit_files:
            sys.exit(f"{survivor['name']}: {edit['file']} is not read for {survivor['unit']}")

    # build the miter
    # A rules check reads the edited copy, which is the original unless a bad input edits it.
    rules = survivor.get("kind") == "rules"
    script = open(os.path.join(HERE, "check.ys.in" if rules else "miter.ys.in")).read()
    fields = {"MODELS": os.path.join(HERE, "sram_models.v"), "RTL": os.path.join(ROOT, "rtl"),
              "GOLD_FILES": " ".join(gate_files if rules else gold_files), "GATE_FILES": " ".join(gate_files),
              "UNIT": survivor["unit"],
              "DEFINES": " ".join("-D" + d for d in survivor.get("defines", [])),
              "OUT": os.path.join(folder, "miter_raw.json")}
    for key, value in fields.items():
        script = script.replace(f"@{key}@", value)
    open(os.path.join(folder, "miter.ys"), "w").write(script)
    with open(os.path.join(folder, "miter.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "miter.ys")], stdout=log, stderr=subprocess.STDOUT,
                       check=True, cwd=folder, env=dict(os.environ, TMPDIR="/tmp"))
        subprocess.run([sys.executable, os.path.join(HERE, "prepare.py"), os.path.join(folder, "miter_raw.json"),
                        os.path.join(folder, "miter.json"), survivor.get("reset", "in_rst_n"),
                        json.dumps({k: survivor[k] for k in ("differ", "quiet", "unless") if k in survivor})],
                       stdout=log, stderr=subprocess.STDOUT, check=True)

    # write the proof
    engine = survivor.get("engine", "abc pdr")
    mode = survivor.get("mode", "prove")
    options = [f"mode {mode}", f"timeout {survivor.get('timeout', 900)}"]
    if survivor.get("depth"):
        options.append(f"depth {survivor['depth']}")
    sby = "\n".join([
        "[options]", *options, "", "[engines]", engine, "", "[script]", "read_json miter.json", "prep -top miter", "",
        "[files]", os.path.join(folder, "miter.json"), ""])
    path = os.path.join(folder, survivor["name"] + ".sby")
    open(path, "w").write(sby)
    return path


def run(survivor, path):
    folder = os.path.dirname(path)
    name = os.path.splitext(os.path.basename(path))[0]
    started = time.time()
    with open(os.path.join(folder, "sby.log"), "w") as log:
        result = subprocess.run(["sby", "-f", os.path.basename(path)], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    status_file = os.path.join(folder, name, "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    if result.returncode != 0 and status == "PASS":
        status = "ERROR"
    method = survivor.get("engine", "abc pdr")
    if survivor.get("mode") == "bmc":
        method += f", bounded to {survivor['depth']} cycles"
    elif survivor.get("mode") == "cover":
        method += f", cover within {survivor['depth']} cycles"
    elif "depth" in survivor:
        method += f", induction length {survivor['depth']}"
    print(f"mutant-proofs: {survivor['name']}: {status} ({method}, {time.time() - started:.0f} s)", flush=True)
    return status


def main():
    command = sys.argv[1]
    build = os.path.abspath(sys.argv[2])
    table = json.load(open(sys.argv[3]))
    names = sys.argv[4:]
    unknown = set(names) - {s["name"] for s in table}
    if unknown:
        sys.exit(f"mutant-proofs: no entry {', '.join(sorted(unknown))}")
    claimed = ("proven", "bounded", "rule")
    chosen = [s for s in table if s["name"] in names or (not names and s["claim"] in claimed)]
    if not chosen:
        sys.exit("mutant-proofs: nothing to prove")
    paths = []
    for survivor in chosen:
        print(f"mutant-proofs: writing {survivor['name']} ({survivor['draw']}, mutant {survivor['mutant']})", flush=True)
        paths.append(generate(survivor, build))
    if command == "generate":
        return

    # four proofs at a time, or MUTANT_PROOF_JOBS
    with ThreadPoolExecutor(max_workers=int(os.environ.get("MUTANT_PROOF_JOBS", "4"))) as pool:
        results = list(pool.map(run, chosen, paths))
    failed = sum(status != "PASS" for status in results)
    if failed:
        sys.exit(f"mutant-proofs: {failed} of {len(chosen)} failed or ended undecided")
    print(f"mutant-proofs: all {len(chosen)} passed")


main()
