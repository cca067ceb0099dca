#!/usr/bin/env python3
"""Scan shift bench: each scan output must return its input's pattern after exactly its chain's length.

With --lockup, each scan output leaves through a lock-up latch: its bit must stand before the clock edge that
follows the shift and still stand just after that edge, until the clock falls again."""

import argparse
import pathlib
import random
import re
import sys

# The kit's flop models change Q in the same time step as their clock. Behind a clock tree of zero-delay
# buffers a later flop could then take the new value, so the run-time copy gives Q a delay.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", re.MULTILINE)
EXTRA_CYCLES = 64


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[4], "length": int(words[5]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {chain['index']} lists {len(chain['flops'])} flops for {chain['length']}")
    return chains


def top_ports(netlist, top):
    """[(direction, width, name)] of the top module's ports."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.MULTILINE):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), width, name.strip()))
    return ports


def skip_flop(netlist, chain, out):
    """Copy of the netlist in which the flop in the middle of the chain is left out of it."""
    text = pathlib.Path(netlist).read_text()
    middle = len(chain["flops"]) // 2
    before, after = chain["flops"][middle], chain["flops"][middle + 1]

    def scan_data(name):
        start = re.search(r"\\" + re.escape(name) + r"\s+\(", text)
        if not start:
            raise SystemExit(f"no instance {name} in {netlist}")
        return re.compile(r"\.SCD\(([^)]*)\)").search(text, start.end())

    feeding = scan_data(before).group(1)
    target = scan_data(after)
    text = text[:target.start(1)] + feeding + text[target.end(1):]
    pathlib.Path(out).write_text(text)
    return before


def bypass_lockup(netlist, index, out):
    """Copy of the netlist in which chain index's lock-up mux takes the latch's input in place of its output."""
    text = pathlib.Path(netlist).read_text()

    def pin(instance, name):
        start = re.search(r"\b" + re.escape(instance) + r"\s+\(", text)
        if not start:
            raise SystemExit(f"no instance {instance} in {netlist}")
        end = text.index(");", start.end())
        match = re.compile(r"\." + name + r"\(([^)]*)\)").search(text, start.end(), end)
        if not match:
            raise SystemExit(f"instance {instance} has no pin {name}")
        return match

    feeding = pin(f"scan_lockup_{index}", "D").group(1)
    target = pin(f"scan_lockup_mux_{index}", "A1")
    text = text[:target.start(1)] + feeding + text[target.end(1):]
    pathlib.Path(out).write_text(text)
    return feeding.strip()


def bench(chains, ports, seed, lockup=False):
    generator = random.Random(seed)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    fixed = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("clk", "ring_clk", "scan_in"):
            lines.append(f"  reg {vector}{name} = 0;")
        else:
            lines.append(f"  wire {vector}{name} = {fixed.get(name, '0')};")
        connections.append(f".{name}({name})")
    lines.append(f"  iru dut ({', '.join(connections)});")
    lines.append("  always #20 clk = ~clk;")
    lines.append("  always #20 ring_clk = ~ring_clk;")

    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];")
    lines.append(f"  integer length [0:{len(chains) - 1}];")
    lines.append("  integer cycle, chain, errors, seen;")
    lines.append("  initial begin")
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain['index']}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
    def compare(when):
        return [
            f"      for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin",
            "        if (cycle >= length[chain] && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin",
            "          if (errors < 20)",
            f"            $display(\"chain %0d cycle %0d{when}: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
            "                     pattern[chain][cycle - length[chain]]);",
            "          errors = errors + 1;",
            "        end",
            "      end",
        ]

    lines += [
        "    errors = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    drive = [
        f"      for (chain = 0; chain < {len(chains)}; chain = chain + 1)",
        "        scan_in[chain] = pattern[chain][cycle];",
    ]
    if lockup:
        # The next bit goes in at the falling edge as before. The bit that this falling edge let out stands 1 ns
        # before the next rising edge, and still 1 ns after it, while the latch is closed.
        lines += drive + ["      #19;"] + compare(" before the edge") + ["      @(posedge clk);", "      #1;"] \
            + compare(" after the edge, latch closed")
    else:
        # As before the lock-up latches: each chain's bit checked and the next one driven in the same pass
        lines += compare("")[:-1] + ["        scan_in[chain] = pattern[chain][cycle];", "      end"]
    lines += ["    end"]
    for chain in chains:
        lines.append(f"    $display(\"chain {chain['index']} on {chain['clock']}: {chain['length']} flops\");")
    lines += [
        "    if (errors) begin",
        "      $display(\"SCAN FAIL: %0d bits out of place\", errors);",
        "      $error(\"scan shift failed\");",
        "    end else",
        f"      $display(\"SCAN PASS: {len(chains)} chains, {EXTRA_CYCLES} bits through each"
        + (", each held through the edge after it by its lock-up latch" if lockup else "") + "\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order from the layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="more models, such as the SRAMs'")
    parser.add_argument("--out", required=True, help="folder for the bench, the model copy and the file list")
    parser.add_argument("--skip", type=int, help="bypass one flop of this chain in a copy of the netlist, "
                        "on which the bench must fail")
    parser.add_argument("--lockup", action="store_true", help="the scan outputs leave through lock-up latches")
    parser.add_argument("--bypass-lockup", type=int, metavar="CHAIN",
                        help="pass the lock-up latch of this chain by in a copy of the netlist, on which the bench "
                        "must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="iru")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    cells = FLOP_OUTPUT.sub(r"\1buf #0.1 (\2, \3);", pathlib.Path(args.cells).read_text())
    (out / "cells.v").write_text(cells)

    netlist = args.netlist
    if args.skip is not None:
        netlist = str(out / "netlist_skipped.v")
        skipped = skip_flop(args.netlist, chains[args.skip], netlist)
        print(f"chain {args.skip}: {skipped} bypassed in {netlist}")

    if args.bypass_lockup is not None:
        netlist = str(out / "netlist_bypassed.v")
        feeding = bypass_lockup(args.netlist, args.bypass_lockup, netlist)
        print(f"chain {args.bypass_lockup}: lock-up latch passed by from {feeding} in {netlist}")

    (out / "scan_shift_tb.v").write_text(bench(chains, top_ports(args.netlist, args.top), args.seed, args.lockup))
    files = [str(out / "cells.v"), *args.models, netlist, str(out / "scan_shift_tb.v")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops; bench in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
