import argparse
import os
import re
import subprocess
import sys

CHECKED_BITS = 64

# Liberty gives the integrated clock gates no function, so their models are written here.
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1(GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1(GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

HELD_HIGH = {"scan_en", "test_mode", "core_rst_n", "ring_rst_n"}
CLOCKS = {"core_clk", "ring_clk"}


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$")
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not line:
                continue
            found = header.match(line)
            if found:
                index, clock, length, scan_in, scan_out = found.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": scan_in, "out": scan_out, "members": []})
            elif chains:
                chains[-1]["members"].append(line)
            else:
                sys.exit(f"scan_shift_sim: {path} starts without a chain header")
    if not chains:
        sys.exit(f"scan_shift_sim: no chains in {path}")
    for chain in chains:
        if chain["clock"] not in CLOCKS:
            sys.exit(f"scan_shift_sim: chain {chain['index']} is clocked by {chain['clock']}")
        if len(chain["members"]) != chain["length"]:
            sys.exit(f"scan_shift_sim: chain {chain['index']} states {chain['length']} flops "
                     f"and lists {len(chain['members'])}")
    return chains


def read_ports(netlist, top):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                found = declaration.match(line)
                if found:
                    direction, _, msb, lsb, names = found.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    for name in names.split(","):
                        ports.append((direction, name.strip(), width))
    if not ports:
        sys.exit(f"scan_shift_sim: module {top} has no ports in {netlist}")
    return ports


def write_testbench(path, top, ports, chains, period):
    port_names = {name for _, name, _ in ports}
    for required in ("scan_in", "scan_out") + tuple(HELD_HIGH) + tuple(CLOCKS):
        if required not in port_names:
            sys.exit(f"scan_shift_sim: the netlist has no port {required}")
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CHECKED = {CHECKED_BITS};",
        f"  localparam int CYCLES = {longest + CHECKED_BITS};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  localparam real HALF = {period / 2.0};",
        "  bit pattern [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int compared [CHAINS];",
        "  bit [31:0] state;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for _, name, _ in ports),
        "  );",
        "",
        "  initial begin",
    ]
    for direction, name, width in ports:
        if direction != "input" or name in CLOCKS or name == "scan_in":
            continue
        lines.append(f"    {name} = {1 if name in HELD_HIGH else 0};")
    lines += [
        "    core_clk = 0;",
        "    ring_clk = 0;",
        "    scan_in = 0;",
        "    state = 32'h1d872b41;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        "",
        "    // both clocks rise together, data moves at the falling edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin",
        "            if (errors[chain] < 4)",
        "              $display(\"scan chain %0d: cycle %0d out %b, expected %b\", chain, cycle,",
        "                       scan_out[chain], pattern[chain][cycle - LENGTH[chain]]);",
        "            errors[chain]++;",
        "          end",
        "        end",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        pattern[chain][cycle] = state[0];",
        "        scan_in[chain] = state[0];",
        "      end",
        "      #(HALF) core_clk = 1;",
        "      ring_clk = 1;",
        "      #(HALF) core_clk = 0;",
        "      ring_clk = 0;",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0 && compared[chain] == CHECKED)",
        "        $display(\"scan chain %0d: %0d flops, %0d bits out as shifted in\", chain, LENGTH[chain], CHECKED);",
        "      else",
        "        $display(\"scan chain %0d: FAIL, %0d of %0d bits wrong\", chain, errors[chain], compared[chain]);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def prepare(args):
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    os.makedirs(args.out, exist_ok=True)

    # cell models
    cells = os.path.join(args.out, "cells.v")
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}.raw"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(f"{cells}.raw") as raw, open(cells, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        models.write(raw.read())
        models.write(CLOCK_GATE_MODELS)
    os.remove(f"{cells}.raw")

    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(testbench, args.top, ports, chains, args.period)

    files = [testbench, cells]
    for macro in args.macro:
        files.append(os.path.join(args.sram_verilog, f"{macro}.v"))
    files.append(os.path.join(args.sram_verilog, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(args.netlist)
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"scan_shift_sim: {path} is missing")
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"scan_shift_sim: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"testbench in {testbench}")


def check(args):
    chains = read_chains(args.chains)
    with open(args.log) as log:
        text = log.read()
    failed = 0
    for chain in chains:
        expected = (f"scan chain {chain['index']}: {chain['length']} flops, "
                    f"{CHECKED_BITS} bits out as shifted in")
        if expected in text:
            print(expected)
        else:
            print(f"scan chain {chain['index']}: FAIL, no clean shift of {chain['length']} flops in {args.log}")
            failed += 1
    print(f"{len(chains) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", default="acx")
    setup.add_argument("--chains", required=True)
    setup.add_argument("--liberty", required=True)
    setup.add_argument("--sram-verilog", required=True)
    setup.add_argument("--macro", action="append", default=[])
    setup.add_argument("--period", type=float, default=40.0)
    setup.add_argument("--out", required=True)
    result = commands.add_parser("check")
    result.add_argument("--chains", required=True)
    result.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
