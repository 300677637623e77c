#!/usr/bin/env python3
"""Estimate read latency of every bank and partition pair in the routed netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import GATE_MODEL, MODELS, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = 4
BANKS = 8
REQUESTERS = PARTITIONS + 1
ADDRESS_BITS = 11
WORD_BITS = 128
PARTITION_INSTANCE = "u_det{}"
BANK_MACRO = "u_xbar.u_bank{}.u_sram.u_macro"
STAGES = ["crossbar request", "bank command", "SRAM access", "bank read", "return select", "return repeat"]
RUN_SECONDS = 900

# Instances that the probes need, found by their register names
INSTANCE = re.compile(r"^ (\w+) \\((?:u_estimates|u_xbar)\.\S+?)(\$\S*)? +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MASTER = re.compile(r"^ (\w+) \S+ +\(", re.M)
PORT = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def registers(text):
    """{register name: (master, {pin: net})} of the crossbar and estimate prefetch flops."""
    found = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        if "CLK" in pins and ("Q" in pins or "QN" in pins):
            # Mark a register that stands twice, so that a probe never picks one copy at random.
            name = match.group(2)
            found[name] = None if name in found else (match.group(1), pins, name + (match.group(3) or ""))
    return found


def reference(scope, found, name):
    """Hierarchical expression of a register's stored value, and of its D pin."""
    if name not in found:
        raise KeyError(name)
    if found[name] is None:
        raise ValueError(f"register {name} has more than one instance")
    _, pins, instance = found[name]
    path = f"{scope}.\\{instance} " if scope else f"\\{instance} "
    value = f"~dut.{path}.QN" if "QN" in pins else f"dut.{path}.Q"
    return value, f"dut.{path}.D"


