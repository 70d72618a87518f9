#!/usr/bin/env python3
# Equivalence proofs of RTL variants that no bench run can tell apart
#   tests/cases/equivalence/equivalence_proofs.py [--only NAME,...] [--work DIR]
# Each variant is made from rtl/ in a work folder, never in place. A proof must pass, and each
# control, a variant that does differ, must give a counterexample, so that the proofs are seen
# to find a difference. Exit status 0 when every outcome is the expected one, 1 when one is not,
# 2 when a proof cannot be set up or run.

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.join(ROOT, "tests", "cases", "equivalence")
RTL = os.path.join(ROOT, "rtl", "channel")
TIME_LIMIT = 1500

CONFIG = "ponagg_channel_config.sv"
LOOKUP = "ponagg_portid_lookup.sv"
ASSEMBLER = "ponagg_upstream_assembler.sv"

# Response of the map state in the configuration slave
MAP_RESPONSE = """        MAP: begin
          if (map_done) begin
            response_load <= 1'b1;
            response_error <= 1'b0;
            response_data <= request_write ? 32'd0 : {16'd0, map_read_data};
          end
        end"""

MAP_ERROR_APART = """        MAP: begin
          if (map_done) begin
            response_load <= 1'b1;
            response_data <= request_write ? 32'd0 : {16'd0, map_read_data};
          end
          if (!map_done) begin
            response_error <= 1'b0;
          end
        end"""

MAP_ALL_INVERTED = """        MAP: begin
          if (!map_done) begin
            response_load <= 1'b1;
            response_error <= 1'b0;
            response_data <= request_write ? 32'd0 : {16'd0, map_read_data};
          end
        end"""

CONFIG_NAME = ("module ponagg_channel_config (", "module ponagg_channel_config_variant (")

# The clear of the Port-ID map may end after any number of cycles. This allows more than the
# 512 cycles of the RTL, and keeps the proof from walking through them.
CLEAR_END = [
    ("  logic [8:0] clear_address;\n", "  logic [8:0] clear_address;\n  (* anyseq *) logic clear_end;\n"),
    ("      if (clear_address == 9'd511) begin\n", "      if (clear_end) begin\n"),
]

# Assembler with the variant's slot registers beside its own
SHADOW_ANCHOR = "  assign hec_fields = {6'b0, found_pli, 2'b00, snap_port, 18'b0, found_lf};\n"
OUTPUT_BOUND = re.compile(r"\n  // Check the output queue bound\n  output_bound: assert property .*?;\n", re.S)


