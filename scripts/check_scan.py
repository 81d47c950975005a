#!/usr/bin/env python3
"""Scan shift through every chain of the routed top, with the slices' netlists linked in."""

import argparse
import os
import random
import re
import sys

CHAINS = 23
APB_CHAIN = 22
MAX_LENGTH = 1000
CYCLES = 2200
HALF_PERIOD_NS = 25

NETLISTS = [
    ("build/signoff/sanaga_fec/layout/final.v", "build/signoff/fec_slice/layout/final.v"),
    ("build/sanaga_fec/final/sanaga_fec.v", "build/fec_slice/final/fec_slice.v"),
]

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = [
    KIT + "/sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s", re.M)
# Spare flops stand in the chains beside the design's own flops.
SPARE_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?spare_", re.M)
SLICE_INSTANCE = re.compile(r"^\s*fec_slice\s+(\S+)\s*\(", re.M)


def fail(message):
    print("SCAN FAIL: " + message)
    sys.exit(1)


def pick_netlists(top, slice_):
    if top or slice_:
        return top, slice_
    for pair in NETLISTS:
        if all(os.path.isfile(path) for path in pair):
            return pair
    fail("no routed netlists of both levels (looked for %s)" % ", ".join(" and ".join(p) for p in NETLISTS))


def bench(args):
    top, slice_ = pick_netlists(args.top, args.slice)
    for path in [top, slice_] + CELL_MODELS:
        if not os.path.isfile(path):
            fail("missing file " + path)
    top_text = open(top).read()
    slice_text = open(slice_).read()
    slices = SLICE_INSTANCE.findall(top_text)
    if len(slices) != 4:
        fail("%d slice instances in %s, expected 4" % (len(slices), top))
    flops = len(SCAN_FLOP.findall(top_text)) + len(slices) * len(SCAN_FLOP.findall(slice_text))
    spares = len(SPARE_FLOP.findall(top_text)) + len(slices) * len(SPARE_FLOP.findall(slice_text))

    # ports of the top, so that every input gets a value
    header = top_text[: top_text.index(");")]
    if not header.startswith("module sanaga_fec"):
        fail(top + " does not begin with module sanaga_fec")
    widths = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", top_text, re.M):
        widths[name] = (direction, int(msb) + 1 if msb else 1)
    if "scan_in" not in widths or widths["scan_in"][1] != CHAINS:
        fail("the top has no %d-bit scan_in" % CHAINS)

    # one random stream per chain, fixed by the seed
    generator = random.Random(args.seed)
    streams = ["".join(generator.choice("01") for _ in range(CYCLES)) for _ in range(CHAINS)]
    with open(os.path.join(args.out, "streams.txt"), "w") as out:
        out.write("\n".join(streams) + "\n")

    held = {"rst_n": 1, "presetn": 1, "test_mode": 1, "scan_en": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, (direction, width) in sorted(widths.items()):
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", vector, name))
    lines += ["", "  logic [%d:0] stream [0:%d];" % (CHAINS - 1, CYCLES - 1), "  integer cycle;", ""]
    lines.append("  sanaga_fec dut (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(widths)))
    lines += ["  );", ""]

    # both clocks at the shift period, in step
    lines += [
        "  always #%d clk = ~clk;" % HALF_PERIOD_NS,
        "  always #%d pclk = ~pclk;" % HALF_PERIOD_NS,
        "",
        "  initial begin",
        '    $readmemb("stream.mem", stream);',
        "    clk = 1'b0;",
        "    pclk = 1'b0;",
    ]
    for name, (direction, width) in sorted(widths.items()):
        if direction == "input" and name not in ("clk", "pclk", "scan_in"):
            lines.append("    %s = %d'd%d;" % (name, width, held.get(name, 0)))
    lines += [
        "    scan_in = '0;",
        "",
        "    // Drive on the falling edge, sample just before the rising one.",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % CYCLES,
        "      #%d;" % HALF_PERIOD_NS,
        "      scan_in = stream[cycle];",
        "      #%d;" % (HALF_PERIOD_NS - 1),
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        "      #1;",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # stream.mem holds bit k of each word for chain k
    with open(os.path.join(args.out, "stream.mem"), "w") as out:
        for cycle in range(CYCLES):
            out.write("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in CELL_MODELS + [os.path.abspath(slice_), os.path.abspath(top), "scan_tb.sv"]:
            out.write(path + "\n")
    with open(os.path.join(args.out, "netlists.txt"), "w") as out:
        out.write("top %s\nslice %s\nscan_flops %d\nspare_flops %d\n" % (top, slice_, flops, spares))
    print("bench for %s and %s, %d scan flops, %d of them spares" % (top, slice_, flops, spares))


def judge(args):
    try:
        streams = open(os.path.join(args.out, "streams.txt")).read().split()
        facts = dict(line.split(None, 1) for line in open(os.path.join(args.out, "netlists.txt")).read().splitlines())
        log = open(os.path.join(args.out, "sim.log"), errors="replace").read().splitlines()
    except OSError as error:
        fail(str(error))
    flops = int(facts["scan_flops"])
    spares = int(facts.get("spare_flops", 0))

    outputs = {}
    done = False
    for line in log:
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or len(fields[2]) != CHAINS:
                fail("unparsed line: " + line)
            outputs[int(fields[1])] = fields[2]
    if not done or sorted(outputs) != list(range(CYCLES)):
        fail("the simulation did not shift all %d cycles (%d seen)" % (CYCLES, len(outputs)))

    # A chain of length L gives back at cycle t what went in at cycle t - L.
    results = []
    for chain in range(CHAINS):
        seen = "".join(outputs[cycle][CHAINS - 1 - chain] for cycle in range(CYCLES))
        sent = streams[chain]
        lengths = [length for length in range(1, CYCLES - 200)
                   if seen[length:] == sent[: CYCLES - length]]
        results.append((chain, lengths, seen))

    total = 0
    misses = 0
    print("%-6s %-8s %-8s %s" % ("chain", "clock", "length", "result"))
    for chain, lengths, seen in results:
        clock = "apb_clk" if chain == APB_CHAIN else "core_clk"
        if len(lengths) != 1:
            unknown = sum(1 for bit in seen if bit not in "01")
            print("%-6d %-8s %-8s FAIL: pattern not delivered (%d of %d samples unknown)"
                  % (chain, clock, "-", unknown, CYCLES))
            misses += 1
            continue
        length = lengths[0]
        total += length
        if length > MAX_LENGTH:
            print("%-6d %-8s %-8d FAIL: longer than %d" % (chain, clock, length, MAX_LENGTH))
            misses += 1
        else:
            print("%-6d %-8s %-8d pass" % (chain, clock, length))
    print("flops on chains %d, scan flops in the netlists %d (%d design, %d spare)" % (total, flops, flops - spares, spares))
    if not misses and total != flops:
        print("FAIL: the chains do not hold every scan flop")
        misses += 1
    if misses:
        fail("%d of %d chains or counts missed" % (misses, CHAINS))
    print("SCAN PASS: %d chains, %d flops, %s and %s" % (CHAINS, total, facts["top"], facts["slice"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("out")
    parser.add_argument("--top")
    parser.add_argument("--slice")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "bench":
        os.makedirs(args.out, exist_ok=True)
        bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