def write_harness(top_text, partition_text, path):
    """The top netlist with its clocks and resets brought out, every other
    input held low, the pipeline registers probed and the request registers'
    D pins forced on demand."""
    ports = [(direction, int(high) - int(low) + 1 if high else 1, name)
             for direction, high, low, name in PORT.findall(top_text.split(");", 1)[1].split(" wire ", 1)[0])]
    if not ports:
        raise ValueError("no ports in the top netlist")
    top = registers(top_text)
    part = registers(partition_text)
    driven = {"clk": "clk", "axil_clk": "axil_clk", "rst_n": "rst_n", "axil_rst_n": "axil_rst_n", "scan_en": "1'b0"}
    for name in driven:
        if name not in {port for _, _, port in ports}:
            raise ValueError(f"the top netlist has no port {name}")

    lines = ["// Read latency harness", "module read_latency_dut (", "  input  logic clk,", "  input  logic axil_clk,",
             "  input  logic rst_n,", "  input  logic axil_rst_n,",
             f"  input  logic [{PARTITIONS - 1}:0] launch,",
             f"  input  logic [{ADDRESS_BITS - 1}:0] launch_address,",
             "  input  logic store,", "  input  logic [2:0] store_bank,", "  input  logic [7:0] store_word,",
             f"  input  logic [{WORD_BITS - 1}:0] store_data,",
             f"  input  logic [{PARTITIONS - 1}:0] delay,",
             "  input  logic delay_value,",
             f"  output logic [{PARTITIONS - 1}:0] request_valid,",
             f"  output logic [{PARTITIONS - 1}:0][{ADDRESS_BITS - 1}:0] request_address,",
             f"  output logic [{PARTITIONS - 1}:0] input_valid,",
             f"  output logic [{PARTITIONS - 1}:0][{WORD_BITS - 1}:0] input_data,",
             f"  output logic [{REQUESTERS - 1}:0] head_valid,",
             f"  output logic [{BANKS - 1}:0] command_valid,",
             f"  output logic [{BANKS - 1}:0][{REQUESTERS - 1}:0] access_tag,",
             f"  output logic [{BANKS - 1}:0][{REQUESTERS - 1}:0] read_tag,",
             f"  output logic [{REQUESTERS - 1}:0] select_valid,",
             f"  output logic [{REQUESTERS - 1}:0] repeat_valid",
             ");", ""]

    # connect the top
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
        else:
            connections.append(f"    .{name}()")
    lines += ["  pusch dut (", ",\n".join(connections), "  );", ""]

    # probe the partitions' request and input registers
    forces = []
    for p in range(PARTITIONS):
        scope = PARTITION_INSTANCE.format(p)
        value, d_pin = reference(scope, part, "u_estimates.est_req_valid")
        lines.append(f"  assign request_valid[{p}] = {value};")
        releases = [f"      release {d_pin};"]
        applies = [f"      force {d_pin} = 1'b1;"]
        for bit in range(ADDRESS_BITS):
            value, d_pin = reference(scope, part, f"u_estimates.est_req_addr[{bit}]")
            lines.append(f"  assign request_address[{p}][{bit}] = {value};")
            applies.append(f"      force {d_pin} = launch_address[{bit}];")
            releases.append(f"      release {d_pin};")
        value, _ = reference(scope, part, "u_estimates.rsp_valid")
        lines.append(f"  assign input_valid[{p}] = {value};")
        for bit in range(WORD_BITS):
            value, _ = reference(scope, part, f"u_estimates.rsp_data[{bit}]")
            lines.append(f"  assign input_data[{p}][{bit}] = {value};")
        forces += ["  always @* begin", f"    if (launch[{p}]) begin"] + applies + ["    end else begin"] + releases
        forces += ["    end", "  end", ""]
    lines.append("")

    # probe the crossbar pipeline
    for r in range(REQUESTERS):
        lines.append(f"  assign head_valid[{r}] = {reference('', top, f'u_xbar.u_port{r}.valid[0]')[0]};")
        lines.append(f"  assign select_valid[{r}] = {reference('', top, f'u_xbar.u_select{r}.select_valid')[0]};")
        lines.append(f"  assign repeat_valid[{r}] = {reference('', top, f'u_xbar.u_port{r}.repeat_valid')[0]};")
    for k in range(BANKS):
        lines.append(f"  assign command_valid[{k}] = {reference('', top, f'u_xbar.u_bank{k}.command_valid')[0]};")
        for r in range(REQUESTERS):
            lines.append(f"  assign access_tag[{k}][{r}] = "
                         f"{reference('', top, f'u_xbar.u_bank{k}.access_tag[{r}]')[0]};")
            lines.append(f"  assign read_tag[{k}][{r}] = {reference('', top, f'u_xbar.u_bank{k}.read_tag[{r}]')[0]};")
    lines.append("")

    # force a request for as long as launch is high
    lines += forces

    # force a return repeat register's valid, to show a late return
    for p in range(PARTITIONS):
        d_pin = reference("", top, f"u_xbar.u_port{p}.repeat_valid")[1]
        lines += ["  always @* begin", f"    if (delay[{p}]) begin", f"      force {d_pin} = delay_value;",
                  "    end else begin", f"      release {d_pin};", "    end", "  end", ""]

    # write a word at a bank macro's pins while store is high
    for k in range(BANKS):
        if f"\\{BANK_MACRO.format(k)} " not in top_text:
            raise KeyError(BANK_MACRO.format(k))
        macro = f"dut.\\{BANK_MACRO.format(k)} "
        pins = [("ce_in", "1'b1"), ("we_in", "1'b1"), ("addr_in", "store_word"), ("wd_in", "store_data")]
        lines += ["  always @* begin", f"    if (store && store_bank == 3'd{k}) begin"]
        lines += [f"      force {macro}.{pin} = {value};" for pin, value in pins]
        lines += ["    end else begin"] + [f"      release {macro}.{pin};" for pin, _ in pins] + ["    end", "  end", ""]
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def judge(log, expected):
    """Rows of the table from the run's log, and whether every pair met the figure."""
    rows = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) >= 11 and words[0] == "ROW":
            partition, bank = int(words[1]), int(words[2])
            numbers = [int(word) for word in words[3:11]]
            rows[(partition, bank)] = (numbers, " ".join(words[11:]))
    table = []
    failures = 0
    for partition in range(PARTITIONS):
        for bank in range(BANKS):
            if (partition, bank) not in rows:
                table.append((partition, bank, None, None, None, "not measured"))
                failures += 1
                continue
            numbers, remark = rows[(partition, bank)]
            cycles, data_cycles, stages = numbers[0], numbers[1], numbers[2:]
            problems = []
            if remark != "clean":
                problems.append(remark)
            if cycles != expected:
                problems.append(f"valid after {cycles} cycles, expected {expected}")
            if data_cycles != cycles:
                problems.append(f"data after {data_cycles} cycles")
            failures += bool(problems)
            table.append((partition, bank, cycles, data_cycles, stages, "; ".join(problems) or "ok"))
    return table, failures