def read(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing {os.path.relpath(path, ROOT)}")
    with open(path) as file:
        return file.read()


class SetupError(Exception):
    pass


def edit(text, old, new, where):
    # Stop when the RTL no longer holds the text, rather than prove something else
    count = text.count(old)
    if count != 1:
        raise SetupError(f"{where}: the text to replace occurs {count} times, not once:\n{old}")
    return text.replace(old, new)


def config_sources(variant_response):
    config = read(os.path.join(RTL, CONFIG))
    variant = edit(config, MAP_RESPONSE, variant_response, CONFIG)
    variant = edit(variant, *CONFIG_NAME, CONFIG)
    lookup = read(os.path.join(RTL, LOOKUP))
    for old, new in CLEAR_END:
        lookup = edit(lookup, old, new, LOOKUP)
    return {
        "ponagg_event_counter.sv": read(os.path.join(RTL, "ponagg_event_counter.sv")),
        "lookup.sv": lookup,
        "config.sv": config,
        "config_variant.sv": variant,
        "sram_free.sv": read(os.path.join(HERE, "sram_free.sv")),
        "config_miter.sv": read(os.path.join(HERE, "config_miter.sv")),
    }


def assembler_sources(shadow_edit=None):
    assembler = read(os.path.join(RTL, ASSEMBLER))
    shadow = read(os.path.join(HERE, "assembler_shadow.svh"))
    if shadow_edit:
        shadow = edit(shadow, *shadow_edit, "assembler_shadow.svh")
    assembler = edit(assembler, SHADOW_ANCHOR, shadow + SHADOW_ANCHOR, ASSEMBLER)

    # Drop the output queue bound, which the bench checks, so that only the comparison is proved
    assembler, count = OUTPUT_BOUND.subn("\n", assembler)
    if count != 1:
        raise SetupError(f"{ASSEMBLER}: the output queue bound occurs {count} times, not once")
    return {
        "hec_free.sv": read(os.path.join(HERE, "hec_free.sv")),
        "assembler.sv": assembler,
    }


PROOFS = [
    {
        "name": "config_response_error",
        "what": "response_error loaded while map_done is low, the rest of the map response as it is",
        "top": "config_miter",
        "sources": lambda: config_sources(MAP_ERROR_APART),
        "mode": "prove",
        "expect": "PASS",
    },
    {
        "name": "config_map_inverted",
        "what": "control: the whole map response given while map_done is low",
        "top": "config_miter",
        "sources": lambda: config_sources(MAP_ALL_INVERTED),
        "mode": "bmc",
        "expect": "FAIL",
    },
    {
        "name": "assembler_previous_slot",
        "what": "previous_slot loaded on every cycle, the other scan step registers as they are",
        "top": "ponagg_upstream_assembler",
        "sources": lambda: assembler_sources(),
        "mode": "prove",
        "expect": "PASS",
    },
    {
        "name": "assembler_previous_slot_held",
        "what": "control: previous_slot loaded only outside scan steps",
        "top": "ponagg_upstream_assembler",
        "sources": lambda: assembler_sources(("    every_previous_slot <= s4_slot;\n",
                                              "    if (!scan_step) every_previous_slot <= s4_slot;\n")),
        "mode": "bmc",
        "expect": "FAIL",
    },
]


def sby_file(proof, names):
    # Prove with PDR, and look for a control's counterexample with BMC, which finds it at once
    if proof["mode"] == "prove":
        options, engine = "mode prove", "abc pdr"
    else:
        options, engine = "mode bmc\ndepth 40", "smtbmc yices"
    return "\n".join([
        "[options]", options, "",
        "[engines]", engine, "",
        "[script]",
        "plugin -i slang",
        f"read_slang {' '.join(names)} --top {proof['top']}",
        f"prep -top {proof['top']}",
        "zinit -all", "",
        "[files]", *names, "",
    ])


def run(proof, work):
    folder = os.path.join(work, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Write the sources and the proof's script
    sources = proof["sources"]()
    for name, text in sources.items():
        with open(os.path.join(folder, name), "w") as file:
            file.write(text)
    with open(os.path.join(folder, "proof.sby"), "w") as file:
        file.write(sby_file(proof, list(sources)))

    # Run it and read the verdict from its last line
    log = os.path.join(folder, "proof.log")
    start = time.time()
    try:
        with open(log, "w") as file:
            subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=file, stderr=subprocess.STDOUT,
                           timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start, log
    seconds = time.time() - start
    with open(log) as file:
        lines = file.read().splitlines()
    match = re.search(r"DONE \((\w+), rc=\d+\)$", lines[-1]) if lines else None
    return (match.group(1) if match else "UNREAD"), seconds, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="names of the proofs to run, joined by commas")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "equivalence"))
    arguments = parser.parse_args()

    # Find the tools
    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "yices-smt2"):
        if not shutil.which(tool):
            print(f"equivalence: FAIL, {tool} not found")
            return 2
    plugin = subprocess.run(["yosys", "-q", "-p", "plugin -i slang; help read_slang"], capture_output=True, text=True)
    if plugin.returncode != 0:
        print("equivalence: FAIL, the slang plugin of Yosys does not load")
        return 2

    # Pick the proofs
    proofs = PROOFS
    if arguments.only:
        names = arguments.only.split(",")
        unknown = [name for name in names if name not in [proof["name"] for proof in PROOFS]]
        if unknown:
            print(f"equivalence: FAIL, no proof named {', '.join(unknown)}")
            return 2
        proofs = [proof for proof in PROOFS if proof["name"] in names]

    # Run each proof and compare its outcome
    wrong = []
    for proof in proofs:
        print(f"equivalence: {proof['name']}, {proof['what']}, {proof['mode']}, expecting {proof['expect']}",
              flush=True)
        try:
            verdict, seconds, log = run(proof, arguments.work)
        except SetupError as error:
            print(f"equivalence: FAIL, {proof['name']} cannot be set up: {error}")
            return 2
        print(f"equivalence: {proof['name']} {verdict} in {seconds:.0f} s, log {os.path.relpath(log, ROOT)}",
              flush=True)
        if verdict != proof["expect"]:
            wrong.append(proof["name"])
    if wrong:
        print(f"equivalence: FAIL, unexpected outcome of {', '.join(wrong)}")
        return 1
    print(f"equivalence: every outcome as expected, {len(proofs)} of {len(proofs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
