#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PATTERN_BITS = 64
WALK_BITS = 32
MAX_REPORTED = 8


def fail(message):
    print(f"scan_bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    flops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            try:
                chains[int(words[1])] = {
                    "clock": fields["clock"],
                    "length": int(fields["length"]),
                    "inversions": int(fields["inversions"]),
                    "scan_in": fields["scan_in"],
                    "scan_out": fields["scan_out"],
                }
            except (KeyError, ValueError):
                fail(f"{path}:{number}: unreadable chain line")
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            flops.setdefault(int(words[0]), []).append((int(words[1]), words[2], int(words[3])))
        else:
            fail(f"{path}:{number}: unreadable line")
    if sorted(chains) != list(range(8)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to 7")
    for chain, info in chains.items():
        members = sorted(flops.get(chain, []))
        # The flop lines are the chain; the length field must agree with them.
        if len(members) != info["length"]:
            fail(f"{path}: chain {chain} says length {info['length']} and lists {len(members)} flops")
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(members) - 1}")
        info["flops"] = [(name, inversions) for _, name, inversions in members]
    return chains


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path, top):
    text = path.read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return ports, instances


def sv_name(name):
    return "\\" + plain_name(name) + " "


def bench(top, ports, chains, cycles):
    lengths = ", ".join(str(chains[c]["length"]) for c in range(8))
    inverts = ", ".join(str(chains[c]["inversions"] % 2) for c in range(8))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN_BITS = {PATTERN_BITS};",
        f"  localparam int WALK_BITS = {WALK_BITS};",
        f"  localparam int LENGTH [8] = '{{{lengths}}};",
        f"  localparam bit INVERT [8] = '{{{inverts}}};",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // 0011 repeated, a one that walks at a different place in each chain, then a hashed sequence",
        "  function automatic logic stream(int chain, int k);",
        "    logic [31:0] hash;",
        "    if (k < PATTERN_BITS) return k % 4 >= 2;",
        "    if (k < PATTERN_BITS + WALK_BITS) return k == PATTERN_BITS + 3 * chain + 2;",
        "    hash = 32'(k) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca6b;",
        "    return ^hash[31:16];",
        "  endfunction",
        "",
        "  int compared [8];",
        "  int mismatches [8];",
        "  int flop_mismatches [8];",
        "",
        "  task automatic check_flop(int chain, int position, logic value, logic expected);",
        "    if (value !== expected) begin",
        "      if (flop_mismatches[chain] < " + str(MAX_REPORTED) + ")",
        "        $display(\"chain %0d flop %0d holds %b, expected %b\", chain, position, value, expected);",
        "      flop_mismatches[chain]++;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += [
        "    scan_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    rst_n = 1'b1;",
        "    ring_rst_n = 1'b1;",
        "",
        "    // SHIFT",
        "    for (int k = 0; k < CYCLES; k++) begin",
        "      for (int chain = 0; chain < 8; chain++) scan_in[chain] = stream(chain, k);",
        "      #5;",
        "      clk = 1'b1;",
        "      ring_clk = 1'b1;",
        "      #5;",
        "      clk = 1'b0;",
        "      ring_clk = 1'b0;",
        "      for (int chain = 0; chain < 8; chain++) begin",
        "        if (k >= LENGTH[chain] - 1) begin",
        "          logic expected;",
        "          expected = stream(chain, k - LENGTH[chain] + 1) ^ INVERT[chain];",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] < " + str(MAX_REPORTED) + ")",
        "              $display(\"chain %0d cycle %0d scan_out %b, expected %b\", chain, k, scan_out[chain], expected);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // EVERY FLOP AFTER THE LAST SHIFT",
    ]
    for chain in range(8):
        for position, (name, inversions) in enumerate(chains[chain]["flops"]):
            lines.append(
                f"    check_flop({chain}, {position}, dut.{sv_name(name)}.QN, "
                f"stream({chain}, CYCLES - 1 - {position}) ^ 1'b{inversions % 2});"
            )
    lines += [
        "",
        "    // RESULT",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        "      for (int chain = 0; chain < 8; chain++) begin",
        "        $display(\"chain %0d: %0d flops, %0d scan_out bits compared, %0d wrong, %0d flops wrong\",",
        "                 chain, LENGTH[chain], compared[chain], mismatches[chain], flop_mismatches[chain]);",
        "        if (mismatches[chain] != 0 || flop_mismatches[chain] != 0 || compared[chain] <= PATTERN_BITS + WALK_BITS) failed++;",
        "      end",
        "      if (failed != 0) $error(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "      else $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the scan shift testbench and its file list.")
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models of the netlist")
    parser.add_argument("--model", action="append", default=[], type=pathlib.Path, help="macro model")
    parser.add_argument("--top", default="sortpack")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.chains, args.netlist, args.cells, *args.model]:
        if not path.exists():
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    ports, instances = read_netlist(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{args.netlist}: no port {needed}")

    # Every flop of the report is a scan flop of the netlist, once
    seen = set()
    for chain, info in chains.items():
        for name, _ in info["flops"]:
            cell = instances.get(plain_name(name))
            if cell is None or not cell.startswith("SDFH"):
                fail(f"chain {chain}: {name} is no scan flop of {args.netlist}")
            if name in seen:
                fail(f"chain {chain}: {name} is listed twice")
            seen.add(name)

    cycles = max(info["length"] for info in chains.values()) + PATTERN_BITS + WALK_BITS
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_tb.sv").write_text(bench(args.top, ports, chains, cycles))
    files = [str(args.cells), *map(str, args.model), str(args.netlist), str(args.out / "scan_tb.sv")]
    (args.out / "scan_files.f").write_text("\n".join(files) + "\n")
    print(f"scan_bench: {sum(info['length'] for info in chains.values())} flops in 8 chains, {cycles} shift cycles")


if __name__ == "__main__":
    main()