def show(value):
    return "-" if value is None or value < 0 else str(value)


def write_table(table, expected, path):
    lines = [f"# estimate read latency in cycles, request register to input register, expected {expected}",
             f"# stages: edge of {', '.join(STAGES)}",
             "partition  bank  cycles  data  stages         result"]
    for partition, bank, cycles, data_cycles, stages, result in table:
        stage_text = " ".join(show(edge) for edge in stages) if stages else "-"
        lines.append(f"u_det{partition}     {bank:4d}  {show(cycles):>6}  {show(data_cycles):>4}  {stage_text:13}  {result}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def simulate(args, out):
    """Build and run the bench on the netlists; return the run's log, or None."""
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    if shutil.which("yosys") is None:
        print("read latency: FAIL, yosys is not on the path")
        return None
    print(f"read latency: reading {args.top_netlist} and {args.partition_netlist}")
    try:
        top_text = Path(args.top_netlist).read_text()
        partition_text = Path(args.partition_netlist).read_text()
        write_harness(top_text, partition_text, out / "read_latency_dut.sv")
    except (OSError, ValueError) as error:
        print(f"read latency: FAIL, the netlists could not be read: {error}")
        return None
    except KeyError as error:
        print(f"read latency: FAIL, no register {error} in the netlists")
        return None
    print("read latency: found the request, pipeline and input registers of every pair")

    print("read latency: writing cell models from the Liberty functions")
    masters = set(MASTER.findall(top_text)) | set(MASTER.findall(partition_text))
    try:
        models = write_cell_models(platform, masters, out)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"read latency: FAIL, no cell models: {error}")
        return None
    files = [models] + [ROOT / model for model in MODELS + [GATE_MODEL]]
    files += [Path(args.top_netlist).resolve(), Path(args.partition_netlist).resolve(), out / "read_latency_dut.sv",
              ROOT / "scripts" / "read_latency_tb.sv"]
    (out / "files.f").write_text("".join(f"{file}\n" for file in files))

    print(f"read latency: simulating, log in {out / 'run.log'}")
    plusargs = [f"+extra_delay={args.extra_delay}"] if args.extra_delay else []
    try:
        run = subprocess.run([str(ROOT / "tools" / "gatesim.sh"), str(out), "read_latency_tb", str(out / "files.f")]
                             + plusargs, timeout=RUN_SECONDS)
        status = run.returncode
    except subprocess.TimeoutExpired:
        print(f"read latency: FAIL, the simulation ran past {RUN_SECONDS} s")
        return None
    log_path = out / "run.log"
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    print("".join(line + "\n" for line in log.splitlines() if line.startswith(("read latency", "FAIL"))), end="")
    if status != 0 or "read latency: bench done" not in log:
        print(f"read latency: FAIL, the simulation ended with {status} (see {log_path})")
        return None
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist", help="routed netlist of the top")
    parser.add_argument("partition_netlist", help="routed netlist of the partition")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expected", type=int, default=7, help="cycles that every pair must take")
    parser.add_argument("--extra-delay", default="", metavar="PARTITION,BANK",
                        help="hold one pair's return repeat register back by a cycle")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    log = simulate(args, out)
    if log is None:
        return 2

    # Judge every pair
    table, failures = judge(log, args.expected)
    for line in write_table(table, args.expected, out / "latency.txt"):
        print(line)
    for partition, bank, _, _, _, result in table:
        if result != "ok":
            print(f"FAIL u_det{partition} bank {bank}: {result}")
    if failures:
        print(f"read latency: FAIL, {failures} of {PARTITIONS * BANKS} pairs wrong, table in {out / 'latency.txt'}")
        return 1
    print(f"read latency: every pair took {args.expected} cycles, table in {out / 'latency.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
